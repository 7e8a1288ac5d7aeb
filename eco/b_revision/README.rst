B revision sources
==================

The B revision holds each channel's code parameter for the first two
differences of a bunch and marks frames that carry a truncated bunch, as the
specification describes in its section "B revision". The frozen tree keeps
the base revision, so the B revision's RTL, testbench, reference model and
cases are kept here as patches on it.

Patches
-------

==============================  ============================================
Patch                           Change
==============================  ============================================
``disabled_period.patch``       The capture stage queues up to three
                                closed heartbeat periods and pushes their
                                descriptors in heartbeat order, an empty one
                                as soon as it reaches the head. The bunch
                                finder judges the sample
                                coded with the first period after a disabled
                                one by its flags as they stand.
``rtl.patch``                   The coder gates the running-sum update
                                enable with ``count >= 3``. The framer sets
                                flag bit 15 for a frame with a truncated
                                lane, and ``FRAMER_STATUS`` gains
                                ``TRUNC_SENT``.
``tests.patch``                 The frame checker decodes with the held
                                parameter, checks flag bit 15 against flag
                                bits 0 to 3, and follows ``TRUNC_SENT``. The
                                model codes and decodes the same way, and
                                the smoke, edges and lanes cases are
                                regenerated from it.
``tests_disabled_period.patch`` Five runs of a lane disabled for a
                                heartbeat period of one or two sample
                                periods (``disable_order``,
                                ``disable_window``), or for two such
                                periods in a row (``two_short_off``,
                                ``two_short_on``, ``two_short_lag``).
                                The frame checker applies the bunch rule
                                across such a period, finds the lane enable
                                of the period after a tag from the
                                heartbeats, and fails a lane flagged
                                inactive with a non-empty segment. The model
                                follows the same rule and tests it.
==============================  ============================================

Run ``make eco-b-source`` to build the B tree. It copies ``rtl/``, ``tb/``,
``model/``, ``tests/`` and ``design.json`` to ``build/eco/b/src`` and applies
every patch here in name order with ``patch -p1``. A rejected hunk stops the
target.

``design.json`` here is the sign-off description of the B revision. It is
the top-level one with its paths moved into ``build/eco/b/src``, so you must
run ``make eco-b-source`` before the B sign-off. Every bench run also gets
``+casedir=build/eco/b/src/tests/cases``, because the bench runs from the
repository root and would otherwise read the base cases.

To change a patch, edit a fresh copy, regenerate the cases there with
``python3 model/make_cases.py`` from the copy's root, and write the patch
again with ``diff -ruN`` against the frozen files. Never edit the frozen
tree for the B revision.

Bench changes
-------------

The edges run adds one bunch in each lane (channels 3, 12, 21 and 30,
pedestal 0, threshold 500) with the levels 410, 490, 510, 495, 495 and 495
after a heartbeat. With the parameter held at ``k = 0`` the first three
differences are escapes, so the run expects 24 samples and 12 escapes from
these bunches. A parameter that followed the first difference would send the
second and third as Rice codewords.

The truncation run ends with the link idle and reads ``FRAMER_STATUS`` as
0x8001. It then checks that writing 0x0001 keeps ``TRUNC_SENT``, that a write
of 0 to bit 15 keeps it, and that writing 0x8000 clears it. The saturation
run clears ``TRUNC_SENT`` on every poll while truncated frames complete, and
the heartbeats run checks it beside ``MERGED_SENT``.

The bench's own copy of ``TRUNC_SENT`` is set when a frame with a truncated
lane completes and cleared when a clearing write is acknowledged. When a
truncated frame completes during a read or a clearing write of
``FRAMER_STATUS``, the bench accepts either value for that access, because
the core cycle of an access cannot be seen from the port.

The two runs of ``tests_disabled_period.patch`` are a second bench of the
same top in each sign-off configuration built on the B tree, because a bench
holds at most twelve runs. The sign-off command runs them in its coverage
and mutants checks, which fail if they fail. ``disable_order`` expects
frame 0 with segment lengths 1 5 5 5 and frame 1 with 1 0 0 0, with one
and with two sample periods in the disabled heartbeat period.
``disable_window`` expects the bunches on both sides of a one-period and a
two-period gap that the specification's bunch rule gives, and the escapes
among them.

Results
-------

Each bench was run once per ``plusargs`` entry of ``design.json`` (12 runs)
in the simulator, four-state, with the kit's cell and SRAM models.

=========================  ========  ==========================================
Bench                      RTL       Outcome
=========================  ========  ==========================================
B (both patches)           B         12 of 12 runs pass
B (``tests.patch`` only)   base      12 of 12 runs fail
base                       base      12 of 12 runs pass
=========================  ========  ==========================================

On the base RTL the B bench fails in every run on decoded samples or link
words. The truncation, saturation and heartbeats runs also fail on flag bit
15 and ``TRUNC_SENT``, and the edges run finds 8 samples and 4 escapes in
place of 24 and 12. In the B tree, ``python3 model/test_model.py`` passes its
22 tests and ``python3 model/make_cases.py --check`` finds the 13 case files
equal to the model.

The B tree's bench was also built with Verilator (``--binary --timing``,
C++ at ``-O0``) and run from the repository root with the plusargs of
``design.json``. All 12 runs pass, in 56 s together at that optimization
level. Verilator's lint (``--lint-only -Wall``) gives no error and the same
warnings as for the base bench. The B bench simulates about 2% more time
than the base bench (5134 us against 5021 us over the 12 runs), mostly in
the edges run. The build that sign-off makes was not timed.

The two runs of ``tests_disabled_period.patch`` pass on the B tree in the
simulator and in the sign-off command's coverage check (run
disabled-period, 3 of 3 items). With the base revision's ``adc_capture``,
``bunch_finder`` and ``lane`` in the B tree, the coverage check fails on
``disable_order`` ("frame HB_NUMBER 1: enabled lane 1 sends an empty
segment"). In the simulator, ``disable_order`` fails on the base modules in
both phases, and ``disable_window`` fails on them, and also with only the
descriptor order mended ("channel 0 bunch at period 116 ends at 118 without
trunc, but period 119 is in the bunch"). The twelve runs of ``design.json``
pass with the new bench on both. The model's new test fails with the old
model's bunch rule, and ``make_cases.py --check`` still finds the 13 case
files equal, since no case holds a short disabled period.

Limits
------

``TRUNC_SENT`` set by a frame in the same cycle as a clearing write is not
checked. The bench accepts either outcome there, so a register in which the
clear wins would pass. No run resets the core after a truncated frame, so the
clearing of ``TRUNC_SENT`` by the core reset is not checked. The model does
not truncate, so the cases only carry flag bit 15 at 0, and the bench's
checks of truncated frames rest on its decoder alone.
