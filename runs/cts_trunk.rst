Clock tree 1: own trunk, padded taps, leaf trees by the tree builder
====================================================================

The clock tree was built as the specification plans it, by
``flow/clock_trunk.tcl`` before the tree builder and ``flow/post_cts.tcl``
after it, on the placed database of this run (``make cts``, eight threads).
A root buffer at the southwest corner drives a trunk east along the south
strip with a buffer every 500 um (three of them, since the easternmost gate
stands at about x = 1950 um). Each of the ten clock gates gets its own tap
buffer on the trunk segment below it. The trunk and tap nets carry a
non-default rule of double width and spacing on Metal4 and Metal5 and are
kept from sizing and repair. The tree builder then built only the trees
below the ten gate outputs and ``reg_clk``, at eight sinks a cluster and a
skew bound of 0.15 ns.

Before padding, the gates' sinks arrived far apart, because the trunk
reaches the gates at different times and the leaf trees differ in depth
(seven levels under a 2,500-sink gate, fewer under the west end's 155
sinks). Placement estimates, slow corner:

=================================  ===========  ===============
Gate                               Gate clock   Sinks, mean
=================================  ===========  ===============
``u_west.u_cg``                    0.668 ns     1.406 ns
``g_lane[0].u_lane.u_cg_gated``    0.459 ns     1.551 ns
``g_lane[3].u_lane.u_cg_gated``    0.858 ns     2.142 ns
=================================  ===========  ===============

The padding therefore balances the mean sink arrival of each gate, not the
arrival at the gate. Each round puts a delay cell (``sg13g2_dlygate4sd1_1``,
about 0.20 ns) or a small buffer (about 0.09 ns) in front of every gate
that is more than 0.1 ns early, measures the step that each cell gave, and
repeats. A first version that padded any gate more than 0.06 ns early with
an assumed step overshot, so the latest gate moved on every round and the
insertion delay climbed from 2.14 to 2.53 ns in 16 rounds. With measured
steps and the 0.1 ns window the padding settles in three rounds.

After padding, the constraints are read again with ``::clock_tree_built``
set, so the port budgets count from the mean clock arrival, and setup and
hold are repaired at both corners with a hold margin of 0.1 ns.

=====================================  =====================  ======================
Figure (slow corner)                   After the tree          After routing (run 2)
=====================================  =====================  ======================
Insertion delay, latest sink           2.124 ns (placement)   2.003 ns (extracted)
Skew over 13,249 sinks, 16 SRAM pins   0.171 ns               0.174 ns
Port registers (588), farthest         0.079 ns               0.069 ns
from their mean
Setup, ``core_clk`` paths              0.571 ns               see the route records
=====================================  =====================  ======================

The figures come from ``scripts/clock_report.tcl`` (``make check-clock``),
which walks the clock from the port through buffers, delay cells and gates
to every register and SRAM clock pin and takes the late arrival, derates
included. It was seen to fail on the placed database, which has no tree:
insertion 62.4 ns and skew 57.3 ns, both reported as FAIL, exit code 1.

The flow's own constraints leave ``scan_en`` free, and there the path from
``scan_en`` through the scan output gate to ``scan_out[8]`` meets both the
12.5 ns output budget on ``reg_clk`` and the 8.333 ns bound of the
crossing, which it cannot meet (-9.13 ns). In the sign-off modes
``scan_en`` is a constant, so the path does not exist there. Repair cannot
mend it, and it stands in the flow's worst slack of every later stage. The
layout constraints are left for their owner to change.
