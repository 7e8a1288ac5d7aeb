# Bloedite-PKT

Bloedite-PKT is the compressed readout packetizer and whole digital back end
of a 32-channel TPC front-end chip in IHP SG13G2. It takes 10-bit samples
from 32 ADCs at 10 MS/s, keeps the bunches of samples around each signal,
Rice-codes the differences inside each bunch, packs the codewords into
64-bit words in eight 512x32 two-port SRAMs (two per lane, four lanes), and
sends heartbeat-aligned frames, each closed by a CRC-32, over a 16-bit
valid/ready link at 120 MHz. Configuration sits behind a four-phase register
port on its own 20 MHz clock.

![Routed layout, final 12](doc/images/layout_routed.png)

**Status.** Both revisions are signed off. `make signoff` from an empty
build folder on commit `cd6a30a`, the first with the frozen RTL (final 12),
ended with `SIGNOFF PASS bloedite_pkt: 29 passed`, and the project's layout,
clock, scan and reset checks passed. Its DEF and netlist are byte for byte
those of final 11. The B revision, a metal-only ECO on that layout, ended
with `SIGNOFF PASS bloedite_pkt_b: 30 passed` (run B-1), its scan and reset
simulations passed, and its GDS equals the base GDS on every layer through
Contact. The RTL is frozen at commit `450407d`. The figures below come from
final 11 and final 12, which agree, unless the run column says otherwise,
and the records are in `runs/`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup | 8.333 ns, slow corner, 5% derates, 250 ps | +0.856 ns worst slack | final-11, sign-off |
| Hold, slow and fast | 50 ps uncertainty | +0.065 ns worst slack (fast) | final-11, sign-off |
| Register port clock | 50 ns, asynchronous | crossings bounded, listed and passed | final-11, sign-off |
| Scan shift | 40 ns on both clocks | +7.165 ns setup, +0.065 ns hold | final-11, sign-off |
| Port budgets | ADC 3.0, heartbeat 4.5, link 3.7, register 20 ns | in the constraints; `sdc` passes, port registers within 0.081 ns of their mean | final-11, sign-off |
| Insertion delay | at most 2.7 ns | 2.047 ns | final-11, clock script |
| Skew | at most 0.6 ns | 0.238 ns over 13,303 sinks, 16 SRAM pins among them | final-11, clock script |
| Outline | 2.5:1, 46% starting utilization | 3129.0 x 1252.3 um die, 46.26% | final-11, layout check |
| Layers | Metal1 to TopMetal1 | signals on Metal2 to Metal5, nothing on TopMetal2 | final-11, sign-off |
| Static IR drop | 3% per rail | 0.17% VDD, 0.26% VSS | final-11, sign-off |
| Spares | under 5% of cell area, every cell within 75 um | 4.50%, 0 cells beyond | final-11, layout check |
| Samples | at least 320 MS/s | 320.01 MS/s | testbench, workload run |
| Link | at least 1900 Mb/s | 1920.1 Mb/s | testbench, saturation run |
| Cells | about 30,000 (estimate) | 53,609 after synthesis | final-11, sign-off |
| Die area at RTL freeze | SRAMs plus start area over 0.46, 2.5:1, pin margin | 3,920,744 um2 (goal); drawn 3,918,334 um2 | final-11 |
| B revision | sign-off at the same limits, no change through Contact | SIGNOFF PASS, 30 checks; 51 layers equal; 85 spare gates and 3 spare flip-flops rewired, no cell added or moved | B-1 |

## What is closed and what is open

Closed:

* The base revision's whole sign-off: timing in both modes at the slow,
  typical and fast corners, clocks, electrical rules, equivalence, gate
  simulation, crossings, power, IR drop, placement, routing, antennas, DRC
  with the kit's main and extra rules, and LVS (finals 11 and 12).
* The B revision's whole sign-off (run B-1), with the same limits and a
  frozen-layout check against the base, and the comparison of its GDS with
  the base GDS through Contact (`make eco-b-compare`).
* The project's checks on the final layout: outline and starting
  utilization, pin sides, SRAM placement and keep-outs, scan chains and
  spares (`make check-layout`), insertion delay and skew (`make
  check-clock`), a shift through every chain (`make check-scan`), and the
  four-state reset simulation (`make check-reset`).
