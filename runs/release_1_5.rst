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

B revision with the queue (run release-1.5-b2)
----------------------------------------------

``make b-signoff RECORD=1`` on a fresh clone of commit ``7dec0be``, in an
empty build folder at eight threads, rebuilt the base layout, ran the B
ECO script of run eco-b-7 on it, compared the layers and signed the B
layout off, in 83 min 13 s:

::

  compare: PASS, 51 layers equal through Cont
  spares: 3120 spare cells in 312 groups, 624 of them ties, 298 used by the revision, 2198 free
  PASS  frozen       7 of 7 items passed, 541 s
  PASS  equiv        6 of 6 items passed, 679 s
  PASS  slack        39 of 39 items passed, 1010 s
  PASS  drc          3 of 3 items passed, 4597 s
  SIGNOFF PASS bloedite_pkt_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  b-signoff: every step passed

The clone stood outside the folder that holds the lock, so the sign-off's
lock check had nothing to compare; ``signoff run
signoff/bloedite_pkt_b.toml --only lock`` in the project's own checkout
then passed (2 of 2). The B rows of ``runs/signoff.csv`` were written by
this run. Its bench (16 of 16), coverage, mutants (the one survivor of
every release) and gate simulation (24 of 24) passed, with the five runs of
the second bench in coverage and mutants.

==========================  ==============  ==============  ==============
Figure                      release-1.0     release-1.5-b   release-1.5-b2
==========================  ==============  ==============  ==============
Setup slack, func slow      +0.856 ns       +0.856 ns       +0.856 ns
Hold slack, fast            +0.065 ns       +0.066 ns       +0.066 ns
Scan shift, setup / hold    +7.165 / +0.065 +7.165 / +0.066 +7.165 / +0.066
Power, workload, typical    109.03 mW       109.04 mW       109.07 mW
Wire length                 3,905,800 um    3,929,780 um    3,990,000 um
Nets rerouted               not recorded    not recorded    652
Spare gates / flip-flops    85 / 3          191 / 15        275 / 23
Spares left                 2,408           2,290           2,198
==========================  ==============  ==============  ==============

``eco/b_revision/timing.tcl`` on the signed-off layout with its extracted
parasitics at the slow corner gives the queue's spare flip-flops at least
+2.094 ns (``spare_140_flop0``, lane 3) and the ``empty_push`` inputs at
least +3.683 ns. The worst path of the layout is still release 1.0's.

Derivative with the queue (run release-1.5-lp2)
-----------------------------------------------

``make lp-signoff RECORD=1`` on a fresh clone of commit ``7dec0be``, in an
empty build folder with an empty HOME at eight threads, rebuilt the
derivative on the queue form with the clock and spare scripts of
``5401ba7`` and signed it off, in 85 min 12 s:

::

  SIGNOFF PASS bloedite_pkt_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  check_layout: 0 faults
  clock: insertion              2.653 ns, limit 2.7 ns: pass
  clock: skew                   0.249 ns, limit 0.6 ns: pass
  spare_cover: lane 0 running mean            42    28     14     0 ...
  spare_cover: PASS
  [eqcheck] Verdict: EQUIVALENT (exit 0)
  lp-signoff: every step passed

The lock check passed (3 of 3), and the derivative's rows of
``runs/signoff.csv`` were written by this run. The sign-off's clocks check
gives a worst clock-pin slew of 93.4 ps at the typical corner.

===========================  ==============  ==============  ==============
Figure                       release-1.1     release-1.5-lp  release-1.5-lp2
===========================  ==============  ==============  ==============
Setup slack, func slow       +0.615 ns       passed          +0.632 ns
Hold slack, fast             +0.075 ns       passed          +0.070 ns
Clock-pin slew, typical      passed          167.19 ps       93.4 ps
Insertion, clock script      2.642 ns        2.616 ns        2.653 ns
Skew, clock script           0.259 ns        0.242 ns        0.249 ns
Power, workload, typical     54.81 mW        not kept        55.05 mW
IR drop VDD / VSS            1.27 / 1.40 mV  not kept        1.77 / 1.39 mV
Spare gates at lane 0 mean   not measured    24              42
Starting utilization         46.26%          not kept        46.39%
===========================  ==============  ==============  ==============

