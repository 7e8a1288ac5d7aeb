Derivative clock 1 to 8: two gates on every path
================================================

The derivative's first placed database (``make lp-place``, eight threads,
46.26% starting utilization, setup +0.648 ns on ideal clocks) took the
clock step eight times, each time from that placement, with the slow-corner
figures of the clock script on the placement estimate. Every sink of
``core_clk`` lies behind a tap gate and a second gate: one of the 357
joined banks inferred by synthesis, or an always-enabled gate for a tap's
ungated flip-flops and SRAM clock pins.

=====  ============================================================  =========  =====  ===========
Run    Clock structure                                               Insertion  Skew   Clock cells
=====  ============================================================  =========  =====  ===========
1      tree builder on all 378 gate nets, every second gate padded   3.722 ns   0.234  7,383
       toward the latest, 20 rounds
2      the base revision's tap pads first, one pass of second-gate   3.059 ns   0.223  4,743
       pads toward a fixed target, always-enabled gates by module
3      as 2, the ungated pins shared out by 150 um columns, second   3.009 ns   0.310  4,789
       gates moved among their pins
4      as 3, eight-way trees built by hand in place of the tree      3.069 ns   0.333  3,835
       builder's, a buffer beside each gate for far loads only
5      as 4, each tap gate copied for every 64 second gates          3.196 ns   0.511  3,561
6      as 5, second gates copied by patches of 64 pins within        3.105 ns   0.257  4,653
       300 um (745 second gates)
7      a buffer beside every gate, second gates copied by 64 pins    2.753 ns   0.315  3,791
       only (468 second gates)
8      tap gates copied for every 32 second gates, every tap tree    2.753 ns   0.223  3,892
       with its buffer, pads short by 80 ps or less left out
=====  ============================================================  =========  =====  ===========

Run 1 showed the cause of the first problem. The tree builder builds a
binary tree on each net that it is given, four levels for a hundred sinks,
and here two such trees stand in series with two gates. Before any pad the
second gates' mean sink arrivals spread from 0.89 to 2.89 ns: the trunk
reaches lane 3's gated tap 0.75 ns after lane 0's, the tap trees to the
second gates took 0.55 to 0.70 ns, and a second gate with its tree 0.28 to
1.1 ns. Padding every gate toward the latest also loaded the shared leaf
nets, so the latest gate grew by about 38 ps a round and the insertion delay
with it.

Runs 2 to 6 cut levels and wires and reached no lower than 3.0 ns. The
paths of run 6 showed why (placement estimate, slow corner)::

    clock_tap_tree_g_lane_0_u_lane_u_cg_gated_copy2_l0_2/X (sg13g2_buf_8)      0.149   10.080
    clockgate$_1852/GCLK (sg13g2_slgcp_1)   cap 0.123 pF  slew 0.772          0.639   10.719
    clock_bank_tree_clockgate_1852_l0_6/X (sg13g2_buf_8)                       0.314   11.033

A second gate drove its seven leaf buffers straight, 123 fF in all, at a
slew of 0.77 ns. The gate cell reaches the clock slew limit at about 35 fF,
so from run 7 on every gate drives only a buffer beside it (``sg13g2_buf_8``
below a second gate, ``sg13g2_buf_16`` below a tap gate), which drives the
next level. That took 0.35 ns off the latest group. Run 7, routed, gave
2.643 ns of insertion but 0.596 ns of skew, because the west end's tap gate
drove its five second gates straight and the placement estimate misjudged
that branch by 0.25 ns. Run 8 gives every tap gate its buffer.

Run 8, routed and extracted (``lp-1``, ``runs/lp_1.rst``):

==================================  ===================  ===================
Figure                              Slow, 1.08 V 125C    Fast, 1.32 V -40C
==================================  ===================  ===================
Insertion delay, latest sink        2.642 ns             1.123 ns
Skew over 13,247 sinks, 16 SRAM     0.259 ns             0.108 ns
Port registers (375), farthest      0.126 ns             0.047 ns
from their mean
==================================  ===================  ===================

Runs 1 to 6 were not routed. Run 1's table of means before padding and the
path above come from scripts run on the saved databases, which are not
kept.
