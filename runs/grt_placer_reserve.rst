Trial 5: the placer told of the routing reserves
================================================

Finals 3 and 4 left two or three tracks of global-route overflow beside
the south-east corner of lane 3's second SRAM (``final_ports_spares.rst``).
One cause was plausible: the routability-driven global placement estimates
congestion with the platform's reserve of 5% on every layer, while the
router keeps 50% of Metal2 and Metal3 for pin access, so the placer sees
more room there than the router will give.

Trial 5 gave the placer the router's own reserves (``FASTROUTE_TCL`` set to
``flow/route_layers.tcl``) in a separate flow variant, through global
routing only. It ran on three threads beside the sign-off run, so its
placement is not the one that an eight-thread run gives. It also carried
the output half of ``flow/port_buffers.tcl`` (20 port buffers, the scan
outputs included).

===============================  ========================  ========================
Figure                           Final 4                   Trial 5
===============================  ========================  ========================
First global route overflow      3 tracks                  2 tracks
Tightest area, share of what     106%, (2980.8, 532.8)     109%, (2966.4, 532.8)
detailed routing can fill        to (3009.6, 561.6) um     to (2995.2, 561.6) um
Overflow after the repairs       3 tracks                  1 track
===============================  ========================  ========================

The hot spot stayed at the same corner, tighter than before, and neither
run was free of overflow, so the placer's view of the reserves is not what
crowds that corner. The change was not taken, also because the trial did
not run at the pinned thread count. The overflow stays open, with a wider
east end or a partial placement blockage at that corner as the next
candidates, both of them floorplan changes.
