Single-port derivative trial to placement
=========================================

Run ``sp-trial`` is the block's RTL of commit ``a710a67`` (one
``RM_IHPSG13_1P_512x64_c2_bm_bist`` a lane behind the port and its two-word
queue, fetch requests at most every other cycle, ``ID`` 0x4420),
synthesized and placed by ``make sp-place`` at eight threads with the
derivative's constraints. Scan flip-flops, inferred gates, 5% derates and
250 ps of uncertainty are in, with ideal clocks. ``make sp-congestion``
routes the placement globally with the flow's layers and reserves and
writes the router's congestion map, which ``scripts/congestion_image.py``
draws (``doc/images/congestion_sp_place.png``) with the use of the 40 um
band beside each pin edge.

Synthesis and outline
---------------------

Synthesis gives 46,497 cells with the four SRAMs (44,158 for the
derivative in the same synthesis), 13,007 registers and 2,054 inferred
gates before the floorplan joins them into banks. The 2,339 cells more than
the derivative are the queues (two entries of a 9-bit address and a 64-bit
word in each lane, with the shift multiplexers in front of them, about
1,200 cells) and a different mapping of the rest. The plan's estimate of
about 45,000 cells is corrected to 46,500.

The outline rule on this netlist gives::

    floorplan: cells 900817 um2, scan +188799 um2, spares 56760 um2, start 1146376 um2
    floorplan: SRAMs 600410 um2, core 2795.5 x 1107.5 um (3.096 mm2), die 2815.5 x 1127.5 um, ratio 2.497
    floorplan: starting utilization 45.93%

The die is 3,174,476 um2, 15.0% less than the derivative's 3,735,141 um2.
The south strip under the macros is 303 um tall (core 1107.5 um, macro
784.5 um, keep-out 10 um, row rounding), as the plan's review worked out.

Floorplan
---------

Each macro stands rotated at the north edge of its slice, lanes 0 and 1
and lanes 2 and 3 back to back across one keep-out of 10 um, every pin edge
facing its own lane's logic. The TopMetal1 straps repeat every two slices,
and their pitch (71.60 um) puts a VDD strap 17.3 um into the 38.8 um deep
VDD! pins at all four pin edges. The power-grid check reaches all 68 VDD!,
68 VSS! and 64 VDDARRAY! shapes of every macro.

Left to itself, global placement put each lane's units much as the plan
asks. The capture stage and bunch finder lie in the strip over the lane's
ADC pins, the coder above them, the port, the queue and the capture
flip-flops in a column along the pin edge, and the packer and codeword FIFO
beside the macro. The packer sat beside the macro's middle and upper half,
not its southern half, with the FIFO beside the northern half. It also drew
the framer (996 named cells) to the middle of the core, 1.3 mm from the
link pins, and spread the register port over lane 0.

Three attempts put the plan's arrangement in with placement regions built
from the cells' names, each unnamed cell joining the part of most of its
named neighbours (``flow/sp/settings.tcl``, ``cell_parts``). Legalization
keeps every cell out of a region that is not its own, so the regions are
dropped after global placement.

===========================================  ====================  =====================================
Regions                                      Setup WNS, placed     Worst path
===========================================  ====================  =====================================
None                                         +0.874 ns             SRAM read into its capture flip-flop
Ends, pin-edge columns, packers, lane logic  stopped (GPL-0303)    no free row area for the cells that
                                                                   joined no part
Ends, pin-edge columns, packers              -3.490 ns             core reset to lane 2's bunch finder
Ends, packers                                -2.604 ns             core reset to lane 2's FIFO
Ends, core reset synchronizer in the west    -9.056 ns             core reset to lane 3's coder
Ends, core reset synchronizer free           +0.335 ns             framer state into the CRC-32
===========================================  ====================  =====================================

With regions round lane units, timing-driven placement could put no buffer
inside them, and the reset tree to the far lanes became chains of up to 60
buffers. The same chain came back with the core reset synchronizer held in
the west end. The flow keeps the last arrangement (``flow/sp/regions.tcl``):
the register port, heartbeat and register reset synchronizer in the west
end, the framer in the east end (167 um wide by its measured share of the
cells), and the lanes and the core reset synchronizer free. Its worst path
is the framer's link-word selection into the CRC-32 at +0.335 ns, the path
that the plan names, within the goal of -0.417 ns (5% of the period).

Global route and congestion
---------------------------

Global routing of the kept placement ends with no overflow::

    Metal2          325068        164076           50.47%             0 /  0 /  0
    Metal3          399874        176135           44.05%             0 /  0 /  0
    Metal4          557322         63535           11.40%             0 /  0 /  0
    Metal5          703388         59636            8.48%             0 /  0 /  0

The map is hottest along the pin edges and the macros' feet, where the
wires between the strip and the column turn round the macro.

======  ===============  ==================  ==============  ========================
Lane    Pin edge faces   Mean use, 40 um     Highest use     Cells at 90% or more
======  ===============  ==================  ==============  ========================
0       west             71.7%               100.0%          105 of 654
1       east             69.8%               93.3%           23 of 654
2       west             76.4%               100.0%          100 of 654
3       east             69.4%               93.3%           24 of 654
======  ===============  ==================  ==============  ========================

The two west-facing edges are the fuller ones, because their lanes' logic
lies on the long side of the slice and more of the FIFO's wires reach the
column there. Without regions the bands were 64 to 75% on average, with 3
to 77 cells at 90% or more.

Through to GDS
--------------

Both placements were taken through the tree, routing and GDS at eight
threads, to see what the tree and the router make of them before the first
sign-off.

=====================================  ====================  ====================
Figure                                 No regions            Ends in regions
=====================================  ====================  ====================
Setup WNS after the flow               +0.77 ns              +0.76 ns
Insertion, routed, slow and fast       2.465 and 1.047 ns    2.485 and 1.049 ns
Skew, routed, slow and fast            0.286 and 0.117 ns    0.224 and 0.087 ns
Router violations                      0                     0
Layout check                           0 faults              0 faults
=====================================  ====================  ====================

Insertion keeps 215 ps of the 2.7 ns limit, more than the derivative's
58 ps, since the trunk is 240 um shorter and each tap's copies of its gates
stand among the flip-flops that they drive. The plan's clock climb of about
1.1 mm is in these figures.

Not checked here: hold with the tree in (the placement's -0.691 ns is
before the tree and its hold repair), the sign-off's checks, and power.
