ECO B 2: the short disabled period in the B revision's spares
=============================================================

Run eco-b-2 added the mend of ``disabled_period.patch`` to the B
revision's ECO script, on the base layout that ``make final`` rebuilds with
release 1.0's stage stamps. In each lane the script finds the closing of a
heartbeat period at the gate in front of ``empty_push``, the writer's
``desc_push``, and the five slot multiplexers of the finder's flags, and
builds the owed-segment count, the waiting empty descriptor and the new D
input of ``out_in_bunch`` from spares. Changes 1 and 2 took most spares
beside each lane's capture, so a first run stopped with ``no free spare
mux2_1 within 150 um``, then with no free inverter. This change reaches up
to 300 um, and the exclusive ORs are made of plain gates.

::

  eco: lane 0: change 3 takes 26 gates and 3 flip-flops from groups 18, 23, 24, 25, 27, 28, 29, 30, 40, 41, 42, 43, 46, 47
  eco: 192 gates and 15 flip-flops, 56 of the gates for change 1
  eco: 452 touched nets, 52742 um half perimeter in all

The sign-off command's ``equiv`` check proved the B netlist equal to the B
RTL (6 of 6). Run b-2, ``make b-signoff`` on that layout, passed 27 checks
(among them frozen, equiv, bench, coverage, gatesim, lvs, routing, antenna,
power, ir and mutants) and failed one:

::

  fail setup/func/slow_1p08V_125C: -0.46128 ns (at least 0), adc_valid to spare_140_flop0/D; 5 of 26419 endpoints miss, by 1.415 ns in all

``adc_valid`` (3.0 ns of input delay) reached the count flip-flops of lanes
0, 2 and 3 through the closing, a NOR, an exclusive OR of three spare gates,
a mux and a second exclusive OR, and each spare gate drove up to 300 um of
wire (``spare_152_nor2_1`` took 0.73 ns into 46 fF). Run b-2 was stopped in
DRC to take the fix.

Fix. The count's next values with and without a closing now come from the
flip-flops and the push alone, and the closing only selects between them
in one mux per bit. The script's own placement-estimate timing of the
rewired endpoints, on the same base layout:

=================================  ===========  ==========
Endpoint                           First        Fixed
=================================  ===========  ==========
lane 3 count, high bit             +0.622 ns    +1.951 ns
lane 3 count, low bit              +0.859 ns    +2.146 ns
lane 0 count                       +1.007 ns    above +3 ns
=================================  ===========  ==========

The estimate ran about 1.08 ns above the sign-off figure on the failing
path. The fixed script's B netlist is equivalent to the B RTL (``equiv``,
6 of 6). It takes 26, 27, 27 and 26 gates and 3 flip-flops per lane, 191
gates and 15 flip-flops in all with changes 1 and 2.
