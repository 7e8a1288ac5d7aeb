Bounded proof of the withdrawn-access mutant
============================================

The mutants check of the sign-off command leaves one mutant alive in the
register port. It holds ``core_busy`` at 0 in the term ``core_busy &&
!req_seen`` of ``reg_port``, so that ``core_withdrawn`` is never set. The
original marks an access whose request fell while the core waited for the
register bus, and gives that access no acknowledge. The mutant acknowledges
it when the request is high again at the return.

A core reset clears ``core_busy`` as well, so the two can only differ if a
register reset drops ``held_req`` while an access is in flight, and a new request reaches ``req_seen`` before the old
access returns. The return is taken 11 core edges after the issue (91.7 ns).
The latest issue for a request cut at time ``t`` is the second core edge
after ``t``, because ``req_seen`` is still 1 until then. A new request must
then be in ``held_req`` before the edge at ``t + 11 x 8.333 ns = t + 91.7
ns`` at the latest. After a register reset the acknowledge synchronizer
starts at 1, so ``held_req`` rises at the third ``reg_clk`` edge after the
release at the earliest, which is at least 100 ns after ``t`` in test mode
and 200 ns after ``t`` in functional mode, where the reset synchronizer adds
two edges. The margin is therefore at least 8.3 ns. The bounded proof below
checks this on the RTL instead of on paper.

Method
------

``make prove-withdrawn`` builds the mutant from ``rtl/reg_port.sv`` in
``build/formal/`` by one substitution (and a module rename), checks that
exactly those two lines differ, and runs SymbiYosys on two sets of files in
``formal/``.

``return_latency.sby`` proves that ``regreturn.valid`` at the port equals
``bus_valid`` delayed by 10 core edges, with both cleared by the core reset.
It runs on the whole top level, with ``reg_port`` replaced by a probe that
drives the bus freely and flags a mismatch on ``reg_ack``. The lanes' data
path modules and the SRAMs are cut points with free outputs, and the clock
gate cell has a behavioural model. The proof is by k-induction.

``withdrawn.sby`` is a miter of the original and the mutant with shared
inputs. Every output of the port is compared in every step: ``reg_ack``,
``reg_rdata``, ``bus_valid``, ``bus_write``, ``bus_addr`` and
``bus_wdata``. Each copy has its own return path, 10 register stages on
``core_clk`` cleared by the synchronized core reset, as proved above. The
read data of the return is a free input. The miter contains the two
reset synchronizers of the top level.

The model runs on a global clock of 1.389 ns, a sixth of the core period.
``core_clk`` has a period of 6 steps and ``reg_clk`` one of 36 steps (50.0
ns). Both phases are free at the start. The inputs of the register port and
both reset pins are free in every step, with no handshake assumption, and
both resets are asserted in the first step. ``scan_mode`` is 0 (task
``func``), 1 (task ``test``) or free, changing only while each reset input
agrees with its synchronizer as the interface description requires (task
``switch``). Shadow synchronizers that are never bypassed show that
agreement.

Results
-------

All runs used one thread each on the same machine. A step is 1.389 ns, so
400 steps are 555 ns, 66.7 core cycles or 11.1 ``reg_clk`` periods.

==================  ================================  ===========  ================  ======
Task                Check                             Engine       Result            Time
==================  ================================  ===========  ================  ======
``return_latency``  10-stage return                   k-induction  proved            8 s
``func``            miter, ``scan_mode`` 0            bmc3         PASS to 400       1026 s
``func``            same, earlier miter copy          smtbmc       PASS to 400       3345 s
``test``            miter, ``scan_mode`` 1            bmc3         PASS to 400       1292 s
``switch``          miter, ``scan_mode`` free         bmc3         PASS to 400       2168 s
``reach``           witness, must fail                bmc3         FAIL at step 339  596 s
``fast_reg``        ``reg_clk`` at 8.333 ns           bmc3         FAIL at step 111  30 s
``late_return``     return after 33 edges             bmc3         FAIL at step 363  806 s
``late_return``     return after 41 edges, first try  bmc3         PASS to 400       941 s
==================  ================================  ===========  ================  ======

