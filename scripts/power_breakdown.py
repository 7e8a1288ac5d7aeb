#!/usr/bin/env python3
"""Power of the derivative by part, from the sign-off's per-instance power file"""

import argparse
import collections
import csv
import re
import sys

from check_layout import read_def

TREE_BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
TAP_GATE = re.compile(r"u_cg\w*\.u_cell")


def gate_behind(name, drivers, inputs_of, masters):
    """The first clock gate above a clock pin, through buffers and delay cells"""
    net = inputs_of.get((name, "CLK"))
    for _ in range(16):
        driver = drivers.get(net)
        if driver is None:
            return None
        if masters[driver] == "sg13g2_slgcp_1":
            return driver
        net = inputs_of.get((driver, "A"))
    return None


def part_of(name, cell, gate):
    if cell.startswith("RM_"):
        return "SRAMs"
    if name.startswith("spare_"):
        return "spare cells"
    if cell == "sg13g2_slgcp_1":
        if TAP_GATE.search(name):
            return "tap gates"
        return "always-enabled gates" if name.startswith("clock_free_") else "inferred gates"
    if name.startswith("clock_pad"):
        return "clock pads"
    if name.startswith(("clock_root", "clock_trunk", "clock_tap_")):
        return "trunk and tap trees"
    if name.startswith("clock_bank_tree_clock_free_"):
        return "trees below always-enabled gates"
    if name.startswith("clock_bank_tree_"):
        return "trees below inferred gates"
    if name.startswith(("clkbuf", "clkload")):
        return "register port tree"
    if cell.startswith("sg13g2_sdf"):
        if gate is not None and not TAP_GATE.search(gate) and not gate.startswith("clock_free_"):
            return "flip-flops in gated banks"
        return "flip-flops, ungated"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF of the same layout")
    args = parser.parse_args()

    design = read_def(args.def_file)
    masters = {name: entry["master"] for name, entry in design["components"].items()}
    drivers = {}
    inputs_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in ("X", "Y", "GCLK"):
                drivers[net] = inst
            if pin in ("A", "CLK"):
                inputs_of[(inst, pin)] = net

    watts = collections.defaultdict(float)
    counts = collections.Counter()
    total = 0.0
    rows = 0
    with open(args.instances) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            power = float(row["total_w"])
            gate = gate_behind(name, drivers, inputs_of, masters) if row["cell"].startswith("sg13g2_sdf") else None
            part = part_of(name, row["cell"], gate)
            watts[part] += power
            counts[part] += 1
            total += power
            rows += 1
    if not rows:
        print(f"power_breakdown: FAIL, no instance in {args.instances}")
        return 1
    print(f"{'part':<36}{'cells':>8}{'mW':>9}{'share':>8}")
    for part, power in sorted(watts.items(), key=lambda item: -item[1]):
        print(f"{part:<36}{counts[part]:>8}{power * 1e3:>9.2f}{100 * power / total:>7.1f}%")
    print(f"{'all':<36}{rows:>8}{total * 1e3:>9.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
