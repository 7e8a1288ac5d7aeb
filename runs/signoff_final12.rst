Final 12: the frozen RTL, make signoff from an empty build folder
==================================================================

``make signoff RECORD=1`` ran again on a checkout of commit ``cd6a30a``, the
first with the frozen RTL (the held-field assertion of the register port)
and the twelve-run bench, in an empty build folder at eight threads. Every
step passed, and the sign-off command ended with::

    SIGNOFF PASS bloedite_pkt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Synthesis gave the same netlist as for final 11, since the only RTL change
is an assertion. The placed and final DEF files and the final netlist are
byte for byte those of final 11, so the flow repeats exactly at a fixed
thread count. The GDS files differ only in their time stamps. Every figure
of the sign-off command equals that of final 11 (``runs/signoff.csv`` was
written again with the same values), and so do the project's checks:

::

    clock: insertion              2.047 ns, limit 2.7 ns: pass
    clock: skew                   0.238 ns, limit 0.6 ns: pass
    check_layout: 0 faults
    scan: PASS, 9 chains, 13332 flip-flops (9 s)
    reset: PASS, link_valid, link_last, reg_ack known from cycle 0 after release on (2 s)

What differs from final 11 is the bench:

======================  ==============================  ==============================
Item                    Final 11                        Final 12
======================  ==============================  ==============================
Bench runs              11                              12, truncation run added
Register-reset run      resets at each reg_clk edge     and a reset at every 5 ns of a write
RTL assertions          queue and FIFO bounds           and the register port's held fields
Mutant survivors        4                               3
DRC time                6,320 s                         6,089 s
======================  ==============================  ==============================

The surviving mutants are the register port's ``core_withdrawn`` stuck at
0, and no reset on ``captured_valid`` in lane 0's buffer reader and on
lane 1's beat register. The reasons for taking each as equivalent are in
``signoff/pending``. ``make views`` then wrote the hand-off views of this
layout.

Not covered: the bench of final 12 does not yet have the short core reset
pulses of commit ``b6fdf70``, which ran in the function check only. Density
is not checked by the DRC, and the SRAMs are black boxes in DRC and LVS.
