#!/usr/bin/env python3
"""Spares left after a metal-only revision, by floorplan region"""

import argparse
import os
import re
import sys

from check_layout import placed_box, read_def, read_lef

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
SRAM = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.u_ram_(hi|lo)\.u_macro$")
REPORTED = re.compile(r"^\s+(spare_\d+_\w+)\s+\S+\s+group\s+\d+\s+at\b")
TIE = re.compile(r"^tie(hi|lo)$")


def kind_of(name):
    """Cell kind of a spare, both flip-flops of a group as one"""
    kind = SPARE.match(name).group(2)
    return "flop" if re.match(r"^flop\d+$", kind) else kind


def fail(message):
    print(f"spares: FAIL, {message}", flush=True)
    return 1


def connections(design):
    """Pins of every spare cell and the net on each"""
    found = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if SPARE.match(inst):
                found.setdefault(inst, {})[pin] = net
    return found


def regions(design, sram_size):
    """West end, each lane's slice and channel, and east end, from the SRAM places"""
    pairs = {}
    for name, entry in design["components"].items():
        match = SRAM.match(name)
        if match:
            pairs.setdefault(int(match.group(1)), []).append(placed_box(entry, sram_size))
    lanes = sorted(pairs)
    if len(lanes) < 2 or lanes != list(range(len(lanes))) or any(len(pairs[lane]) != 2 for lane in lanes):
        raise ValueError(f"need two SRAMs in each of two or more lanes from 0, found lanes {lanes}")

    # Slices repeat at the pitch of the SRAM pairs, each pair in the middle of its slice
    centres = [sum(box[0] + box[2] for box in pairs[lane]) / 4 for lane in lanes]
    steps = [b - a for a, b in zip(centres, centres[1:])]
    pitch = sum(steps) / len(steps)
    if max(steps) - min(steps) > 0.001 * pitch:
        raise ValueError(f"SRAM pairs are not evenly spaced: steps {steps}")

    found = [("west end", None, centres[0] - pitch / 2, None)]
    for lane, centre in zip(lanes, centres):
        west, east = sorted(pairs[lane])
        found.append((f"lane {lane} slice", centre - pitch / 2, centre + pitch / 2, None))
        found.append((f"lane {lane} channel", west[2], east[0], min(west[1], east[1])))
    found.append(("east end", centres[-1] + pitch / 2, None, None))
    return found


def region_of(point, found):
    """The channel that holds a point, or else the slice or end"""
    x, y = point
    for name, left, right, bottom in found:
        if bottom is not None and left <= x < right and y >= bottom:
            return name
    for name, left, right, bottom in found:
        if bottom is None and (left is None or x >= left) and (right is None or x < right):
            return name
    raise ValueError(f"no region holds ({x}, {y})")