A PASS to 400 is a bounded proof: no trace of 400 steps from the power-up
reset makes the outputs differ. It says nothing about longer traces.

The smtbmc run of ``func`` used an earlier copy of the miter that had two
cover statements in place of the witness check. The compared outputs and
the assumptions were the same.

The first try of ``late_return`` used 40 return stages. Its first return
cannot come before step 400, so it passed and showed nothing, and the task
now uses 32 stages. ``make prove-withdrawn`` runs ``func``, ``test``,
``switch``, ``reach``, ``fast_reg`` and ``late_return`` one after another,
in about 100 minutes, and fails unless the first three pass and the last
three fail.

The return latency check was seen to fail with 9 and with 11 stages in the
probe (at steps 20 and 22 of the base case), and the miter check fails on
the fast ``reg_clk``. The counterexample of ``fast_reg``, with both clocks at
8.333 ns, runs as follows (steps of 1.389 ns):

=====  =====================================================================
Step   Event
=====  =====================================================================
26     ``held_req`` rises for the first request
33     ``req_seen`` rises
36     ``reg_rst_n`` pulses low for one step and ``held_req`` falls
39     the access is issued (``bus_valid``), ``req_seen`` still being 1
45     ``req_seen`` falls
51     the original sets ``core_withdrawn``
86     ``held_req`` rises for a new request
93     ``req_seen`` rises
99     ``regreturn.valid`` arrives, 10 core edges after ``bus_valid``
105    the original leaves ``core_ack`` at 0, the mutant sets it to 1
111    the original issues the new request, the mutant does not: ``bus_valid`` and ``bus_write`` differ
=====  =====================================================================

The counterexample of ``late_return`` follows the same pattern at the
specified clocks. ``reg_rst_n`` pulses at step 147, the access is issued at
step 159, the new request reaches ``req_seen`` at step 333, the return is
taken at step 357, and ``bus_valid`` differs at step 363. With the real
return after 11 core edges, that access would have returned at step 225.

PDR
---

An unbounded proof of ``func`` with ABC's PDR (task ``func_pdr``) ran for
about five minutes, reached frame 190 with a growing clause count and was
stopped undecided. It is not a result. The task stays in the file, and
``make prove-withdrawn`` does not run it.

What is not covered
-------------------

* Traces longer than 400 steps, such as a cut after several completed
  accesses. In the witness run (functional mode) the first access is
  issued at step 159, a register reset cuts it at step 180, and the next
  access is issued at step 339. So 400 steps hold one such sequence from
  the power-up reset, at the earliest phases, and not two.
* The true clock ratio 50 / 8.333 = 6.0002 is taken as exactly 6, so the
  phase of ``reg_clk`` to ``core_clk`` stays fixed in a trace. Over 400
  steps the true drift is 0.02 ns. Offsets between the 1.389 ns grid
  points are not modelled, and reset edges also fall on the grid.
* When a ``reg_clk`` and a ``core_clk`` edge fall in the same step, each
  side samples the value from before the step. A synchronizer that resolves
  to the new value is only covered by the phase one step apart. A reset
  released in the same step as a clock edge holds the flip-flop in reset for
  that edge.
* The read data of the return is free, and the assertion in ``reg_port``
  itself is not part of the miter.
* The return latency proof cuts the lanes' capture, bunch finder, coder,
  FIFO, packer, buffer writer and reader and the SRAMs, and models the
  clock gate cell. It holds ``scan_en`` at 0 and runs ``core_clk`` at two
  steps a period with ``reg_clk`` free, since the bus path has no
  ``reg_clk`` flip-flop.

Speed grade
-----------

