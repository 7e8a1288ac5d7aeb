C revision 1: change 1 taken out of the derivative in metal
===========================================================

Run lp-c-1 took the derivative's routed database of release 1.1 (the
``build/lp`` folder of that release run, whose stage stamps equal the
copies in ``runs/release_1_1_stamps``) and ran ``make lp-c-layout`` on four
threads, with the ECO script of commit ``a067b2c`` and the sources of
``make lp-c-source`` and reference netlist of ``make lp-c-synth`` as of
commit ``b7f002e``. The ECO script and the
flow's final report and GDS steps took 37 seconds, of which detailed
routing took one.

::

  eco: lane 0: mean_update D gate _046703_ (sg13g2_nor2_1), proceed on _013986_ (complement), compare on _017198_
  eco: lane 0: proceed rebuilt by spare_17_inv_1 from _013986_
  eco: lane 1: proceed is on _017139_
  eco: lane 2: proceed is on _012141_
  eco: lane 3: proceed rebuilt by spare_187_inv_1 from _011059_
  eco: ID: address decode on _017233_ (complement)
  eco: ID: bit 13 D now eco_c_3 from spare_93_mux2_1
  eco: 3 spare gates, 2 of them for change 1, and no spare flip-flop
  eco: 20 cells tied, 20 output nets removed
  eco: nets rerouted: 73, 69 asked for
  eco: rerouted without being asked: _012590_, _030661_, g_lane\[0\].u_lane.beat_out\[27\], net4741
  eco: clock wiring equals the derivative's on all 3560 clock nets
      Completing 100% with 0 violations.

Synthesis had kept ``proceed`` itself in lanes 1 and 2 (behind an inverter
in lane 2), with room for a load, so their ``mean_update`` flip-flops take
it directly. Lanes 0 and 3 had only its complement, and a spare inverter
rebuilds it. In every lane the gate in front of ``mean_update`` was a NOR2
of the two complements, and it and the compare cells that fed only it (one
NAND3 and three NOR4) are now tied low and unloaded. The 69 nets asked for
are the rewired D inputs, the inputs that lost a load to the freed cells,
and the tie-low nets that now hold the freed cells' inputs (up to 32 pins
each). The router changed four more signal nets to make way, and no clock
net. A first run on the development build's copy of the same layout (equal
DEF) gave the same report line for line.

The ``ID`` decode was found by its function: the only net whose fan-in is
the eight bits of the bus address and which reaches the read-data D inputs
of exactly bits 5, 10 and 12 is ``_017233_``, the complement of
``address == 0``. Bit 13 now takes a spare mux with that net on its select,
the tie-high net of its group on the input for 0 and the old D input on the
input for 1.

The script's clock-wire check was tried twice on copies of the script in
``eco/lp_c_revision/`` (removed after use). With the wire of one clock net
(``clock_free_g_lane_2_u_lane_u_cg_gated_50_copy10_clk``, 28 wire items)
destroyed before the route, the router laid that net again and the check
found it equal to the derivative's, so the router does route a clock net
that has lost its wire, and in this case did so exactly as before. With the
same wire destroyed after the route, the script stopped::

  Error: probe_clock_fault.tcl, 572 clock wiring differs from the derivative's on 1 nets: clock_free_g_lane_2_u_lane_u_cg_gated_50_copy10_clk

Checks on the layout
--------------------

==========================  ===============================================  ========
Check                       Result                                           Verdict
==========================  ===============================================  ========
``make lp-c-compare``       51 layers equal to the derivative's through       pass
                            Contact
``make lp-c-equivalence``   C netlist from ``6_final.odb`` against the C     EQUIVALENT
                            RTL through the inferred gates, 6 minutes
Same recipe, B RTL          ``reg_rdata[13]`` differs, 1,450 points           NOT-EQUIVALENT
``make lp-c-check-scan``    9 chains, 13,276 flip-flops, 0 mismatches         pass
``make lp-c-check-reset``   ``link_valid``, ``link_last``, ``reg_ack`` known  pass
                            from cycle 0 after release
