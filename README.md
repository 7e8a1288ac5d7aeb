# Bloedite-PKT

Bloedite-PKT is the compressed readout packetizer and whole digital back end
of a 32-channel TPC front-end chip in IHP SG13G2. It takes 10-bit samples
from 32 ADCs at 10 MS/s, keeps the bunches of samples around each signal,
Rice-codes the differences inside each bunch, packs the codewords into
64-bit words in eight 512x32 two-port SRAMs (two per lane, four lanes), and
sends heartbeat-aligned frames, each closed by a CRC-32, over a 16-bit
valid/ready link at 120 MHz. Configuration sits behind a four-phase register
port on its own 20 MHz clock.

![Routed layout, final 7](doc/images/layout_routed.png)

**The design is not signed off.** It reaches GDS, and the first whole run
of the sign-off command (on layout final 4) ended in SIGNOFF FAIL with 26
checks passed and four failed: structure, crossings, electrical and record.
The open items are listed below and in `signoff/pending`.
The RTL is not frozen yet. The figures come from the runs named in the
table, whose records are in `runs/`; the layout runs used the RTL of commit
`5739fab`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup | 8.333 ns, slow corner, 5% derates, 250 ps | +0.773 ns worst slack | final-4, sign-off |
| Hold, slow and fast | 50 ps uncertainty | +0.070 ns worst slack (shift, fast) | final-4, sign-off |
| Register port clock | 50 ns, asynchronous | crossings bounded, listed and passed | final-4, sign-off |
| Scan shift | 40 ns on both clocks | +6.819 ns setup, +0.070 ns hold | final-4, sign-off |
| Port budgets | ADC 3.0, heartbeat 4.5, link 3.7, register 20 ns | in the constraints; `sdc` passes | final-4, sign-off |
| Insertion delay | at most 2.7 ns | 2.018 ns | final-4, clock script |
| Skew | at most 0.6 ns | 0.243 ns over 13,249 sinks and 16 SRAM pins | final-4, clock script |
| Outline | 2.5:1, 46% starting utilization | 3121.8 x 1248.5 um die, 46.48% | final-4, layout check |
| Layers | Metal1 to TopMetal1 | nothing on TopMetal2; `routing` passes | final-4, sign-off |
| Static IR drop | 3% per rail | `ir` passes | final-4, sign-off |
| Spares | under 5% of cell area, every cell within 75 um | 4.24%, 0 cells beyond | final-4, layout check |
| Samples | at least 320 MS/s | 320.01 MS/s | testbench, workload run |
| Link | at least 1900 Mb/s | 1920.1 Mb/s | testbench, saturation run |
| Cells | about 30,000 (estimate) | about 53,600 after synthesis | runs/lane_count.rst |
| Placed timing of the trial netlist | WNS no worse than -0.42 ns | +0.711 ns worst slack, met | placement of commit `abdd100` |

## What is closed and what is open

Closed:

* The self-checking testbench passes all eleven runs, and coverage and
  mutants pass their bars.
* The placed trial netlist meets the 5% timing bar, its placed netlist is
  proved equal to the RTL, and the early sign-off of the constraints passes.
* The layout reaches GDS with no router violation. In the first whole
  sign-off, timing in both modes at every corner, clocks, equivalence,
  power, IR drop, routing, antennas, DRC with the kit's main and extra
  rules, LVS and gate simulation passed.

Open:

* `electrical`: one scan output had no port buffer in final 4. The flow now
  buffers every output port. On the rebuilt layout (final 7) the checks
  slack, electrical and clocks pass when run alone, with worst setup slack
  +0.487 ns and hold +0.070 ns, but no whole run has been made on it, and its
  DRC and LVS are not run.
* `crossings` and `structure` failed in final 4 for want of entries in the
  sign-off configuration. The entries now exist, and both checks pass on the
  routed netlist when run alone.
* Global routing ended with two or three tracks of overflow at the
  south-east corner of lane 3's SRAMs in finals 3 to 7, although detailed
  routing was clean. Partial placement blockages at the corridor mouths
  ended it in a four-thread trial (runs/route_mouths.rst), which no whole
  run has repeated yet.
* `record`: the sign-off runs table `runs/signoff.csv` is not written yet.
* Five mutant survivors, in the register port, the buffer reader, the
  capture and the framer, still need better tests, although the mutants
  check passes its bars.
* The cell count is far above the estimate, and the die is larger than the
  plan's. The plan review of that change is open.
* Not yet written: the scan shift simulation, the four-state reset
  simulation, RTL freeze, and the B revision.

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
| `doc/` | specification, interface description, design review |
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
| `make check-clock` | insertion delay and skew of `core_clk` at the slow corner |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make early` | early sign-off of the constraints on the placed design |
| `make ci` | what CI runs (`.ci/run`) |
| `make views` | writes the hand-off views into `build/views/`: GDS, DEF and netlist of the final layout, SPEF and a Liberty timing model for each corner, the SDC of each mode and an abstract LEF |
| `make signoff` | builds to GDS, then runs the sign-off command and the project's checks on the final layout (clock, layout, scan, reset), every one even after a failure; `RECORD=1` records the run |
| `signoff run signoff/bloedite_pkt.toml` | the whole sign-off |
| `make eco-b-layout` | the B revision: rewires the spares of the base layout's `6_final.odb` in metal and writes the B layout to GDS as layout variant `b` |
| `make eco-b-synth` | synthesizes the B revision's RTL, the reference netlist of `signoff/bloedite_pkt_b.toml` |
| `make eco-b-compare` | compares the B GDS with the base GDS on every layer through Contact |

Each corner's SPEF and Liberty model come from a session that loads only
that corner, and the model is written from the functional constraints
without their driving cells, which would add the port driver's delay to
every arc. The kit's extraction rules hold one model, so the slow and fast
SPEF are the same extraction. The mode SDC files are written as the timer
reads them, with each port budget taken from the mean clock arrival of the
final tree.

Each stage keeps a stamp in the results folder with the sha256 sums of its
scripts and settings (for synthesis, of the RTL and constraints). A stage is
redone only when one of those sums changes, so a fresh checkout over an
existing build folder rebuilds nothing that is unchanged.
