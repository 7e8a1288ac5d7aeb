# Bloedite-PKT

Bloedite-PKT is the compressed readout packetizer and whole digital back end
of a 32-channel TPC front-end chip in IHP SG13G2. It takes 10-bit samples
from 32 ADCs at 10 MS/s, keeps the bunches of samples around each signal,
Rice-codes the differences inside each bunch, packs the codewords into
64-bit words in eight 512x32 two-port SRAMs (two per lane, four lanes), and
sends heartbeat-aligned frames, each closed by a CRC-32, over a 16-bit
valid/ready link at 120 MHz. Configuration sits behind a four-phase register
port on its own 20 MHz clock.

![Routed layout, release 1.0](doc/images/layout_routed.png)

**Status: release 1.0, commit `ce91761`.** Both revisions are signed off.
One `make signoff RECORD=1` call on a fresh clone of that commit, in an
empty build folder, built the base revision to GDS and ended with `SIGNOFF
PASS bloedite_pkt: 29 passed`, then built the B revision, a metal-only ECO
on that layout, and ended with `SIGNOFF PASS bloedite_pkt_b: 30 passed`.
Every project check in the same call passed: layout, clock, scan shift and
reset simulations on both netlists, the layer comparison (B equals the base
on every layer through Contact) and the spare count. `make views` then wrote
both revisions' hand-off views, and their abstracts are equal. The RTL is
frozen at commit `450407d`. Every figure below comes from that run, named
release-1.0, unless the run column says otherwise, and its record is
`runs/release_1_0.rst`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup | 8.333 ns, slow corner, 5% derates, 250 ps | +0.856 ns worst slack | release-1.0, sign-off |
| Hold, slow and fast | 50 ps uncertainty | +0.065 ns worst slack (fast) | release-1.0, sign-off |
| Register port clock | 50 ns, asynchronous | crossings bounded, listed and passed | release-1.0, sign-off |
| Scan shift | 40 ns on both clocks | +7.165 ns setup, +0.065 ns hold | release-1.0, sign-off |
| Port budgets | ADC 3.0, heartbeat 4.5, link 3.7, register 20 ns | in the constraints; `sdc` passes, port registers within 0.081 ns of their mean (0.090 ns by the clock script) | release-1.0, sign-off |
| Insertion delay | at most 2.7 ns | 2.047 ns | release-1.0, clock script |
| Skew | at most 0.6 ns | 0.238 ns over 13,303 sinks, 16 SRAM pins among them | release-1.0, clock script |
| Outline | 2.5:1, 46% starting utilization | 3129.0 x 1252.3 um die, 46.26% | release-1.0, layout check |
| Layers | Metal1 to TopMetal1 | signals on Metal2 to Metal5, nothing on TopMetal2 | release-1.0, sign-off |
| Static IR drop | 3% per rail | 0.17% VDD, 0.26% VSS | release-1.0, sign-off |
| Spares | under 5% of cell area, every cell within 75 um | 4.50%, 0 cells beyond | release-1.0, layout check |
| Samples | at least 320 MS/s | 320.01 MS/s | release-1.0, bench workload run |
| Link | at least 1900 Mb/s | 1920.1 Mb/s | release-1.0, bench saturation run |
| Cells | about 30,000 (estimate) | 53,609 after synthesis | release-1.0, sign-off |
| Die area at RTL freeze | SRAMs plus start area over 0.46, 2.5:1, pin margin | 3,920,744 um2 (goal of the locked limits); drawn 3,918,334 um2 | release-1.0, sign-off |
| B revision | sign-off at the same limits, no change through Contact | SIGNOFF PASS, 30 checks; 51 layers equal; 85 spare gates and 3 spare flip-flops rewired, no cell added or moved; 2,408 spares left | release-1.0 |

## What is closed and what is open

Closed:

* Release 1.0: one `make signoff` call from an empty build folder signs
  off both revisions and passes every project check, and `make views`
  writes both revisions' hand-off views (`build/views/base/` and
  `build/views/b/`, not committed) with equal abstracts and a manifest each.
* The base revision's whole sign-off: timing in both modes at the slow,
  typical and fast corners, clocks, electrical rules, equivalence, gate
  simulation, crossings, power, IR drop, placement, routing, antennas, DRC
  with the kit's main and extra rules, and LVS.
* The B revision's whole sign-off, with the same limits and a frozen-layout
  check against the base, the comparison of its GDS with the base GDS
  through Contact (`make eco-b-compare`), and the count of the spares it
  leaves (`make spare-count`).
* The project's checks on the final layout: outline and starting
  utilization, pin sides, SRAM placement and keep-outs, scan chains and
  spares (`make check-layout`), insertion delay and skew at the slow and
  fast corners (`make check-clock`), a shift through every chain (`make
  check-scan`), and the four-state reset simulation (`make check-reset`).
* The testbench passes its twelve runs, and coverage (99.77% of lines,
  99.40% of branches) and mutants pass their bars. The core-reset run
  includes short core reset pulses between clock edges and core resets in
  test mode (`scan_mode` 1, `scan_en` 0). CI runs the bench, coverage and
  mutants, the flow through placement with its checks, equivalence and the
  early sign-off; it passed on `ce91761` from a fresh clone in 835 s.
* The integration notes (`doc/integration.rst`) give the abstract, clocks,
  IR drop share, test, views and the B revision's free spares for the chip.

Open:

* One mutant survives the bench of the frozen RTL: `core_busy` held at 0 in
  the logic of the register port's `core_withdrawn`. It is argued to be
  equivalent under the specified clocks, and `make prove-withdrawn` proves
  it only to a bound of 400 steps (555 ns); the unbounded proof did not
  finish (`signoff/pending`, `runs/proof_withdrawn.rst`).
* DRC does not check density, and DRC and LVS treat the SRAMs as black
  boxes. The block's GDS holds no density fill, so density is left to the
  chip.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `bloedite_pkt` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model, decoder and case generator |
| `tests/cases/` | test inputs written by `model/make_cases.py` |
| `formal/` | bounded proof of the register port's withdrawn-access logic (`make prove-withdrawn`, outside CI) |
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
| `make signoff` | builds to GDS, then runs the sign-off command and the project's checks on the final layout (clock, layout, scan, reset); then builds the B revision (sources, synthesis, ECO layout), compares its layers with the base, counts the free spares and runs its sign-off and scan and reset checks; every step runs even after a failure; `RECORD=1` records the runs |
| `signoff run signoff/bloedite_pkt.toml` | the whole sign-off |
| `make eco-b-source` | copies the frozen tree to `build/eco/b/src` and applies the B revision's patches |
| `make eco-b-layout` | the B revision: rewires the spares of the base layout's `6_final.odb` in metal and writes the B layout to GDS as layout variant `b` |
| `make eco-b-synth` | synthesizes the B revision's RTL, the reference netlist of `signoff/bloedite_pkt_b.toml` |
| `make eco-b-compare` | compares the B GDS with the base GDS on every layer through Contact |
| `make spare-count` | counts the spares that the B revision leaves free, by region of the floorplan |
| `make prove-withdrawn` | bounded proof that the mutant of `core_withdrawn` changes no register-port output (about 100 minutes, outside CI) |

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
