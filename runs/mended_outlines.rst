Runs lp-2, hs-2, sp-2 and lp-3, hs-3, sp-3: the mended blocks within their outlines
=====================================================================================

The mend of a lane disabled for one or two sample periods changes the B
tree, so the derivative, the speed grade and the single-port derivative
were synthesized again and laid out to GDS with their release flows (``make
lp-final``, ``hs-final``, ``sp-final``, 8 threads, RTL of ``cfd1a2c``).
Synthesis gave 44,325, 44,291 and 45,660 cells (44,150, 44,237 and 46,493
at their releases). The flows derive the outline from the netlist, so the
dies moved with the cell area (runs lp-2, hs-2, sp-2):

==========================  ======================  ====================  =================
Block                       Die of lp-2, hs-2, sp-2  Die-area goal         Released die
==========================  ======================  ====================  =================
derivative                  3057.9 x 1222.0 um,     at most 3,736,000     3056.48 x 1222.04
                            3,736,754 um2
speed grade                 3060.3 x 1225.8 um,     at most 3,739,000     3059.36 x 1222.04
                            3,751,316 um2
single-port derivative      2812.6 x 1123.8 um,     at most 3,175,000     2815.52 x 1127.54
                            3,160,800 um2
==========================  ======================  ====================  =================

The derivative and the speed grade went past their goals. The outline of
each block is frozen at its RTL freeze, and the mend is a change within
that freeze, so the derivative's floorplan script now keeps a frozen outline
(``FROZEN_DIE`` in each block's ``config.mk``) and reports the starting
utilization on it. Runs lp-3, hs-3 and sp-3 repeated the flows on the
released outlines:

=======================  ============  ============  ============
Figure (layout check)    lp-3          hs-3          sp-3
=======================  ============  ============  ============
Die                      3056.5 x      3059.4 x      2815.5 x
                         1222.0 um     1222.0 um     1127.5 um
Starting utilization     46.32%        46.35%        45.88%
Spares                   4.23%         4.21%         4.00%
Insertion, routed flow   2.616 ns      2.660 ns      2.506 ns
Layout faults            0             0             0
=======================  ============  ============  ============

Each utilization stays within the layout check's 0.5 points of 46%. The
insertion delays are the flow's own figures on the routed layout, not the
sign-off's. The stage stamps of the four blocks now go to
``runs/release_1_5_stamps/``. Not run here: the sign-offs of these layouts.

Run lp-c-3 then ran the C revision's sources, synthesis and ECO script on
the lp-3 layout. The script found the clock wiring equal to the
derivative's on all 3,540 clock nets, and ``make lp-c-compare`` found the
51 layers through Contact equal. The C sign-off was not run.
