First whole sign-off, on final 4
================================

The sign-off command ran whole on the GDS, DEF and synthesized netlist of
final 4 (``signoff run signoff/bloedite_pkt.toml --out build/signoff/full
-j 8``). It took 93 minutes, most of it in the kit's extra DRC rules, and ended
with ``SIGNOFF FAIL bloedite_pkt (not signed off): 26 passed; failed:
structure, crossings, electrical, record``. Its verdicts:

=============  =======  ====================================================================
Check          Verdict  First failing item, or what the command noted
=============  =======  ====================================================================
lock           pass
design         pass
size           pass
structure      FAIL     ``unread_input``: ``reg_wdata[10]`` to ``reg_wdata[13]`` are read by
                        no logic
placement      pass
grid           pass
crossings      FAIL     ``unlisted/func``: 45 crossings with no ``[[crossing]]`` entry, the
                        reset synchronizers of both resets and the register port's handshake
                        among them
antenna        pass
bench          pass     15 of 15
equiv          pass     compared with ``scan_en`` and ``scan_mode`` at 0, scan outputs left
                        out
macros         pass
coverage       pass
parasitics     pass
electrical     FAIL     ``port_buffers``: ``scan_out[1]`` is driven by its output gate with no
                        buffer between
corners        pass     the extraction rules are nominal only; max and min RC are scaled
slack          pass     39 of 39 items
power          pass
routing        pass     nets with the non-default rule were held to the LEF's spacing
exceptions     pass
gatesim        pass
clocks         pass     16 of 16 items
constrained    pass
rtl            pass
sdc            pass
lvs            pass     the SRAMs are black boxes
ir             pass     static, with ideal supplies at the TopMetal1 pin shapes
mutants        pass     five survivors noted, in the register port, framer and lane RTL
drc            pass     3 of 3; the kit's main and extra rules, density not checked, SRAMs as
                        black boxes
record         ERROR    the sign-off runs table has no row for ``bloedite_pkt`` yet
=============  =======  ====================================================================

Timing by mode and corner, worst slack of the reported paths (extracted,
5% derates):

=====  ==========  ==========  ==========
Mode   Corner      Setup       Hold
=====  ==========  ==========  ==========
func   slow        0.773 ns    0.175 ns
func   fast        3.194 ns    0.074 ns
func   typical     2.940 ns    0.116 ns
shift  slow        6.819 ns    0.175 ns
shift  fast        7.767 ns    0.070 ns
shift  typical     7.430 ns    0.116 ns
=====  ==========  ==========  ==========

Two of the failures lie outside the layout. The unread ``reg_wdata`` bits
are an RTL matter, to be used or listed under ``[[allow]]`` with a reason.
The crossings need ``[[crossing]]`` entries in the sign-off configuration
for the reset synchronizers and the register port handshake, which the
command drafted in ``crossings/unlisted.toml`` of the run's folder; the
configuration's owner must write them with their reasons.

The third is the layout's. In final 4 hold repair had put delay cells in
front of every scan output but ``scan_out[1]``, which its AND gate drives
alone. The port buffer step now buffers output ports too. Trial 5, through
global routing only, put buffers on all nine scan outputs.

Final 6 is final 4 with that step, built at seven threads in a flow
variant of its own while the DRC of this run still held one thread. A
rebuild by ``make final`` at the pinned eight threads (final 7) then gave
the same placed and final DEF, byte for byte, so the figures below hold for
it too. Their GDS files differ in checksum and were not compared further.
Sign-off on final 6 with
``--only slack,electrical,clocks`` passed electrical (19 of 19), clocks
(16 of 16) and slack (39 of 39). Its first global route overflowed by 2
tracks and detailed routing ended with no violation. Its DRC and LVS were
not run.

======================================  ====================  ====================
Sign-off figure                         Final 4               Final 6
======================================  ====================  ====================
Setup slack, worst mode and corner      0.773 ns              0.487 ns
Hold slack, worst mode and corner       0.070 ns              0.070 ns
Power (workload, typical corner)        107.94 mW             not run
Cell area                               1,373,900 um2         1,373,550 um2 (flow)
Signal wire length                      3,762,200 um          not measured
Workload samples, link                  320.01 MS/s,          not run
                                        1920.1 Mb/s
======================================  ====================  ====================

In both, the worst setup path runs from the framer's state register into
the CRC-32 update (``u_framer.crc[12]``, func, slow corner), and final 6
has 0.29 ns less there than final 4. The paths that the B revision needs
to keep 1.0 ns of setup slack (the coders' running-mean update enables and
the framer's header and status paths) were not probed on either layout.