The speed grade keeps the frozen register port, but its ``reg_clk`` is 7.5
core periods (50 ns against 6.666 ns), where the runs above take exactly
six. ``make prove-withdrawn-hs`` (run ``proof-withdrawn-hs``) repeats the
proof at the grade's ratio. A step is a quarter of the core period (1.667
ns), ``core_clk`` has 4 steps and ``reg_clk`` 30, and the 400 steps cover
667 ns (100 core cycles). The return latency proof runs again on the
grade's own tree, since the B revision's framer registers and the grade's
framer differ from the frozen ones. It gives 11 core edges, as before, and
at 6.666 ns the return comes after 73.3 ns, so the margin of the argument
above grows to at least 26.7 ns::

    prove-withdrawn-hs: return latency on the grade's tree
      PASS 0 10
    prove-withdrawn-hs: hs_func
      PASS 0 970
    prove-withdrawn-hs: hs_test
      PASS 0 1171
    prove-withdrawn-hs: hs_switch
      PASS 0 1818
    hs_late_return: FAIL 2 434    (assertion failed at step 299)
    hs_fast_reg: FAIL 2 13        (assertion failed at step 75)

The three proofs pass to 400 steps with ``scan_mode`` at 0, at 1 and
switching. The two controls must fail, and do: 40 return stages (273 ns),
and ``reg_clk`` as fast as ``core_clk``. The first try of the late return
used 32 stages, as at 120 MHz. At the grade's period that return comes
after about 220 ns, within a synchronizer's delay of the earliest new
request in functional mode (200 ns), and that run passed and showed
nothing. The task now uses 40 stages. The two controls were run alone after
that change, side by side, with the same sby file that the target uses.

The limits listed above hold here too, with the grade's grid: the ratio
50 / 6.666 = 7.5008 is taken as exactly 7.5, and 400 steps hold one cut
access and the next from the power-up reset. The unbounded proof was not
run for the grade.

Single-port derivative
----------------------

The single-port derivative keeps the frozen register port and the clocks of
release 1.0, with ``reg_clk`` at exactly six core periods (50 ns against
8.333 ns). The miter runs above therefore apply to it unchanged, and only
the return latency is proved again on its own tree. ``make
prove-withdrawn-sp`` (run ``proof-withdrawn-sp``) first compares
``reg_port.sv``, the package, ``reset_sync.sv`` and ``sync_2ff.sv``, which
are all the RTL that the miter reads, byte for byte with the frozen tree. It
then checks that the level's clock periods equal the base's, and stops if
either check fails.

The return latency proof is ``return_latency_sp.sby``. It reads the tree
that ``make sp-source`` writes, with the same probe, clock gate model and
harness as the base proof. In that tree each lane holds ``buffer_port`` and
one ``sram_512x64`` in place of the two ``sram_512x32``. The port is cut
like the writer and the reader, and the single-port wrapper is replaced by
its ports alone, like the two-port one. The lanes' return registers, the
west end and the framer with its request spacing and truncation flag stay in
the model::

    prove-withdrawn-sp: comparing reg_port.sv with the frozen tree
    prove-withdrawn-sp: comparing bloedite_pkg.sv with the frozen tree
    prove-withdrawn-sp: comparing reset_sync.sv with the frozen tree
    prove-withdrawn-sp: comparing sync_2ff.sv with the frozen tree
    prove-withdrawn-sp: return latency on the single-port tree
      PASS 0 10
    prove-withdrawn-sp: the miter runs of prove-withdrawn apply unchanged, with the same port and a reg_clk of exactly six core periods

The return comes 11 core edges after the issue, as in the base, so the
margin of at least 8.3 ns above holds for the derivative.

=================================  ==========================================
Check seen to fail                 Result
=================================  ==========================================
probe with 9 return stages         FAIL at step 20 of the base case
probe with 11 return stages        FAIL at step 22 of the base case
tree with the mutant's port        stops at the comparison of ``reg_port.sv``
``reg_clk`` at 8.333 ns            stops at the clock check
tree without ``buffer_port.sv``    the proof cannot run, FAIL in return_latency
=================================  ==========================================

These ran on copies outside the checkout. The run itself used the tree in
place, without rewriting it first, because a sign-off run of the level was
reading it at the time. Its ``rtl`` folder was compared with a fresh copy
made by the steps of ``make sp-source`` and was identical.

The miter runs were not repeated for the derivative. Their inputs and
parameters are exactly those of the base runs, so a repeat would solve the
same problem again. The limits listed above hold as they stand, and the
return latency proof also cuts the buffer port and the single-port SRAM.
