Release 1.1 stage stamps
========================

These are the derivative's stage stamps of the release-1.1 build, as the
Makefile's ``stamp`` macro wrote them: the sha256 sum of every input of a
stage, and the stage's settings. They were copied unchanged from that build
folder. ``make check-stamps`` writes the stamps of the current checkout and
compares each with its copy here, beside the base revision's stamps of
release 1.0, so any change to a derivative stage's inputs shows as a
failure.
