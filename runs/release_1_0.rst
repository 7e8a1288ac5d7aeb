Release 1.0: both revisions from one make signoff in an empty build folder
==========================================================================

``make signoff RECORD=1`` ran once on a fresh clone of commit ``ce91761``,
into an empty build folder, at eight threads, and ``make views`` followed.
The one call built the base revision to GDS, ran the sign-off command and
the project's checks on it, then built the B revision (patched sources,
synthesis, the metal-only ECO on the base database), compared its layers
with the base, counted the spares, and ran the B sign-off and its scan and
reset simulations. Every step passed, in 154 min 54 s, and the views took
1 min 50 s. The two verdicts were::

    SIGNOFF PASS bloedite_pkt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bloedite_pkt_b: 30 passed; not applicable: rebuilt, levels, faults, record

This is the first whole run with the bench's short core reset pulses and
its test-mode resets (scan_mode 1, scan_en 0) in the core-reset run, and
the first in which the B steps run in the same call as the base.

The project's checks
--------------------

::

    check_layout: pass utilization: 46.26% at the start of placement (1209009 of 2613567 um2), target 46% within 0.5 points; 52.46% placed
    check_layout: pass spares: 3120 spare cells, 4.50% of the cell area, 0 cells beyond 75 um
    check_layout: 0 faults
    clock: insertion              2.047 ns, limit 2.7 ns: pass
    clock: skew                   0.238 ns, limit 0.6 ns: pass
    clock: port registers core_clk 588, 1.887 to 2.018 ns, mean 1.977 ns, farthest 0.090 ns from it
    clock: insertion              0.883 ns, limit 2.7 ns at the slow corner: not judged here
    clock: port registers core_clk 588, 0.813 to 0.876 ns, mean 0.859 ns, farthest 0.046 ns from it
    scan: PASS, 9 chains, 13332 flip-flops (9 s)
    reset: PASS, link_valid, link_last, reg_ack known from cycle 0 after release on (2 s)
    compare: PASS, 51 layers equal through Cont
    spares: 3120 spare cells in 312 groups, 624 of them ties, 88 used by the revision, 2408 free
    scan: PASS, 9 chains, 13332 flip-flops (9 s)                                   (B netlist)
    reset: PASS, link_valid, link_last, reg_ack known from cycle 0 after release on (2 s)   (B netlist)
    lef_compare: PASS, 7109 lines equal

The clock check now prints the fast corner beside the slow one, and the
spare count is a new step after the layer comparison. ``make views`` wrote
``build/views/base/`` and ``build/views/b/`` with GDS, netlist, DEF, SPEF
and Liberty for the slow, typical and fast corners, the SDC of both modes,
the abstract LEF and each revision's sign-off report folder, and a
``MANIFEST`` of 1,608 and 1,620 files. The two abstracts are equal.

Against final 12 and B-1
------------------------

The sign-off command recorded the same 17 figures for each level as final
12 and B-1, so ``runs/signoff.csv`` is unchanged. The base and B final DEF
files and netlists are byte for byte those of the layouts that run integ-1
rebuilt from commit ``1e8eda1``. The DEF of final 12 itself was not kept,
so it was not compared byte for byte.

==========================  =====================  =====================
Item                        Final 12 and B-1       Release 1.0
==========================  =====================  =====================
Setup, func slow            +0.856 ns              +0.856 ns
Hold, func fast             +0.065 ns              +0.065 ns (B +0.065)
IR drop VDD / VSS           2.06 / 3.11 mV         2.06 / 3.11 mV (B 2.07 / 3.11)
Power, workload             109.0 mW               109.0 mW
Insertion, skew (slow)      2.047, 0.238 ns        2.047, 0.238 ns
Insertion, skew (fast)      not measured           0.883, 0.099 ns
Bench runs                  12                     12, test-mode phase in core_reset
Mutant survivors            3                      1 (both levels)
Coverage, lines / branches  99.8% / 99.1%          99.77% / 99.40%
Base DRC time               6,089 s                4,417 s (B 4,508 s)
make signoff                base and B apart       one call, 154 min 54 s
==========================  =====================  =====================

The mutants check of both levels leaves one survivor, ``core_busy`` held at
0 in the logic of ``u_regport.core_withdrawn``. The test-mode phase kills
the lost resets of lane 0's ``captured_valid`` and lane 1's beat register,
which had survived final 12. The remaining mutant has a bounded proof only
(``runs/proof_withdrawn.rst``) and stays in ``signoff/pending``.

Not checked
-----------

The DRC does not check density, and DRC and LVS treat the SRAMs as black
boxes. Equivalence compares with ``scan_en`` and ``scan_mode`` at 0 and
leaves out ``scan_out``. The crossings check lists the bypassed resets in
shift mode with a reason and does not verify them. Power leaves out glitch
power, since its activity comes from a run without cell delays. The kit's
extraction rules are nominal only, and the sign-off command derives its
slow and fast parasitics by scaling capacitance by 1.12 and 0.88. A CI run
from a fresh clone of ``ce91761`` with an empty HOME passed in 835 s.
