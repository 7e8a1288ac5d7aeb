Route 1 and 2: Metal2 overflow below the SRAMs
===============================================

Route 1 took the tree of clock tree 1 through global and detailed routing
(``make route``, eight threads) with the layer reserves that suit IHP at this
size: 0.65 of Metal2, 0.5 of Metal3 and 0.15 of Metal4 and Metal5, on tracks
at the cells' grid (0.48 um across, 0.42 um up). Before global routing, a
diode is put beside each SRAM input that no tie cell drives and beside each
gate that an SRAM output drives (688 diodes), since the SRAM's abstract has
no antenna values.

Global routing ended with 13 tracks of overflow, all on vertical Metal2,
and the incremental passes after the repairs at global route left 20 and
then 24 (the router's lines are in ``tools/logs/route_congestion.txt``). The
congestion report puts every marker level with the south edge of an SRAM,
most east of lane 3's SRAMs (x 2952 to 2995 um, y 547 to 562 um) and a
pair in lane 2 (x 2210 um), on nets of the coder and its codeword FIFO.
There Metal2 had 11 to 17 tracks a cell edge after the reserve, against 12
to 19 in use, while Metal3 to Metal5 were 13 to 29% used. Detailed routing
still finished with no violation, in under a minute.

The reserve on Metal2 was lowered to 0.5. Detailed routing takes under a
minute at this size, so the time that a larger reserve saves does not
matter here. Nothing else changed between the two runs.

=================================  ==============================  ==============================
Figure                             Route 1 (Metal2 reserve 0.65)   Route 2 (Metal2 reserve 0.5)
=================================  ==============================  ==============================
Overflow, first global route       13 tracks, Metal2               0
Overflow after the repairs         24 tracks                       1 track over the reserve on
                                                                   one edge (free tracks left)
Global route wire length           5,113,725 um                    5,102,972 um
Detailed route violations          0 after 8 passes                0 after 8 passes
Antenna violations after routing   80, mended by 6 + 2 diodes      81, mended by 5 + 2 diodes
=================================  ==============================  ==============================

The one marker left in route 2 comes from the incremental route after
repair, again below lane 3's SRAM (x 2952 um, y 554 um, capacity 19, usage
20), and detailed routing cleared it. The stock congestion report of the
first global route (``congestion.rpt``) was not rewritten in route 2, since
that route left no marker, so the copy in the reports folder is route 1's.
