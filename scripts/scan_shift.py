#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader  # noqa: E402
from netlist import BUFFER, CELL_MODELS, INVERTER  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
AND_GATE = re.compile(r"^sg13g2_and2_")
TIE_CELL = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}

# Two-input gates that pass one input when the other holds the given value, and whether they invert
PASSING_GATE = [
    (re.compile(r"^sg13g2_and2_"), 1, 0),
    (re.compile(r"^sg13g2_or2_"), 0, 0),
    (re.compile(r"^sg13g2_nand2_"), 1, 1),
    (re.compile(r"^sg13g2_nor2_"), 0, 1),
]
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp)_")
RESULT = re.compile(r"^CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+)$")


class TraceError(Exception):
    pass


def log(message):
    print(f"scan: {message}", flush=True)


class Tracer:
    def __init__(self, design, pins):
        self.design = design
        self.drivers, _ = netlist_reader.drivers_and_loads(design, pins)
        self.count = sum(1 for port in design.ports if port.startswith("scan_in["))
        self.scan_flops = {name for name, instance in design.instances.items()
                           if {"SCD", "SCE", "CLK"} <= pins[instance.cell][1]}

    def source(self, net, limit=200):
        """Scan source behind a net: a scan flop, an input port or a failure"""
        parity = 0
        for _ in range(limit):
            if not isinstance(net, str) or "'" in net:
                raise TraceError(f"reaches the constant {net}")
            driver = self.drivers.get(net)
            if driver is None:
                raise TraceError(f"reaches the undriven net {net}")
            kind, name, pin = driver
            if kind == "port":
                return ("port", name, parity)
            if kind == "assign":
                net = name
                continue
            instance = self.design.instances[name]
            if name in self.scan_flops:
                return ("flop", name, parity ^ (pin == "Q_N"))
            if BUFFER.match(instance.cell):
                net = instance.pins["A"]
            elif INVERTER.match(instance.cell):
                net = instance.pins["A"]
                parity ^= 1
            elif self.tied_input(instance) is not None:
                net, inverts = self.tied_input(instance)
                parity ^= inverts
            elif AND_GATE.match(instance.cell):
                net = self.through_enable_gate(instance)
            else:
                raise TraceError(f"reaches {name} ({instance.cell})")
        raise TraceError(f"passes more than {limit} cells")

    def constant(self, net):
        """Value of a net tied to a constant, or None"""
        if isinstance(net, str) and "'" in net:
            digits = net.split("'")[1][1:].replace("_", "")
            return int(digits, 2) if set(digits) <= {"0", "1"} else None
        driver = self.drivers.get(net)
        if driver is None or driver[0] != "cell":
            return None
        return TIE_CELL.get(self.design.instances[driver[1]].cell)

    def tied_input(self, instance):
        """Input that a two-input gate passes because the other is tied, with its inversion"""
        for pattern, passing, inverts in PASSING_GATE:
            if pattern.match(instance.cell):
                values = {pin: self.constant(instance.pins.get(pin)) for pin in ("A", "B")}
                free = [pin for pin in ("A", "B") if values[pin] is None]
                if len(free) == 1 and values[{"A": "B", "B": "A"}[free[0]]] == passing:
                    return instance.pins[free[0]], inverts
                return None
        return None

    def through_enable_gate(self, instance):
        """Data input of an AND gate whose other input is scan_en"""
        data = []
        for pin in ("A", "B"):
            try:
                kind, name, parity = self.source(instance.pins[pin])
            except TraceError:
                data.append(pin)
                continue
            if not (kind == "port" and name == "scan_en" and parity == 0):
                data.append(pin)
        if len(data) != 1:
            raise TraceError(f"reaches {instance.name} ({instance.cell}), which is not gated by scan_en")
        return instance.pins[data[0]]

    def clock_port(self, flop):
        net = self.design.instances[flop].pins.get("CLK")
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return driver[1] if driver else None
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = self.design.instances[driver[1]]
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = instance.pins["A"]
            elif CLOCK_GATE.match(instance.cell):
                net = instance.pins["CLK"]
            else:
                return None
        return None

    def chains(self):
        """Every chain from scan_in to scan_out, and the faults found on the way"""
        faults = []
        following = {}

        # Link each scan flop and scan output to what feeds it
        sinks = [("flop", name) for name in sorted(self.scan_flops)]
        sinks += [("port", f"scan_out[{index}]") for index in range(self.count)]
        for kind, name in sinks:
            net = self.design.instances[name].pins.get("SCD") if kind == "flop" else name
            try:
                source_kind, source, parity = self.source(net)
            except TraceError as error:
                faults.append(f"scan input of {name} {error}")
                continue
            if source_kind == "port" and not source.startswith("scan_in["):
                faults.append(f"scan input of {name} comes from the port {source}")
                continue
            following.setdefault(source, []).append((kind, name, parity))

        # Walk each chain from its scan input
        chains = []
        placed = set()
        for index in range(self.count):
            start = f"scan_in[{index}]"
            members = []
            parity = 0
            current = start
            while True:
                successors = following.get(current, [])
                if len(successors) != 1:
                    where = members[-1] if members else start
                    what = "nothing" if not successors else ", ".join(name for _, name, _ in successors)
                    faults.append(f"chain {index}: {where} feeds {what}")
                    members = None
                    break
                kind, name, hop = successors[0]
                parity ^= hop
                if kind == "port":
                    if name != f"scan_out[{index}]":
                        faults.append(f"chain {index}: {start} reaches {name}")
                        members = None
                    break
                if name in placed or len(members) > len(self.scan_flops):
                    faults.append(f"chain {index}: loops at {name}")
                    members = None
                    break
                members.append(name)
                placed.add(name)
                current = name
            if members is None:
                chains.append(None)
                continue
            if not members:
                faults.append(f"chain {index} holds no flip-flop")
                chains.append(None)
                continue
            domains = sorted({str(self.clock_port(name)) for name in members})
            if len(domains) != 1 or domains[0] == "None":
                faults.append(f"chain {index} is clocked from {', '.join(domains)}")
                chains.append(None)
                continue
            chains.append({"members": members, "invert": parity, "clock": domains[0]})

        # Every scan flop belongs to a chain
        orphans = sorted(self.scan_flops - placed)
        if orphans and all(chains):
            faults.append(f"{len(orphans)} scan flip-flops are in no chain, such as {orphans[0]}")
        return chains, faults


