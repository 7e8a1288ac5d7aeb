Bloedite-PKT integration notes
==============================

``bloedite_pkt`` is a flat hard block in IHP SG13G2. It holds about 53,600
standard cells and eight 512x32 two-port SRAMs, runs its core at 120 MHz and
its register port at 20 MHz, and draws 109 mW on the sustained workload.
You place it as one macro, feed its TopMetal1 supply straps from your
TopMetal2 grid, and route to its pins on the south, west and east edges.
Behaviour at the ports is given in the interface description, and the
design itself in the specification.

Each figure below names the run that produced it. Release 1.0 is the one
``make signoff`` call on commit ``ce91761`` that signed off both revisions
from an empty build folder, followed by ``make views``. Its clock check
printed both corners, and its spare count, scan chains, IR drop and DRC
figures are quoted here. The pin and strap figures were read from the
abstract of that run's views. Run integ-1 rebuilt the same layouts from
commit ``1e8eda1`` (its DEF files and netlists are byte for byte those of
release 1.0) and compared the two revisions on every layer.

Outline and pins
----------------

The block is a 2.5:1 rectangle with its origin at the lower left corner.
The abstract has no pins on the north edge.

========================  ==========================================  =========
Item                      Value                                       Run
========================  ==========================================  =========
Die                       3128.96 x 1252.28 um, 3,918,334 um2         release 1.0
Core (rows and SRAMs)     (10.08, 11.34) to (3118.56, 1239.84) um,    release 1.0
                          3,818,770 um2
Signal routing            Metal2 to Metal5, Metal1 for pin access     release 1.0
Supply                    Metal1 rails, TopMetal1 straps              release 1.0
========================  ==========================================  =========

Every signal pin is a 0.2 um wide, 0.72 um deep rectangle on the die edge.
The ADC bus is grouped by lane under the lane that reads it, so each lane's
80 bits lie within its own 750.4 um slice.

=====  ======  ==============================================  ==========================  =======
Edge   Layer   Pins, in order                                  Place and pitch             Run
=====  ======  ==============================================  ==========================  =======
South  Metal2  ``core_clk``, ``core_rst_n``, ``adc_valid``     x = 13.82, 18.14, 21.98 um  release 1.0
South  Metal2  ``adc_data[0]`` to ``adc_data[319]``,           x = 84.38 to 3037.34 um,    release 1.0
               west to east                                    about 8.9 um in a lane
West   Metal3  ``scan_en``, ``scan_mode``                      y = 15.44, 19.22 um         release 1.0
West   Metal3  ``scan_in[k]`` and ``scan_out[k]``,             y = 79.7 um for chain 0,    release 1.0
               one pair in each ninth of the height            then every 136.5 um
West   Metal3  ``hb_strobe``, ``reg_clk``, ``reg_rst_n``,      y = 500.12 to 614.36 um,    release 1.0
               then the register port                          2.54 um
East   Metal3  ``link_ready``, ``link_valid``, ``link_last``,  y = 587.48 to 663.50 um,    release 1.0
               ``link_data[0]`` to ``link_data[15]``           4.2 um
=====  ======  ==============================================  ==========================  =======

The abstract LEF is written with ``write_abstract_lef
-bloat_occupied_layers``. Every layer that the block uses is therefore
obstructed over the whole outline, and no routing channel through the
block is left open. In the abstract of release 1.0 this covers Metal1, Metal2,
Metal3, Metal4, Metal5 and TopMetal1. The supply straps are pin shapes
inside the TopMetal1 obstruction. TopVia2 and TopMetal2 are free over the
whole block, and you can route your own signals and supply across it on
TopMetal2.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the TopMetal1 straps. They run
north-south from the south to the north edge, alternate VDD and VSS, and
begin with VDD at the west. The SRAMs take their supply from the same
straps through stacked vias, so the block has no other supply pin.

========================  =================================================  =========
Item                      Value                                              Run
========================  =================================================  =========
Strap width               2.2 um                                             release 1.0
VDD strap centres         58.98 um, then every 75.04 um, 41 straps           release 1.0
VSS strap centres         96.50 um, then every 75.04 um, 41 straps           release 1.0
VDD to VSS spacing        37.52 um, centre to centre                         release 1.0
Strap length              0 to 1252.28 um, the whole die height              release 1.0
========================  =================================================  =========