``make lp-c-check-clock``   2.642 ns insertion, 0.259 ns skew at the slow     pass
                            corner; 1.123 ns and 0.108 ns at the fast
``make lp-c-check-layout``  0 faults; spares 4.24%, 0 cells beyond 75 um      pass
``make lp-c-spare-count``   3 spares used, 2,253 free in 282 groups           pass
``make lp-c-spare-cover``   35 to 41 gates near each lane's running-mean      pass
                            enable (28 needed), 48 gates and 16 flip-flops
                            near the framer (29 and 3 needed)
==========================  ===============================================  ========

The clock figures equal the derivative's of release 1.1 to the picosecond.

Sign-off
--------

``make lp-c-signoff-run RECORD=1`` ran the whole sign-off of the level
``bloedite_pkt_lp_c`` on this layout at eight threads in 79 minutes, with
the bench of commit ``b7f002e``. It passed every check and wrote the
level's rows of ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 463 s
    PASS  slack        39 of 39 items passed, 610 s
    PASS  power        4 of 4 items passed, 979 s
    PASS  gatesim      24 of 24 items passed, 1412 s
    PASS  mutants      2 of 2 items passed, 1650 s
    PASS  drc          3 of 3 items passed, 4745 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bloedite_pkt_lp_c: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no cell added, removed, resized or moved, and
counted 93 nets rerouted: the 73 that the script reports as changed and the
20 output nets of the freed cells, which it removed. The bench's twelve
runs passed on the C RTL and on the C netlist (``gatesim``), and the one
surviving mutant is the ``core_withdrawn`` one of ``reg_port`` that
``signoff/pending`` lists for every tree.

============================  ==================  ==================
Figure                        Derivative,         C revision,
                              release-1.1         lp-c-1
============================  ==================  ==================
Setup slack, func, slow       +0.615 ns           +0.615 ns
Hold slack, fast              +0.075 ns           +0.075 ns
``mean_update`` D, hold fast  +0.322 to +0.392 ns +0.292 to +0.445 ns
``mean_update`` D, setup slow +3.460 to +3.926 ns +4.034 to +4.425 ns
ID bit 13 D, hold fast        +0.265 ns           +0.354 ns
Clock-pin slew                135.1 ps            135.1 ps
Insertion, skew (slow)        2.642 ns, 0.259 ns  2.642 ns, 0.259 ns
Power, workload, typical      54.81 mW            54.82 mW
Wire length                   3,848,054 um        3,848,029 um
Vias                          497,082             497,150
DRC violations                0                   0
============================  ==================  ==================

The slacks at the rewired D inputs come from the sign-off's own timing
tables of the two runs (per-endpoint slack at the fast and slow corners).
The shorter path into ``mean_update`` left at least 0.292 ns of hold slack,
so no hold fix was needed. Power rose by 0.008 mW, as the running-sum banks
now load on the first two differences of every bunch too. ``make
lp-c-power-breakdown`` gives every part the derivative's figure to 0.01 mW.

Nothing in this run was left unchecked that the derivative's sign-off
checks. DRC does not check density, and DRC and LVS treat the SRAMs as
black boxes, as for every level.

Layers above Contact
--------------------

``scripts/layer_compare.py --first-metal TopMetal2`` compared every layer
of the two GDS files below TopMetal2. The change lies on eight layers, and
Metal1, TopVia1 and TopMetal1 are equal::

    Via1.drawing              19/0      2443855    2443838       47
    Metal2.drawing            10/0      3641760    3641675      406
    Via2.drawing              29/0      1307675    1307686      411
    Metal3.drawing            30/0      1366268    1366344      244
    Via3.drawing              49/0       657463     657513      152
    Metal4.drawing            50/0       195948     196066       92
    Via4.drawing              66/0       130129     130153       44
    Metal5.drawing            67/0        72763      72798       21
    compare: FAIL on 8 layers: Via1.drawing, Metal2.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing

The columns are the layer's shapes in the derivative and in the C revision
and the shapes of their difference.
