Derivative bank width: trial at 2, 4, 8 and 16 bits
===================================================

``make lp-trial LP_TRIAL_BITS="2 4 8 16"`` synthesized the derivative's RTL
four times with ``tools/synth_lp.tcl``, changing only the smallest bank that
gets a clock gate, and ``scripts/bank_trial.py`` read the results::

    trial        cells registers  gated  gates  banks    area um2  flop mW
    bits_2       44160     12712   8804   1923    364     2151290     21.1
    bits_4       44158     12712   8781   1915    357     2151147     21.2
    bits_8       43372     12712   8731   1228    347     2129247     21.3
    bits_16      46827     12710   7000    924    195     2150807     29.0

Cells and area are synthesis's own figures, SRAMs included in the area.
*Gated* counts the register bits behind an inferred gate, *gates* the gates
that synthesis wrote, and *banks* the distinct pairs of gate clock and
enable, which is the number of gates left once the floorplan step joins the
gates of a bank. *Flop mW* is an estimate of the flip-flop and gate clock
power: 4.9 uW for each register outside a gated bank and 5.3 uW for each
joined gate, the per-instance figures of release 1.0's power check. It takes
gated flip-flops as free, so it favours small banks.

Synthesis splits a bank at the library's fanout limit of eight, which is why
it writes three to five gates a bank. The width changes how it splits, not
what it gates: widths 2 to 8 gate nearly the same bits.

The width is 4. At 16 bits, 1,781 bits more stay clocked, about 8 mW. At 2
bits the estimate gains 0.1 mW for 23 more bits and 7 more gates, but a bank
of two or three bits pays for its gate only when it loads in under about
half the cycles (two flip-flops at 4.9 uW each against 5.3 uW for the gate),
and a bank of four only has to load in under 73% of them. The gain at 2 bits
is therefore smaller than what the enables' duty takes back, and 4 is the
smallest width at which every bank pays for its gate at any enable duty
below 73%. Widths 4 and 8 differ by 50 bits and 10 gates, which the
estimate puts at 0.1 mW for width 4.

The layout built from the width-4 netlist (run ``lp-1``) measured 54.81 mW
in all on the workload run, against the 60 mW goal (``runs/lp_1.rst``).
Synthesis counted 44,158 cells at this width, the eight SRAMs among them,
and 43,372 at width 8. The sign-off counts standard cells only: 44,150 for
the derivative's first synthesis, against 53,609 for the base revision.