def break_chain(design, tracer, chains, how, target, path):
    """Write a copy of the netlist with one chain broken at one flip-flop"""
    if target is None:
        members = chains[3]["members"]
        target = members[len(members) // 2]
    instance = design.instances.get(target)
    if instance is None or target not in tracer.scan_flops:
        raise SystemExit(f"scan: {target} is not a scan flip-flop")
    pin = {"scan-data": "SCD", "scan-enable": "SCE"}[how]
    try:
        text = netlist_reader.replace_pin(design, instance, pin, "1'b0")
    except ValueError as error:
        raise SystemExit(f"scan: {error}")
    with open(path, "w") as output:
        output.write(text)
    log(f"broken copy {path}: {pin} of {target} tied to 0")


def write_bench(chains, cycles, seed, path):
    lengths = ", ".join(str(len(chain["members"])) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    text = open(os.path.join(HERE, "scan_shift_tb.sv.in")).read()
    values = {"CHAINS": str(len(chains)), "LENGTHS": lengths, "INVERTS": inverts, "CYCLES": str(cycles),
              "SEED": str(seed)}
    for key, value in values.items():
        text = text.replace(f"@{key}@", value)
    with open(path, "w") as output:
        output.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs a file list and a top module")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a simulation may take")
    parser.add_argument("--work", default="build/scripts/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="broken", choices=["scan-data", "scan-enable"],
                        help="tie one flip-flop's scan data or scan enable to 0 in a copy of the netlist")
    parser.add_argument("--break-at", help="flip-flop to break (the middle of chain 3 unless given)")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    for model in CELL_MODELS:
        if not os.path.isfile(model):
            sys.exit(f"scan: FAIL, cell model {model} is missing")
    if not os.path.isfile(args.netlist):
        sys.exit(f"scan: FAIL, netlist {args.netlist} is missing")

    # Read the netlist and trace the chains
    log(f"reading {args.netlist}")
    try:
        design = netlist_reader.Netlist(args.netlist)
    except ValueError as error:
        sys.exit(f"scan: FAIL, {error}")
    pins = netlist_reader.cell_pins(CELL_MODELS)
    unknown = sorted({instance.cell for instance in design.instances.values() if instance.cell not in pins})
    if unknown:
        sys.exit(f"scan: FAIL, no model for {', '.join(unknown)}")
    tracer = Tracer(design, pins)
    log(f"{len(design.instances)} cells, {len(tracer.scan_flops)} scan flip-flops, {tracer.count} scan inputs")
    if tracer.count == 0:
        sys.exit("scan: FAIL, the netlist has no scan_in port")
    chains, faults = tracer.chains()

    # Break a copy and trace that copy again
    netlist_path = os.path.abspath(args.netlist)
    if args.broken:
        if faults:
            sys.exit("scan: FAIL, the netlist's chains must trace before one is broken")
        netlist_path = os.path.abspath(os.path.join(args.work, "broken.v"))
        break_chain(design, tracer, chains, args.broken, args.break_at, netlist_path)
        design = netlist_reader.Netlist(netlist_path)
        tracer = Tracer(design, pins)
        chains, faults = tracer.chains()

    for index, chain in enumerate(chains):
        if chain:
            log(f"chain {index} traced: {len(chain['members'])} flip-flops on {chain['clock']}"
                f"{', inverting' if chain['invert'] else ''}")
    for fault in faults:
        log(f"trace fault: {fault}")
    if faults:
        log(f"FAIL, {len(faults)} trace faults ({time.time() - started:.0f} s)")
        return 1

    # Shift long enough to flush the longest chain twice
    longest = max(len(chain["members"]) for chain in chains)
    cycles = 2 * longest + 64
    bench = os.path.abspath(os.path.join(args.work, "scan_shift_tb.sv"))
    write_bench(chains, cycles, args.seed, bench)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as output:
        output.write("\n".join(CELL_MODELS + [netlist_path, bench]) + "\n")
    log(f"simulating {cycles} shift cycles at 40 ns")
    log_path = os.path.join(args.work, "simulation.log")
    command = shlex.split(args.simulator) + [file_list, "scan_shift_tb"]
    with open(log_path, "w") as log_file:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        timer = threading.Timer(args.timeout, os.killpg, (process.pid, signal.SIGKILL))
        timer.start()
        lines = []
        for line in process.stdout:
            log_file.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("SHIFT", "CHAIN")) or "error" in line.lower():
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
        timer.cancel()
        if status < 0:
            print(f"  the simulator was stopped after {args.timeout} s", flush=True)

    # Judge each chain from the bench's own summary
    failed = 0
    seen = set()
    for line in lines:
        match = RESULT.match(line.strip())
        if not match or int(match.group(1)) >= len(chains):
            continue
        index, length, compared, mismatches, unknowns = (int(value) for value in match.groups())
        seen.add(index)
        expected = cycles - len(chains[index]["members"])
        good = (length == len(chains[index]["members"]) and compared == expected
                and mismatches == 0 and unknowns == 0)
        failed += not good
        log(f"chain {index}: length {length}, {compared} bits compared, {mismatches} mismatches, "
            f"{unknowns} unknown: {'pass' if good else 'FAIL'}")
    missing = sorted(set(range(len(chains))) - seen)
    if missing:
        log(f"no result for chains {', '.join(map(str, missing))}")
    if status != 0:
        log(f"the simulator exited with {status} (log {log_path})")
    elapsed = time.time() - started
    if failed or missing or status != 0:
        log(f"FAIL ({elapsed:.0f} s)")
        return 1
    log(f"PASS, {len(chains)} chains, {sum(len(chain['members']) for chain in chains)} flip-flops ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