def reported_spares(path):
    """Spares that the revision's layout script lists as used"""
    names = set()
    listing = False
    for line in open(path):
        if line.strip() == "spares used:":
            listing = True
        elif listing and REPORTED.match(line):
            names.add(REPORTED.match(line).group(1))
        elif listing:
            listing = False
    if not names:
        raise ValueError(f"{path} lists no spare as used")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base revision's final DEF")
    parser.add_argument("--revised", required=True, help="the revised layout's final DEF")
    parser.add_argument("--report", help="the revision's spare report, to hold the count to")
    parser.add_argument("--sram-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2",
                        "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"))
    parser.add_argument("--output", help="file for the table")
    args = parser.parse_args()

    # Read both layouts
    try:
        sram = read_lef([args.sram_lef])
        if len(sram) != 1:
            raise ValueError(f"{args.sram_lef} holds {len(sram)} macros")
        sram_size = tuple(value for value in next(iter(sram.values()))["size"])
        print(f"spares: reading {args.base}", flush=True)
        base = read_def(args.base)
        print(f"spares: reading {args.revised}", flush=True)
        revised = read_def(args.revised)
        sram_size = (sram_size[0] * base["dbu"], sram_size[1] * base["dbu"])
        found = regions(base, sram_size)
    except (OSError, ValueError, KeyError, IndexError) as error:
        return fail(error)
    dbu = base["dbu"]
    for name, left, right, bottom in found:
        span = f"x {'die' if left is None else f'{left / dbu:.1f}'} to {'die' if right is None else f'{right / dbu:.1f}'} um"
        print(f"spares: {name:<16} {span}{'' if bottom is None else f', from y {bottom / dbu:.1f} um up'}", flush=True)

    # Hold the spares to their base places
    cells = {name: entry for name, entry in base["components"].items() if SPARE.match(name)}
    if not cells:
        return fail(f"no spare_<group>_<name> cell in {args.base}")
    revised_cells = {name: entry for name, entry in revised["components"].items() if SPARE.match(name)}
    if set(cells) != set(revised_cells):
        missing = sorted(set(cells) ^ set(revised_cells))
        return fail(f"{len(missing)} spares are in one layout only, such as {missing[0]}")
    moved = [name for name in cells
             if (cells[name]["master"], cells[name]["at"], cells[name]["orient"]) !=
             (revised_cells[name]["master"], revised_cells[name]["at"], revised_cells[name]["orient"])]
    if moved:
        return fail(f"{len(moved)} spares differ in cell or place, such as {moved[0]}")

    # A spare is used where any of its pins changed net
    before = connections(base)
    after = connections(revised)
    used = {name for name in cells if before.get(name) != after.get(name)}
    ties = {name for name in cells if TIE.match(kind_of(name))}
    if used & ties:
        return fail(f"tie cells changed connections: {sorted(used & ties)[:3]}")
    if args.report:
        try:
            listed = reported_spares(args.report)
        except (OSError, ValueError) as error:
            return fail(error)
        if listed != used:
            only_def = sorted(used - listed)
            only_report = sorted(listed - used)
            return fail(f"the DEF and {args.report} disagree: {len(only_def)} changed but not listed "
                        f"{only_def[:3]}, {len(only_report)} listed but unchanged {only_report[:3]}")
        print(f"spares: the {len(used)} changed spares are those that {args.report} lists", flush=True)

    # Count free and used spares by region
    kinds = sorted({kind_of(name) for name in cells} - {kind_of(name) for name in ties})
    table = {region[0]: {"groups": set(), "used": 0, **{kind: 0 for kind in kinds}} for region in found}
    # A group counts where its centre lies, since a grid column of groups can
    # fall on a slice boundary
    points = {}
    for name, entry in cells.items():
        points.setdefault(SPARE.match(name).group(1), []).append(entry["at"])
    centres = {group: (sum(x for x, _ in at) / len(at), sum(y for _, y in at) / len(at)) for group, at in points.items()}
    for name in cells:
        group, kind = SPARE.match(name).group(1), kind_of(name)
        try:
            region = region_of(centres[group], found)
        except ValueError as error:
            return fail(f"{name}: {error}")
        table[region]["groups"].add(group)
        if name in ties:
            continue
        if name in used:
            table[region]["used"] += 1
        else:
            table[region][kind] += 1

    columns = ["groups"] + kinds + ["used"]
    lines = [f"{'region':<18}" + "".join(f"{column:>9}" for column in columns)]
    totals = {column: 0 for column in columns}
    for region in table:
        row = table[region]
        values = [len(row["groups"])] + [row[kind] for kind in kinds] + [row["used"]]
        for column, value in zip(columns, values):
            totals[column] += value
        lines.append(f"{region:<18}" + "".join(f"{value:>9}" for value in values))
    lines.append(f"{'all':<18}" + "".join(f"{totals[column]:>9}" for column in columns))
    free = sum(totals[kind] for kind in kinds)
    lines.append(f"{len(cells)} spare cells in {totals['groups']} groups, {len(ties)} of them ties, "
                 f"{totals['used']} used by the revision, {free} free")
    for line in lines:
        print(f"spares: {line}", flush=True)
    if args.output:
        with open(args.output, "w") as file:
            file.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
