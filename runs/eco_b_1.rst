ECO B 1: the B revision rewired from spares
==========================================

Run eco-b-1 took the routed base layout of final 11 (commit 3c0e728, whose
netlist the present RTL still gives) and ran ``make eco-b-layout`` on four
threads. The script rewired 85 spare gates and 3 spare flip-flops, rerouted
the 215 nets whose pins changed, and the flow's final report and GDS steps
wrote the B layout. The whole target took 37 seconds, of which detailed
routing took 4.

::

  eco: 85 gates and 3 flip-flops, 56 of the gates for change 1
  eco: 215 touched nets, 22262 um half perimeter in all
      Completing 100% with 0 violations.
  [INFO GRT-0012] Found 0 antenna violations.

The first attempt ended with three nets over the library's fanout limit of
8 in the sign-off's electrical check:

::

  fail fanout/func/slow_1p08V_125C: 3 pins over; worst load_slew19137/X 9 (at most 8), rebuffer15768/X 9 (at most 8)

The spare flip-flops' resets had gone onto the nearest framer reset nets,
which already carried eight loads, and the slot select took the ninth load
of ``out_ptr[1]``. The script now puts a new load on the signal's own net
only where it has room, and otherwise on a buffered copy with room. No copy
of ``out_ptr[1]`` had room, so a spare OR gate with one input tied low
buffers it and takes over the hold buffer in front of the next flip-flop's
scan data input. The gate mapper also takes the nearest plain gate in reach
before a mux, since the first choice of the nearest gate of any kind used
up the muxes near the framer.

A third spare flip-flop was needed. Lane 3's register for write data bit 15
(``regbus_out[31]``) is not in the base netlist, because synthesis removed
it when the base framer read only bit 0, and the B synthesis has it. The
spare takes lane 2's register as its input.

The script's own checks were seen to fail on copies of it in the build
folder. With the search for a net with room taken out, it stopped before
routing on the three nets that sign-off had found:

::

  Error: no_room.tcl, 617 nets over the fanout limit of 8: u_framer.out_ptr\[1\] (9), net15768 (9), net19137 (9)

With the flags-word select expected from another cell, it stopped with
``net _001201_ is driven by sg13g2_and2_1, not sg13g2_and3_1``.

Results
-------

The equivalence check ran the recipe of ``make equivalence`` from a copy in
the build folder, with the patched RTL and the B netlist written from
``6_final.odb``. In 8 minutes it proved the two equal, with a checked
certificate and exit code 0. The whole B sign-off's ``equiv`` check repeats
the proof against a fresh synthesis of the B RTL.

``make eco-b-compare`` found no difference on the 51 layers before Metal1
in the kit's layer table (Activ, GatPoly, NWell, pSD and Cont hold shapes).
A copy of the base GDS with one contact moved by 0.14 um failed it
(``Cont.drawing differs in 1 shapes``, exit 1).

Setup slack at the slow corner, from ``eco/b_revision/timing.tcl`` on each
revision's extracted ``6_final.spef``:

===========================================  ==========  ==========
Endpoint                                     Base        B
===========================================  ==========  ==========
``mean_update`` D, lanes 0 to 3              3.986 ns    3.441 ns
                                             (lane 3)    (lane 3)
``crc`` D, worst of 32                       1.327 ns    1.170 ns
                                             (bit 13)    (bit 23)
``link_data[15]`` D                          3.129 ns    2.900 ns
``skid_data[15]`` D                          3.364 ns    3.148 ns
``regreturn_out[15]`` D                      5.526 ns    4.827 ns
``done_truncated`` (spare_115_flop1)         none        1.311 ns
``truncated_sent`` (spare_131_flop0)         none        4.301 ns
Write data bit 15 stage (spare_131_flop1)    none        7.064 ns
Worst of the design                          0.573 ns    0.572 ns
===========================================  ==========  ==========

Every path that the change reaches keeps more than the 1.0 ns that the
specification asks of the running-sum update enable and the framer's header
and status paths.

Sign-off
--------

``signoff run signoff/bloedite_pkt_b.toml`` ran with ``--only`` on four
threads, on the B layout and a fresh synthesis of the patched RTL
(``make eco-b-synth``, 53,627 cells):

::

  PASS  placement    3 of 3 items passed, 54 s
  PASS  frozen       7 of 7 items passed, 222 s
  PASS  equiv        6 of 6 items passed, 345 s
  PASS  electrical   19 of 19 items passed, 470 s
  PASS  slack        39 of 39 items passed, 472 s
  PASS  routing      6 of 6 items passed, 753 s
  figures: ... period_ns=8.333 setup_slack_ns=0.85606 hold_slack_ns=0.065076

A second run took the checks of the GDS and the routed wires:

::

  PASS  antenna      1 of 1 items passed, 115 s
  PASS  lvs          10 of 10 items passed, 1961 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

The same run's ``drc`` had not ended about an hour after it started, with
the base revision's sign-off running its own deck beside it on the same
machine, so the B layout has no DRC verdict yet. Its result will stand in
that run's report.

``frozen`` found no cell added, removed, resized or moved and the layers
below metal unchanged, with 225 nets rerouted. ``equiv`` proved all 12,720
registers and 35 outputs against the B synthesis, with their clocks and
resets. The goals on added, removed and moved cells passed. The goals check
itself errs in such a run, because the bench figures that the limits name
come only from a run with the bench.

Not run
-------

DRC has no verdict yet (above). The B bench, coverage, mutants, gate
simulation, power, IR drop, and the crossings, structure and constraint
checks were not run on the B revision, nor was a whole B sign-off. The B bench and its design description come
from the B sources that ``make eco-b-source`` writes, and this run used a
stand-in copy of them.
