Release 1.5: the mend of a lane disabled for one or two sample periods
======================================================================

Release 1.5 carries the mend of ``eco/b_revision/disabled_period.patch``
(run disabled-period) into every block that can still take it. The base
revision is taped out and keeps both faults. Each block is signed off
again by one make call on a fresh clone, in an empty build folder with an
empty HOME, at eight threads.

B revision (run release-1.5-b)
------------------------------

``make b-signoff RECORD=1`` on a fresh clone of commit ``071acd0`` rebuilt
the base layout (its stage stamps equal release 1.0's), ran the B
revision's ECO script on it, compared the layers and signed the B layout
off, in 103 min 33 s:

::

  compare: PASS, 51 layers equal through Cont
  spares: 3120 spare cells in 312 groups, 624 of them ties, 206 used by the revision, 2290 free
  SIGNOFF PASS bloedite_pkt_b: 30 passed; not applicable: rebuilt, levels, faults, record
  scan: PASS, 9 chains, 13332 flip-flops (9 s)
  b-signoff: every step passed

The record of the B row in ``runs/signoff.csv`` was written by this run.
The checks that bear on the change passed: frozen (7 of 7: ports, pins,
pin order, outline, placement, base layers and clock tree kept), equiv (6 of
6, the B netlist against a fresh synthesis of the B RTL), bench (16 of 16),
coverage (3 of 3, the two new runs among those run), mutants (2 of 2),
gatesim (24 of 24), routing, antenna, drc (3 of 3) and lvs (10 of 10).

==========================  ==============  ==============
Figure                      release-1.0     release-1.5-b
==========================  ==============  ==============
Setup slack, func slow      +0.856 ns       +0.856 ns
Hold slack, fast            +0.065 ns       +0.066 ns
Scan shift, setup / hold    +7.165 / +0.065 +7.165 / +0.066
Power, workload, typical    109.03 mW       109.04 mW
Wire length                 3,905,800 um    3,929,780 um
Spare gates / flip-flops    85 / 3          191 / 15
Spares left                 2,408           2,290
==========================  ==============  ==============

The script ``eco/b_revision/timing.tcl`` on the signed-off layout with its
extracted parasitics (slow corner) gives the mend's endpoints at least
+3.111 ns (lane 3's waiting flip-flop); the count flip-flops that failed in
run b-2 are at +3.143 and +3.242 ns. Not run for the B revision: the clock
script, since the frozen clock tree is the base's (sign-off ``frozen``
keeps it, and the release 1.0 figures stand).
