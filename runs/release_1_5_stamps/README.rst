Release 1.5 stage stamps
========================

These are the stage stamps of the derivative (``lp``), the C revision
(``lp_c``), the speed grade (``hs``) and the single-port derivative (``sp``)
on the sources that mend a lane disabled for a heartbeat period of one or
two sample periods, with each block's outline frozen at its RTL freeze: the
sha256 sum of every input of each synthesis, layout stage and ECO, as the
Makefile's ``stamp`` macro writes them. The B tree feeds all four, and the
frozen outline changes their floorplan inputs, so their release 1.1 to 1.4
stamps no longer hold; those folders stay as records of their releases.
These copies come from ``make check-stamps`` on the commit that replaces the
count of owed segments by the queue of closings and gives the derivatives'
clock and spare scripts their release 1.5 form, except the C revision's
ECO stamp, which comes from the commit that fits its script to the
derivative's mended netlist (run lp-c-2). ``make check-stamps``
compares each with the stamp of the current checkout, beside every stage
stamp of release 1.0.
