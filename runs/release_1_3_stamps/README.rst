Release 1.3 stage stamps
========================

These are the speed grade's stage stamps: the sha256 sum of every input of
its synthesis (the grade's tree, its design description, constraints and
synthesis script, with the lane count and bank widths) and of each layout
stage, as the Makefile's ``stamp`` macro writes them. Release 1.3 had no
such copies. They were written after it from inputs whose content equals
that of release 1.3's commit, file by file (``git diff`` of the RTL, the
grade's folder, the flow, the constraints, the tools and the ECO folders
against that commit is empty). ``make check-stamps`` writes the stamps of
the current checkout and compares each with its copy here, beside the
stamps of releases 1.0, 1.1 and 1.2.
