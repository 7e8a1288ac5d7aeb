Release 1.2 stage stamps
========================

These are the C revision's stage stamps: the sha256 sum of every input of
its synthesis (the C tree's RTL, its design description, constraints and
synthesis script, with the lane count and bank widths) and of its ECO (the
patches and the layout script, with the routing layers), as the Makefile's
``stamp`` macro writes them. Release 1.2 had no such stamps. They were
written after it from inputs whose content equals that of release 1.2's
commit, file by file. ``make check-stamps`` writes the stamps of the current
checkout and compares each with its copy here, beside the base revision's
stamps of release 1.0 and the derivative's of release 1.1.
