B 1: whole sign-off of the B revision
======================================

The B revision was built in the build folder of final 12 (commit
``cd6a30a`` for the base, ``1c79d40`` for the B steps): ``make
eco-b-source``, ``eco-b-synth``, ``eco-b-layout`` and ``eco-b-compare``,
then ``make signoff-run-b RECORD=1`` and the scan and reset simulations on
the B netlist, at eight threads. The layout is the one of run eco-b-1,
rebuilt from the base ``6_final.odb`` of final 12: 85 spare gates and three
spare flip-flops rewired in metal, 215 nets routed again.

A first attempt stopped the power and IR drop checks with an error, since
the B configuration named its workload ``test=workload`` while every B bench
run carries ``+casedir`` for the patched cases. The configuration now names
the run by its plusargs, and the whole run was started again.

It ended with::

    SIGNOFF PASS bloedite_pkt_b: 30 passed; not applicable: rebuilt, levels, faults, record

Checks
------

Worst slack by mode and corner, with extracted parasitics and 5% derates:

=====  ================  =========  =========
Mode   Corner            Setup      Hold
=====  ================  =========  =========
func   slow 1.08 V 125C  0.856 ns  0.176 ns
func   typ 1.20 V 25C    2.677 ns  0.112 ns
func   fast 1.32 V -40C  3.141 ns  0.065 ns
shift  slow 1.08 V 125C  7.165 ns  0.176 ns
shift  typ 1.20 V 25C    7.623 ns  0.112 ns
shift  fast 1.32 V -40C  7.886 ns  0.065 ns
=====  ================  =========  =========

Power on the workload run is 109.0 mW at the typical corner, and static IR drop 3.11 mV at worst (0.26%). DRC reported 0 violations with the kit's main and extra rules; density was not checked. Routed wire length is 3.906 m.

::

    pass gds/wires | 0 shapes of the database are missing from the GDS
    pass gds/cells | 0 cells differ between the GDS and the database
    pass deck | ran 862 KLayout rules; markers in the run's drc folder

The layer comparison of the B GDS with the base GDS found no difference::

    compare: PASS, 51 layers equal through Cont

The scan shift passes through all nine chains of the B netlist, one of
them through the spare OR gate that now buffers ``out_ptr[1]`` on its way
to the next scan input::

    scan: PASS, 9 chains, 13332 flip-flops (10 s)

The four-state reset simulation passes on the B RTL and netlist::

    reset: PASS, link_valid, link_last, reg_ack known from cycle 0 after release on (0 s)
    reset: PASS, link_valid, link_last, reg_ack known from cycle 0 after release on (3 s)

The ``frozen`` check compares the B layout with the base DEF of final 12 and
found every kept item unchanged (ports, pins and their order, outline,
placement, base layers and clock tree). The same three mutants survive the
B bench as the base bench.
