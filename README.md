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

The repository holds six blocks on one RTL tree:

| Block | Level | What it is |
|---|---|---|
| Base revision | `bloedite_pkt` | the taped-out design, RTL frozen at `450407d` |
| B revision | `bloedite_pkt_b` | the base layout with spares rewired in metal (`eco/b_revision/`) |
| Low-power derivative | `bloedite_pkt_lp` | the B function as a full-mask block with inferred clock gates |
| C revision | `bloedite_pkt_lp_c` | the derivative rewired in metal without the B revision's change 1 |
| 150 MHz speed grade | `bloedite_pkt_hs` | the derivative at a 6.666 ns core period |
| Single-port derivative | `bloedite_pkt_sp` | the derivative with one 512x64 single-port SRAM per lane |

The specification, interface description, integration notes and design
review are in `doc/`. Every run that decided something has a record in
`runs/`, and `runs/runs.csv` lists them.

## Status

**Release 1.5: every delivered revision is signed off with the mend.** The
B revision, the derivative, the speed grade and the single-port derivative
are signed off on the build inputs of commit `7dec0be`, and the C revision
on those of `b367ea7`, which the later commits keep (`make
check-stamps`). Release 1.5 mends a lane that is disabled for a
heartbeat period of one or two sample periods. The base revision is taped
out and keeps the faults (integration notes, "B revision"). In the B tree the capture stage
now keeps a queue of up to three closed heartbeat periods, so that the
lane pushes its descriptors in heartbeat order, and the bunch finder judges
the sample coded after a gap by its flags as they stand. The B revision
carries the same queue in spare cells.

* B revision: signed off with the queue (run release-1.5-b2, below). Its
  earlier sign-off (run release-1.5-b, commit `071acd0`) carried a first
  form of the mend, a count of owed segments, which loses or swaps
  descriptors when two heartbeat periods of one sample period follow each
  other closely (`runs/release_1_5.rst`, "Review of the mend"). The runs
  `disable_order` and `disable_window` fail on the base modules, the runs
  `two_short_off`, `two_short_on` and `two_short_lag` on the count form,
  and all five pass on the queue.
* Derivative: signed off with the queue (run release-1.5-lp2, commit
  `7dec0be`): SIGNOFF PASS, 29 checks, the lock among them, and every
  project check passed.
* Speed grade and single-port derivative: signed off with the queue (runs
  release-1.5-hs and release-1.5-sp, commit `45f9b1f`): SIGNOFF PASS, 29
  checks each, and every project check passed. The speed grade's insertion
  delay is 2.700 ns by the clock script, at the limit.
* C revision: its ECO runs on the mended derivative, and its script was
  fitted to the derivative's new netlist (run lp-c-2). Signed off with the
  queue (run release-1.5-c, commit `b367ea7`): SIGNOFF PASS, 30 checks,
  51 layers equal to the derivative through Contact, and every project
  check passed.

The sign-off is the installed `signoff` command. Only its verdict SIGNOFF
PASS counts as signed off. CI (`.ci/run`) passed on commit `b367ea7` from a
fresh clone with an empty HOME in 17 min 9 s; the later commits change
only documents and run records.

## Targets and results

Slow corner (1.08 V, 125 C) unless stated. Figures come from the sign-off
command unless the cell names the clock script, the layout check, the
bench or synthesis. The base column is run release-1.0, the derivative's
run release-1.5-lp2, the speed grade's run release-1.5-hs, the
single-port derivative's run release-1.5-sp, and the C revision's run
release-1.5-c
(`runs/release_1_*.rst`).

| Target | Specification | Base and B | Derivative, release 1.5 | C revision, release 1.5 | Speed grade, release 1.5 | Single-port, release 1.5 |
|---|---|---|---|---|---|---|
| Core clock, setup | 8.333 ns (grade 6.666 ns), 5% derates, 250 ps | +0.856 ns (sign-off, release 1.0) | +0.632 ns | +0.632 ns | +0.362 ns at 6.666 ns | +0.791 ns |
| Hold, fast corner | 50 ps uncertainty | +0.065 ns | +0.070 ns | +0.070 ns | +0.035 ns | +0.058 ns |
| Scan shift, setup / hold | 40 ns on both clocks | +7.165 / +0.065 ns | +7.325 / +0.070 ns | +7.325 / +0.070 ns | +5.388 / +0.035 ns | +7.339 / +0.058 ns |
| Register port | 50 ns, asynchronous, 20 ns each way | crossings passed (sign-off) | the same | the same | the same | the same |
| Insertion delay | at most 2.7 ns | 2.047 ns (clock script) | 2.653 ns | the derivative's | 2.700 ns (clock script, at the limit) | 2.435 ns |
| Skew | at most 0.6 ns | 0.238 ns over 13,303 sinks | 0.249 ns | the derivative's | 0.238 ns | 0.201 ns |
| Outline | 2.5:1, 46% starting utilization | 3129.0 x 1252.3 um, 46.26% | 3056.5 x 1222.0 um, 46.39% | the derivative's | 3059.4 x 1222.0 um, 46.45% | 2815.5 x 1127.5 um, 46.08% |
| Die area | frozen at each block's RTL freeze | 3,918,334 um2 | 3,735,141 um2 | 3,735,141 um2 | 3,738,660 um2 | 3,174,611 um2 |
| Static IR drop | 3% per rail (32 mV) | 2.06 / 3.11 mV | 1.77 / 1.39 mV | 1.77 / 1.39 mV | 2.06 / 1.68 mV | 1.12 / 0.80 mV |
| Power, workload, typical | derivatives at most 60 mW, grade 75 mW | 109.0 mW | 55.05 mW | 55.06 mW | 69.98 mW | 52.92 mW |
| Spares | under 5% of cell area, a group within 75 um of every cell | 4.50%, 0 cells beyond (layout check) | 4.68%, 0 beyond (layout check, lp-c-2); 42 to 44 free gates at each running-mean enable | 2 used, 2,278 free; 4.27% (layout check) | 4.22%, 0 beyond | 3.99%, 0 beyond |
| Samples / link | 320 MS/s, 1900 Mb/s (grade 400, 2375) | 320.01 MS/s, 1920.1 Mb/s (bench) | the same | the same | 400.04 MS/s, 2400.2 Mb/s | 320.01 MS/s, 1920.1 Mb/s |
| Cells | about 30,000 (estimate) | 53,609 after synthesis | 44,303 | the derivative's | 44,423 | 46,590 |
| Sign-off | SIGNOFF PASS | base: release 1.0; B: see below | release-1.5-lp2, with the queue | release-1.5-c, with the queue | release-1.5-hs, with the queue | release-1.5-sp, with the queue |

