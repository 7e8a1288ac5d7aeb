Release 1.2: the C revision from one make call in an empty build folder
======================================================================

``make lp-c-signoff`` ran once on a fresh clone of commit ``0a54eab``, in an
empty build folder, at eight threads (the flow's ``NUM_CORES``, ``-j 8``
for the sign-off command, four for the project's scripts). The one call
copied the B tree, synthesized it with inferred clock gates and rebuilt the
derivative to its routed database and GDS from release 1.1's unchanged
scripts. It then built the C tree and its synthesis, ran the ECO script on
the derivative's ``6_final.odb``, wrote the C layout and GDS, ran the C
level's sign-off without ``--record``, so that its record check compared
the figures with run lp-c-1's, and ran the project's checks. Every step
passed, in 88 min 47 s::

    PASS  frozen       7 of 7 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bloedite_pkt_lp_c: 31 passed; not applicable: rebuilt, levels, faults
    lp-c-signoff: every step passed

``make lp-c-views`` followed in the same build, with the view target of
commit ``d6ff8dd``: at the release commit it needed the derivative's own
views and sign-off report, which a build folder of the C sign-off alone
does not hold, and stopped there. It wrote ``build/views/lp_c/``, 1,601
files with their ``MANIFEST``, and found the C abstract equal to one
written from the derivative's final layout, 7,108 lines::

    lef_compare: PASS, 7108 lines equal
    views: lp_c sign-off verdict PASS

The C revision is a prepared respin. It is released so that it is ready if
the beam-test review turns change 1 down, and no result of that review is
known.

The project's checks
--------------------

::

    eco: 3 spare gates, 2 of them for change 1, and no spare flip-flop
    eco: 20 cells tied, 20 output nets removed
        Completing 100% with 0 violations.
    eco: nets rerouted: 73, 69 asked for
    eco: clock wiring equals the derivative's on all 3560 clock nets
    compare: PASS, 51 layers equal through Cont
    check_layout: pass outline: die 3056.5 x 1222.0 um, ratio 2.501
    check_layout: pass spares: 2820 spare cells, 4.24% of the cell area, 0 cells beyond 75 um
    check_layout: 0 faults
    clock: insertion              2.642 ns, limit 2.7 ns: pass
    clock: skew                   0.259 ns, limit 0.6 ns: pass
    clock: insertion              1.123 ns, limit 2.7 ns at the slow corner: not judged here
    clock: skew                   0.108 ns, limit 0.6 ns at the slow corner: not judged here
    scan: PASS, 9 chains, 13276 flip-flops (11 s)
    reset: PASS, link_valid, link_last, reg_ack known from cycle 0 after release on (2 s)
    spares: the 3 changed spares are those that build/lp_c/eco/eco.rpt lists
    spares: 2820 spare cells in 282 groups, 564 of them ties, 3 used by the revision, 2253 free
    spare_cover: lane 0 running mean            35    28     12     0         6        6        5        6        6        6
    spare_cover: lane 3 running mean            41    28     14     0         7        7        6        7        7        7
    spare_cover: framer header, status          48    29     16     3         8        8        8        8        8        8
    spare_cover: PASS
    all                                   159401    54.82
    stamps: build/lp/synth.inputs equals release 1.1's
    stamps: build/lp/flow/results/ihp-sg13g2/bloedite_pkt/lp/route.inputs equals release 1.1's

Lanes 1 and 2 have 36 free gates near their running-mean enables. ``make
lp-c-equivalence`` proved the C netlist equal to the C RTL through the
inferred gates with exit code 0. Every base and derivative stage stamp
equals its release's, so ``make signoff`` and ``make lp-signoff`` rebuild
the databases of releases 1.0 and 1.1. As on the derivative, the clock
check after the tree step, on the placement estimate, printed 2.753 ns of
insertion and a failure against the limit; that check only prints at that
stage, and the routed, extracted figures above are the judged ones.

The rebuilt derivative's DEF and final netlist are byte for byte those of
release 1.1, and the C revision's DEF, final netlist and ECO report are
byte for byte those of run lp-c-1. The sign-off's 101 figures equal lp-c-1's
but the seconds of the RTL simulation.

Against the derivative
----------------------

Both columns are sign-off figures of the named run unless marked.

=====================================  ===========================  ===========================
Item                                   Release 1.1, derivative      Release 1.2, C revision
=====================================  ===========================  ===========================
Code parameter                         held for the first two       follows every difference
                                       differences
``ID``                                 0x1420                       0x3420
Cells, placed                          62,588                       62,588, 20 of them tied
Spare gates and flip-flops used        0                            3 (spare count)
Free spares                            2,256                        2,253 (spare count)
Cells added, removed, resized, moved   not applicable               0, 0, 0, 0
Nets rerouted                          not applicable               93 (73 changed, 20 removed)
Layers through Contact                 not applicable               equal (layer comparison)
Setup slack, func, slow                +0.615 ns                    +0.615 ns
Hold slack, fast                       +0.075 ns                    +0.075 ns
Shift, setup and hold                  +7.331 ns, +0.075 ns         +7.331 ns, +0.075 ns
``mean_update`` D, hold at fast        +0.322 to +0.392 ns          +0.292 to +0.445 ns
Insertion, slow (clock script)         2.642 ns                     2.642 ns
Skew, slow (clock script)              0.259 ns                     0.259 ns
Clock-pin slew                         135.1 ps                     135.1 ps
Power, workload run, typical           54.81 mW                     54.82 mW
Clock power (sign-off's split)         22.31 mW                     22.31 mW
Static IR drop, VDD and VSS            1.27 mV, 1.40 mV             1.27 mV, 1.40 mV
Routed wire                            3,848,054 um                 3,848,029 um
Vias                                   497,082                      497,150
DRC violations                         0                            0
Samples, link (bench)                  320.01 MS/s, 1920.1 Mb/s     320.01 MS/s, 1920.1 Mb/s
=====================================  ===========================  ===========================

The slack at the ``mean_update`` D inputs comes from the sign-off's
per-endpoint timing tables of lp-c-1 and release 1.1.

Not checked
-----------

DRC does not check density, and DRC and LVS treat the SRAMs as black boxes,
as for every level. The power activity comes from the bench's workload run
without cell delays, so glitch power is not counted.