Speed grade with the queue (run release-1.5-hs)
-----------------------------------------------

``make hs-signoff RECORD=1`` on a fresh clone of commit ``45f9b1f`` (build
inputs of ``7dec0be``), in an empty build folder with an empty HOME at eight
threads, rebuilt the speed grade on the queue form with the scripts of run
hs-7 and signed it off, in 95 min 13 s:

::

  SIGNOFF PASS bloedite_pkt_hs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  check_layout: pass utilization: 46.45% at the start of placement (1131674 of 2436167 um2), target 46% within 0.5 points
  check_layout: 0 faults
  clock: insertion              2.700 ns, limit 2.7 ns: pass
  clock: skew                   0.238 ns, limit 0.6 ns: pass
  spare_cover: PASS
  [eqcheck] Verdict: EQUIVALENT (exit 0)
  hs-signoff: every step passed

The layout repeats run hs-7: the clock script gives the same 2.700 ns at the
slow corner, at the limit, and the sign-off's clocks check gives 2.535 ns
with a worst clock-pin slew of 105.5 ps at the typical corner. The worst
hold path at the fast corner is a scan path from a spare flip-flop into a
codeword FIFO flop's scan input (+0.035 ns after the 50 ps uncertainty).
The worst setup path starts at ``adc_valid`` (+0.362 ns).

===========================  ==============  ================
Figure                       release-1.3     release-1.5-hs
===========================  ==============  ================
Setup slack, func slow       +0.479 ns       +0.362 ns
Hold slack, fast             +0.063 ns       +0.035 ns
Scan shift setup / hold      +5.611 / +0.063 +5.388 / +0.035
Insertion, clock script      2.677 ns        2.700 ns
Skew, clock script           0.265 ns        0.238 ns
Power, workload, typical     68.72 mW        69.98 mW
IR drop VDD / VSS            1.54 / 1.49 mV  2.06 / 1.68 mV
Starting utilization         46.32%          46.45%
Cells after synthesis        44,237          44,423
===========================  ==============  ================

Single-port derivative with the queue (run release-1.5-sp)
---------------------------------------------------------

``make sp-signoff RECORD=1`` on a fresh clone of commit ``45f9b1f`` (build
inputs of ``7dec0be``), in an empty build folder with an empty HOME at eight
threads, rebuilt the single-port derivative on the queue form with the
scripts of run sp-4 and signed it off, in 94 min 2 s:

::

  SIGNOFF PASS bloedite_pkt_sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  check_layout: pass utilization: 46.08% at the start of placement (1144836 of 2484644 um2), target 46% within 0.5 points; 53.66% placed
  check_layout: pass spares: 2690 spare cells, 3.99% of the cell area, 0 cells beyond 75 um
  clock: insertion              2.435 ns, limit 2.7 ns: pass
  clock: skew                   0.201 ns, limit 0.6 ns: pass
  scan: PASS, 9 chains, 13565 flip-flops (8 s)
  spare_cover: PASS
  [eqcheck] Verdict: EQUIVALENT (exit 0)
  sp-signoff: every step passed

The die is the outline frozen at the block's RTL freeze (2815.52 x 1127.54
um, 3,174,611 um2), inside the lock's cap of 3,175,000 um2. The sign-off's
clocks check gives 2.293 ns of insertion and a worst clock-pin slew of
116.7 ps at the typical corner. The worst setup path is the single-cycle
SRAM read into the reader's capture register (+0.791 ns), and the worst
hold path a scan path into a bunch-count flop's scan input (+0.058 ns).

===========================  ==============  ================
Figure                       release-1.4     release-1.5-sp
===========================  ==============  ================
Setup slack, func slow       +0.746 ns       +0.791 ns
Hold slack, fast             +0.077 ns       +0.058 ns
Scan shift setup / hold      +7.377 / +0.077 +7.339 / +0.058
Insertion, clock script      2.485 ns        2.435 ns
Skew, clock script           0.224 ns        0.201 ns
Power, workload, typical     52.86 mW        52.92 mW
IR drop VDD / VSS            1.41 / 0.85 mV  1.12 / 0.80 mV
Starting utilization         46.00%          46.08%
Cells after synthesis        46,493          46,590
===========================  ==============  ================

