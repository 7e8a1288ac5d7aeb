Placement 4: first placement that passes the layout checks
==========================================================

The real RTL, synthesized with four lanes, was taken through detailed
placement. Figures come from ``make place``, ``make check-layout``,
``make equivalence`` and ``make early`` on this database.

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Cells after synthesis                       52,848, of them 12,435 registers
Die, core                                   3099.7 x 1240.9 um, 3079.7 x 1220.9 um
Lane slices, channel, strap pitch           743.3 um, 101.6 um, 74.33 um
Starting utilization                        46.28% (placed 49.48%)
Spares                                      271 groups, 4.26% of the cell area
Scan chains                                 8 on core_clk (1615 to 1618), 1 on reg_clk (45)
Worst setup slack, func, slow corner        0.298 ns, TNS 0
Worst setup slack, shift, slow corner       7.222 ns
Equivalence of the placed netlist           proved
Early sign-off                              lock, constrained, exceptions, sdc pass
==========================================  ==========================================

Timing is at the slow corner (1.08 V, 125 C) with the scan flip-flops, the
clock gates, 5% derates early and late on cells and nets, and 250 ps of setup
uncertainty, by placement parasitics and with ideal clocks, since no clock
tree exists yet. The bar (WNS no worse than -0.42 ns) is met, since no
path fails.

The worst functional path runs from the framer's state register through the
selection of the link word into the CRC-32 update, 23 cells deep, and ends
at ``u_framer.crc[16]`` at 7.40 ns. The next paths end on other CRC bits.
This path has the least margin to lose to the clock tree; taking the CRC
input from a registered link word would shorten it, which is a change of
the RTL.

A probe of the paths that the B revision needs found, at this stage, 4.50 ns
of setup slack at the D pins of the coders' ``mean_update`` registers,
2.80 ns at ``u_framer.header_index`` and 6.25 ns at
``u_framer.u_regs.merged_sent``, against the 1.0 ns that the specification
asks. Only these registers were probed; the reserved header and status bits
have no register yet.

Repeated from global placement on, the run gave the same global-placement
and placed DEF, byte for byte.

Hold slack (-0.676 ns) is not judged here, since it rests on ideal clocks.
Global routing, the clock tree and detailed routing were not run, so the
overflow, the DRC count and the propagated slack are not known yet.