Run your TopMetal2 grid east-west over the block and drop TopVia2 onto every
strap it crosses. Connect every strap, because the block's drop below
assumes that every strap is fed, and inside the block only the Metal1 rails
join the straps east-west.

The specification limits static IR drop to 3% of 1.08 V, 32.4 mV on each
rail, for the whole path from your bumps to the cells. Drops at the chip and
in the block add. The block's own figure was computed with every strap held
at the supply along its whole length, so the drop along a strap between
your vias counts to the chip's share.

======================  =================  =================  ===============
Item                    VDD                VSS                Run
======================  =================  =================  ===============
Block drop              2.06 mV            3.11 mV            release 1.0
Left for the chip       30.3 mV            29.3 mV            from the limit
======================  =================  =================  ===============

The block's drop is at the power of the bench's sustained workload run
(``+test=workload``), 109.0 mW at the typical corner. The sign-off report
gives it as 0.17% and 0.26% of the typical corner's 1.2 V.

Clocks
------

``core_clk`` enters on the south edge at the southwest corner, and
``reg_clk`` on the west edge, 502.6 um above the south edge. The two are
asynchronous. Inside the block, ``core_clk`` drives a buffered trunk along
the south strip and a gated tree in every lane. ``reg_clk`` drives a small tree for the register
port's 45 flip-flops.

Your clock tree must balance the block's insertion delay, which is the
delay from the clock pin to the block's registers. The figures are late
arrivals with 5% derates on the extracted layout.

===============================  ==================  ==================  =========
``core_clk``                     Slow, 1.08 V 125C   Fast, 1.32 V -40C   Run
===============================  ==================  ==================  =========
Insertion, latest sink           2.047 ns            0.883 ns            release 1.0
Skew over 13,303 sinks           0.238 ns            0.099 ns            release 1.0
Mean arrival, every sink         1.978 ns            0.859 ns            release 1.0
Port registers (588), mean       1.977 ns            0.859 ns            release 1.0
Port registers, range            1.887 to 2.018 ns   0.813 to 0.876 ns   release 1.0
===============================  ==================  ==================  =========

===============================  ==================  ==================  =========
``reg_clk``                      Slow, 1.08 V 125C   Fast, 1.32 V -40C   Run
===============================  ==================  ==================  =========
Port registers (39), mean        0.278 ns            0.132 ns            release 1.0
Port registers, range            0.274 to 0.280 ns   0.130 to 0.134 ns   release 1.0
===============================  ==================  ==================  =========

A port register is a register whose data input is reached from an input
port, or whose output reaches an output port. Release 1.0 judged the
slow-corner figures against the specification's limits of 2.7 ns insertion
and 0.6 ns skew. ``make check-clock`` prints both corners.

The port budgets in the specification (ADC 3.0 ns, heartbeat 4.5 ns, link
3.7 ns in and out, register port 20 ns each way) are counted from the
block's own clock arrival. The constraints take as reference the register
whose clock arrival is nearest the mean arrival of all registers of that
clock, at every corner. An input delay of 3.0 ns on ``adc_data`` thus
means 3.0 ns after the clock edge reaches that register, which is about 2 ns
after the edge at the ``core_clk`` pin at the slow corner. When you time
your side of a port, add the block's mean arrival from the tables above to
your clock arrival at ``core_clk`` or ``reg_clk``. The SDC of each mode in
the views holds these references resolved at the slow corner.

Resets, register port and link
------------------------------

Both resets are active low, assert asynchronously, and are released through
two flip-flops of their own clock. ``core_rst_n`` is timed against
``core_clk`` and ``reg_rst_n`` against ``reg_clk``, with an input delay of 0
and the assertion bounded to one period. You can drive either reset alone.
The interface description gives the release timing of each reset in its
section "Ports", the effect of a core reset on the link in "Link", and the
outcome of an access that a reset meets in "Resets and the register port".
What a reset of one domain alone does is in the specification, section
"Clocks, resets and modes".

The register port is a four-phase handshake on ``reg_clk``, and the link a
valid/ready interface on ``core_clk``. Their behaviour is in the interface
description, sections "Register port" and "Link". Their timing is the port
budgets above.

Test
----

Every flip-flop, the spares included, is in one of nine scan chains. The
chains shift at 25 MHz (40 ns) on both clocks, and the shift mode is timed
at that rate on every corner.

