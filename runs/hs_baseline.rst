Speed grade baseline: the B tree at 6.666 ns
============================================

Run ``hs-baseline`` takes the B tree unchanged, with the locked B bench and
without the grade's modules (``HS_BASELINE=1``), and asks two questions at
the grade's period: does the bench still hold, and which paths fail once the
netlist is placed. Its answer decides the grade's RTL changes.

Bench
-----

``make hs-baseline-bench`` runs the sign-off command's bench check on a
trial level in the build folder that includes the grade's limits and points
at the B tree. The B bench, unchanged, ran its twelve runs at
``+period_ns=6.666``::

    PASS  bench        16 of 16 items passed, 177 s
    figures: bench_samples_msps=400.04 bench_workload_start_ns=37120 bench_workload_end_ns=93114 bench_link_mbps=2400.2

The bench runs on the RTL without delays, so this says only that the
function and the throughput scale with the clock: 400.04 MS/s against the
goal of 400, and 2400.2 Mb/s against 2375.

Synthesis and placement
-----------------------

``make hs-place HS_BASELINE=1`` synthesized the B tree with the derivative's
settings (inferred gates at banks of 4 bits) against ``constraints/hs/synth.sdc``
at 6.666 ns, and laid it out with the derivative's floorplan scripts, whose
outline follows the netlist's cell area by the rule. ``HS_ONE_CYCLE_READ``
keeps the single-cycle SRAM read of the B tree in the constraints. Scan
flip-flops, inferred gates, 5% derates and 250 ps of uncertainty are in; the
clocks are ideal at this stage.

=============================  ===========================
Figure                         B tree at 6.666 ns
=============================  ===========================
Cells after synthesis          44,128 (12,712 registers)
Die                            3057.9 x 1222.0 um (3,736,901 um2)
Starting utilization           46.30%
Layout check                   0 faults
Setup WNS, placed, func slow   -0.923 ns
Setup TNS                      -211.865 ns
Failing endpoints              267
=============================  ===========================

``make hs-path-groups HS_BASELINE=1`` (``scripts/path_groups.tcl``) groups
the worst path to every failing endpoint by unit and by register::

    By start and end register
    g_lane[*].u_lane.u_ram_hi.u_macro -> g_lane[*].u_lane.u_reader.captured_data   128  -0.923  -105.313
    g_lane[*].u_lane.u_ram_lo.u_macro -> g_lane[*].u_lane.u_reader.captured_data   128  -0.923  -105.589
    u_framer.state -> u_framer.crc                                                  11  -0.223    -0.963

With ``PATH_SLACK_MAX=0.5`` the endpoints within 0.5 ns of failing come
out too::

    u_framer.state -> u_framer.crc                                 25  -0.223
    u_core_reset.stage2 -> g_lane[*].u_lane.u_coder.running_sum    16   0.122
    u_core_reset.stage2 -> g_lane[*].u_lane.u_fifo.entries         12   0.337
    adc_valid -> g_lane[*].u_lane.u_capture.samples                14   0.354
    u_framer.out_ptr -> u_framer.data_left                          1   0.356
    u_core_reset.stage2 -> g_lane[*].u_lane.u_reader.captured_data  4   0.443
    u_framer.u_link.link_last -> link_last                          1   0.480

Diagnosis and decision
----------------------

Every failing path is one of the two that the plan names. All 256 SRAM
capture flip-flops fail by up to 0.923 ns, since the read port's 6.45 to
6.86 ns leave no room in a cycle. The framer's CRC-32 update fails at 11
flip-flops by up to 0.223 ns, from the state register through the link-word
selection into the update. No path of the lanes' coders, packers or FIFOs
fails, and the packer's fill-pointer recurrence is not among the endpoints
within 0.5 ns.

The grade therefore takes exactly the plan's two changes and no further
stage: two-cycle SRAM reads with the framer's fetch at most every other
cycle, and the CRC-32 input from a registered link word. The near paths are
watched after the clock tree, where the real arrivals replace ideal clocks:
the recovery check of the core reset at the far lanes' flip-flops (+0.122
ns), which starts at the west end, and the capture enable on ``adc_valid``
(+0.354 ns), whose gate sees the clock before its flip-flops.

After the clock tree
--------------------

``make hs-final HS_BASELINE=1`` took the same trial on to GDS in 2 min 16 s
at eight threads, to see the paths with the real clock arrivals. The clock
check on the routed layout gave 2.556 ns of insertion and 0.240 ns of skew
at the slow corner (1.089 and 0.108 ns at the fast corner), and the layout
check 0 faults. With propagated clocks after the tree (``4_cts.odb``,
placement estimates, ``PATH_SLACK_MAX=0.3``)::

    g_lane[*].u_lane.u_ram_hi.u_macro -> g_lane[*].u_lane.u_reader.captured_data  128  -1.016
    g_lane[*].u_lane.u_ram_lo.u_macro -> g_lane[*].u_lane.u_reader.captured_data  128  -0.977
    u_framer.out_ptr -> u_framer.crc                                               13  -0.459
    u_framer.state -> u_framer.crc                                                 10  -0.200
    link_ready -> clockgate                                                         1   0.106
    adc_valid -> g_lane[*].u_lane.u_capture.samples                                 8   0.215
    u_framer.out_ptr -> u_framer.credits_used                                       3   0.227
    u_framer.out_ptr -> u_framer.data_left                                          1   0.233
    adc_valid -> clockgate                                                          2   0.270

The CRC update also starts at the frame pointer ``out_ptr``, through the
same link-word selection, so the registered link word must cut both. The
reset recovery paths leave the list once the far flip-flops see the clock
later than the synchronizer. The clock-gating checks of the link output's
gate on ``link_ready`` (+0.106 ns) and of the capture gates on
``adc_valid`` (+0.270 ns) are the tightest that no RTL change addresses;
both start at ports whose budgets the specification fixes.
