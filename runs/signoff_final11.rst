Final 11: make signoff from an empty build folder, SIGNOFF PASS
================================================================

``make signoff RECORD=1`` ran on a checkout of commit ``3c0e728`` with an
empty build folder, at eight threads. It built the design from the RTL to
GDS, ran the whole sign-off command with ``--record``, and then the
project's own layout, clock, scan and reset checks on the final layout.
Every step passed. The sign-off command ended with::

    SIGNOFF PASS bloedite_pkt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` had nothing to compare, since this run wrote ``runs/signoff.csv``
for the first time. The kit's DRC with its main and extra rules took 6,320 s
of the run, and the whole target about 112 minutes.

This is the first whole run on the outline that counts the spares' coverage
round (``flow/settings.tcl``, ``::spare_topup``), with the row of spare groups
at the foot of each lane's SRAMs and the partial blockages at the corridor
mouths. It closes the items that final 4 left open.

What changed since final 4
--------------------------

========================  ==========================  ================================
Item                      Final 4                     Final 11
========================  ==========================  ================================
Sign-off verdict          FAIL, 26 passed             PASS, 29 passed
``electrical``            ``scan_out[1]`` unbuffered  0 of every kind over, port buffers clean
``structure``             4 unread inputs unlisted    listed, pass
``crossings``             45 unlisted                 8 of 8 items pass
Global route overflow     3 tracks at the end         0 at the end
Setup, func, slow         +0.773 ns                   +0.856 ns
Hold, worst               +0.070 ns (shift, fast)     +0.065 ns (func and shift, fast)
Die                       3121.8 x 1248.5 um          3129.0 x 1252.3 um
Starting utilization      46.48%                      46.26%
Spares                    4.24% of cell area          4.50%, 3,120 cells, 0 beyond 75 um
========================  ==========================  ================================

Timing
------

Worst slack by mode and corner, with extracted parasitics and 5% derates:

=====  ================  =========  =========
Mode   Corner            Setup      Hold
=====  ================  =========  =========
func   slow 1.08 V 125C  0.856 ns   0.176 ns
func   typ 1.20 V 25C    2.677 ns   0.112 ns
func   fast 1.32 V -40C  3.141 ns   0.065 ns
shift  slow 1.08 V 125C  7.165 ns   0.176 ns
shift  typ 1.20 V 25C    7.623 ns   0.112 ns
shift  fast 1.32 V -40C  7.886 ns   0.065 ns
=====  ================  =========  =========

The worst setup path is still the SRAM read into its capture flip-flop::

    pass setup/func/slow_1p08V_125C | 0.85606 ns (at least 0),
      g_lane[3].u_lane.u_ram_lo.u_macro/B_DOUT[9] to g_lane[3].u_lane.u_reader.captured_data[9]$_DFF_PP0_/D
    pass hold/func/fast_1p32V_m40C | 0.065115 ns (at least 0),
      g_lane[0].u_lane.u_regs.regbus_out[22]$_DFF_PP0_/Q to g_lane[1].u_lane.u_coder.write_entries[50]$_DFF_PP0_/SCD

The hold path ends on a scan input across a slice boundary. Port registers
of ``core_clk`` lie at most 0.081 ns from their mean arrival at the slow
corner (588 registers), and the worst register clock slew is 50 ps at the
typical corner.

Layout
------

Global routing needed four extra iterations and ended with no overflow
(``GRT-9038`` 164, 34, 13, 4 and then 0 tracks). Detailed routing ended with
no violation, and the sign-off ``routing`` check found no open, short or
rule violation in 68,633 signal nets. Wire length is 3.89 m, on Metal2 to
Metal5 only.

The project's checks on the final layout::

    clock: insertion              2.047 ns, limit 2.7 ns: pass
    clock: skew                   0.238 ns, limit 0.6 ns: pass
    clock: port registers         588, 1.887 to 2.018 ns, mean 1.977 ns, farthest 0.090 ns from it
    check_layout: pass utilization: 46.26% at the start of placement (1209009 of 2613567 um2), target 46% within 0.5 points; 52.46% placed
    check_layout: pass chains: 9 chains, 8 on core_clk, 1 on reg_clk
    check_layout: pass spares: 3120 spare cells, 4.50% of the cell area, 0 cells beyond 75 um
    scan: PASS, 9 chains, 13332 flip-flops (10 s)
    reset: PASS, link_valid, link_last, reg_ack known from cycle 0 after release on (2 s)

The clock script's insertion (2.047 ns) is the latest sink at the slow
corner with derates; the sign-off command's own mean arrival is 1.958 ns
and its register skew 0.155 ns.

Power, IR drop and the rest
---------------------------

Power on the sustained workload run is 109 mW at the typical corner, 40 mW
of it in the clock network. Static IR drop is 2.06 mV on VDD (0.17%) and
3.11 mV on VSS (0.26%), against 3%. LVS compared 179,415 instances, 70,507
nets and 410 ports with no fault, the SRAMs as black boxes. DRC found no
violation in 862 rules; density was not checked. Coverage is 99.8% of lines
and 99.1% of branches.

Die area at RTL freeze
----------------------

The outline rule gives the die from the start-of-placement cell area of this
run: 1,205,201 um2 of SRAMs plus 1,209,009 um2 over 0.46 is a core of
3,833,481 um2, which at 2.5:1 with a 10 um pin margin is a die of
3130.8 x 1252.3 um, 3,920,744 um2. The floorplan, which estimates the spares
before they are placed, drew 3129.0 x 1252.3 um (3,918,334 um2).

Not covered by this run
-----------------------

* The bench of this commit has eleven runs. The truncation run, the
  register-reset sweep and the held-field assertion came later and ran in
  the function check of the next commits, not in this run.
* Four mutants survive this bench: the register port's ``core_withdrawn``,
  and missing resets on ``captured_valid``, the lane 1 beat register and
  ``current_active``. The mutants check passes its bars.
* Density is not checked by the DRC, and the SRAMs are black boxes in DRC
  and LVS.
