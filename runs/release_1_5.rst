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

Derivative (run release-1.5-lp)
-------------------------------

``make lp-signoff RECORD=1`` on a fresh clone of commit ``6ebe734``, in an
empty build folder at eight threads, rebuilt the derivative on the mended
B tree and the frozen outline (the lp-3 layout) and signed it off, in
43 min 5 s. The sign-off failed in one check, and one project check failed:

::

  FAIL  clocks       14 of 16 items passed, 476 s
          fail slew/func/typ_1p20V_25C: 167.19 ps (at most 150), u_framer.info_write[1]$_DFFE_PP0P_/CLK; 7 of 13288 pins over
  SIGNOFF FAIL bloedite_pkt_lp (not signed off): 28 passed; failed: clocks
  spare_cover: lane 0 running mean            24    28      8     0 ... FAIL
  lp-signoff: FAIL in lp-signoff-run lp-spare-cover

Every other check passed, DRC, LVS, equivalence, bench, coverage and
mutants among them. The seven pins over the limit are the clock pins of
``u_framer.info_write[0..2]`` and ``u_framer.period_active[0..3]``, on one
net driven directly by the inferred gate ``clockgate$_18``
(``sg13g2_slgcp_1``). The clock trunk script gives a second gate a buffer
only when it drives more than eight pins. In this placement the seven
flip-flops spread over about 90 x 65 um, and the net is 178 um long, more
than the gate drives within the slew limit. In release 1.1 the bank stood
closer together. The spare cover found four spare groups (24 gates)
within 150 um of lane 0's running-mean enable, against 28 gates needed.
The flow places spares on a fixed grid and does not look at that anchor.

The routed clock check of the same make call passed: insertion 2.616 ns,
skew 0.242 ns over 13,259 sinks. Not done yet: a fix of either fault, and
the sign-offs of the C revision, the speed grade and the single-port
derivative, whose flows share the derivative's clock and spare scripts.
The record row of ``runs/signoff.csv`` written by this run is not taken
into the project, since the run did not pass.

Review of the mend (run review-gap)
-----------------------------------

A review of the mend, made with the requirements, the specification and
the mended RTL, worked the cases that the two bench runs do not drive
(design review, section "Short disabled period") and ran directed bench
runs on the B tree and the single-port tree. Two heartbeat periods of one
sample period each in a row, the first disabled, with the capture after
the second tag less than about 24 cycles after the second tag's period,
break the count form of the mend:

===================  =========================================  ==================================
Run                  Count form (commit ``071acd0``)            Queue form (commit ``ac93dbf``)
===================  =========================================  ==================================
``two_short_off``    fails for gaps 12 to 24: one empty         passes, gaps 12 to 25, 36 and 120
                     descriptor for two periods, frame
                     ``HB_NUMBER`` 4 never comes
``two_short_on``     fails for gaps 12 to 23: frame 2 flags     passes, the same gaps
                     lanes inactive and carries 2 words each,
                     frame 3 empty
``two_short_lag``    fails in all four cases: frames offset by  passes, 32 frames
                     one period until a core reset
===================  =========================================  ==================================

The count form passed every other case that the review ran: three owed
segments, a closing and a push in one cycle, one lane disabled alone (four
masks), ``link_ready`` low with three periods waiting, heartbeat phases 0
to 11 cycles, and a core reset with descriptors owed. The mend's
bunch-finder half was traced for gaps of one, two and three or more
periods with no fault.

The mend now keeps a queue of up to three closings in heartbeat order in
``adc_capture`` (``eco/b_revision/disabled_period.patch``), with
assertions on overflow, on a push that no closing owes and on a push while
an empty descriptor of an earlier period waits. The three runs are in the
bench's test patch and in every level's extra bench. In Poppy at commit
``ac93dbf`` they pass on the queue form in the B, single-port, speed-grade
and C trees, and the bench's 14 other runs pass on the B tree. In the
single-port tree the count form fails one cycle further, up to gap 25
(off) and 24 (on). A print added to a scratch copy, not kept, showed three
closings queued at gap 12 and at most two at gaps 24 and above.
