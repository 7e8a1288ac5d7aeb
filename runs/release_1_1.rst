Release 1.1: the low-power derivative from one make call in an empty build folder
=================================================================================

``make lp-signoff RECORD=1`` ran once on a fresh clone of commit
``63c8783``, in an empty build folder, at eight threads (the flow's
``NUM_CORES``, ``-j 8`` for the sign-off command, four for the project's
scripts). The one call copied the B revision's tree, synthesized it with
inferred clock gates, built the derivative to GDS, ran the sign-off command
with ``--record``, and ran the project's checks. Every step passed, in
94 min 39 s::

    SIGNOFF PASS bloedite_pkt_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    lp-signoff: every step passed

``make lp-views`` followed in the same build and wrote ``build/views/lp/``,
1,587 files with their ``MANIFEST``.

The project's checks
--------------------

::

    check_layout: pass outline: die 3056.5 x 1222.0 um, ratio 2.501
    check_layout: pass utilization: 46.26% at the start of placement (1125492 of 2432716 um2), target 46% within 0.5 points; 54.01% placed
    check_layout: pass spares: 2820 spare cells, 4.24% of the cell area, 0 cells beyond 75 um
    check_layout: 0 faults
    clock: insertion              2.642 ns, limit 2.7 ns: pass
    clock: skew                   0.259 ns, limit 0.6 ns: pass
    clock: insertion              1.123 ns, limit 2.7 ns at the slow corner: not judged here
    clock: skew                   0.108 ns, limit 0.6 ns at the slow corner: not judged here
    scan: PASS, 9 chains, 13276 flip-flops (9 s)
    reset: PASS, link_valid, link_last, reg_ack known from cycle 0 after release on (2 s)
    spare_cover: all 564 free spare flip-flops are on always enabled leaves
    spare_cover: lane 0 running mean            36    28     12     0         6        6        6        6        6        6
    spare_cover: lane 3 running mean            42    28     14     0         7        7        7        7        7        7
    spare_cover: framer header, status          48    29     16     3         8        8        8        8        8        8
    spare_cover: PASS
    all                                   159401    54.81
    stamps: synth.inputs equals release 1.0's
    stamps: floorplan.inputs equals release 1.0's
    stamps: place.inputs equals release 1.0's
    stamps: cts.inputs equals release 1.0's
    stamps: route.inputs equals release 1.0's

Lanes 1 and 2 have the same spare cover as lane 0. ``make lp-equivalence``
proved the placed netlist equal to the RTL with exit code 0, and
``tools/logs/lp_synthesis.txt`` quotes the checker's verdict. The clock check after
the tree step, on the placement estimate, printed 2.753 ns of insertion and
a failure against the limit. That check only prints at that stage, and the
routed, extracted figures above are the judged ones. The stamps show that
no input of a base stage changed, so ``make signoff`` rebuilds release
1.0's databases.

The call rebuilt run lp-1's layout: its DEF and final netlist are byte for
byte those of lp-1, and its GDS differs only in the dates of the 253 library
and structure header records. The sign-off recorded 96 figures, all equal
to lp-1's but the seconds of the RTL simulation. The record now holds the
derivative's row in ``runs/signoff.csv``.

Against release 1.0
-------------------

The B revision of release 1.0 has the same RTL, bench and limits. Both
columns are sign-off figures of the named run unless marked.

=======================================  ===============================  ===============================
Item                                     Release 1.0, B revision          Release 1.1, derivative
=======================================  ===============================  ===============================
Cells after synthesis                    53,619                           44,150
Placed cells                             70,338                           62,588
Cell area                                1,374,807 um2                    1,317,681 um2
Die                                      3128.96 x 1252.28 um             3056.48 x 1222.04 um
                                         3,918,334 um2                    3,735,141 um2
Starting utilization (layout check)      46.26%                           46.26%
Clock gates                              10                               23 tap gates and copies,
                                                                          369 inferred, 100 always
                                                                          enabled
Power, workload run, typical             109.03 mW                        54.81 mW
Clock power (sign-off's split)           39.71 mW                         22.31 mW
Sequential power                         65.55 mW                         29.02 mW
Combinational power                      3.63 mW                          3.34 mW
Setup, func, slow                        +0.856 ns                        +0.615 ns
Hold, fast                               +0.065 ns                        +0.075 ns
Setup, shift, slow                       +7.165 ns                        +7.331 ns
Insertion, slow (clock script)           2.047 ns                         2.642 ns
Skew, slow (clock script)                0.238 ns                         0.259 ns
Clock cells (clock script)               2,391                            3,892
Clock-pin slew, typical                  50.5 ps                          135.1 ps
Static drop, VDD and VSS                 2.07 and 3.11 mV                 1.27 and 1.40 mV
Spares                                   3,120 cells, 4.50%               2,820 cells, 4.24%
Samples, link                            320.01 MS/s, 1920.1 Mb/s         320.01 MS/s, 1920.1 Mb/s
Coverage, lines and branches             99.78%, 99.41%                   99.78%, 99.41%
Mutant survivors                         1                                1, the same
=======================================  ===============================  ===============================

Power falls by half, as the plan estimated, and lands 1 to 3 mW below its
56 to 58 mW. The gated banks cost less than planned and what stays clocked
more (``runs/lp_1.rst``). Setup slack falls by 0.24 ns and insertion rises
by 0.6 ns, the cost of the second gate level. The sharper clock edges of
release 1.0's tree-builder trees against the derivative's eight-way trees
show in the clock-pin slew, which stays below the 150 ps limit.

Not checked
-----------

DRC does not check density and treats the SRAMs as black boxes, and LVS
treats them as black boxes too. Power leaves out glitch power, since its
activity comes from a run without cell delays. The kit's extraction rules
are nominal only, and the sign-off command scales capacitance by 1.12 and
0.88 for its slow and fast parasitics. The same mutant of ``reg_port``
survives as in release 1.0, with a bounded proof only.

``make views`` for all three blocks ran once, on a scratch clone of commit
``c2823f9`` whose build folder linked to release 1.0's base and B results
and sign-off folders and to this run's. It wrote ``base``, ``b`` and ``lp``,
each sign-off verdict PASS, and found the base and B abstracts equal
(``lef_compare: PASS, 7109 lines equal``). Since the sign-off folders were
links, the copies in the views are links too, and each ``MANIFEST`` lists
only the 12 view files; ``make lp-views`` in the release build copied the
derivative's folder and listed 1,587 files.
