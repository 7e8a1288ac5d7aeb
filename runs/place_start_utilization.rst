Placement 2: starting utilization above the target
===================================================

The layout check measured 46.82% starting utilization against the target of
46% within 0.5 points, and 48.32% in the placed layout. The outline had been
solved for 46.01% from the synthesized netlist, with every flip-flop counted
as its scan twin and the spares estimated.

The floorplan step changes the netlist after the outline is fixed. Its
timing repair sized cells up before any wire was known, and the tie repair
gave each of the several thousand tied pins (flip-flop resets without a reset
in the RTL, and the SRAMs' tied inputs) a tie cell of its own. Together they
added about 17,000 um2.

The fix sets ``REMOVE_ABC_BUFFERS = 1``, so that the floorplan removes the
buffers of synthesis and sizes nothing (timing-driven placement builds its
own buffers), and the outline script now leaves those buffers out and counts
one tie cell per tied pin. The outline's estimate then equals the cell area
of the floorplan database to within 1 um2 (1,123,240.6 um2 on both sides).

Functional timing in this run was judged with the layout constraints only,
which leave the scan controls free: worst slack -0.315 ns and TNS -8.955 ns,
all on scan-enable and reset-bypass paths.

============================  ===========  ====================
Figure                        Before       After (placement 3)
============================  ===========  ====================
Starting utilization          46.82%       46.12%
Placed utilization            48.32%       49.75%
Core                          3.81 mm2     3.76 mm2
============================  ===========  ====================
