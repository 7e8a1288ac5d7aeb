Trials 8 and 9: partial blockages at the corridor mouths
========================================================

Trial 8 took the present RTL and flow through ``make route`` on four
threads, as a reference for this change. Global routing again ended with
overflow, this time in three places:

::

  [INFO GRT-9038] Overflow of the first routes: 2945 tracks on 1719 gcell edges, 182 edges short of tracks.
  [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (3024.0, 676.8) (3052.8, 705.6) um: 100% of what detailed routing can fill
  capacity:19 usage:20  bbox = (2217.6000, 547.2000) - (2224.8000, 554.4000)
  capacity:19 usage:20  bbox = (100.8000, 597.6000) - (108.0000, 604.8000)
  capacity:19 usage:20  bbox = (1540.8000, 972.0000) - (1548.0000, 979.2000)

Cause
-----

The cells do not fit the south strip. A map of placed cell area by module
shows each lane's codeword FIFO spilling north: lane 0's into the west end
column, lane 1's and lane 2's into the corridors east of their SRAM pairs,
lane 3's into the east end column, and the framer filling the corridor
between lanes 1 and 2, each at 50 to 90% density. Every wire between that
logic and the south strip runs vertically through the corridor's mouth.
The SRAMs bar Metal1 to Metal3, so wires from the cells below an SRAM turn
north at its outer south corner. A vertical gcell edge there holds 19
tracks (7 of Metal2 after the half reserve, 12 of Metal4), as the
congestion report's capacity shows.

The route guides give the demand across each edge. Across a mouth as a
whole it was 60 to 80% of the capacity, but the gcell columns next to the
SRAM's side carried 18 to 20 tracks, and the cells placed there at 55 to
65% density took the same tracks for their own nets. Trial 8 had 204
vertical edges at 18 tracks or more, clustered at the mouths of the east
end column, the corridor between lanes 2 and 3 and the west end column,
and in the framer's corridor. The overflow of finals 3 to 7, beside the
south-east corner of lane 3's second SRAM, is the same pattern at the east
end column's mouth (read from final 7's guides).

Fix
---

``flow/mouths.tcl`` puts a partial placement blockage beside the outer
south corner of each SRAM, at 30% density, from the SRAM's side 60 um
outward (the 10 um keep-out included) and from 30 um below to 90 um above
its south edge. The boxes cover every overflowing or 19-track edge on
record, all of which lay within 60 um of an SRAM's side and between 18 um
below and 100 um above its south edge. Global placement kept the boxes to
16 to 25% cell density, against 57 to 66% before. The blockages are
dropped after global placement, because the spare groups stand fixed on
their own grid and the placement check fails fixed cells under a blockage.
The outline and the starting utilization do not change.

Results
-------

Both trials ran ``make route`` at four threads, and trial 9 differs from
trial 8 only by the blockages. Timing is the functional mode at the slow
corner, read from the routed DEF with placement estimates in the way of
``flow/report_timing.tcl``. The layout constraints' own worst
path, scan_en to scan_out[8], is left out here.

=====================================  ==========================  ==========================
Figure                                 Trial 8                     Trial 9 (mouth blockages)
=====================================  ==========================  ==========================
Overflow of the first routes           2945 tracks, 1719 edges     2037 tracks, 1333 edges
Overflow at the end of global route    3 tracks (Metal2 1,         0
                                       Metal4 2)
Overflow after the repairs             2, then 1 track             0
Tightest area                          100%, (3024.0, 676.8)       95%, (43.2, 576.0)
                                       to (3052.8, 705.6) um       to (72.0, 604.8) um
Vertical edges at 18 tracks or more    204                         43
Global route wire length               5,279,972 um                5,209,043 um
Worst setup slack, TNS                 -0.235 ns, -1.582 ns        +0.701 ns, 0.000 ns
Worst hold slack                       +0.223 ns                   +0.199 ns
Insertion delay, skew after the tree   2.146 ns, 0.188 ns          2.368 ns, 0.222 ns
Cell and macro area after routing      2,552,645 um2               2,590,192 um2
Detailed route violations              0                           0
=====================================  ==========================  ==========================

Final 10
--------

Final 10 took the change, together with the layout constraints that leave
the scan inputs free, onto the outline that now counts the spares'
coverage round (die 3129.0 x 1252.3 um) and the spare row along the SRAMs'
feet, through ``make final`` at four threads. Global routing again ended
with no overflow (first routes 2459 tracks on 1582 edges, then 164, 34, 13,
4 and 0), and the repairs after it left none. The tightest area moved to
the east end column, east of its box:

::

  [INFO GRT-9011] Tightest area (3052.8, 604.8) (3081.6, 633.6) um: 104% of what detailed routing can fill; 0.0% of the die is above 100%.
  [INFO GRT-0018] Total wirelength: 5274776 um

The route guides had 115 vertical edges at 18 tracks or more, now mostly in
the framer's corridor and inside the west end column, none above 19.
Detailed routing ended with no violation. Insertion delay was 2.149 ns after
the tree and 2.047 ns extracted, with 0.238 ns of skew, so the rise seen in
trial 9 did not come back. Starting utilization measured 46.26% and every
layout check passed. Read in the same way as above, the functional mode's
worst setup slack was +0.568 ns with no TNS, worst hold slack +0.182 ns,
and the layout constraints' own worst setup slack +0.246 ns.

Open points
-----------

The change was judged on two placements, trial 9 and final 10. A run of
trial 9 at three threads gave the same placement and routes to the last
digit, so it is not a third draw, and no run at eight threads was made.
The tightest area lies outside the boxes, at 95% in trial 9 and 104% in
final 10. In trial 9 the insertion delay rose by 0.22 ns and the area after
routing by 1.5%. Final 10 did not repeat the rise in insertion delay, and
its area was not compared with a run without the blockages on the new
outline. On the old outline, trial 8's starting utilization measured
46.51% with 297 spare groups, which the layout check fails by 0.01 point,
and trial 9's 46.49% with 294 groups.
