"""Flat gate-level netlist reader"""

import os
import re

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
]
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        try:
            self._parse()
        except (IndexError, ValueError) as error:
            raise ValueError(f"{path}: cannot read the netlist ({error or 'it ends early'})")

    def _parse(self):
        tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(self.text)
                  if not match.group(0).startswith(("//", "/*"))]
        position = 0
        count = len(tokens)

        # Read the header and declarations up to the first cell
        while position < count and tokens[position][0] != "module":
            position += 1
        if position == count:
            raise ValueError(f"{self.path}: no module")
        self.top = tokens[position + 1][0]
        while tokens[position][0] != ";":
            position += 1
        position += 1

        while position < count:
            word = tokens[position][0]
            if word == "endmodule":
                return
            statement_start = tokens[position][1]
            end = position
            while tokens[end][0] != ";":
                end += 1
            words = [token[0] for token in tokens[position:end]]
            position = end + 1

            # Ports and wires
            if word in ("input", "output", "inout", "wire"):
                width = None
                names = words[1:]
                if names and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                if word == "wire":
                    continue
                for name in names:
                    if name == ",":
                        continue
                    if width is None:
                        self.ports[name] = word
                    else:
                        high, low = width
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = word
                continue

            # Continuous assignments of one bit
            if word == "assign":
                equal = words.index("=")
                self.assigns[self._net(words[1:equal])] = self._net(words[equal + 1:])
                continue

            # Cell instances with named pins
            cell = word
            name = words[1].lstrip("\\")
            pins = {}
            index = 3
            while index < len(words):
                if words[index] == ".":
                    pin = words[index + 1]
                    depth = 0
                    cursor = index + 2
                    expression = []
                    while True:
                        token = words[cursor]
                        if token == "(":
                            depth += 1
                            if depth == 1:
                                cursor += 1
                                continue
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        expression.append(token)
                        cursor += 1
                    pins[pin] = self._net(expression) if expression else None
                    index = cursor + 1
                else:
                    index += 1
            self.instances[name] = Instance(cell, name, pins, statement_start, tokens[end][2])
        raise ValueError(f"{self.path}: no endmodule")

    @staticmethod
    def _net(words):
        if words and words[0] == "{":
            return tuple(Netlist._net([word]) for word in words[1:-1] if word != ",")
        return "".join(words)


def cell_pins(paths):
    """Output and input pin names of every cell model"""
    pins = {}
    for path in paths:
        text = open(path).read()
        for match in MODULE.finditer(text):
            outputs, inputs = set(), set()
            for declaration in DECLARATION.finditer(match.group(3)):
                body = re.sub(r"\[[^\]]*\]", "", declaration.group(2))
                names = {name.strip() for name in body.split(",") if name.strip()}
                (outputs if declaration.group(1) == "output" else inputs).update(names)
            pins[match.group(1)] = (outputs, inputs)
    return pins


def drivers_and_loads(netlist, pins):
    """Driver of each one-bit net and the loads on it"""
    drivers = {}
    loads = {}
    for name in netlist.ports:
        if netlist.ports[name] == "input":
            drivers[name] = ("port", name, None)
        else:
            loads.setdefault(name, []).append(("port", name, None))
    for instance in netlist.instances.values():
        outputs, _ = pins.get(instance.cell, (set(), set()))
        for pin, net in instance.pins.items():
            if not isinstance(net, str):
                continue
            if pin in outputs:
                drivers[net] = ("cell", instance.name, pin)
            else:
                loads.setdefault(net, []).append(("cell", instance.name, pin))
    for target, source in netlist.assigns.items():
        drivers[target] = ("assign", source, None)
        loads.setdefault(source, []).append(("assign", target, None))
    return drivers, loads


def driving_cell(design, drivers, net, passes, limit=100):
    """Cell behind a net, through the cells that passes() names, and whether an odd number invert"""
    parity = 0
    for _ in range(limit):
        driver = drivers.get(net)
        if driver is None or driver[0] == "port":
            return None, parity
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance = design.instances[driver[1]]
        step = passes(instance)
        if step is None:
            return instance, parity
        net, invert = step
        parity ^= invert
    return None, parity


def replace_pin(design, instance, pin, value):
    """Netlist text with one pin of one instance connected to a new value"""
    statement = design.text[instance.start:instance.end]
    connection = re.compile(rf"\.{pin}\s*\(\s*{re.escape(instance.pins[pin])}\s*\)")
    statement, count = connection.subn(f".{pin}({value})", statement)
    if count != 1:
        raise ValueError(f"cannot find pin {pin} of {instance.name}")
    return design.text[:instance.start] + statement + design.text[instance.end:]
