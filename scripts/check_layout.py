#!/usr/bin/env python3
"""Placed layout against the floorplan and scan targets"""

import argparse
import math
import os
import re
import sys

SOUTH = re.compile(r"^(core_clk|core_rst_n|adc_valid|adc_data\[\d+\])$")
WEST = re.compile(r"^(hb_strobe|reg_\w+(\[\d+\])?|scan_\w+(\[\d+\])?)$")
EAST = re.compile(r"^link_\w+(\[\d+\])?$")
SRAM_NAME = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.u_ram_(hi|lo)\.u_macro$")
SINGLE_PORT_NAME = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.u_ram\.u_macro$")
TWO_PORT_SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
FIRST_STAGE = re.compile(r"(^|\.)stage1(\$|$)")
SKIPPED_CELLS = re.compile(r"^sg13g2_(fill|decap|antennanp)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
OUTPUT_GATE = re.compile(r"^sg13g2_and2_")


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Macro sizes, pin directions and the first shape of each pin"""
    macros = {}
    units = None
    for path in paths:
        macro = pin = None
        in_port = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}, "class": None}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rect": None}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT" and pin["rect"] is None:
                pin["rect"] = tuple(float(w) for w in words[1:5])
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                macro = None
    return macros


def read_def(path):
    """Die, rows, components, pins, nets and special wiring of a DEF"""
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(), "route_layers": set()}
    section = None
    statement = []
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+(\.\d+)?$", w)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count, step = int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step, words[2]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if not text.endswith(";"):
            continue
        handle(design, section, statement)
        statement = []
    return design


def handle(design, section, words):
    if section == "COMPONENTS":
        name, master = plain(words[1]), words[2]
        entry = {"master": master, "status": None, "at": None, "orient": None}
        for key in ("PLACED", "FIXED", "FIRM", "COVER"):
            if key in words:
                at = words.index(key)
                entry.update(status=key, at=(float(words[at + 2]), float(words[at + 3])), orient=words[at + 5])
        design["components"][name] = entry
    elif section == "PINS":
        name = plain(words[1])
        entry = {"direction": None, "layer": None, "at": None, "net": plain(words[4]) if words[3] == "NET" else None}
        if "DIRECTION" in words:
            entry["direction"] = words[words.index("DIRECTION") + 1]
        if "LAYER" in words:
            entry["layer"] = words[words.index("LAYER") + 1]
        for key in ("PLACED", "FIXED", "FIRM"):
            if key in words:
                at = words.index(key)
                entry["at"] = (float(words[at + 2]), float(words[at + 3]))
        design["pins"][name] = entry
    elif section == "NETS":
        name = plain(words[1])
        pins = []
        i = 2
        while i < len(words) and words[i] == "(":
            pins.append((plain(words[i + 1]), words[i + 2]))
            i += 4
        design["nets"][name] = pins
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and j + 1 < len(words):
                design["route_layers"].add(words[j + 1])
    elif section == "SPECIALNETS":
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and j + 1 < len(words):
                design["special_layers"].add(words[j + 1])


def settings(flow_dir):
    """Figures of the flow's own settings and configuration, with those of the
    files that a variant sources or includes, which its own lines override"""
    found = {}
    settings_file = os.path.join(flow_dir, "settings.tcl")

    # A variant without settings of its own takes those of the variant that it includes
    if not os.path.exists(settings_file):
        for line in open(os.path.join(flow_dir, "config.mk")):
            include = re.match(r"include \$\(\w+_DIR\)/\.\./(\w+)/config\.mk$", line.strip())
            if include:
                found.update(settings(os.path.join(os.path.dirname(flow_dir), include.group(1))))
                break
        else:
            raise FileNotFoundError(f"{flow_dir} has no settings.tcl and includes no variant")
        for line in open(os.path.join(flow_dir, "config.mk")):
            match = re.match(r"export (\w+) \??= (.*)$", line.strip())
            if match:
                found[match.group(1)] = match.group(2).strip()
        return found

    for line in open(settings_file):
        source = re.match(r"source \[file join \[file dirname \[info script\]\] \.\.( \w+)? settings\.tcl\]$", line.strip())
        if source:
            sourced = os.path.join(os.path.dirname(flow_dir), (source.group(1) or "").strip())
            found.update({k: v for k, v in settings(sourced.rstrip(os.sep)).items() if not k.isupper()})
        match = re.match(r"set ::(\w+) ([\d.]+)$", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    for line in open(os.path.join(flow_dir, "config.mk")):
        include = re.match(r"include \$\((LP|SP)_DIR\)/\.\./(\w+/)?config\.mk$", line.strip())
        if include:
            included = os.path.join(os.path.dirname(flow_dir), (include.group(2) or "").rstrip("/"))
            found.update({k: v for k, v in settings(included.rstrip(os.sep)).items() if k.isupper()})
        match = re.match(r"export (\w+) \??= (.*)$", line.strip())
        if match:
            found[match.group(1)] = match.group(2).strip()
    return found


def placed_box(entry, size):
    x, y = entry["at"]
    width, height = size
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(point, size, orient):
    """A point of a macro in its placed orientation, relative to its placed lower left corner"""
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


class Checker:
    def __init__(self):
        self.faults = 0

    def report(self, name, ok, detail):
        print(f"check_layout: {'pass' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.faults += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk, beside its settings.tcl")
    parser.add_argument("--start-def", required=True, help="the floorplan's DEF, as placement starts from it")
    parser.add_argument("--tolerance", type=float, default=0.5, help="utilization tolerance, in points")
    parser.add_argument("--sram", default=TWO_PORT_SRAM, help="the lanes' SRAM master: two per lane, or one single-port one")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                            f"{args.sram}.lef")
    print(f"check_layout: reading {args.def_file}")
    lef = read_lef([os.path.join(platform, "sg13g2_stdcell.lef"), sram_lef])
    design = read_def(args.def_file)
    flow = settings(os.path.dirname(args.config))
    dbu = design["dbu"]
    check = Checker()

    components = design["components"]
    unknown = sorted({c["master"] for c in components.values()} - set(lef))
    check.report("views", not unknown, f"every master has a LEF view" if not unknown else f"no view for {unknown}")
    if unknown:
        return 1
    unplaced = [n for n, c in components.items() if c["at"] is None]
    check.report("placed", not unplaced, f"{len(components)} instances placed" if not unplaced else f"{len(unplaced)} unplaced, such as {unplaced[0]}")

    def size(master):
        width, height = lef[master]["size"]
        return (width * dbu, height * dbu)

    # Outline: the core spans the rows and the SRAMs
    srams = {n: c for n, c in components.items() if lef[c["master"]]["class"] == "BLOCK"}
    boxes = {n: placed_box(c, size(c["master"])) for n, c in components.items() if c["at"] is not None}
    core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]), max(r[2] for r in design["rows"]), 0]
    row_height = lef["sg13g2_inv_1"]["size"][1] * dbu
    core[3] = max(max(r[1] for r in design["rows"]) + row_height, max(boxes[n][3] for n in srams))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    die = design["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    check.report("outline", abs(ratio - flow["aspect_ratio"]) < 0.01, f"die {((die[2] - die[0]) / dbu):.1f} x {((die[3] - die[1]) / dbu):.1f} um, ratio {ratio:.3f}")

    # Utilization as the specification defines it, at the start of placement:
    # the floorplan's cells (scan flip-flops and clock gates in) and the spares,
    # over the core less the SRAMs
    def area(entries):
        return sum(lef[c["master"]]["size"][0] * lef[c["master"]]["size"][1] for c in entries
                   if lef[c["master"]]["class"] != "BLOCK" and not SKIPPED_CELLS.match(c["master"]))
    sram_area = sum(lef[c["master"]]["size"][0] * lef[c["master"]]["size"][1] for c in srams.values())
    cell_area = area(components.values())
    spare_entries = [c for n, c in components.items() if n.startswith("spare_")]
    start = read_def(args.start_def)["components"]
    start_area = area(start.values()) + area(spare_entries)
    region = core_area - sram_area
    utilization = 100.0 * start_area / region
    target = 100.0 * flow["target_utilization"]
    check.report("utilization", abs(utilization - target) <= args.tolerance,
                 f"{utilization:.2f}% at the start of placement ({start_area:.0f} of {region:.0f} um2), "
                 f"target {target:.0f}% within {args.tolerance} points; {100.0 * cell_area / region:.2f}% placed")

    def pin_side(name):
        entry = srams[name]
        master = lef[entry["master"]]
        points = [transform((p["rect"][0] * dbu, p["rect"][1] * dbu), (master["size"][0] * dbu, master["size"][1] * dbu), entry["orient"])
                  for p in master["pins"].values() if p["use"] == "SIGNAL" and p["rect"]]
        width = boxes[name][2] - boxes[name][0]
        mean = sum(x for x, _ in points) / len(points)
        return "east" if mean > width - dbu else "west" if mean < dbu else "other"

    if args.sram == TWO_PORT_SRAM:
        # SRAMs: rotated, at the north edge, pin edges facing across the channel, lanes west to east
        lanes = {}
        for name, entry in srams.items():
            match = SRAM_NAME.match(name)
            check.report(f"sram {name}", bool(match), "named as a lane SRAM" if match else "not a lane SRAM")
            if match:
                lanes.setdefault(int(match.group(1)), {})[match.group(2)] = name
        order = sorted(lanes)
        check.report("lanes", order == list(range(len(order))) and all(len(lanes[l]) == 2 for l in order),
                     f"{len(order)} lanes with two SRAMs each")
        previous = None
        for lane in order:
            pair = sorted(lanes[lane].values(), key=lambda n: boxes[n][0])
            sides = []
            for name in pair:
                entry = srams[name]
                master = lef[entry["master"]]
                rotated = entry["orient"] in ("W", "E", "FW", "FE")
                points = [transform((p["rect"][0] * dbu, p["rect"][1] * dbu), (master["size"][0] * dbu, master["size"][1] * dbu), entry["orient"])
                          for p in master["pins"].values() if p["use"] == "SIGNAL" and p["rect"]]
                width = boxes[name][2] - boxes[name][0]
                mean = sum(x for x, _ in points) / len(points)
                side = "east" if mean > width - dbu else "west" if mean < dbu else "other"
                sides.append(side)
                check.report(f"sram {name}", rotated and boxes[name][3] == core[3],
                             f"orient {entry['orient']}, top at {boxes[name][3] / dbu:.2f} um, core top {core[3] / dbu:.2f} um")
            channel = (boxes[pair[1]][0] - boxes[pair[0]][2]) / dbu
            check.report(f"lane {lane} pair", sides == ["east", "west"] and 80.0 <= channel <= 120.0,
                         f"pins face {sides[0]} and {sides[1]}, channel {channel:.1f} um")
            if previous is not None:
                check.report(f"lane {lane} order", boxes[pair[0]][0] > previous, "east of the lane before")
            previous = boxes[pair[1]][2]

    else:
        # One SRAM a lane: rotated, at the north edge, each pair back to back
        # across one keep-out, every pin edge facing its own lane's logic
        lanes = {}
        for name in srams:
            match = SINGLE_PORT_NAME.match(name)
            check.report(f"sram {name}", bool(match), "named as a lane SRAM" if match else "not a lane SRAM")
            if match:
                lanes[int(match.group(1))] = name
        order = sorted(lanes)
        check.report("lanes", order == list(range(len(order))) and len(order) > 0, f"{len(order)} lanes with one SRAM each")
        previous = None
        for lane in order:
            name = lanes[lane]
            entry = srams[name]
            rotated = entry["orient"] in ("W", "E", "FW", "FE")
            check.report(f"sram {name}", rotated and boxes[name][3] == core[3],
                         f"orient {entry['orient']}, top at {boxes[name][3] / dbu:.2f} um, core top {core[3] / dbu:.2f} um")
            wanted = "east" if lane % 2 == 1 else "west"
            check.report(f"lane {lane} pins", pin_side(name) == wanted, f"pins face {pin_side(name)}, wanted {wanted}")
            if lane % 2 == 1:
                gap = (boxes[name][0] - boxes[lanes[lane - 1]][2]) / dbu
                check.report(f"lane {lane - 1} and {lane} pair", abs(gap - flow["macro_halo"]) < 0.01,
                             f"back to back, {gap:.2f} um apart, keep-out {flow['macro_halo']:.1f} um")
            if previous is not None:
                check.report(f"lane {lane} order", boxes[name][0] > previous, "east of the lane before")
            previous = boxes[name][2]

    # Keep-outs: no cell inside the halo round an SRAM
    halo = flow["macro_halo"] * dbu
    intruders = []
    for name, box in boxes.items():
        if name in srams:
            continue
        for sram in srams:
            sx0, sy0, sx1, sy1 = boxes[sram]
            if box[0] < sx1 + halo - 1 and box[2] > sx0 - halo + 1 and box[1] < sy1 + halo - 1 and box[3] > sy0 - halo + 1:
                intruders.append(name)
                break
    check.report("keep-outs", not intruders, f"no cell within {flow['macro_halo']} um of an SRAM" if not intruders
                 else f"{len(intruders)} cells inside the halos, such as {intruders[0]}")

    # Pins by edge
    wrong = []
    for name, pin in design["pins"].items():
        if pin["direction"] is None or pin["at"] is None or name in ("VDD", "VSS"):
            continue
        x, y = pin["at"]
        edge = "south" if y <= die[1] + dbu else "west" if x <= die[0] + dbu else "east" if x >= die[2] - dbu else "north" if y >= die[3] - dbu else "inside"
        wanted = "south" if SOUTH.match(name) else "west" if WEST.match(name) else "east" if EAST.match(name) else None
        if edge != wanted:
            wrong.append(f"{name} on {edge}, wanted {wanted}")
    check.report("pin sides", not wrong, "every port on its edge" if not wrong else f"{len(wrong)} wrong, such as {wrong[0]}")
    adc = sorted((int(re.search(r"\d+", n).group()), p["at"][0]) for n, p in design["pins"].items() if n.startswith("adc_data"))
    corner = max(design["pins"][n]["at"][0] for n in ("core_clk", "core_rst_n"))
    check.report("adc order", all(a[1] < b[1] for a, b in zip(adc, adc[1:])) and corner < adc[0][1],
                 f"{len(adc)} ADC bits west to east by channel, clock and reset at the southwest corner")

    # Routing layers: nothing on TopMetal2, signals no higher than the flow allows
    layers = design["special_layers"] | design["route_layers"] | {p["layer"] for p in design["pins"].values() if p["layer"]}
    check.report("layers", "TopMetal2" not in layers and flow.get("MAX_ROUTING_LAYER") in ("Metal4", "Metal5", "TopMetal1"),
                 f"layers in use {sorted(layers)}, signals up to {flow.get('MAX_ROUTING_LAYER')}")

    # Scan chains: trace each from scan_in to scan_out
    driver = {}
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            direction = lef[components[inst]["master"]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(20):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = lef[components[source]["master"]]
            inputs = [p for p, d in master["pins"].items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
            net = net_of.get((source, "CLK" if "CLK" in inputs else inputs[0]))
        return None

    def reached_ports(net, depth=0, inverted=False):
        """Output ports that a net reaches, through buffers and inverters, with the inversion on the way"""
        found = [(p, inverted) for i, p in design["nets"].get(net, []) if i == "PIN"]
        for inst, pin in loads.get(net, []):
            master = components[inst]["master"]
            if (BUFFER.match(master) or OUTPUT_GATE.match(master)) and depth < 20:
                found.extend(reached_ports(net_of.get((inst, "X")), depth + 1, inverted))
            elif INVERTER.match(master) and depth < 20:
                found.extend(reached_ports(net_of.get((inst, "Y")), depth + 1, not inverted))
        return found

    def scan_loads(net, depth=0, inverted=False):
        """Scan inputs that a net reaches through the buffers and inverter pairs that repair
        put in, each with the inversion on the way"""
        found = []
        for inst, pin in loads.get(net, []):
            master = components[inst]["master"]
            if pin == "SCD":
                found.append((inst, inverted))
            elif BUFFER.match(master) and depth < 20:
                found.extend(scan_loads(net_of.get((inst, "X")), depth + 1, inverted))
            elif INVERTER.match(master) and depth < 20:
                found.extend(scan_loads(net_of.get((inst, "Y")), depth + 1, not inverted))
        return found

    flops = {n for n, c in components.items() if SCAN_FLOP.match(c["master"])}
    plain_flops = [n for n, c in components.items() if re.match(r"^sg13g2_d(fr|fb)", c["master"])]
    check.report("scan flops", not plain_flops, f"{len(flops)} scan flip-flops, no plain ones" if not plain_flops else f"{len(plain_flops)} plain flip-flops, such as {plain_flops[0]}")
    seen = set()
    domains = []
    chain_faults = []
    for chain in range(32):
        port = f"scan_in[{chain}]"
        if port not in design["pins"]:
            break
        net = design["pins"][port]["net"]
        members = []
        while True:
            following = scan_loads(net)
            if len(following) != 1:
                break
            inst, inverted = following[0]
            if inverted:
                chain_faults.append(f"chain {chain} inverts on its way into {inst}")
            if inst in seen:
                chain_faults.append(f"chain {chain} loops at {inst}")
                break
            seen.add(inst)
            members.append(inst)
            net = net_of.get((inst, "Q"))
        ends = (f"scan_out[{chain}]", False) in reached_ports(net)
        clocks = {clock_port(m) for m in members}
        domains.append(clocks)
        if not ends:
            chain_faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        if len(clocks) != 1:
            chain_faults.append(f"chain {chain} mixes clocks {sorted(map(str, clocks))}")
        if members and FIRST_STAGE.search(members[-1]):
            chain_faults.append(f"chain {chain} ends on synchronizer stage {members[-1]}")
        print(f"check_layout: chain {chain}: {len(members)} flip-flops on {sorted(map(str, clocks))}")
    core_chains = sum(1 for d in domains if d == {"core_clk"})
    reg_chains = sum(1 for d in domains if d == {"reg_clk"})
    check.report("chains", len(domains) == 9 and core_chains == 8 and reg_chains == 1 and not chain_faults,
                 f"{len(domains)} chains, {core_chains} on core_clk, {reg_chains} on reg_clk" + (f"; {chain_faults[0]}" if chain_faults else ""))
    missing = sorted(flops - seen)
    check.report("chain cover", not missing, f"all {len(flops)} scan flip-flops in a chain" if not missing else f"{len(missing)} outside every chain, such as {missing[0]}")

    # Spares: every cell within reach of a spare, under 5% of the cell area
    reach = flow["spare_reach"] * dbu
    spares = [n for n in components if n.startswith("spare_")]
    spare_area = sum(lef[components[n]["master"]]["size"][0] * lef[components[n]["master"]]["size"][1] for n in spares)
    bins = {}
    for name in spares:
        box = boxes[name]
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        bins.setdefault((int(cx // reach), int(cy // reach)), []).append((cx, cy))
    far = []
    for name, box in boxes.items():
        if name in srams or name.startswith("spare_") or SKIPPED_CELLS.match(components[name]["master"]):
            continue
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        key = (int(cx // reach), int(cy // reach))
        near = any(math.hypot(sx - cx, sy - cy) <= reach for i in (-1, 0, 1) for j in (-1, 0, 1)
                   for sx, sy in bins.get((key[0] + i, key[1] + j), []))
        if not near:
            far.append(name)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    check.report("spares", spares and not far and share < 5.0,
                 f"{len(spares)} spare cells, {share:.2f}% of the cell area, {len(far)} cells beyond {flow['spare_reach']:.0f} um"
                 + (f", such as {far[0]}" if far else ""))

    print(f"check_layout: {check.faults} faults")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