=======  ===========  ===========  ===========  =========
Chain    Clock        Length       Pins         Run
=======  ===========  ===========  ===========  =========
0        core_clk     1,660        scan_in[0],  release 1.0
                                   scan_out[0]
1 to 7   core_clk     1,661 each   scan_in[k],  release 1.0
                                   scan_out[k]
8        reg_clk      45           scan_in[8],  release 1.0
                                   scan_out[8]
=======  ===========  ===========  ===========  =========

The shift mode of release 1.0 has 7.165 ns of setup slack and 0.065 ns of
hold slack, and ``make check-scan`` shifted through all nine chains of its
netlist. The block's constraints have no capture mode, and no test patterns
are generated here.

To test the block:

#. Hold ``core_rst_n`` and ``reg_rst_n`` high, and set ``scan_mode`` to 1.
   Keep ``scan_mode`` at 1 for the whole test.
#. Set ``scan_en`` to 1 and shift with both clocks. Every clock gate is
   enabled through its test input while ``scan_en`` is 1, and each
   ``scan_out`` pin reads 0 while ``scan_en`` is 0.
#. Set ``scan_en`` to 0 for the capture cycles, then back to 1 to shift
   the result out.
#. Before functional use, set ``scan_mode`` and ``scan_en`` to 0 and apply
   both resets, since the shift leaves every register in an arbitrary
   state.

In test mode the reset synchronizers are bypassed. ``core_rst_n`` then
clears every reset flip-flop of the core directly, in assertion and in
release, and ``reg_rst_n`` does the same for the register port. A reset
released in test mode is not synchronized to its clock, so your tester must
meet the recovery and removal times of those flip-flops. The shift mode's
constraints bound the assertion to one shift period but do not check
removal. The specification gives the full rule in its section "Clocks,
resets and modes".

Layout content
--------------

The block's GDS contains the standard cells, the standard-cell filler
cells, the routing and the kit's own layout of the SRAM macro, which the
GDS step merges from the kit's SRAM GDS. It contains no metal or front-end
density fill. Density is therefore left to your chip-level fill and DRC.

The block's DRC ran the kit's main and extra rules without density, and
found no violation in either revision of release 1.0. DRC and LVS both
treat the SRAMs as
black boxes, so nothing inside an SRAM was checked at this level.

Views
-----

``make views`` writes the hand-off views of both revisions, one folder
each, ``build/views/base/`` and ``build/views/b/``. Each folder holds the
files below, the sign-off report folder of that revision's run
(``signoff/``), and a ``MANIFEST`` with the sha256 sum and size of every
file. The target also compares the two abstracts.

===========================  ======================================  ===================================
View                         Files                                   Valid for
===========================  ======================================  ===================================
Layout                       ``bloedite_pkt.gds``                    all corners
Netlist                      ``bloedite_pkt.v``                      all corners
Placed and routed design     ``bloedite_pkt.def``                    all corners
Abstract                     ``bloedite_pkt.lef``                    all corners
Parasitics                   ``bloedite_pkt_slow.spef``,             one extraction for every corner
                             ``bloedite_pkt_typ.spef``,
                             ``bloedite_pkt_fast.spef``
Timing model                 ``bloedite_pkt_slow.lib``,              the corner in its name, functional
                             ``bloedite_pkt_typ.lib``,               mode only
                             ``bloedite_pkt_fast.lib``
Constraints                  ``bloedite_pkt_func.sdc``,              the mode in its name
                             ``bloedite_pkt_shift.sdc``
===========================  ======================================  ===================================

The kit provides one extraction model (``rcx_patterns.rules``, model index
0), at nominal resistance and capacitance. The SPEF of every corner
therefore comes from the same nominal extraction, and only the cell delays
differ between corners. For its maximum and minimum parasitics, the
sign-off of release 1.0 took that capacitance times 1.12 and 0.88, so add
your own margin for wire spread when you time with these files.

Each Liberty model is written by ``write_timing_model`` in a session that
loads that corner's libraries alone, because a session with several
corners gives the fast model the slow clock-to-output delays. The model is
written from the functional constraints without their driving cells,
which would add the delay of an assumed port driver to every arc. It models
the functional mode only, so time the shift mode with the netlist, SPEF and
shift SDC.

B revision
----------

