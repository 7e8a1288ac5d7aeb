#!/usr/bin/env python3
"""Bank-width trial of the low-power derivative's synthesis"""

import argparse
import collections
import os
import re
import sys

# Clock-pin power at the typical corner on the workload run of release 1.0,
# from its per-instance power file: a flip-flop clocked in every cycle and a
# clock gate
FLOP_UW = 4.9
GATE_UW = 5.3

GATE = re.compile(r"sg13g2_slgcp_1 (\S+) \(\s*\.GCLK\(([^)]*)\),\s*\.CLK\(([^)]*)\),\s*\.GATE\(([^)]*)\)")


def trial(folder):
    results = {}
    for line in open(os.path.join(folder, "results.txt")):
        words = line.split()
        if len(words) == 2 and words[0] in ("cells", "registers", "area"):
            results[words[0]] = float(words[1])
    for key in ("cells", "registers", "area"):
        if key not in results:
            sys.exit(f"bank_trial: no '{key}' in {folder}/results.txt")

    gated = 0
    for line in open(os.path.join(folder, "registers.tsv")):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(fields) < 6 or fields[1] != "kept":
            continue
        detail = re.search(r"behind the clock gate (\S+)", fields[5])
        if detail and "clockgate" in detail.group(1):
            gated += 1

    netlist = open(os.path.join(folder, "netlist.v")).read()
    inferred = [g for g in GATE.findall(netlist) if "clockgate" in g[0]]
    banks = {(clock, enable) for _, _, clock, enable in inferred}
    if gated and not inferred:
        sys.exit(f"bank_trial: {folder} has gated registers but no inferred gate")
    free = int(results["registers"]) - gated
    power = (free * FLOP_UW + len(banks) * GATE_UW) / 1000.0
    return [os.path.basename(folder), int(results["cells"]), int(results["registers"]), gated,
            len(inferred), len(banks), results["area"], power]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="one synthesis output folder for each width")
    args = parser.parse_args()
    rows = [trial(folder) for folder in args.folders]
    print(f"{'trial':<10} {'cells':>7} {'registers':>9} {'gated':>6} {'gates':>6} {'banks':>6} {'area um2':>11} {'flop mW':>8}")
    for name, cells, registers, gated, gates, banks, area, power in rows:
        print(f"{name:<10} {cells:>7} {registers:>9} {gated:>6} {gates:>6} {banks:>6} {area:>11.0f} {power:>8.1f}")
    print(f"bank_trial: flop mW is {FLOP_UW} uW for each register clocked in every cycle and "
          f"{GATE_UW} uW for each bank's gate once the layout joins a bank's gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
