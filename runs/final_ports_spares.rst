Final 2 to 4: scan input ports, spare reach after the tree
==========================================================

Final 2 was the first layout to reach GDS (``make final``, eight threads,
clock tree 1 and route 2). Sign-off timing on it (``signoff run ... --only
slack,electrical,clocks``, stopped by hand once slack and electrical had
reported) and the layout check on its DEF found three faults:

::

  FAIL  electrical   18 of 19 items passed
        fail port_buffers: 10 ports meet logic with no buffer or pad between:
        scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 5 more
  FAIL  slack        38 of 39 items passed
        fail hold/shift/fast_1p32V_m40C: -0.009681 ns (at least 0), scan_in[6] to
        g_lane[0].u_lane.u_fifo.entries[983]$_DFFE_PP0P_/SCD
  check_layout: FAIL spares: 2850 spare cells, 4.20% of the cell area, 2 cells
        beyond 75 um, such as clkbuf_4_7_0__000852_

The ten ports are ``scan_in[0]`` to ``scan_in[8]`` and ``scan_mode``. The
flow buffers its ports at placement, but skips ports held by case
analysis, and the layout constraints hold ``scan_mode`` and ``scan_in`` at
0. The chains reach their scan inputs only after global placement in any
case. The same case analysis kept the shift paths from the scan inputs out
of hold repair: the six shortest hold paths at the fast corner in
``shift`` all start at a scan input (-0.010 to +0.090 ns).

``flow/port_buffers.tcl`` now puts a buffer behind every input port that
still meets logic, after the tree is built, and the hook after the tree
frees the scan inputs from their case analysis before repair, as the
layout constraints already do for ``scan_en``. That change belongs in the
layout constraints themselves, where their owner can make it.

The cell beyond reach is an inverter of lane 3's always-enabled tree at
(2499.8, 536.8) um, 75.1 um from the nearest spare. The spare step judges
reach at global placement, and the tree and the repairs later put cells a
little beyond the placed ones. Final 3 made the step cover to 10 um inside
the reach. That fixed the reach but added 53 groups, because the 100 um grid
itself reaches only 70.7 um, and the starting utilization rose to 46.59%,
outside the layout check's half point round 46%. Final 4 covers to 4 um
inside the reach, which the grid meets, and adds groups only where a group
was displaced.

The layout check also reported three chains broken in final 2. Tracing by
hand showed the chains whole: repair had put inverter pairs on the scan
data nets, and the check followed buffers only. It now follows buffers and
inverters and fails a chain whose scan data arrives inverted.

=====================================  ======================  ======================  ======================
Figure                                 Final 2                 Final 3                 Final 4
=====================================  ======================  ======================  ======================
Spare groups, share of the cell area   285, 4.20%              309, 4.54%              294, 4.24%
Cells beyond 75 um of a spare          2                       0                       0
Starting utilization                   pass (figure not kept)  46.59% (FAIL)           46.48%
Input ports without a buffer           10                      0                       0
Clock insertion, skew (extracted)      2.003 ns, 0.174 ns      1.962 ns, 0.174 ns      2.018 ns, 0.243 ns
First global route overflow            0                       2 tracks                3 tracks (Metal2 2,
                                                                                       Metal4 1)
Detailed route violations              0                       0                       0
=====================================  ======================  ======================  ======================

The spare area check was seen to fail on a copy of the final 4 DEF in which
every twelfth cell was renamed as a spare (12.26% of the cell area, exit
code 1), and the reach check failed on the real final 2 DEF above.

The global route of finals 3 and 4 again overflows by two or three tracks,
at the same place as route 1: beside the south-east corner of lane 3's
second SRAM (x 2952 to 3010 um, y 533 to 562 um), where lane 3's coder and
codeword FIFO meet the east end, which is only 56 um wide. The router
finds free tracks on every edge over the reserve, and detailed routing
ends with no violation, but the overflow is not zero, so it stays open. A
wider east end, or a partial placement blockage at that corner, are the
fixes to try next; both change the floorplan.