The B revision also mends two faults of the base revision with a lane
that is disabled for a heartbeat period of one or two sample periods
(specification, section "B revision"). Base engineering chips keep them:
with such chips, keep ``adc_valid`` regular while you change
``CTRL.LANE_ENABLE``, so that no heartbeat period is that short, or leave
the lanes enabled.

The B revision is a metal-only change of the base layout. Its outline,
pins and supply straps are those of the base, and its abstract LEF in
release 1.0 is identical to the base one, as ``make views`` checks. You
can swap its views for the base ones without a change at the chip.

The layer comparison of release 1.0 found the B GDS equal to the base GDS on
all 51 layers through Contact. A comparison of every layer through
TopMetal1 in integ-1 found the change on eight layers, Via1, Metal2, Via2,
Metal3, Via3, Metal4, Via4 and Metal5. Metal1, TopVia1 and TopMetal1 are
equal to the base.

For a later metal-only change, the spares that B leaves free are given
below by region of the floorplan. The west end lies west of lane 0's slice,
and the east end east of lane 3's. A channel is the gap between a lane's two
SRAMs, above their foot, and its slice count excludes it. A spare group
counts where its centre lies. Each group also holds a tie-high and a
tie-low cell.

==============  ======  =====  ====  ====  ====  =====  ====  ==========  ====  ===============
Region          Groups  NAND2  NOR2  AND2  OR2   INV    MUX2  Flip-flops  Used  Run
==============  ======  =====  ====  ====  ====  =====  ====  ==========  ====  ===============
West end        12      12     10    10    10    12     11    24          7     release-1.5-b2
Lane 0 slice    55      50     50    51    50    49     28    105         57    release-1.5-b2
Lane 0 channel  13      13     13    13    13    13     12    26          1     release-1.5-b2
Lane 1 slice    71      60     61    65    64    61     37    136         84    release-1.5-b2
Lane 1 channel  13      13     13    13    13    13     11    26          2     release-1.5-b2
Lane 2 slice    55      46     45    48    47    44     15    98          97    release-1.5-b2
Lane 2 channel  13      13     13    13    13    13     11    26          2     release-1.5-b2
Lane 3 slice    67      62     58    61    60    62     51    134         48    release-1.5-b2
Lane 3 channel  13      13     13    13    13    13     13    26          0     release-1.5-b2
East end        0       0      0     0     0     0      0     0           0     release-1.5-b2
All             312     282    276   287   283   280    189   601         298   release-1.5-b2
==============  ======  =====  ====  ====  ====  =====  ====  ==========  ====  ===============

B uses 298 spares, 275 gates and 23 flip-flops, which leaves 2,198 free.
Changes 1 and 2 take 85 gates and 3 flip-flops, and the mend of a lane
disabled for one or two sample periods the rest. The east end holds no
group of its own and is covered by the groups of lane 3's slice within the
75 um reach. Lane 2's slice has 15 muxes left.

Low-power derivative
--------------------

``bloedite_pkt_lp`` is the block for the production run. It has the B
revision's function, the base revision's ports, pin order, modes and port
budgets, and its own smaller outline, pin places and strap pitch, so you
place it from its own abstract. Its clock tree puts two gate cells on every
path, which makes its insertion delay about 0.6 ns longer than the base
revision's. Its figures below come from run release-1.5-lp2
(``runs/release_1_5.rst``), and the clock tables from the project's clock
script on the same layout, rebuilt in run lp-c-2.

========================  ==========================================  =========
Item                      Value                                       Run
========================  ==========================================  =========
Die                       3056.48 x 1222.04 um, 3,735,141 um2         release-1.5-lp2
Standard cells            44,303 after synthesis                      release-1.5-lp2
Power, workload run       55.05 mW at the typical corner              release-1.5-lp2
Signal routing            Metal2 to Metal5, as the base revision      release-1.5-lp2
========================  ==========================================  =========

The pins keep their edges, layers and order. Their places follow the
narrower slices (732.9 um):

=====  ======  ==============================================  ==========================  =====
Edge   Layer   Pins, in order                                  Place and pitch             Run
=====  ======  ==============================================  ==========================  =====
South  Metal2  ``core_clk``, ``core_rst_n``, ``adc_valid``     x = 13.92, 18.24, 22.08 um  lp-c-2
South  Metal2  ``adc_data[0]`` to ``adc_data[319]``,           x = 84.48 to 2967.36 um,    lp-c-2
               west to east                                    8.64 um in a lane
