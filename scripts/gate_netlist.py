#!/usr/bin/env python3
import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MODEL_FILES = ("SEQ_RVT_TT_220101", "INVBUF_RVT_TT_201020", "SIMPLE_RVT_TT_201020",
               "AO_RVT_TT_201020", "OA_RVT_TT_201020")

# The kit models only the RVT flavour. The other threshold voltages share
# its functions, so each module is repeated under their suffixes.
FLAVOURS = ("R", "L", "SL")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^\s*(?:TAPCELL|FILLER\w*|DECAP\w*)_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;[^\S\n]*\n", re.M)


class NetlistError(Exception):
    pass


# CELL MODELS
# The run-time copy of the kit's models; returns the pin directions.
def write_cell_models(path):
    pieces = ["`timescale 1ns/10ps\n"]
    directions = {}
    for stem in MODEL_FILES:
        source = KIT_MODELS / f"asap7sc7p5t_{stem}.v"
        if not source.exists():
            raise NetlistError(f"cell models missing: {source}")
        text = source.read_text()
        for match in re.finditer(r"`ifdef (_udp_def_\w+)\s.*?`endif\n", text, re.S):
            if "primitive" in match.group(0):
                pieces.append(match.group(0))
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\n", text, re.S | re.M):
            body = match.group(0)
            cell = match.group(1)
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in declaration.group(2).split(","):
                    pins[pin.strip()] = declaration.group(1)
            for flavour in FLAVOURS:
                name = f"{cell}_ASAP7_75t_{flavour}"
                pieces.append("`celldefine\n" + body.replace(f"{cell}_ASAP7_75t_R", name, 1) + "`endcelldefine\n")
                directions[name] = pins
    for cell in PHYSICAL_CELLS:
        for flavour in FLAVOURS:
            name = f"{cell}_ASAP7_75t_{flavour}"
            pieces.append(f"module {name};\nendmodule\n")
            directions[name] = {}
    Path(path).write_text("".join(pieces))
    return directions


# PARSER
# OpenROAD's netlists: declarations, assigns and instances with named
# connections, each connection a net, a bit, a constant or a concatenation.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb)
        self.buses = {}        # name -> (msb, lsb), ports and wires
        self.instances = {}    # name -> Instance
        self.assigns = []      # (left bits, right bits)

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.pins = {}         # pin -> list of bits, first bit the most significant
        self.start = start
        self.end = start


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


def parse_netlist(path):
    text = Path(path).read_text()
    return parse_text(text), text


def parse_text(text):
    text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)]
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token, offset = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' at offset {offset}, found '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position][0]

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        token = peek()
        if token == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if "'" in token:
            take()
            return constant_bits(token)
        if token == ")":
            return []
        name = name_of(take())
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            take("]")
            return [(name, high)]
        return module.bits(name)

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(name_of(take()))
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            token = peek()
            if token == "endmodule":
                take()
                break
            if token in ("input", "output", "inout", "wire"):
                take()
                msb = lsb = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                while True:
                    name = name_of(take())
                    if msb is not None:
                        module.buses[name] = (msb, lsb)
                    if token != "wire":
                        module.ports[name] = (token, msb, lsb)
                    if take() == ";":
                        break
                continue
            if token == "assign":
                take()
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
                continue
            master = name_of(take())
            start = tokens[position - 1][1]
            instance = Instance(master, name_of(take()), start)
            take("(")
            while peek() != ")":
                take(".")
                pin = name_of(take())
                take("(")
                instance.pins[pin] = expression(module)
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            instance.end = tokens[position][1] + 1
            take(";")
            module.instances[instance.name] = instance
    return modules


def bit_name(bit):
    return f"{bit[0]}[{bit[1]}]" if isinstance(bit, tuple) else bit


# CONNECTIVITY
# Drivers and loads of every net bit of one module. Pins of sub-blocks take
# their directions from the sub-block's own module.
class Graph:
    def __init__(self, module, cells, blocks=None):
        self.module = module
        self.loads = {}
        self.drivers = {}
        blocks = blocks or {}
        for name, (direction, msb, lsb) in module.ports.items():
            for bit in module.bits(name):
                if direction == "input":
                    self.drivers.setdefault(bit, []).append(("port", name))
                else:
                    self.loads.setdefault(bit, []).append(("port", name))
        for instance in module.instances.values():
            if instance.master in cells:
                directions = cells[instance.master]
                for pin, bits in instance.pins.items():
                    if pin not in directions:
                        raise NetlistError(f"{instance.name}: {instance.master} has no pin {pin}")
                    table = self.drivers if directions[pin] == "output" else self.loads
                    for bit in bits:
                        table.setdefault(bit, []).append((instance.name, pin))
            elif instance.master in blocks:
                block = blocks[instance.master]
                for pin, bits in instance.pins.items():
                    direction, msb, lsb = block.ports[pin]
                    table = self.drivers if direction == "output" else self.loads
                    indices = block.bits(pin)
                    if len(indices) != len(bits):
                        raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits for a port of {len(indices)}")
                    for bit, index in zip(bits, indices):
                        label = f"{pin}[{index[1]}]" if isinstance(index, tuple) else pin
                        table.setdefault(bit, []).append((instance.name, label))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.loads.setdefault(source, []).append(("assign", target))
                self.drivers.setdefault(target, []).append(("assign", source))

    def driver(self, bit):
        drivers = self.drivers.get(bit, [])
        if len(drivers) != 1:
            return None
        return drivers[0]

    # (kind, name, pin, inversions), kind port, cell, const, open or loop
    def back_through_buffers(self, bit, through_clock_gates=False):
        inversions = 0
        seen = set()
        while bit not in seen:
            seen.add(bit)
            if isinstance(bit, str) and bit.startswith("1'b"):
                return ("const", bit, None, inversions)
            driver = self.driver(bit)
            if driver is None:
                return ("open", bit_name(bit), None, inversions)
            owner, pin = driver
            if owner == "port":
                return ("port", bit_name(bit), None, inversions)
            if owner == "assign":
                bit = pin
                continue
            instance = self.module.instances[owner]
            if BUFFER.match(instance.master):
                bit = instance.pins["A"][0]
            elif INVERTER.match(instance.master):
                bit = instance.pins["A"][0]
                inversions += 1
            elif through_clock_gates and CLOCK_GATE.match(instance.master):
                bit = instance.pins["CLK"][0]
            elif instance.master.startswith(("TIEHI", "TIELO")):
                return ("const", "1'b1" if instance.master.startswith("TIEHI") else "1'b0", None, inversions)
            else:
                return ("cell", owner, pin, inversions)
        return ("loop", bit_name(bit), None, inversions)


# EDITS
def net_text(bit):
    if isinstance(bit, tuple):
        name, index = bit
        return f"{escape(name)}[{index}]"
    if bit.startswith("1'b"):
        return bit
    return escape(bit)


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def reconnect(text, instance, pin, bit):
    span = text[instance.start:instance.end]
    changed, count = re.subn(rf"\.{pin}\((?:[^()]|\\\S+)*\)", lambda match: f".{pin}({net_text(bit)})", span)
    if count != 1:
        raise NetlistError(f"{instance.name}: pin {pin} not found once")
    return text[:instance.start] + changed + text[instance.end:]
