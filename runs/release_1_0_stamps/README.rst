Release 1.0 stage stamps
========================

These are the base revision's stage stamps of the release-1.0 build, as the
Makefile's ``stamp`` macro wrote them: the sha256 sum of every input of a
stage, and the stage's settings. They were copied unchanged from that build
folder. ``make check-stamps`` writes the stamps of the current checkout and
compares each with its copy here, so any change to a base stage's inputs
shows as a failure.