West   Metal3  ``scan_en``, ``scan_mode``                      y = 15.54, 19.32 um         lp-c-2
West   Metal3  ``scan_in[k]`` and ``scan_out[k]``              y = 78.12 um for chain 0,   lp-c-2
                                                               then every 133.14 um
West   Metal3  ``hb_strobe``, ``reg_clk``, ``reg_rst_n``,      y = 488.46 to 599.34 um,    lp-c-2
               then the register port                          2.52 um
East   Metal3  ``link_ready``, ``link_valid``, ``link_last``,  y = 572.46 to 648.48 um,    lp-c-2
               ``link_data[0]`` to ``link_data[15]``           4.2 um
=====  ======  ==============================================  ==========================  =====

The supply straps are 2.2 um wide on TopMetal1, VDD first at the west, 41 of
each. VDD straps stand at 58.98 um and then every 73.29 um, VSS straps at
95.625 um and then every 73.29 um. Feed every strap from your TopMetal2 grid
as for the base revision.

======================  =================  =================  ===============
Item                    VDD                VSS                Run
======================  =================  =================  ===============
Block drop              1.77 mV            1.39 mV            release-1.5-lp2
Left for the chip       30.6 mV            31.0 mV            from the limit
======================  =================  =================  ===============

===============================  ==================  ==================  =====
``core_clk``                     Slow, 1.08 V 125C   Fast, 1.32 V -40C   Run
===============================  ==================  ==================  =====
Insertion, latest sink           2.653 ns            1.124 ns            lp-c-2
Skew over 13,273 sinks           0.249 ns            0.098 ns            lp-c-2
Mean arrival, every sink         2.542 ns            1.077 ns            lp-c-2
Port registers (395), mean       2.546 ns            1.077 ns            lp-c-2
Port registers, range            2.439 to 2.627 ns   1.026 to 1.112 ns   lp-c-2
===============================  ==================  ==================  =====

===============================  ==================  ==================  =====
``reg_clk``                      Slow, 1.08 V 125C   Fast, 1.32 V -40C   Run
===============================  ==================  ==================  =====
Port registers (39), mean        0.350 ns            0.154 ns            lp-c-2
Port registers, range            0.350 to 0.351 ns   0.152 to 0.155 ns   lp-c-2
===============================  ==================  ==================  =====

The nine scan chains hold 13,302 flip-flops: 1,657 and 1,658 on the eight
``core_clk`` chains and 45 on the ``reg_clk`` chain. Every clock gate,
inferred ones included, has its test enable on ``scan_en``, so the test
sequence above holds unchanged. The spares near each lane's running-mean
enable and near the framer leave room to revert the B revision's change 1
in metal in every lane (``make lp-spare-cover``). ``make lp-views`` writes
the derivative's views into ``build/views/lp/`` with the same files as the
base revision's, and ``make views`` writes all three folders.

C revision of the derivative
----------------------------

``bloedite_pkt_lp_c`` is a prepared metal-only respin of the derivative, for
the case in which the collaboration's beam-test review turns the B
revision's change 1 down. No result of that review is known, and the C
revision has not been ordered. It drops change 1, so the code parameter
follows every difference again as in the base revision, keeps change 2
(flag bit 15 and ``TRUNC_SENT``) and reads its own ``ID``. Every layer
through Contact, the outline, the pins, the supply straps, the placement and
the clock tree are the derivative's, so its abstract is the derivative's
and you can swap its views for the derivative's without a change at the
chip. Its figures below come from runs lp-c-2 and release-1.5-c
(``runs/release_1_5.rst``), and the derivative's from release-1.5-lp2.

A receiver must know which coding a chip sends. The ``ID`` register tells
the C revision from the others, but not the other three from one another:

==========  ======  ==================================  =====================
Revision    ``ID``  Code parameter                      Flag bit 15,
                                                        ``TRUNC_SENT``
==========  ======  ==================================  =====================
Base        0x1420  follows every difference            reserved, read 0
B           0x1420  held for the first two differences  set on truncation
Derivative  0x1420  held for the first two differences  set on truncation
C           0x3420  follows every difference            set on truncation
==========  ======  ==================================  =====================

Known limitation: base, B and derivative chips read the same ``ID``,
although B and the derivative code differently from the base. Their masks
through Contact are fixed, so you must record by other means which of the
three a detector holds.

What changes in metal
~~~~~~~~~~~~~~~~~~~~~

