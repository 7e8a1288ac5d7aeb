Single-port derivative 1: first full pass, stopped in DRC
=========================================================

Run ``sp-1`` is ``make sp-signoff`` on commit ``a710a67``, the layout
without placement regions (``runs/sp_trial.rst``), at eight threads. The
flow rebuilt nothing that the trial had built, and the sign-off command
then ran every check. It was stopped after 44 minutes, with the kit's DRC
decks still running, to start the release run on the layout with the ends
in regions. By then every other check had passed::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  placement    3 of 3 items passed, 47 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  antenna      1 of 1 items passed, 121 s
    PASS  parasitics   3 of 3 items passed, 282 s
    PASS  electrical   19 of 19 items passed, 282 s
    PASS  slack        39 of 39 items passed, 293 s
    PASS  corners      12 of 12 items passed, 294 s
    PASS  macros       7 of 7 items passed, 418 s
    PASS  exceptions   3 of 3 items passed, 971 s
    PASS  constrained  19 of 19 items passed, 972 s
    PASS  clocks       16 of 16 items passed, 972 s
    PASS  sdc          21 of 21 items passed, 974 s
    PASS  routing      6 of 6 items passed, 1002 s
    PASS  equiv        6 of 6 items passed, 1028 s
    PASS  rtl          6 of 6 items passed, 1132 s
    PASS  power        4 of 4 items passed, 1470 s
    PASS  crossings    8 of 8 items passed, 1496 s
    PASS  coverage     3 of 3 items passed, 1496 s
    PASS  bench        16 of 16 items passed, 1702 s
    PASS  lvs          10 of 10 items passed, 1708 s
    PASS  gatesim      24 of 24 items passed, 1782 s
    PASS  ir           2 of 2 items passed, 1950 s
    PASS  mutants      2 of 2 items passed, 2246 s

Not run: ``drc`` (stopped), ``goals`` and ``record``, and the project's
checks that ``make sp-signoff`` runs after the command. The sign-off's
figures are printed only at its end, so this run gives none but the power
breakdown, which ``make sp-power-breakdown`` read from its per-instance
file: 53.41 mW on the workload run at the typical corner, against the goal
of 60 mW and the derivative's 54.81 mW.

=====================================  =======  ========  ======
Part                                   Cells    mW        Share
=====================================  =======  ========  ======
Flip-flops, ungated                    3,609    18.86     35.3%
Trees below always-enabled gates       900      13.28     24.9%
Flip-flops in gated banks              9,398    6.01      11.3%
Logic, fill and taps                   145,777  3.30      6.2%
Spare cells                            2,690    2.82      5.3%
Trunk and tap trees                    126      2.65      5.0%
Clock pads                             699      2.53      4.7%
Trees below inferred gates             1,881    1.99      3.7%
Inferred gates                         389      0.88      1.6%
Always-enabled gates                   100      0.54      1.0%
SRAMs                                  4        0.34      0.6%
Tap gates                              23       0.16      0.3%
=====================================  =======  ========  ======

The block draws 1.40 mW less than the derivative. Against the derivative's
breakdown (run lp-1), its ungated flip-flops take 18.86 mW against 20.28 mW
(3,609 against 3,931 cells) and the trees below the always-enabled gates
13.28 mW against 13.74 mW.

The project's checks were then run on the layout with the ends in regions
(``build/sp_trial``, the same flow as the release run): ``make
sp-check-scan`` (9 chains, 13,545 flip-flops, 0 mismatches), ``make
sp-check-reset`` (every control output known from the first cycle in reset,
on the RTL and the netlist), ``make sp-spare-cover`` (38 to 42 free gates
near each lane's running-mean enable against 28, and 42 gates and 14
flip-flops near the framer against 29 and 3) and ``make sp-gating-report``
(405 gates, worst clock-gating setup slack +2.065 ns, at a gate of
``adc_valid``). All passed.