B revision with the queue of closings (run release-1.5-b2, commit
`7dec0be`, `runs/release_1_5.rst`): SIGNOFF PASS, 29 checks passed, the
lock check passed in the checkout; 51 layers equal to the base through
Contact; 275 spare gates and 23 spare flip-flops rewired, no cell added,
moved or resized, 2,198 spares left; setup +0.856 ns, hold +0.066 ns,
scan shift +7.165 / +0.066 ns, 109.07 mW, every project check passed. The
clock tree is the base's (sign-off `frozen`), so insertion and skew are
release 1.0's.

## What is open

* The speed grade's insertion delay is 2.700 ns by the clock script, with
  no margin to the limit (the sign-off's clocks check gives 2.535 ns).
* The runs of a lane disabled for short heartbeat periods (`disable_order`,
  `disable_window`, `two_short_off`, `two_short_on`, `two_short_lag`) form
  a second bench, since a bench holds at most twelve runs. The sign-off
  command runs them in its coverage and mutants checks, which fail when
  they fail, but not in its bench check or its gate simulation. They were
  run on the RTL only; the B netlist is tied to its RTL by the equivalence
  check. They disable lanes 1 to 3 together only, keep the link ready, and
  drive no core reset while closings wait.
* The layout check gives the same 2,850 spare cells as 4.68% of the cell
  area on the derivative and 4.27% on the C revision. The cause of the
  difference was not looked into. Both are under the 5% limit.
* Release 1.5's sign-offs ran on the commits named above, not again on the
  release commit, which changes only documents and run records.
* The B revision's queue reaches spares up to 400 um from its anchor, since
  changes 1 and 2 took most spares beside each lane's capture.
* The base revision keeps the fault. Base chips must keep `adc_valid`
  regular across a change of `CTRL.LANE_ENABLE`.
* One mutant survives: `core_busy` held at 0 in the register port's
  `core_withdrawn`. It is argued to be equivalent under the specified
  clocks and proved so only to a bound (`runs/proof_withdrawn.rst`,
  `signoff/pending`).
* Base, B and derivative chips read the same `ID` (0x1420), although they
  code differently; their masks through Contact are fixed.
* DRC does not check density, and DRC and LVS treat the SRAMs as black
  boxes. Glitch power is not counted, since the activity comes from a run
  without cell delays.
* A buffer port that sends a segment's descriptor before its queue drains
  passes all twelve bench runs of the single-port derivative
  (`runs/sp_assertions.rst`). The rule is held by the RTL and the
  specification, not by a test.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `bloedite_pkt` |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, Python reference model, generated cases |
| `formal/` | bounded proof of the register port's withdrawn-access logic |
| `constraints/` | SDC by mode (`func`, `shift`) and per block |
| `flow/` | floorplan, pins, macros, power grid, scan, spares, clock and routing scripts; variants in `flow/lp/`, `flow/hs/`, `flow/sp/` |
| `lp/`, `hs/`, `sp/` | design descriptions, changed modules and test patches of the derived blocks |
| `eco/` | the B and C revisions' patches and ECO scripts |
| `scripts/` | the project's layout, clock, spare and picture scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | runs table, run records and stage stamps |
| `doc/` | specification, interface, integration notes, design review |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (`tools/README.rst`) |

## Building

You need the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts under
`$FLOW_HOME`, the tools that `tools/README.rst` lists, and the sign-off
command `signoff`. Every result is rebuilt from committed files. Each stage
keeps a stamp of the sha256 sums of its inputs and is redone only when one
changes.

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): stage stamps, bench, coverage and mutants, every block's flow through placement with its layout check, equivalence and early sign-off |
| `make signoff RECORD=1` | the base revision to GDS and its sign-off, then the B revision's steps |
| `make b-signoff RECORD=1` | the B revision alone: sources, synthesis, ECO layout, layer comparison, spare count, sign-off, scan and reset checks |
| `make lp-signoff`, `lp-c-signoff`, `hs-signoff`, `sp-signoff` | each derived block's sources, layout to GDS, sign-off and project checks |
| `make final`, `lp-final`, `hs-final`, `sp-final` | a block's layout to GDS without the sign-off |
| `make eco-b-layout`, `lp-c-layout` | the metal-only revisions' ECO scripts on their base layouts |
| `make check-stamps` | every stage stamp against its release's copy in `runs/` |
| `make views`, `lp-views`, `lp-c-views`, `hs-views`, `sp-views` | hand-off views (GDS, DEF, netlist, SPEF and Liberty per corner, SDC per mode, abstract LEF, sign-off reports, manifest) into `build/views/` |
| `make model-test`, `prove-withdrawn` | the reference model's tests; the bounded proof, outside CI |

The Makefile's comments give the other targets.