The ECO script rewires four ``mean_update`` D inputs and read-data bit 13
of the ``ID`` path, with two spare gates in lane 1's slice: an inverter,
which rebuilds ``proceed`` where synthesis had left only its complement, and
a mux beside the register bus's first stage. Lanes 0, 2 and 3 take
``proceed`` from nets that synthesis had left. The 20 cells that served only
change 1, five in each lane, stay in place with their inputs tied low and
their outputs unconnected, and count as neither used nor free spares. The
layer comparison finds the C GDS equal to the derivative's on all 51 layers
through Contact (run lp-c-2). The ECO routes on Metal2 to Metal5 only.

Spares by region after the C revision, counted as for the B revision:

==============  ======  =====  ====  ====  ====  =====  ====  ==========  ====  ======
Region          Groups  NAND2  NOR2  AND2  OR2   INV    MUX2  Flip-flops  Used  Run
==============  ======  =====  ====  ====  ====  =====  ====  ==========  ====  ======
West end        11      11     11    11    11    11     11    22          0     lp-c-2
Lane 0 slice    54      54     54    54    54    54     54    108         0     lp-c-2
Lane 0 channel  12      12     12    12    12    12     12    24          0     lp-c-2
Lane 1 slice    54      54     54    54    54    53     53    108         2     lp-c-2
Lane 1 channel  12      12     12    12    12    12     12    24          0     lp-c-2
Lane 2 slice    54      54     54    54    54    54     54    108         0     lp-c-2
Lane 2 channel  12      12     12    12    12    12     12    24          0     lp-c-2
Lane 3 slice    64      64     64    64    64    64     64    128         0     lp-c-2
Lane 3 channel  12      12     12    12    12    12     12    24          0     lp-c-2
East end        0       0      0     0     0     0      0     0           0     lp-c-2
All             285     285    285   285   285   284    284   570         2     lp-c-2
==============  ======  =====  ====  ====  ====  =====  ====  ==========  ====  ======

The C revision uses 2 of the derivative's 2,280 free spare gates and
flip-flops and leaves 2,278. Within 150 um of each lane's running-mean
enable 41 to 44 free gates remain, against the 28 that putting change 1
back would take, and 48 gates and 15 flip-flops remain near the framer
(``make lp-c-spare-cover``).

Figures against the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ===================  ===================
Figure                             Derivative           C revision
                                   (release-1.5-lp2)    (release-1.5-c)
=================================  ===================  ===================
Setup slack, slow corner           +0.632 ns            +0.632 ns
Hold slack, fast corner            +0.070 ns            +0.070 ns
Insertion and skew, slow corner    2.653 ns, 0.249 ns   the derivative's tree
Clock-pin slew, typical corner     93.4 ps              93.4 ps
Power, workload run, typical       55.05 mW             55.06 mW
Static IR drop, VDD and VSS        1.77 mV, 1.39 mV     1.77 mV, 1.39 mV
Routed wire                        3,905,180 um,        3,905,147 um
                                   rounded
Free spare gates and flip-flops    2,280                2,278
=================================  ===================  ===================

The views in ``build/views/lp_c/`` hold the same files as the derivative's,
and ``make views`` or ``make lp-c-views`` checks that the two abstracts are
equal.

150 MHz speed grade
-------------------

``bloedite_pkt_hs`` is the block for front ends whose ADCs sample at 12.5
MS/s. It runs its core at 150 MHz (6.666 ns), twelve times the sample rate,
and codes as the derivative does, with the B revision's frames. Its ports,
pin edges and pin order, modes and port budgets in nanoseconds are the
derivative's, and its outline is its own, so you place it from its own
abstract. It reads ``ID`` 0x2420. Its figures below come from run
release-1.5-hs (``runs/release_1_5.rst``).

.. figure:: images/layout_hs.png
   :width: 100%

   Routed layout of the speed grade, run release-1.5-hs, written by ``make
   hs-image``

========================  ==========================================  ===========
Item                      Value                                       Run
========================  ==========================================  ===========
Die                       3059.36 x 1222.04 um, 3,738,660 um2         release-1.5-hs
Standard cells            44,423 after synthesis, 64,534 placed       release-1.5-hs
Power, workload run       69.98 mW at the typical corner              release-1.5-hs
Signal routing            Metal2 to Metal5, as the base revision      release-1.5-hs
========================  ==========================================  ===========

