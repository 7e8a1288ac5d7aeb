Placement 3: spare reach in the channels, timing judged in the wrong mode
=========================================================================

The layout check found four cells beyond 75 um of every spare, all of them
tie cells of lane 0's SRAM inputs, such as
``g_lane[0].u_lane.u_ram_hi.u_macro_1845``. At global placement these cells
lay over the SRAM's keep-out, where the spare step does not judge them, and
legalization moved them into the channel, where no group stood: the 100 um
grid skips points inside an SRAM and its keep-out, and the channel is about
100 um wide.

The spare step now also lays a column of groups up the middle of every
lane's channel, one per 100 um of SRAM height, before it fills the gaps that
remain.

The timing figures of this run came from the layout constraints, where
``scan_en`` and ``scan_mode`` are free. The worst paths were shift-only:
``scan_en`` to the scan-enable pins of spare flip-flops (-0.356 ns) and
``scan_mode`` through the reset bypass to the reset pins of lane 3
(-0.069 ns, recovery). The reset bypass drives the same reset nets as the
functional reset, so the layout constraints now keep ``scan_mode`` at 0 and
free only ``scan_en``. Placed timing is reported in each sign-off mode, with
``constraints/func.sdc`` and ``constraints/shift.sdc``.

================================  ===========================  ====================
Figure                            Before                       After (placement 4)
================================  ===========================  ====================
Cells beyond 75 um of a spare     4                            0
Spare groups, share of cells      250, 3.91%                   271, 4.26%
Worst setup slack                 -0.356 ns (layout SDC)       0.298 ns (func)
================================  ===========================  ====================
