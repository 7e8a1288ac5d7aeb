Speed grade 1: the first full pass signs off but for its record
===============================================================

Run ``hs-1`` is the grade's RTL of commit ``fc67443`` laid out to GDS by
``make hs-final`` with the flow files of commit ``fc67443`` at eight
threads (3 min 27 s from synthesis), and the whole sign-off on it, ``make
hs-signoff-run`` (``signoff run signoff/bloedite_pkt_hs.toml``, both modes,
``-j 8``, 91 minutes). Every check passed but ``record``, which had no row
for the new level::

    PASS  slack        39 of 39 items passed, 286 s
    PASS  exceptions   3 of 3 items passed, 989 s
            note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/hs/sram_read.sdc:14, constraints/hs/sram_read.sdc:15
    PASS  coverage     3 of 3 items passed, 1219 s
    PASS  power        4 of 4 items passed, 1229 s
    PASS  bench        16 of 16 items passed, 1234 s
    PASS  ir           2 of 2 items passed, 1669 s
    PASS  equiv        6 of 6 items passed, 1689 s
    PASS  gatesim      24 of 24 items passed, 1732 s
    PASS  mutants      2 of 2 items passed, 2026 s
            note: survivor 12 (all): .../hs/src/rtl/reg_port.sv:132: u_regport.core_busy stuck at 0 in 'core_busy && !req_seen', in the logic of u_regport.core_withdrawn
    PASS  drc          3 of 3 items passed, 5230 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL bloedite_pkt_hs (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The multicycle path that the exceptions check leaves to the project is the
SRAM read. Its proof is the reader's assertions, which the bench check
evaluated in all twelve runs, and which fail on three planted faults (run
hs-assertions, ``runs/hs_assertions.rst``). The one surviving mutant is the
register port's, listed in ``signoff/pending`` and proved to a bound at the
grade's clock ratio (run proof-withdrawn-hs). The record is written by the
release run.

Project checks on the same layout, each by its make target:

=============================  ==========================================
Check                          Result
=============================  ==========================================
Layout (``hs-check-layout``)   0 faults; die 3059.36 x 1222.04 um, ratio
                               2.503, 46.32% starting utilization; spares
                               4.64% of the cell area, 0 cells beyond 75 um
Clock, slow corner             insertion 2.677 ns, skew 0.265 ns over
                               13,271 sinks (16 SRAM clock pins)
Clock, fast corner             insertion 1.132 ns, skew 0.107 ns
Clock-gating setup, slow       383 gates with a timed enable, worst +0.512
                               ns; the 17 gates on ``adc_valid`` +1.164 ns
Scan shift                     9 chains, 13,300 flip-flops, 0 mismatches
Reset from X                   RTL and netlist: every control output known
                               from the first cycle in reset
Spare cover                    30 to 42 gates near each lane's running-mean
                               enable against 28; 42 gates and 14
                               flip-flops near the framer against 29 and 3
Equivalence, final netlist     EQUIVALENT with the grade's RTL through the
                               inferred gates
=============================  ==========================================

Sign-off figures against the derivative
---------------------------------------

=================================  ===================  ===================
Figure                             Derivative           Speed grade
                                   (release-1.1)        (hs-1)
=================================  ===================  ===================
Core period                        8.333 ns             6.666 ns
Setup slack, slow corner           +0.615 ns            +0.479 ns
Hold slack, fast corner            +0.075 ns            +0.063 ns
Shift setup and hold               +7.331, +0.075 ns    +5.611, +0.063 ns
Insertion and skew, slow corner    2.642 ns, 0.259 ns   2.677 ns, 0.265 ns
Insertion and skew, fast corner    1.123 ns, 0.108 ns   1.132 ns, 0.107 ns
Clock-pin slew, typical            135.1 ps             141.4 ps
Power, workload run, typical       54.81 mW             68.72 mW
Static IR drop, VDD and VSS        1.27 mV, 1.40 mV     1.54 mV, 1.49 mV
Samples and link, bench            320.01 MS/s,         400.04 MS/s,
                                   1920.1 Mb/s          2400.2 Mb/s
Cells after synthesis              44,150               44,237
Die                                3,735,141 um2        3,738,660 um2
Routed wire                        3,848,054 um         3,846,581 um
=================================  ===================  ===================

Power rises by 25.4%, as the clock does, so the energy per sample is the
derivative's (68.72 mW against the 75 mW goal). ``make hs-power-breakdown``
splits it by part as for the derivative: ungated flip-flops 25.45 mW, the
trees below always-enabled gates 17.08 mW, gated flip-flops 7.03 mW,
logic 4.27 mW, spares 3.71 mW and the rest of the clock network 11.0 mW.

The insertion delay is the figure to watch. The clock structure and the
outline are the derivative's, and 2.677 ns leaves 23 ps against the limit
of 2.7 ns, against the derivative's 58 ps. It passes, and no change was
made for it.