The pins keep the derivative's edges, layers and order. The die is 2.88 um
wider than the derivative's, so the ADC pins run from x = 84.48 um
(``adc_data[0]``) to 2969.28 um (``adc_data[319]``), and the link pins stand
at x = 3059.0 um. Every other pin place is the derivative's. The supply
straps are 2.2 um wide on TopMetal1, VDD first at the west, 41 of each:
VDD at 58.98 um and then every 73.34 um, VSS at 95.65 um and then every
73.34 um.

Clocks and link
  ``core_clk`` runs at 150 MHz and ``reg_clk`` stays at 20 MHz, 7.5 core
  periods, asynchronous to it. Scan shift stays at 25 MHz on both. The link
  carries 16 bits at 150 MHz, 2.4 Gb/s, so the chip's six serializers must
  run at 400 Mb/s for this grade, against 320 Mb/s for the others. The
  bench's saturation run moves 2400.2 Mb/s over the link and its workload
  run codes 400.04 MS/s (run release-1.5-hs), against the goals of 2375 Mb/s
  and 400 MS/s.

===================  ==================  ==================  ===========
``core_clk``         Slow, 1.08 V 125C   Fast, 1.32 V -40C   Run
===================  ==================  ==================  ===========
Insertion            2.700 ns            1.147 ns            release-1.5-hs
Skew, 13,297 sinks   0.238 ns            0.099 ns            release-1.5-hs
Mean arrival         2.601 ns            1.102 ns            release-1.5-hs
Port registers       395, 2.465 to       395, 1.053 to       release-1.5-hs
                     2.678 ns            1.134 ns
===================  ==================  ==================  ===========

The insertion delay is at the 2.7 ns limit by the project's clock script,
which takes the latest sink with derates, so budget your tree for the
block's 2.700 ns at the slow corner. The ``reg_clk`` port registers lie
between 0.383 and 0.398 ns at the slow corner.

IR drop
  The block's own static drop on the workload run is 2.06 mV on VDD and
  1.68 mV on VSS (run release-1.5-hs), which leaves 30.3 mV of the
  specification's 32.4 mV on VDD for the chip. The block draws a
  quarter more current than the derivative, so check your grid's share at
  69.98 mW.

Test
  The nine scan chains hold 13,326 flip-flops (``make hs-check-scan``), and
  the test sequence is the derivative's. The spares near each lane's
  running-mean enable (36 to 47 free gates against 28) and near the framer
  (42 gates and 16 flip-flops against 29 and 3) leave room to revert the B
  revision's change 1 in metal in every lane (``make hs-spare-cover``).

Views
  ``make hs-views`` writes the grade's views into ``build/views/hs/`` with
  the same files as the derivative's, from the grade's own constraints: the
  SDC of ``func`` holds the 6.666 ns period and the SRAM read's multicycle
  path. Each corner's Liberty model and SPEF come from a session of their
  own, as for the other blocks.

=================================  ===================  ===================
Figure                             Derivative           Speed grade
                                   (release-1.5-lp2)    (release-1.5-hs)
=================================  ===================  ===================
Core period                        8.333 ns             6.666 ns
Setup slack, slow corner           +0.632 ns            +0.362 ns
Hold slack, fast corner            +0.070 ns            +0.035 ns
Insertion and skew, slow corner    2.653 ns, 0.249 ns   2.700 ns, 0.238 ns
Clock-pin slew, typical corner     93.4 ps              105.5 ps
Power, workload run, typical       55.05 mW             69.98 mW
Static IR drop, VDD and VSS        1.77 mV, 1.39 mV     2.06 mV, 1.68 mV
Die                                3,735,141 um2        3,738,660 um2
=================================  ===================  ===================

Single-port derivative
----------------------

``bloedite_pkt_sp`` is the derivative with one 512x64 single-port SRAM per
lane instead of two 512x32 two-port SRAMs. It codes as the derivative does,
with the B revision's frames, at 120 MHz (8.333 ns), and its ports, pin
edges and pin order, modes, port budgets and register map are the
derivative's. It reads ``ID`` 0x4420. Its outline is its own and smaller, so
you place it from its own abstract. Its figures below come from run
release-1.5-sp (``runs/release_1_5.rst``).

.. figure:: images/layout_sp.png
   :width: 100%

   Routed layout of the single-port derivative, run release-1.5-sp, written by
   ``make sp-image``

