# Bloedite-PKT

Bloedite-PKT is the compressed readout packetizer and whole digital back end
of a 32-channel TPC front-end chip in IHP SG13G2. It takes 10-bit samples
from 32 ADCs at 10 MS/s, keeps the bunches of samples around each signal,
Rice-codes the differences inside each bunch, packs the codewords into
64-bit words in eight 512x32 two-port SRAMs (two per lane, four lanes), and
sends heartbeat-aligned frames, each closed by a CRC-32, over a 16-bit
valid/ready link at 120 MHz. Configuration sits behind a four-phase register
port on its own 20 MHz clock.

![Routed layout of the base revision, release 1.0](doc/images/layout_routed.png)

**Status: release 1.5 in progress; the figures of this section come from
commit `cf24f77`.** Release 1.5 mends a lane that is disabled for a
heartbeat period of one or two sample periods (`runs/disabled_period.rst`).
Such a lane pushed the empty descriptor of the disabled period ahead of the
segment of the enabled period before it, so the framer sent that segment's
data in the next frame under the disabled period's flags, and its bunch
finder dropped the last samples of the enabled period before a one-period
gap. The mend is the B tree's `eco/b_revision/disabled_period.patch`: the
capture stage counts the segments that the lane owes and holds the empty
descriptor until none is owed, and the finder judges the sample coded with
the first period after a gap by its flags as they stand. The
specification's "Bunch finding" states the rule that follows. Two bench
runs (`disable_order`, `disable_window`) and a model test fail on the old
modules and pass on the mended ones. A bench holds at most twelve runs, so
the two runs are a second bench in every sign-off configuration built on
the B tree, which the sign-off command runs in its coverage and mutants
checks.

* The base revision is taped out and keeps both faults. The integration
  notes give the way round them for base engineering chips.
* The B revision carries the mend in metal. Its ECO script builds it from
  106 more spare gates and 12 spare flip-flops in the four lanes (191 and
  15 in all, run eco-b-2), and one `make b-signoff RECORD=1` on a fresh
  clone of `071acd0` ended with `SIGNOFF PASS bloedite_pkt_b: 30 passed`,
  51 layers equal to the base through Contact and every step passed, in
  103 min 33 s (run release-1.5-b, `runs/release_1_5.rst`).
* The derivative, the C revision, the speed grade and the single-port
  derivative take the mend in their RTL through the B tree, on the outlines
  frozen at their RTL freezes (runs lp-3, hs-3 and sp-3, 0 layout faults,
  `runs/mended_outlines.rst`), and the C revision's ECO still applies to
  the new derivative layout with all 3,540 clock nets equal and 51 layers
  equal through Contact. Their whole sign-offs on the mended RTL have not
  been run yet, so their columns below are those of releases 1.1 to 1.4,
  on the RTL before the mend.

**Release 1.4, commit `be5432a` (tag `v1.4`), the first commit
that holds the single-port derivative's rows of `runs/signoff.csv`.** Release 1.4 adds the single-port derivative
`bloedite_pkt_sp` (specification, section "Single-port derivative"): the
derivative's function at 120 MHz with one 512x64 single-port SRAM per lane
instead of two 512x32 two-port SRAMs, a port in front of each SRAM in which
reads always win and a two-word queue holds the packer's words, and its own
`ID`, 0x4420. Its RTL is frozen at commit `a710a67` (the modules in
`sp/rtl/` over the B tree), and by the outline rule its die is 2815.52 x
1127.54 um, 3,174,611 um2, 560,529 um2 (15.0%) less than the derivative's.
One `make sp-signoff RECORD=1` call on a fresh clone of `454de42`, whose
build inputs are those of the freeze and of the flow of `9543aaf`, in an
empty build folder with an empty HOME, built the block to GDS, ended with
`SIGNOFF PASS bloedite_pkt_sp: 29 passed` and passed every project check of
the block, in 85 min 15 s at eight threads. It meets 8.333 ns with +0.746
ns of setup slack and draws 52.86 mW on the workload run, against the goal
of 60 mW. Its record is `runs/release_1_4.rst`; its first full pass (run
sp-1, `runs/sp_1.rst`, on the layout without placement regions) passed every
check before it was stopped in DRC. `make sp-signoff` without `RECORD`, on
a fresh clone of `be5432a` in an empty build folder, ended with `SIGNOFF
PASS bloedite_pkt_sp: 30 passed`, the record compared, and `sp-signoff:
every step passed` in 87 min 48 s, with a DEF and netlist byte for byte
those of the record run.