C revision's ECO on the mended derivative (run lp-c-2)
-----------------------------------------------------

The C revision's ECO script stopped twice on the derivative's layout of run
release-1.5-lp2, whose synthesis differs from release 1.1's:

::

  Error: layout.tcl, 395 lane 1: no copy of proceed's complement can take one more load
  Error: layout.tcl, 398 lane 3: mean_update D is driven by sg13g2_nor2b_1, not a two-input AND

In lane 1 every copy of ``proceed``'s complement already drove eight loads,
the library's default fanout limit, and the script counted the D gate's own
input among them, although the script frees that gate. The search now counts
one load less on the net that the freed gate loads, so the spare inverter
takes the freed load's place. In lane 3 synthesis built the D gate as a NOR2B
(``Y = !A & B_N``). The script now gives each input pin its own polarity, so
an AND2, a NOR2 and a NOR2B are all taken as the AND of ``proceed`` and the
compare. Every net is still found by query.

``make lp-c-layout`` and the project checks after it, run in the checkout on
the derivative rebuilt by ``make lp-final`` at four threads:

::

  eco: lane 1: proceed rebuilt by spare_282_inv_1 from _017116_
  eco: lane 3: mean_update D gate _046674_ (sg13g2_nor2b_1), proceed on _017026_ (complement), compare on _017031_
  eco: 2 spare gates, 1 of them for change 1, and no spare flip-flop
  eco: 20 cells tied, 20 output nets removed
  eco: nets rerouted: 65, 65 asked for
  eco: clock wiring equals the derivative's on all 3521 clock nets
  check_layout: 0 faults
  spare_cover: PASS
  clock: insertion              2.653 ns, limit 2.7 ns: pass
  compare: PASS, 51 layers equal through Cont

===========================  ==============  ==============
Figure                       lp-c-1          lp-c-2
===========================  ==============  ==============
Spare gates used             3               2
Spare flip-flops used        0               0
Cells tied and unused        20              20
Nets rerouted                73 of 69 asked  65 of 65 asked
Router violations            0               0
Free spares left             2,253           2,278
===========================  ==============  ==============

The derivative rebuilt for this run repeats release-1.5-lp2's clock
figures, and its own layout check and spare cover (``make
lp-check-layout lp-spare-cover``) give:

::

  check_layout: pass utilization: 46.39% at the start of placement (1128508 of 2432716 um2), target 46% within 0.5 points; 49.55% placed
  check_layout: pass chain cover: all 13302 scan flip-flops in a chain
  check_layout: pass spares: 2850 spare cells, 4.68% of the cell area, 0 cells beyond 75 um
  spare_cover: 2280 free spare cells, counted within 150 um of each anchor

The equivalence check and the sign-off of this layout run in the C
revision's whole sign-off below.

C revision with the queue (run release-1.5-c)
--------------------------------------------

``make lp-c-signoff RECORD=1`` on a fresh clone of commit ``b367ea7``, in an
empty build folder with an empty HOME at eight threads, rebuilt the
derivative, ran the C revision's ECO of run lp-c-2 on it and signed the C
revision off, in 94 min 9 s:

::

  SIGNOFF PASS bloedite_pkt_lp_c: 30 passed; not applicable: rebuilt, levels, faults, record
  frozen: ports, pins, pin_order, outline, placement, base_layers, clock_tree 0 changes
  compare: PASS, 51 layers equal through Cont
  spares: 2850 spare cells in 285 groups, 570 of them ties, 2 used by the revision, 2278 free
  scan: PASS, 9 chains, 13302 flip-flops (9 s)
  spare_cover: PASS
  [eqcheck] Verdict: EQUIVALENT (exit 0)
  lp-c-signoff: every step passed

The C layout keeps the derivative's clock tree, so its clock figures are
release-1.5-lp2's. Its timing equals the derivative's to the picosecond
(setup +0.632 ns, hold +0.070 ns, scan shift +7.325 / +0.070 ns), its IR
drop is 1.77 / 1.39 mV and its workload power 55.06 mW against 55.05 mW.
The layout check gives the spare share as 4.27% of the cell area on the C
layout, where the derivative's own check gives 4.68% for the same 2,850
spare cells. The cause of that difference was not looked into.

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

