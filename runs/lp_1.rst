Derivative 1: the first gated layout signs off but for its record
=================================================================

Run ``lp-1`` is the layout of clock run 8 (``runs/lp_clock.rst``), built
from the width-4 netlist with the flow files of commit ``d974416`` at eight
threads, and the whole sign-off on it (``signoff run
signoff/bloedite_pkt_lp.toml``, ``-j 8``, 88 minutes).
Every check passed but ``record``, which had no row for the new level::

    PASS  drc          3 of 3 items passed, 5272 s
    PASS  goals        4 of 4 items passed, 0 s
            error run: runs/signoff.csv has no row for bloedite_pkt_lp: run once with --record, and commit it
    SIGNOFF FAIL bloedite_pkt_lp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record is written by the release run, which runs with ``--record``
(``runs/release_1_1.rst``).

Power
-----

The workload run draws 54.81 mW at the typical corner, against the goal of
60 mW and release 1.0's 109.0 mW, so neither of the two RTL changes that the
plan holds in reserve for a layout above 57 mW was made. ``make
lp-power-breakdown`` splits the sign-off's per-instance power file by part.
A flip-flop counts as gated when the first gate above its clock pin is an
inferred one.

====================================  ======  ========  ======
Part                                  Cells   mW        Share
====================================  ======  ========  ======
Flip-flops, ungated                   3,931   20.28     37.0%
Trees below always-enabled gates      888     13.74     25.1%
Flip-flops in gated banks             8,781   5.80      10.6%
Logic, fill and taps                  139,952 3.34      6.1%
Spare cells                           2,820   2.95      5.4%
Trunk and tap trees                   127     2.63      4.8%
Clock pads                            664     2.40      4.4%
Trees below inferred gates            1,722   1.98      3.6%
Inferred gates                        369     0.84      1.5%
Always-enabled gates                  100     0.53      1.0%
Tap gates and their copies            23      0.16      0.3%
SRAMs                                 8       0.14      0.2%
Register port tree                    16      0.03      0.1%
All                                   159,401 54.81
====================================  ======  ========  ======

The plan estimated 56 to 58 mW. The gated banks came out as it expected:
their 8,781 flip-flops take 5.80 mW, 0.66 uW each against 4.9 uW when
clocked in every cycle. What stays clocked costs more than planned. The
3,931 ungated flip-flops (pipeline stages, the capture shift register, the
register bus and the port registers) take 5.2 uW each, and the trees below
their always-enabled gates 13.74 mW. Those trees switch in every cycle, and
their 888 buffers are more than half of the 1,679 clock cells that do. The
664 pads that balance the second gates take 2.40 mW, and the 564 spare
flip-flops on always-enabled leaves most of the 2.95 mW of the spares. The 369 inferred
gates take 2.3 uW each, less than the 5.3 uW of release 1.0's always
enabled gates, since a gate whose enable is low does not switch its output.

Timing and clock
----------------

==========================================  ==============================
Figure                                      lp-1
==========================================  ==============================
Setup, ``func``, slow                       +0.615 ns
Hold, ``func``, fast                        +0.075 ns
Setup and hold, ``shift``                   +7.331 ns, +0.075 ns
Insertion delay, slow (fast)                2.642 ns (1.123 ns), clock script
Skew, slow (fast), 13,247 sinks             0.259 ns (0.108 ns), clock script
Clock-pin slew at typical                   135.1 ps, sign-off (limit 150 ps)
Port registers, farthest from their mean    0.126 ns core_clk, 0.255 ns reg_clk
Static drop, VDD and VSS                    1.27 mV and 1.40 mV
==========================================  ==============================

The sign-off's own ``clock_skew_ns`` reads 0.474 ns, where the project's
clock script reads 0.259 ns over the ``core_clk`` sinks. A query of the
extracted layout puts the 45 ``reg_clk`` flip-flops between 0.441 and 0.913
ns at the slow corner, a spread of 0.472 ns, so the sign-off's figure is the
register port's. There the tree builder balances the port's one inferred
gate's branch apart from the rest. The specification's skew limit is for
``core_clk``, and hold on ``reg_clk`` paths passes at every corner.

Project checks
--------------

On the same layout: ``make lp-check-layout`` passed with 46.26% starting
utilization on a 3056.5 x 1222.0 um die (ratio 2.501) and spares at 4.24%
of the cell area with no cell beyond 75 um. ``make lp-check-scan`` shifted
through all nine chains (13,276 flip-flops), ``make lp-check-reset`` found
every control output known from the first cycle after release, and ``make
lp-spare-cover`` found 36 to 42 free gates near each lane's running-mean
enable (28 needed) and 48 gates and 16 flip-flops near the framer (29 and
3 needed), with all 564 free spare flip-flops on always-enabled leaves.
``make lp-equivalence`` proved the placed netlist equal to the B revision's
RTL through the gates, with exit code 0, in 326 s on four threads
(``tools/logs/lp_synthesis.txt`` quotes the checker's verdict). ``make lp-early`` passed on the placed DEF in 93 s.

A CI dry run of commit ``63c8783`` from a fresh clone with an empty HOME
passed in 17 min 35 s, with the derivative's steps in it.

Not checked
-----------

The same limits as release 1.0 apply: DRC does not check density and treats
the SRAMs as black boxes, the activity comes from a run without cell
delays, and the kit's extraction rules are nominal only. The mutants check
leaves the same survivor as the base bench on the same ``reg_port``.