**Release 1.3, commit `a193554` (tag `v1.3`), the first commit
that holds the speed grade's rows of `runs/signoff.csv`.** Release 1.3 adds
the 150 MHz speed grade `bloedite_pkt_hs`, the derivative at a 6.666 ns core period for ADCs that
sample at 12.5 MS/s, with two-cycle SRAM reads and the CRC-32 taken from
registered link words (specification, section "150 MHz speed grade"). It
reads its own `ID`, 0x2420. Its RTL is frozen at commit `fc67443` (the
modules in `hs/rtl/` over the B tree), and by the outline rule its die is
3059.36 x 1222.04 um, 3,738,660 um2. One `make hs-signoff RECORD=1` call on
a fresh clone of `9aa6d96`, whose build inputs are those of `fc67443`, in
an empty build folder, built the grade to GDS, ended with `SIGNOFF PASS
bloedite_pkt_hs: 29 passed` and passed every project check of the grade,
in 103 min 50 s at eight threads. It meets 6.666 ns with +0.479 ns of setup
slack and draws 68.72 mW on the workload run, against the goal of 75 mW.
`make hs-signoff` without `RECORD`, on a fresh clone of `a193554` in an
empty build folder, ended with `SIGNOFF PASS bloedite_pkt_hs: 30 passed`,
the record compared, and `hs-signoff: every step passed` in 117 min 20 s,
with a DEF and netlist byte for byte those of the record run. Its record is
`runs/release_1_3.rst`, and its first full pass is run hs-1
(`runs/hs_1.rst`), with the same figures.

**Release 1.2, commit `0a54eab` (tag `v1.2`),** adds
the C revision `bloedite_pkt_lp_c`, a prepared metal-only respin of the
derivative that takes the B revision's change 1 out again (the code
parameter follows every difference) and reads its own `ID`, 0x3420. It is
ready for the case in which the collaboration's beam-test review turns
change 1 down; no result of that review is known, and the respin has not
been ordered. One `make lp-c-signoff` call on a fresh clone of that commit,
in an empty build folder, rebuilt the derivative's routed layout from
release 1.1's unchanged scripts, ran the ECO script on it, wrote the C GDS,
ended with `SIGNOFF PASS bloedite_pkt_lp_c: 31 passed` and passed every
project check of the C revision, in 88 min 47 s at eight threads. The C GDS
equals the derivative's on every layer through Contact, three spare gates
are rewired, and 20 cells that served only change 1 are tied. It draws
54.82 mW on the workload run. Its record is `runs/release_1_2.rst`.

**Release 1.1, commit `8f20727` (tag `v1.1`),** adds the low-power
derivative `bloedite_pkt_lp`, a full-mask block for the production run with
the B revision's function and clock gates inferred by synthesis. It is the
first commit that holds the derivative's row in `runs/signoff.csv`, so its
own `make lp-signoff` compares a record. Its build inputs are those of
commit `63c8783`: it adds only the record, documents and the `make
lp-gating-report` target with its script. One `make lp-signoff RECORD=1`
call on a fresh clone of `63c8783`, in an empty build folder, built the derivative to GDS, ended with `SIGNOFF PASS
bloedite_pkt_lp: 29 passed`, and passed every project check of the
derivative, in 94 min 39 s at eight threads. It draws 54.81 mW on the
workload run, against 109.0 mW for release 1.0 and the goal of 60 mW. Its
record is `runs/release_1_1.rst`. Release 1.2 changes no input of a
derivative build stage: `make check-stamps` finds every derivative stage
stamp equal to release 1.1's, beside every base stage stamp equal to release
1.0's.

**Release 1.0, commit `ce91761`,** delivers the base revision and its
metal-only B revision, both signed off by one `make signoff RECORD=1` call
on a fresh clone in an empty build folder (`SIGNOFF PASS bloedite_pkt: 29
passed`, `SIGNOFF PASS bloedite_pkt_b: 30 passed`), with the B GDS equal to
the base on every layer through Contact. Release 1.1 changes no input of a
base or B build stage: `make check-stamps` finds every base stage stamp
equal to release 1.0's. The layout check script now also reads a variant's
included settings, and gives the base layout of release 1.0 the same
verdict, 0 faults. The RTL is frozen at commit `450407d`. The record is
`runs/release_1_0.rst`.

