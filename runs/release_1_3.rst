Release 1.3: the 150 MHz speed grade from one make call in an empty build folder
=================================================================================

``make hs-signoff RECORD=1`` ran once on a fresh clone of commit
``9aa6d96``, in an empty build folder, at eight threads (the flow's
``NUM_CORES``, ``-j 8`` for the sign-off command, four for the project's
scripts). Its build inputs are those of run hs-1: the grade's RTL of the
freeze commit ``fc67443`` and the flow files of that commit. The one call
wrote the B tree with the grade's modules and test patch, synthesized it at
6.666 ns with inferred clock gates, laid it out to GDS, ran the sign-off
command with ``--record``, and ran the project's checks. Every step passed,
in 103 min 50 s::

    PASS  exceptions   3 of 3 items passed, 819 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/hs/sram_read.sdc:14, constraints/hs/sram_read.sdc:15
    PASS  bench        16 of 16 items passed, 896 s
    PASS  gatesim      24 of 24 items passed, 1504 s
    PASS  mutants      2 of 2 items passed, 1816 s
            note: survivor 12 (all): .../hs/src/rtl/reg_port.sv:132: u_regport.core_busy stuck at 0 in 'core_busy && !req_seen', in the logic of u_regport.core_withdrawn
    PASS  drc          3 of 3 items passed, 5486 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bloedite_pkt_hs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    hs-signoff: every step passed

The run wrote the grade's 18 rows of ``runs/signoff.csv``, which commit
``a193554`` holds, and the release is named at that commit.

Make call without ``RECORD`` on the release commit
--------------------------------------------------

``make hs-signoff`` without ``RECORD`` then ran on a fresh clone of
``a193554``, in another empty build folder, at the same thread counts. Its
sign-off compared its figures with the committed rows, and every step
passed, in 117 min 20 s (DRC took 6,310 s of it, against 5,486 s in the
record run)::

    PASS  drc          3 of 3 items passed, 6310 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bloedite_pkt_hs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    hs-signoff: every step passed

Its final DEF and netlist are byte for byte those of the record run, its
97 sign-off figures equal the record run's but the seconds of the RTL
simulation, and every line of the project's checks quoted below is the
same, the equivalence verdict and the 12 stamp comparisons included.

The multicycle path that the exceptions check leaves to the project is the
SRAM capture. Its proof is the reader's assertions, which the bench check
evaluated in all twelve runs on the RTL, and which fail on three planted
faults (run hs-assertions). The netlists hold no assertions, and the gate
simulation check ran the same twelve runs on them with the bench's own
checks. The
surviving mutant is the register port's, listed in ``signoff/pending``,
and proved to a bound at the grade's clock ratio (run proof-withdrawn-hs).

The project's checks
--------------------

::

    check_layout: pass outline: die 3059.4 x 1222.0 um, ratio 2.503
    check_layout: pass utilization: 46.32% at the start of placement (1128530 of 2436167 um2), target 46% within 0.5 points; 54.44% placed
    check_layout: pass chains: 9 chains, 8 on core_clk, 1 on reg_clk
    check_layout: pass spares: 2830 spare cells, 4.22% of the cell area, 0 cells beyond 75 um
    check_layout: 0 faults
    clock: core_clk at the slow corner, extracted, late arrivals with derates
    clock: insertion              2.677 ns, limit 2.7 ns: pass
    clock: skew                   0.265 ns, limit 0.6 ns: pass
    clock: port registers core_clk 375, 2.525 to 2.652 ns, mean 2.584 ns, farthest 0.069 ns from it
    clock: core_clk at the fast corner, extracted, late arrivals with derates
    clock: insertion              1.132 ns, limit 2.7 ns at the slow corner: not judged here
    clock: skew                   0.107 ns, limit 0.6 ns at the slow corner: not judged here
    gating: 383 gates with a timed enable at the slow corner, worst 0.512 ns at clockgate$_2
    gating: adc_valid enables 17 gates, worst 1.164 ns at clockgate$_1496_copy1
    scan: PASS, 9 chains, 13300 flip-flops (10 s)
    reset: PASS, link_valid, link_last, reg_ack known from cycle 0 after release on (2 s)
    spare_cover: lane 2 running mean            30    28      9     0         5        5        5        5        5        5
    spare_cover: framer header, status          42    29     14     3         7        7        7        7        7        7
    spare_cover: PASS
    all                                   159443    68.72
    stamps: build/flow/synth.inputs equals release 1.0's
    stamps: build/lp/synth.inputs equals release 1.1's
    stamps: build/lp_c/synth.inputs equals release 1.2's
    stamps: build/lp_c/eco.inputs equals release 1.2's

