Release 1.5 synthesis stamps
============================

These are the synthesis stamps of the derivative (``lp``), the C revision
(``lp_c``), the speed grade (``hs``) and the single-port derivative
(``sp``) on the sources that mend a lane disabled for a heartbeat period of
one or two sample periods: the sha256 sum of every input of each
synthesis, as the Makefile's ``stamp`` macro writes them. The B tree feeds
all four, so their release 1.1 to 1.4 synthesis stamps no longer hold. They
were copied from ``make check-stamps`` on commit ``9e9b676``, whose RTL is
the one that release 1.5 signs off. ``make check-stamps`` compares each with
the stamp of the current checkout, beside the layout stage stamps of
releases 1.1 to 1.4, which the mend leaves unchanged, and every stage stamp
of release 1.0.
