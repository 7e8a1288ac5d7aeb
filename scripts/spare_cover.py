#!/usr/bin/env python3
"""Free spares within reach of each lane's running-mean enable and of the
framer's header and status registers, against a change like the B revision's"""

import argparse
import math
import re
import sys

from check_layout import read_def

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
GATE_KINDS = ("nand2_1", "nor2_1", "inv_1", "and2_1", "or2_1", "mux2_1")

# What the B revision took, by its spare report: 14 gates in each lane for
# change 1, and 29 gates and 3 flip-flops at the framer for change 2. A lane
# must hold room for change 1 twice over (reverting it and one more change of
# its size), the framer for change 2 once.
LANE_GATES = 2 * 14
FRAMER_GATES = 29
FRAMER_FLOPS = 3
ANCHORS_FRAMER = ("u_framer.done_merged$_DFFE_PP0P_", "u_framer.u_regs.merged_sent$_DFFE_PP0P_")


def anchor(components, name):
    if name not in components or components[name]["at"] is None:
        raise KeyError(f"no placed cell {name}")
    return components[name]["at"]


def within(spares, point, reach):
    x, y = point
    return [(name, kind) for name, kind, (sx, sy) in spares if math.hypot(sx - x, sy - y) <= reach]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reach", type=float, default=150.0, help="um from the anchor cell")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--output", help="file for the table")
    args = parser.parse_args()

    print(f"spare_cover: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    components = design["components"]
    dbu = design["dbu"]
    reach = args.reach * dbu

    # Free spares: a spare whose inputs are all tied, placed where the flow put it
    ties = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if re.match(r"^spare_\d+_tie(hi|lo)$", inst) and pin in ("L_HI", "L_LO"):
                ties[net] = inst
    inputs = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if SPARE.match(inst) and pin not in ("X", "Y", "Q", "L_HI", "L_LO"):
                inputs.setdefault(inst, set()).add(net in ties)
    spares = []
    for name, entry in components.items():
        match = SPARE.match(name)
        if not match or match.group(2).startswith("tie"):
            continue
        kind = "flop" if match.group(2).startswith("flop") else match.group(2)
        if kind != "flop" and not all(inputs.get(name, {False})):
            continue
        spares.append((name, kind, entry["at"]))
    if not spares:
        print("spare_cover: FAIL, no free spare_<group>_<kind> cell", flush=True)
        return 1

    # Every spare flip-flop must hang on an always enabled leaf of core_clk:
    # up its clock net through buffers to a gate named clock_free_*
    drivers = {}
    inputs_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in ("X", "Y", "GCLK"):
                drivers[net] = inst
            if pin in ("A", "CLK"):
                inputs_of[(inst, pin)] = net
    gated = []
    flops = [name for name, kind, _ in spares if kind == "flop"]
    for name in flops:
        net = inputs_of.get((name, "CLK"))
        gate = None
        for _ in range(12):
            driver = drivers.get(net)
            if driver is None:
                break
            master = components[driver]["master"]
            if master == "sg13g2_slgcp_1":
                gate = driver
                break
            net = inputs_of.get((driver, "A"))
        if gate is None or not gate.startswith("clock_free_"):
            gated.append((name, gate))
    if gated:
        print(f"spare_cover: FAIL, {len(gated)} of {len(flops)} spare flip-flops are not on an always enabled leaf, "
              f"such as {gated[0][0]} behind {gated[0][1]}", flush=True)
        return 1
    print(f"spare_cover: all {len(flops)} free spare flip-flops are on always enabled leaves", flush=True)

    lines = [f"{'anchor':<26}{'gates':>7}{'need':>6}{'flops':>7}{'need':>6}  " + " ".join(f"{k:>8}" for k in GATE_KINDS)]
    faults = 0
    targets = []
    try:
        for lane in range(args.lanes):
            point = anchor(components, f"g_lane[{lane}].u_lane.u_coder.mean_update$_DFF_PP0_")
            targets.append((f"lane {lane} running mean", point, LANE_GATES, 0))
        points = [anchor(components, name) for name in ANCHORS_FRAMER]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        targets.append(("framer header, status", centre, FRAMER_GATES, FRAMER_FLOPS))
    except KeyError as error:
        print(f"spare_cover: FAIL, {error}", flush=True)
        return 1

    for label, point, need_gates, need_flops in targets:
        found = within(spares, point, reach)
        kinds = {kind: sum(1 for _, k in found if k == kind) for kind in GATE_KINDS}
        gates = sum(kinds.values())
        flops = sum(1 for _, k in found if k == "flop")
        ok = gates >= need_gates and flops >= need_flops and all(kinds.values())
        faults += not ok
        lines.append(f"{label:<26}{gates:>7}{need_gates:>6}{flops:>7}{need_flops:>6}  "
                     + " ".join(f"{kinds[k]:>8}" for k in GATE_KINDS) + ("" if ok else "  FAIL"))
    lines.append(f"{len(spares)} free spare cells, counted within {args.reach:.0f} um of each anchor")
    for line in lines:
        print(f"spare_cover: {line}", flush=True)
    if args.output:
        with open(args.output, "w") as file:
            file.write("\n".join(lines) + "\n")
    print(f"spare_cover: {'PASS' if not faults else f'FAIL, {faults} anchors short'}", flush=True)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
