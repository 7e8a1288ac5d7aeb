Release 1.4: the single-port derivative from one make call in an empty build folder
===================================================================================

``make sp-signoff RECORD=1`` ran once on a fresh clone of commit
``454de42``, in an empty build folder, with an empty HOME, at eight threads
(the flow's ``NUM_CORES``, ``-j 8`` for the sign-off command, four for the
project's scripts). Its build inputs are the block's RTL of the freeze
commit ``a710a67`` and the flow files of commit ``9543aaf`` (the ends in
placement regions, ``runs/sp_trial.rst``), which ``454de42`` holds
unchanged. The one call wrote the B tree with the block's modules and test
patch, synthesized it at 8.333 ns with inferred clock gates, laid it out to
GDS, ran the sign-off command with ``--record``, and ran the project's
checks. Every step passed, in 85 min 15 s::

    PASS  slack        39 of 39 items passed, 633 s
    PASS  power        4 of 4 items passed, 1219 s
    PASS  lvs          10 of 10 items passed, 1428 s
    PASS  gatesim      24 of 24 items passed, 1690 s
    PASS  ir           2 of 2 items passed, 1733 s
    PASS  mutants      2 of 2 items passed, 2144 s
    PASS  drc          3 of 3 items passed, 4550 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_samples_msps=320.01 ... synth_cells=46493 die_area_um2=3.1746e+06 ... power_mw=52.861 period_ns=8.333 setup_slack_ns=0.74629 hold_slack_ns=0.077462 ...
    SIGNOFF PASS bloedite_pkt_sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    sp-signoff: every step passed

The run wrote the block's 17 rows of ``runs/signoff.csv``, which the
release commit holds. The surviving mutant is the register port's, listed
in ``signoff/pending``, whose return latency was proved again on the
block's tree (run proof-withdrawn-sp). The port's assertions were evaluated
in all twelve bench runs on the RTL and held, and each fails on a broken
port (run sp-assertions). The netlists hold no assertions, and the gate
simulation check ran the same twelve runs on them with the bench's own
checks.

Make call without ``RECORD`` on the release commit
--------------------------------------------------

``make sp-signoff`` without ``RECORD`` then ran on a fresh clone of
``be5432a``, the commit that holds the rows, in another empty build folder
with an empty HOME, at the same thread counts. Its sign-off compared its
figures with the committed rows, and every step passed, in 87 min 48 s::

    PASS  drc          3 of 3 items passed, 4636 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bloedite_pkt_sp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sp-signoff: every step passed

Its final DEF and netlist are byte for byte those of the record run, its
96 sign-off figures equal the record run's but the seconds of the RTL
simulation, and every line of the project's checks quoted below is the
same but the seconds that the scan and reset simulations took, the
equivalence verdict and the 17 stamp comparisons included.

The project's checks
--------------------

::

    check_layout: pass outline: die 2815.5 x 1127.5 um, ratio 2.497
    check_layout: pass utilization: 46.00% at the start of placement (1142816 of 2484644 um2), target 46% within 0.5 points; 53.48% placed
    check_layout: pass lanes: 4 lanes with one SRAM each
    check_layout: pass chains: 9 chains, 8 on core_clk, 1 on reg_clk
    check_layout: pass spares: 2690 spare cells, 4.00% of the cell area, 0 cells beyond 75 um
    check_layout: 0 faults
    clock: core_clk at the slow corner, extracted, late arrivals with derates
    clock: sinks                  13504 (4 SRAM clock pins), 3968 clock cells
    clock: insertion              2.485 ns, limit 2.7 ns: pass
    clock: skew                   0.224 ns, limit 0.6 ns: pass
    clock: port registers core_clk 375, 2.272 to 2.439 ns, mean 2.385 ns, farthest 0.113 ns from it
    clock: core_clk at the fast corner, extracted, late arrivals with derates
    clock: insertion              1.049 ns, limit 2.7 ns at the slow corner: not judged here
    clock: skew                   0.087 ns, limit 0.6 ns at the slow corner: not judged here
    gating: 405 gates with a timed enable at the slow corner, worst 2.065 ns at clockgate$_1650
    gating: adc_valid enables 17 gates, worst 2.065 ns at clockgate$_1650
    scan: PASS, 9 chains, 13545 flip-flops (7 s)
    reset: PASS, link_valid, link_last, reg_ack known from cycle 0 after release on (2 s)
    spare_cover: lane 2 running mean            38    28     13     0         7        7        6        6        6        6
    spare_cover: framer header, status          42    29     14     3         7        7        7        7        7        7
    spare_cover: PASS
    all                                   165954    52.86
    stamps: build/hs/synth.inputs equals release 1.3's

The layout check passed on the placed and on the final layout. The clock
checks after the tree and on the final layout read the block's own
constraints (``constraints/func.sdc`` at 8.333 ns) with the single-port
SRAM's Liberty at each corner. The reset check passed on the RTL and on the
final netlist, and the scan check shifted through every chain of the final
netlist. The spare cover found 38 to 42 free gates within 150 um of each
lane's running-mean enable against the 28 that reverting change 1 twice
over takes, and 42 gates and 14 flip-flops near the framer against 29 and
3. The equivalence checker proved the final netlist equal to the block's
RTL through the inferred gates (``Verdict: EQUIVALENT (exit 0)``). All 5
base, 5 derivative, 2 C and 5 speed-grade stage stamps equal their
releases' copies, so releases 1.0 to 1.3 still rebuild their databases.
The clock check after the tree step, on the placement estimate, printed
2.675 ns of insertion and 0.306 ns of skew; the routed, extracted figures
above are the judged ones.

The power breakdown splits the sign-off's 52.86 mW:

=====================================  =======  ========  ======
Part                                   Cells    mW        Share
=====================================  =======  ========  ======
Flip-flops, ungated                    3,609    18.84     35.6%
Trees below always-enabled gates       900      13.29     25.1%
Flip-flops in gated banks              9,398    6.02      11.4%
Logic, fill and taps                   146,278  3.36      6.4%
Spare cells                            2,690    2.82      5.3%
Trunk and tap trees                    127      2.59      4.9%
Clock pads                             548      2.02      3.8%
Trees below inferred gates             1,881    2.00      3.8%
Inferred gates                         389      0.88      1.7%
Always-enabled gates                   100      0.53      1.0%
SRAMs                                  4        0.34      0.6%
Tap gates                              23       0.16      0.3%
Register port tree                     7        0.01      0.0%
=====================================  =======  ========  ======

``make sp-views`` followed in the same build, in 48 s, and wrote
``build/views/sp/`` (not committed), 1,567 files with their ``MANIFEST``:
GDS, DEF and netlist, SPEF and a Liberty model for each corner from a
session of its own with the single-port SRAM's Liberty of that corner, the
mode SDC files, the abstract LEF and the sign-off report folder. Each model
holds its own corner's delays: the first entry of ``link_valid``'s rising
clock-to-output table is 2.761 ns in the slow model, 1.752 ns in the typical
one and 1.168 ns in the fast one::

    views: sp sign-off verdict PASS

The final DEF is byte for byte the one of the trial's build with the ends in
regions (``runs/sp_trial.rst``), and ``make sp-image`` on it wrote
``doc/images/layout_sp.png``.

Against the derivative
----------------------

Both columns are sign-off figures of the named run unless marked.

=====================================  ===========================  ===========================
Item                                   Release 1.1, derivative      Release 1.4, single-port
=====================================  ===========================  ===========================
``ID``                                 0x1420                       0x4420
SRAMs                                  8 two-port 512x32,           4 single-port 512x64,
                                       1,205,201 um2                600,410 um2
Cells after synthesis                  44,150                       46,493
Cells, placed                          62,588                       62,261
Die                                    3,735,141 um2                3,174,611 um2
Setup slack, func, slow                +0.615 ns                    +0.746 ns
Hold slack, fast                       +0.075 ns                    +0.077 ns
Shift, setup and hold                  +7.331 ns, +0.075 ns         +7.377 ns, +0.077 ns
Insertion, slow (clock script)         2.642 ns                     2.485 ns
Skew, slow (clock script)              0.259 ns                     0.224 ns
Clock-gating setup, slow (gating       not reported                 +2.065 ns worst of 405
report)
Clock-pin slew                         135.1 ps                     140.2 ps
Power, workload run, typical           54.81 mW                     52.86 mW
Clock power (sign-off's split)         22.31 mW                     21.48 mW
Static IR drop, VDD and VSS            1.27 mV, 1.40 mV             1.41 mV, 0.85 mV
Routed wire                            3,848,054 um                 3,600,375 um
Vias                                   497,082                      487,216
DRC violations                         0                            0
Bench, samples and link                320.01 MS/s, 1920.1 Mb/s     320.01 MS/s, 1920.1 Mb/s
=====================================  ===========================  ===========================

The block saves 560,529 um2 of die, 15.0% of the derivative's, and meets
the derivative's ceiling of 3,736,000 um2 that the lock holds until its
outline is added.

Not checked
-----------

DRC does not check density, and DRC and LVS treat the SRAMs as black boxes,
as for every level. The power activity comes from the workload run without
cell delays. No test of the rule that a descriptor waits for the queue to
drain catches a port that sends it early: such a port passes all twelve
bench runs, since the framer's first read of the segment comes at least 11
cycles after the descriptor leaves (run sp-assertions).