* The testbench passes its twelve runs, and coverage (99.8% of lines, 99.4%
  of branches) and mutants pass their bars. The core-reset run includes core
  resets in test mode (`scan_mode` 1, `scan_en` 0), pulses between clock
  edges among them. CI runs the bench, coverage and
  mutants, the flow through placement with its checks, equivalence and the
  early sign-off.

Open:

* One mutant survives the bench of the frozen RTL. It is argued to be
  equivalent under the specified clocks, but not proved (`signoff/pending`).
* The short core reset pulses added to the bench after final 12 ran in the
  function check and the B sign-off, and the test-mode resets in the
  function check and the B bench. Neither has run in a whole base run.
* DRC does not check density, and DRC and LVS treat the SRAMs as black
  boxes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `bloedite_pkt` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model, decoder and case generator |
| `tests/cases/` | test inputs written by `model/make_cases.py` |
| `constraints/` | SDC by mode (`func`, `shift`) and the layout flow's own SDC |
| `flow/` | floorplan, pins, macros, power grid, scan, spares, clock tree and routing hooks |
| `scripts/` | the project's own layout, clock and picture scripts |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | runs table (`runs.csv`) and a record of each deciding run |
| `doc/` | specification, interface description, integration notes, design review |
| `eco/` | the B revision's RTL and bench patches |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building

You need the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts under
`$FLOW_HOME`, and the tools that `tools/README.rst` lists. The sign-off
command `signoff` is required: it is the project's sign-off, and only its
verdict SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make synth` | synthesizes the RTL at the slow corner |
| `make place` | floorplan, power grid, scan insertion, global and detailed placement |
| `make final` | clock tree, routing, fill and GDS |
| `make check-layout` | holds the layout to the floorplan, spare and scan targets |
| `make check-clock` | insertion delay and skew of `core_clk` and the clock arrival at the port registers, judged at the slow corner and printed at the fast corner |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make early` | early sign-off of the constraints on the placed design |
| `make ci` | what CI runs (`.ci/run`) |
| `make views` | writes the hand-off views of both revisions into `build/views/base/` and `build/views/b/`: GDS, DEF and netlist of the final layout, SPEF and a Liberty timing model for the slow, typical and fast corners, the SDC of each mode, an abstract LEF, the last sign-off report folder and a `MANIFEST`; run it after `make signoff` |
| `make signoff` | builds to GDS, then runs the sign-off command and the project's checks on the final layout (clock, layout, scan, reset); then builds the B revision (sources, synthesis, ECO layout), compares its layers with the base and runs its sign-off and scan and reset checks; every step runs even after a failure; `RECORD=1` records the runs |
| `signoff run signoff/bloedite_pkt.toml` | the whole sign-off |
| `make eco-b-source` | copies the frozen tree to `build/eco/b/src` and applies the B revision's patches |
| `make eco-b-layout` | the B revision: rewires the spares of the base layout's `6_final.odb` in metal and writes the B layout to GDS as layout variant `b` |
| `make eco-b-synth` | synthesizes the B revision's RTL, the reference netlist of `signoff/bloedite_pkt_b.toml` |
| `make eco-b-compare` | compares the B GDS with the base GDS on every layer through Contact |
| `make spare-count` | counts the spares that the B revision leaves free, by region of the floorplan |

Run `make views` after `make signoff`, which leaves both final layouts and
both sign-off report folders in `build/`. The target rebuilds none of them.
When one is missing it stops and names the target that writes it (`make
final`, `make eco-b-layout`, `make signoff-run` or `make signoff-run-b`).

Each corner's SPEF and Liberty model come from a session that loads only
that corner, and the model is written from the functional constraints
without their driving cells, which would add the port driver's delay to
every arc. The kit's extraction rules hold one model, so the three SPEF
files of a revision are the same extraction. The mode SDC files are written
as the timer reads them, with each port budget taken from the mean clock
arrival of the final tree. The B revision changes no pin and no outline, so
the target compares the two abstracts line by line (`scripts/lef_compare.py`)
and fails on the first difference. Each revision's `MANIFEST` lists every
file of its folder with its sha256 and size in bytes. The sign-off verdict
of a revision stands in `signoff/report.json` of its folder, and the target
prints it.

Each stage keeps a stamp in the results folder with the sha256 sums of its
scripts and settings (for synthesis, of the RTL and constraints). A stage is
redone only when one of those sums changes, so a fresh checkout over an
existing build folder rebuilds nothing that is unchanged.