Queue of closings in the B spares (runs eco-b-3 to eco-b-7)
-----------------------------------------------------------

Change 3 of ``eco/b_revision/layout.tcl`` now builds the queue in place of
the count: five spare flip-flops per lane for the length and the three
empty flags, and about 45 gates. Each try rebuilt the B layout from the
base layout and ran ``signoff run ... --only slack,equiv`` on it. The
equivalence check passed in every try, so only the timing decided:

===========  =========================================  ===============  =========================================
Run          Script                                     Setup, slow      Worst path
===========  =========================================  ===============  =========================================
eco-b-3      next state through exclusive ORs of the    -3.821 ns        lane 3 length to empty flag, 17 gates
             length, gates within 400 um of empty_push
eco-b-4      length decoded from the flip-flops         -1.329 ns        ``adc_valid`` through the closing's copy
                                                                         and four gates to a lane 2 empty flag
eco-b-5      the five muxes that the closing selects    -0.740 ns        lane 2 length to empty flag: the muxes
             taken first                                                 out of reach, AND-OR with inverters
eco-b-6      three NANDs in place of a mux out of       -1.006 ns        the same, with longer wires
             reach
eco-b-7      gates between current_active and           +0.856 ns        not in the ECO (release 1.0's path)
             empty_push
===========  =========================================  ===============  =========================================

The cause was lane 3's ``empty_push``, which the base placement put 500 um
west of lane 3's capture, among lane 2's. Both lanes' queues then drew on
the same spares, lane 2 found no mux within reach, and its gates spread
with 100 to 200 fF on each net. In eco-b-7 the gates of each lane stand
between ``current_active``, beside which the closing is formed, and
``empty_push``, and the flip-flops beside ``empty_push`` on the lane's
always-enabled leaves. Lanes 3 to 0 take 49, 47, 48 and 46 gates, and the
B revision 275 gates and 23 flip-flops in all.

Derivative flows on the mended tree (runs lp-4, hs-4 to hs-7, sp-4)
-------------------------------------------------------------------

Both faults of run release-1.5-lp were mended in the scripts that the
derivative, the speed grade and the single-port derivative share.

* Clock. A second gate with at most eight pins was left to drive them
  alone however far they spread. In lp-4 such a bank got a buffer beside
  its gate when its pins spread beyond 60 um; the sign-off's clocks group
  passed with a worst clock-pin slew of 99.9 ps at the typical corner
  (167.19 ps before), insertion 2.475 ns and skew 0.235 ns. On the speed
  grade (hs-4) that buffer made one bank the latest and the routed
  insertion 2.709 ns against 2.7 ns. From hs-5 on, such a gate is copied
  for each patch of at most 35 um instead, with no level added.
* Spares. After the grid of groups, the flow adds groups beside each lane's
  running-mean enable until five lie within 120 um. Six within 110 um took
  the speed grade's starting utilization to 46.52% in hs-5, outside the
  target of 46% within 0.5 points.
* hs-5 also left one tree buffer beyond 75 um of every spare, at the middle
  of its loads in the west end. Moving every tree buffer beside the load
  nearest its middle (hs-6) put insertion at 2.738 ns. Moving only the
  buffers whose middle lies more than 40 um from every load (hs-7) gave
  2.700 ns, at the limit, and 0 layout faults.

=====================  =========  =========  =========
Figure                 lp-4       hs-7       sp-4
=====================  =========  =========  =========
Insertion, clock       2.475 ns   2.700 ns   2.435 ns
script or sign-off     sign-off   script     script
Starting utilization   46.43%     46.45%     46.08%
Layout check           0 faults   0 faults   0 faults
Spare cover            passed     passed     passed
=====================  =========  =========  =========

lp-4 ran the scripts of commit ``791cf7f`` (buffers, six groups); hs-7 and
sp-4 those of ``5401ba7``. The derivative has not been laid out again with
the later scripts outside its sign-off below.