========================  ==========================================  ===========
Item                      Value                                       Run
========================  ==========================================  ===========
Die                       2815.52 x 1127.54 um, 3,174,611 um2         release-1.5-sp
SRAMs                     four ``RM_IHPSG13_1P_512x64_c2_bm_bist``    release-1.5-sp
Standard cells            46,590 after synthesis, 62,574 placed       release-1.5-sp
Power, workload run       52.92 mW at the typical corner              release-1.5-sp
Signal routing            Metal2 to Metal5, as the base revision      release-1.5-sp
========================  ==========================================  ===========

The pins keep the derivative's edges, layers and order on the smaller die.
The ADC pins run from x = 84.00 um (``adc_data[0]``) to 2614.08 um
(``adc_data[319]``), the link pins stand at x = 2815.16 um around mid-height
(``link_valid`` at y = 529.62 um), and the west pins keep their order over
the lower height. The supply straps are 2.2 um wide on TopMetal1, VDD first
at the west, 39 of each: VDD at 23.18 um and then every 71.60 um, VSS at
58.98 um and then every 71.60 um.

Clocks
  ``core_clk`` runs at 120 MHz, ``reg_clk`` at 20 MHz, asynchronous to it,
  and scan shift at 25 MHz on both, as for the derivative. The link and its
  serializers are the derivative's. The bench codes 320.01 MS/s on its
  workload run and moves 1920.1 Mb/s over the saturated link (run
  release-1.5-sp), against the goals of 320 MS/s and 1900 Mb/s.

===================  ==================  ==================  ===========
``core_clk``         Slow, 1.08 V 125C   Fast, 1.32 V -40C   Run
===================  ==================  ==================  ===========
Insertion            2.435 ns            1.035 ns            release-1.5-sp
Skew, 13,524 sinks   0.201 ns            0.097 ns            release-1.5-sp
Mean arrival         2.356 ns            1.000 ns            release-1.5-sp
Port registers       395, 2.268 to       395, 0.962 to       release-1.5-sp
                     2.419 ns            1.021 ns
===================  ==================  ==================  ===========

The four SRAM clock pins are among the sinks. The insertion delay leaves
265 ps of the 2.7 ns limit at the slow corner, against 47 ps for the
derivative. The ``reg_clk`` port registers lie between 0.192 and 0.201 ns
at the slow corner.

IR drop
  The block's own static drop on the workload run is 1.12 mV on VDD and
  0.80 mV on VSS (run release-1.5-sp), which leaves 31.3 mV and 31.6 mV of the
  specification's 32.4 mV on each rail for the chip.

Test
  The nine scan chains hold 13,565 flip-flops (``make sp-check-scan``), and
  the test sequence is the derivative's. The SRAMs' BIST inputs are tied
  inactive and their bit masks on inside the block, as in the derivative,
  so the chip cannot start the SRAMs' own BIST. The scan chains end at the
  SRAMs' pins, and an SRAM is written and read only through the functional
  path. No SRAM test sequence is given here. The spares near each lane's
  running-mean enable (38 to 48 free gates against 28) and near the framer
  (42 gates and 15 flip-flops against 29 and 3) leave room to revert the B
  revision's change 1 in metal in every lane (``make sp-spare-cover``).

Views
  ``make sp-views`` writes the block's views into ``build/views/sp/`` with
  the same files as the derivative's, each corner's Liberty model and SPEF
  from a session of its own with the single-port SRAM's Liberty of that
  corner.

=================================  ===================  ===================
Figure                             Derivative           Single-port
                                   (release-1.5-lp2)    (release-1.5-sp)
=================================  ===================  ===================
SRAMs                              8 two-port, 1.205    4 single-port,
                                   mm2                  0.600 mm2
Setup slack, slow corner           +0.632 ns            +0.791 ns
Hold slack, fast corner            +0.070 ns            +0.058 ns
Insertion and skew, slow corner    2.653 ns, 0.249 ns   2.435 ns, 0.201 ns
Power, workload run, typical       55.05 mW             52.92 mW
Static IR drop, VDD and VSS        1.77 mV, 1.39 mV     1.12 mV, 0.80 mV
Die                                3,735,141 um2        3,174,611 um2
=================================  ===================  ===================

The block saves 560,529 um2 of die, 15.0% of the derivative's.