Every figure below comes from run release-1.0 for the base and B revisions
(the B revision's row from run release-1.5-b),
from run release-1.1 for the derivative, from run release-1.2 for the C
revision, from run release-1.3 for the speed grade and from run release-1.4
for the single-port derivative, unless the cell says otherwise.

## Targets and results

| Target | Specification | Base and B, release 1.0 | Derivative, release 1.1 | C revision, release 1.2 | Speed grade, release 1.3 | Single-port derivative, release 1.4 |
|---|---|---|---|---|---|---|
| Core clock, setup | 8.333 ns (grade: 6.666 ns), slow corner, 5% derates, 250 ps | +0.856 ns worst slack (sign-off) | +0.615 ns (sign-off) | +0.615 ns (sign-off) | +0.479 ns at 6.666 ns (sign-off) | +0.746 ns (sign-off) |
| Hold, slow and fast | 50 ps uncertainty | +0.065 ns worst slack, fast (sign-off) | +0.075 ns, fast (sign-off) | +0.075 ns, fast (sign-off) | +0.063 ns, fast (sign-off) | +0.077 ns, fast (sign-off) |
| Register port clock | 50 ns, asynchronous | crossings bounded, listed and passed (sign-off) | the same (sign-off) | the same (sign-off) | the same, at 7.5 core periods (sign-off) | the same (sign-off) |
| Scan shift | 40 ns on both clocks | +7.165 ns setup, +0.065 ns hold (sign-off) | +7.331 ns, +0.075 ns (sign-off) | +7.331 ns, +0.075 ns (sign-off) | +5.611 ns, +0.063 ns (sign-off) | +7.377 ns, +0.077 ns (sign-off) |
| Port budgets | ADC 3.0, heartbeat 4.5, link 3.7, register 20 ns | `sdc` passes, port registers within 0.090 ns of their mean (clock script) | `sdc` passes, within 0.126 ns (clock script) | `sdc` passes, within 0.126 ns (clock script) | `sdc` passes, within 0.069 ns (clock script) | `sdc` passes, within 0.113 ns (clock script) |
| Insertion delay | at most 2.7 ns | 2.047 ns (clock script) | 2.642 ns (clock script) | 2.642 ns (clock script) | 2.677 ns (clock script) | 2.485 ns (clock script) |
| Skew | at most 0.6 ns | 0.238 ns over 13,303 sinks, 16 SRAM pins among them (clock script) | 0.259 ns over 13,247 sinks, 16 SRAM pins among them (clock script) | 0.259 ns over the same sinks; clock wiring equal to the derivative's (ECO script) | 0.265 ns over 13,271 sinks, 16 SRAM pins among them (clock script) | 0.224 ns over 13,504 sinks, 4 SRAM pins among them (clock script) |
| Outline | 2.5:1, 46% starting utilization | 3129.0 x 1252.3 um die, 46.26% (layout check) | 3056.5 x 1222.0 um die, 46.26% (layout check) | the derivative's (frozen, layout check) | 3059.4 x 1222.0 um die, 46.32% (layout check) | 2815.5 x 1127.5 um die, 46.00% (layout check) |
| Die area | release 1.0: frozen at RTL freeze; derivative and C: at most 3,736,000 um2 (the derivative's release 1.1 outline; 3,920,744 um2 before); grade: at most 3,739,000 um2 (its outline at its RTL freeze); single-port: at most 3,175,000 um2 (its outline at its RTL freeze) | 3,918,334 um2 drawn (sign-off) | 3,735,141 um2 (sign-off) | 3,735,141 um2 (sign-off) | 3,738,660 um2 (sign-off) | 3,174,611 um2 (sign-off) |
| Layers | Metal1 to TopMetal1 | signals on Metal2 to Metal5, nothing on TopMetal2 (sign-off) | the same (sign-off) | the same (sign-off); equal to the derivative's through Contact (layer comparison) | the same (sign-off) | the same (sign-off) |
| Static IR drop | 3% per rail, shared with the chip | 2.06 mV VDD, 3.11 mV VSS (sign-off) | 1.27 mV VDD, 1.40 mV VSS (sign-off) | 1.27 mV VDD, 1.40 mV VSS (sign-off) | 1.54 mV VDD, 1.49 mV VSS (sign-off) | 1.41 mV VDD, 0.85 mV VSS (sign-off) |
| Power, workload run, typical corner | derivative and single-port: at most 60 mW; grade: at most 75 mW | 109.0 mW (sign-off) | 54.81 mW (sign-off) | 54.82 mW (sign-off) | 68.72 mW (sign-off) | 52.86 mW (sign-off) |
| Spares | under 5% of cell area, every cell within 75 um | 4.50%, 0 cells beyond (layout check) | 4.24%, 0 cells beyond (layout check); room for reverting change 1 in every lane (spare cover) | 3 used, 2,253 free, 0 cells beyond 75 um (spare count, layout check) | 4.22% of the final cell area (4.64% at placement), 0 cells beyond (layout check); room for reverting change 1 in every lane (spare cover) | 4.00% of the final cell area, 0 cells beyond (layout check); room for reverting change 1 in every lane (spare cover) |
| Samples | at least 320 MS/s (grade: 400 MS/s) | 320.01 MS/s (bench workload run) | 320.01 MS/s (B bench) | 320.01 MS/s (C bench) | 400.04 MS/s (B bench at 6.666 ns) | 320.01 MS/s (B bench) |
| Link | at least 1900 Mb/s (grade: 2375 Mb/s) | 1920.1 Mb/s (bench saturation run) | 1920.1 Mb/s (B bench) | 1920.1 Mb/s (C bench) | 2400.2 Mb/s (B bench at 6.666 ns) | 1920.1 Mb/s (B bench) |
| Cells | about 30,000 (estimate) | 53,609 after synthesis | 44,150 after synthesis | the derivative's cells, 20 of them tied | 44,237 after synthesis (plan: about 47,000) | 46,493 after synthesis (plan: about 45,000) |
| B revision | sign-off at the same limits, no change through Contact | release 1.5 with the mend (run release-1.5-b): SIGNOFF PASS, 30 checks; 51 layers equal; 191 spare gates and 15 spare flip-flops rewired, no cell added or moved; 2,290 spares left; setup +0.856 ns, hold +0.066 ns, 109.04 mW (release 1.0: 85 gates and 3 flip-flops) | not applicable | not applicable | not applicable | not applicable |
| C revision | sign-off at the derivative's limits, no change through Contact | not applicable | not applicable | SIGNOFF PASS, 31 checks with the record compared; 51 layers equal to the derivative's; 3 spare gates rewired, 20 freed cells tied, no cell added, moved or resized | not applicable | not applicable |
| Speed grade | sign-off at the grade's limits, 6.666 ns | not applicable | not applicable | not applicable | SIGNOFF PASS, 29 checks with the record written (30 with it compared, on a fresh clone of `a193554`); clock-gating setup +0.512 ns worst of 383 gates (gating report) | not applicable |
| Single-port derivative | sign-off at the derivative's limits, one single-port SRAM per lane | not applicable | not applicable | not applicable | not applicable | SIGNOFF PASS, 29 checks with the record written (30 with it compared, on a fresh clone of `be5432a`); clock-gating setup +2.065 ns worst of 405 gates (gating report) |

## What is closed and what is open

Closed:

* Release 1.4: one `make sp-signoff` call from an empty build folder signs
  off the single-port derivative and passes its project checks: layout
  (outline, pins, the SRAMs back to back in pairs with every pin edge
  toward its lane, chains, spares), clock at both corners with the
  clock-gating setup slack, each read against the block's own constraints,
  scan shift and reset simulations on the final netlist, the spare cover
  for reverting change 1 in every lane, the power breakdown, equivalence of
  the final netlist with the block's RTL through the inferred gates, and
  every base, derivative, C and speed-grade stage stamp against its
  release's copy (the speed grade's in `runs/release_1_3_stamps/`). Before
  it: the port's four assertions, each seen to fail on a broken port
  (`runs/sp_assertions.rst`); the west end proved equal to the B module
  with format 4 (`make sp-eq-modules`); the register bus return latency
  proved again on the block's tree (`make prove-withdrawn-sp`); and the
  trial to placement with its placement regions, layout picture and
  congestion map (`runs/sp_trial.rst`). `make sp-views` then wrote
  `build/views/sp/` (not committed), 1,567 files with its manifest. The
  block's own stage stamps of release 1.4 are committed in
  `runs/release_1_4_stamps/` and compared by `make check-stamps` since
  that release.
* Release 1.3: one `make hs-signoff` call from an empty build folder
  signs off the speed grade and passes its project checks: layout
  (outline, pins, SRAMs, chains, spares), clock at both corners with the
  clock-gating setup slack, scan shift and reset simulations on the final
  netlist, the spare cover for reverting change 1 in every lane, the power
  breakdown, equivalence of the final netlist with the grade's RTL through
  the inferred gates, and every base, derivative and C stage stamp against
  its release's copy. Before it: the baseline trial of the B tree at 6.666
  ns (`runs/hs_baseline.rst`), which failed only on the SRAM reads and the
  CRC update; the two RTL changes for them; the trial to placement (+0.561
  ns, `runs/hs_trial.rst`); the reader's assertions, each seen to fail on a
  planted fault (`runs/hs_assertions.rst`); and the proof of the changed
  modules that keep their behaviour (`make hs-eq-modules`). `make
  hs-views` then wrote `build/views/hs/` (not committed).
* Release 1.2: one `make lp-c-signoff` call from an empty build folder
  rebuilds the derivative (its DEF and netlist byte for byte those of
  release 1.1), applies the C revision's ECO and signs it off, and passes
  its project checks: layer comparison with the derivative through Contact,
  layout, clock at both corners, scan shift and reset simulations on the C
  netlist, spare count and spare cover, power breakdown, equivalence of the
  C netlist with the C RTL through the inferred gates (`make
  lp-c-equivalence`), and every base and derivative stage stamp against its
  release's copy. The ECO script fails if any clock net's wiring differs
  from the derivative's; all 3,560 are equal. The C bench passes its twelve
  runs on the C RTL and netlist, with coverage and mutants at the B tree's
  figures. `make lp-c-views` then wrote `build/views/lp_c/` (not committed),
  1,601 files with its manifest, and found its abstract equal to the
  derivative's.
* Release 1.1: one `make lp-signoff` call from an empty build folder signs
  off the derivative and passes its project checks: layout (outline, pins,
  SRAMs, chains, spares), clock at both corners, scan shift and reset
  simulations, the spare cover for a B-style change, the power breakdown,
  equivalence of its placed netlist with the B revision's RTL through the
  inferred gates (`make lp-equivalence`), and the base stage stamps. Its
  DEF and netlist are byte for byte those of run lp-1, and its GDS differs
  only in the dates of its library and structure headers. `make lp-views`
  then wrote `build/views/lp/` (not committed), 1,587 files with its
  manifest.
* Release 1.0: one `make signoff` call from an empty build folder signs
  off the base and B revisions and passes every project check, and `make
  views` writes their hand-off views with equal abstracts.
* Every level's whole sign-off: timing in both modes at the slow, typical and
  fast corners, clocks, electrical rules, equivalence, gate simulation,
  crossings, power, IR drop, placement, routing, antennas, DRC with the
  kit's main and extra rules, and LVS.
* The testbench passes its twelve runs on the base and on the B tree, and
  coverage (99.78% of lines, 99.41% of branches on the B tree) and mutants
  pass their bars. CI runs the bench, coverage and mutants, both flows
  through placement with their checks, the base equivalence, the early
  sign-offs of the base and derivative on their placements and of the C
  revision on its synthesized netlist, the C bench, the base and
  derivative stage stamps, and the speed grade's sources, synthesis and
  placement with its layout check, early sign-off on its placement and
  bench, and the single-port derivative's sources, synthesis and placement
  with its layout check, early sign-off on its placement and bench, in four
  groups side by side after the stage stamps. It passed on `46c69ff` from a
  fresh clone with an empty HOME in 19 min 16 s on an otherwise idle
  15-core machine (load average 0.97 when it started). Earlier it passed on
  `f9eb767` in 14 min 47 s, beside the single-port derivative's make call
  without `RECORD`, and on `07ed95a` in 17 min 23 s, beside a whole
  sign-off and a bounded proof.
* The integration notes (`doc/integration.rst`) give the abstract, clocks,
  IR drop share, test and views of every block, the single-port
  derivative's die saving included, the free spares that
  the B and C revisions leave, and each revision's `ID` and coding.

Open:

* The count form of the short disabled period's mend, which the B
  revision's metal and the signed-off run release-1.5-b carry, loses or
  swaps descriptors when two heartbeat periods of one sample period follow
  each other closely (runs/release_1_5.rst, "Review of the mend"). The B
  tree's RTL now keeps a queue of closings instead; it has not been
  simulated yet, the B revision's spare rewiring still builds the count
  form, and the review's directed runs are not yet in the project's bench.
* The derivative's sign-off on the mended RTL failed (run release-1.5-lp):
  clock-pin slew 167 ps at the typical corner on seven framer pins, and
  the spare cover near lane 0's running-mean enable. The C revision, speed
  grade and single-port derivative sign-offs have not been run.
* Release 1.5 is not complete. The whole sign-offs of the derivative, the
  C revision, the speed grade and the single-port derivative on the mended
  RTL and frozen outlines have not been run; their figures and their
  SIGNOFF PASS above are those of releases 1.1 to 1.4, before the mend.
  The next steps are `make lp-signoff RECORD=1`, `make lp-c-signoff
  RECORD=1`, `make hs-signoff RECORD=1` and `make sp-signoff RECORD=1`,
  each on a fresh clone, one at a time. Until then the README's release
  1.1 to 1.4 claims hold for the RTL before the mend only.
* The base revision is taped out and keeps both faults of a lane disabled
  for one or two sample periods. Base chips must keep `adc_valid` regular
  across a change of `CTRL.LANE_ENABLE` (integration notes, "B revision").
* The runs `disable_order` and `disable_window` are a second bench, since a
  bench holds at most twelve runs. The sign-off command runs them in
  coverage and mutants, which fail when they fail, but not in its bench
  check or its gate simulation, and a second bench does not count for
  coverage and mutants at a release. They were run on the RTL only, not on
  a netlist; the B netlist is tied to its RTL by the equivalence check.
* What the two runs do not drive: two owed segments at once (the count
  holds up to three), a lane disabled alone in the middle of the slice
  chain, a stalled link, and short disabled periods at other phases of the
  heartbeat than the ones given.
* The B revision's mend reaches spares up to 300 um away, twice the reach
  of changes 1 and 2, because those took most spares beside each lane's
  capture; its endpoints keep at least +3.111 ns of setup slack at the
  slow corner (run release-1.5-b).
* A buffer port that sends a segment's descriptor before its queue drains
  passes all twelve bench runs (run sp-assertions): the framer's first read
  of the segment comes at least 11 cycles after the descriptor leaves, so
  the read-hazard assertion never sees it. The rule is held by the RTL
  and the specification, not by a test.
* The single-port derivative's packer stands beside the SRAM's middle and
  upper half, not its southern half as the plan's review asked: placement
  regions round the lanes' units left reset chains of up to 60 buffers
  (`runs/sp_trial.rst`), so only the ends stand in regions.
* The speed grade's clock insertion delay is 2.677 ns against the limit of
  2.7 ns (run release-1.3), 23 ps of margin, with the derivative's clock
  structure on a die of nearly the same size.
* Base, B and derivative chips read the same `ID` (0x1420), although B and
  the derivative code differently from the base. Their masks through
  Contact are fixed, so this stays a known limitation; only the C revision
  reads a value of its own.
* The ECO script's report lists the spares it used with their groups and
  places; their count by floorplan region comes from `make
  lp-c-spare-count`, which the same make call runs on the script's report.
* One mutant survives the bench of the frozen RTL and of the B tree:
  `core_busy` held at 0 in the logic of the register port's
  `core_withdrawn` (and of the C tree and the speed grade, which have the
  same register port, as the single-port derivative has). It is argued to
  be equivalent under the specified clocks, and `make prove-withdrawn`
  proves it only to a bound of 400 steps (555 ns). At the speed grade's 7.5
  core periods per register period, `make prove-withdrawn-hs` proves it to
  400 steps (667 ns), and `make prove-withdrawn-sp` proves the 11-cycle
  return again on the single-port tree. The unbounded proof did not finish
  at 120 MHz and was not run for the grade or the single-port derivative
  (`signoff/pending`, `runs/proof_withdrawn.rst`).
* DRC does not check density, and DRC and LVS treat the SRAMs as black
  boxes. The blocks' GDS hold no density fill, so density is left to the
  chip.
* The clock check after the tree step reads the placement estimate (2.753
  ns of insertion on the derivative, 2.766 ns on the speed grade) and only
  prints; the judged figure is the routed, extracted one above.
* The power activity comes from the workload run without cell delays, so
  glitch power is not counted.

## Repository

| Folder | Content |
|---|---|---|
| `rtl/` | SystemVerilog, one module per file, top `bloedite_pkt` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model, decoder and case generator |
| `tests/cases/` | test inputs written by `model/make_cases.py` |
| `formal/` | bounded proof of the register port's withdrawn-access logic (`make prove-withdrawn` and, at the speed grade's clock ratio, `make prove-withdrawn-hs`; the return latency on the single-port tree, `make prove-withdrawn-sp`; outside CI) |
| `constraints/` | SDC by mode (`func`, `shift`), the layout flow's own SDC, the derivative's synthesis SDC (`lp/`) and the speed grade's SDC files (`hs/`) |
| `flow/` | floorplan, pins, macros, power grid, scan, spares, clock tree and routing hooks; the derivative's variant in `flow/lp/`, the speed grade's in `flow/hs/` and the single-port derivative's in `flow/sp/` |
| `lp/` | the derivative's design description |
| `hs/` | the speed grade's design description, its changed modules (`hs/rtl/`) and its test patch |
| `sp/` | the single-port derivative's design description, its changed modules (`sp/rtl/`) and its test patch |
| `scripts/` | the project's own layout, clock and picture scripts |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | runs table (`runs.csv`) and a record of each deciding run |
| `doc/` | specification, interface description, integration notes, design review |
| `eco/` | the B revision's RTL and bench patches and ECO script; the C revision's patches, ECO script and design description (`eco/lp_c_revision/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building

You need the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts under
`$FLOW_HOME`, and the tools that `tools/README.rst` lists. The sign-off
command `signoff` is required: it is the project's sign-off, and only its
verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|---|
| `make synth` | synthesizes the RTL at the slow corner |
| `make place` | floorplan, power grid, scan insertion, global and detailed placement |
| `make final` | clock tree, routing, fill and GDS |
| `make check-layout` | holds the layout to the floorplan, spare and scan targets |
| `make check-clock` | insertion delay and skew of `core_clk` and the clock arrival at the port registers, judged at the slow corner and printed at the fast corner |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make early` | early sign-off of the constraints on the placed design |
| `make ci` | what CI runs (`.ci/run`) |
| `make views` | writes the hand-off views of the four blocks into `build/views/base/`, `build/views/b/`, `build/views/lp/` and `build/views/lp_c/`: GDS, DEF and netlist of the final layout, SPEF and a Liberty timing model for the slow, typical and fast corners, the SDC of each mode, an abstract LEF, the last sign-off report folder and a `MANIFEST`; run it after `make signoff`, `make lp-signoff` and `make lp-c-signoff` |
| `make signoff` | builds to GDS, then runs the sign-off command and the project's checks on the final layout (clock, layout, scan, reset); then builds the B revision (sources, synthesis, ECO layout), compares its layers with the base, counts the free spares and runs its sign-off and scan and reset checks; every step runs even after a failure; `RECORD=1` records the runs |
| `make b-signoff` | the B revision's steps of `make signoff` alone, after `make final` for the base layout that it starts from |
| `signoff run signoff/bloedite_pkt.toml` | the whole sign-off |
| `make lp-synth`, `lp-place`, `lp-final` | the derivative: synthesis of the B tree with inferred gates, then the layout variant `lp` in `build/lp/` |
| `make lp-signoff` | the derivative's sources, layout to GDS, sign-off and project checks (layout, clock, scan, reset, spare cover, power breakdown, equivalence, base stamps); `RECORD=1` records the run |
| `make lp-trial` | the bank-width trial of the derivative's synthesis |
| `make lp-equivalence` | proves the derivative's placed netlist equal to its RTL through the gates |
| `make lp-views` | the derivative's views alone, into `build/views/lp/` |
| `make check-stamps` | compares the base stage stamps with release 1.0's copies in `runs/release_1_0_stamps/`, and those of the derivative, the C revision, the speed grade and the single-port derivative with release 1.5's in `runs/release_1_5_stamps/` (releases 1.1 to 1.4 keep theirs as records) |
| `make lp-c-source`, `lp-c-synth` | the C revision's tree in `build/lp_c/src` (the B tree with `eco/lp_c_revision/*.patch`) and its synthesis, the reference netlist of its sign-off |
| `make lp-c-layout` | the C revision's ECO on the derivative's routed `6_final.odb`, then its final report and GDS as layout variant `lp_c` in `build/lp_c/` |
| `make lp-c-compare` | compares the C GDS with the derivative's on every layer through Contact |
| `make lp-c-signoff` | rebuilds the derivative's layout, builds the C revision's sources, synthesis and ECO layout, and runs its sign-off and project checks (layer comparison, layout, clock, scan, reset, spare count and cover, power breakdown, equivalence, stage stamps) |
| `make lp-c-views` | the C revision's views into `build/views/lp_c/`, after `make lp-views` |
| `make hs-source` | the speed grade's tree in `build/hs/src`: the B tree, the modules of `hs/rtl/` laid over it and `hs/tests.patch` |
| `make hs-place`, `hs-final` | the speed grade's synthesis at 6.666 ns with inferred gates, then the layout variant `hs` in `build/hs/` |
| `make hs-signoff` | the speed grade's sources, layout to GDS, sign-off and project checks (layout, clock at both corners with the clock-gating setup slack, scan, reset, spare cover, power breakdown, equivalence, stage stamps); `RECORD=1` records the run |
| `make hs-views` | the speed grade's views into `build/views/hs/`, from its own constraints |
| `make hs-baseline-bench`, `make hs-place HS_BASELINE=1` | the baseline trial: the locked B bench and the B tree's layout at 6.666 ns, in `build/hs_baseline/` |
| `make hs-path-groups` | failing setup paths of a placement grouped by unit and register (`PATH_SLACK_MAX` widens the bound) |
| `make hs-eq-modules` | proves the speed grade's changed modules against the B revision's |
| `make hs-assertion-faults` | plants three faults that the reader's assertions must catch, and fails unless each does |
| `make prove-withdrawn-hs` | the register port's bounded proof at 7.5 core periods (about 30 minutes, outside CI) |
| `make sp-source` | the single-port derivative's tree in `build/sp/src`: the B tree, the modules of `sp/rtl/` laid over it and `sp/tests.patch` |
| `make sp-place`, `sp-final` | the single-port derivative's synthesis with inferred gates, then the layout variant `sp` in `build/sp/` |
| `make sp-congestion` | global route of the single-port derivative's placement with the router's congestion map; `scripts/congestion_image.py` draws it with the use beside each pin edge |
| `make sp-signoff` | the single-port derivative's sources, layout to GDS, sign-off and project checks (layout, clock at both corners with the clock-gating setup slack, scan, reset, spare cover, power breakdown, equivalence, stage stamps); `RECORD=1` records the run |
| `make sp-views` | the single-port derivative's views into `build/views/sp/` |
| `make sp-eq-modules` | proves the single-port derivative's west end against the B revision's |
| `make sp-assertion-faults` | plants four faults that the buffer port's assertions must catch, and fails unless each does |
| `make eco-b-source` | copies the frozen tree to `build/eco/b/src` and applies the B revision's patches |
| `make eco-b-layout` | the B revision: rewires the spares of the base layout's `6_final.odb` in metal and writes the B layout to GDS as layout variant `b` |
| `make eco-b-synth` | synthesizes the B revision's RTL, the reference netlist of `signoff/bloedite_pkt_b.toml` |
| `make eco-b-compare` | compares the B GDS with the base GDS on every layer through Contact |
| `make spare-count` | counts the spares that the B revision leaves free, by region of the floorplan |
| `make prove-withdrawn` | bounded proof that the mutant of `core_withdrawn` changes no register-port output (about 100 minutes, outside CI) |

Run `make views` after `make signoff`, `make lp-signoff` and `make
lp-c-signoff`, which leave the final layouts and sign-off report folders in
`build/`. The target rebuilds none of them. When one is missing it stops and
names the target that writes it (such as `make final`, `make eco-b-layout`,
`make signoff-run` or `make lp-c-layout`).

Each corner's SPEF and Liberty model come from a session that loads only
that corner, and the model is written from the functional constraints
without their driving cells, which would add the port driver's delay to
every arc. The kit's extraction rules hold one model, so the three SPEF
files of a revision are the same extraction. The mode SDC files are written
as the timer reads them, with each port budget taken from the mean clock
arrival of the final tree. The B and C revisions change no pin and no outline, so
the target compares each abstract with the one it was made from line by line (`scripts/lef_compare.py`)
and fails on the first difference. Each revision's `MANIFEST` lists every
file of its folder with its sha256 and size in bytes. The sign-off verdict
of a revision stands in `signoff/report.json` of its folder, and the target
prints it.

Each stage keeps a stamp in the results folder with the sha256 sums of its
scripts and settings (for synthesis, of the RTL and constraints). A stage is
redone only when one of those sums changes, so a fresh checkout over an
existing build folder rebuilds nothing that is unchanged.
