Release 1.4 stage stamps
========================

These are the single-port derivative's stage stamps: the sha256 sum of
every input of its synthesis (the block's tree, its design description,
constraints and synthesis script, with the lane count, bank widths and
SRAM) and of each layout stage, as the Makefile's ``stamp`` macro writes
them. They were copied from the build of the make call without ``RECORD``
on a fresh clone of release 1.4's commit ``be5432a``. ``make check-stamps``
writes the stamps of the current checkout and compares each with its copy
here, beside the stamps of releases 1.0 to 1.3.