The reset check passed on the RTL and on the final netlist, and the scan
check shifted through every chain of the final netlist. The equivalence
checker proved the final netlist equal to the grade's RTL through the
inferred gates (``Verdict: EQUIVALENT (exit 0)``). All 5 base, 5 derivative
and 2 C stage stamps equal their releases' copies, so releases 1.0 to 1.2
still rebuild their databases. As on the derivative, the clock check after
the tree step, on the placement estimate, printed 2.766 ns of insertion and
a failure against the limit; that check only prints at that stage, and the
routed, extracted figures above are the judged ones. The layout check in
this call reads the final layout, where the 2,830 spare cells are 4.22% of
the cell area after the tree and repair. Run hs-1 gave 4.64% from the
check on the placed layout, and ``make hs-check-layout`` on this build's
placed layout gives the same 4.64%.

``make hs-views`` followed in the same build, in 1 min 15 s, and wrote
``build/views/hs/`` (not committed), 1,588 files with their ``MANIFEST``:
GDS, DEF and netlist, SPEF and a Liberty model for each corner from a
session of its own, the mode SDC files from the grade's constraints, the
abstract LEF and the sign-off report folder. Each model holds its own
corner's delays: the first entry of ``link_valid``'s rising clock-to-output
table is 3.410 ns in the slow model, 2.166 ns in the typical one and 1.446
ns in the fast one::

    views: hs sign-off verdict PASS
    views: build/views/hs/MANIFEST lists 1588 files

Against run hs-1
----------------

Every sign-off figure of the release run equals the one that
``runs/hs_1.rst`` gives for run hs-1, and so does every figure of the
project's checks above but the spare share, for the reason given above. ``make hs-image`` on the release run's
layout wrote a picture byte for byte equal to the committed one of hs-1.

Against the derivative
----------------------

Both columns are sign-off figures of the named run unless marked.

=====================================  ===========================  ===========================
Item                                   Release 1.1, derivative      Release 1.3, speed grade
=====================================  ===========================  ===========================
Core period                            8.333 ns                     6.666 ns
``ID``                                 0x1420                       0x2420
SRAM read                              one cycle                    two cycles, multicycle path
                                                                    of 2 with its assertions
Cells after synthesis                  44,150                       44,237
Cells, placed                          62,588                       63,793
Die                                    3,735,141 um2                3,738,660 um2
Setup slack, func, slow                +0.615 ns                    +0.479 ns
Hold slack, fast                       +0.075 ns                    +0.063 ns
Shift, setup and hold                  +7.331 ns, +0.075 ns         +5.611 ns, +0.063 ns
Insertion, slow (clock script)         2.642 ns                     2.677 ns
Skew, slow (clock script)              0.259 ns                     0.265 ns
Clock-gating setup, slow (gating       not reported                 +0.512 ns worst of 383
report)
Clock-pin slew                         135.1 ps                     141.4 ps
Power, workload run, typical           54.81 mW                     68.72 mW
Clock power (sign-off's split)         22.31 mW                     28.11 mW
Static IR drop, VDD and VSS            1.27 mV, 1.40 mV             1.54 mV, 1.49 mV
Routed wire                            3,848,054 um                 3,846,581 um
Vias                                   497,082                      501,274
DRC violations                         0                            0
Samples, link (bench)                  320.01 MS/s, 1920.1 Mb/s     400.04 MS/s, 2400.2 Mb/s
=====================================  ===========================  ===========================

Power rises by 25.4%, with the clock, so the energy per sample is the
derivative's. The power breakdown of the release run gives ungated
flip-flops 25.45 mW, the trees below always-enabled gates 17.08 mW, gated
flip-flops 7.03 mW, logic 4.27 mW and spare cells 3.71 mW.

Not checked
-----------

DRC does not check density, and DRC and LVS treat the SRAMs as black boxes,
as for every level. The power activity comes from the bench's workload run
without cell delays, so glitch power is not counted. The unbounded proof of
the register port's surviving mutant was not run for the grade.
