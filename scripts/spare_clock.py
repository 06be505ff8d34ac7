#!/usr/bin/env python3
"""Trace the clock of every spare flop back to a clock port.

Each spare flop's CLK net is followed to its driver, through buffers and
inverters alone, until it reaches a clock input port. A clock gate, any
other cell, a skew buffer of the kit-update ECO, an undriven net, a port
that is not a clock, or a spare flop without a clock net fails. A missing
file or section, a line that cannot be read or a layout with no spare flop
fails too.
"""
import argparse
import collections
import re
import sys

from check_floorplan import Library, read_lef

SPARE_FLOP = re.compile(r"^spare_[a-z]+_\d{2}_flop_\d$")
BUFFER = re.compile(r"^(BUF|INV)")
CLOCK_GATE = re.compile(r"^ICG")
SKEW_BUFFER = re.compile(r"^kit_eco_skew")
CLOCK_PORTS = ("clk_core", "clk_fabric")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
MAX_STAGES = 64


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    entries = [entry.strip() for entry in match.group(2).split(";\n")]
    entries = [entry for entry in entries if entry]
    if len(entries) != int(match.group(1)):
        raise CheckError(f"{path}: {name} declares {match.group(1)} entries and lists {len(entries)}")
    return entries


class Layout:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise CheckError(str(error))
        self.path = path

        # Components
        self.masters = {}
        for entry in section(text, "COMPONENTS", path):
            match = re.match(r"-\s+(\S+)\s+(\S+)(\s|$)", entry)
            if not match:
                raise CheckError(f"{path}: a component that is not understood: {entry[:80]}")
            self.masters[plain(match.group(1))] = match.group(2)

        # Ports
        self.port_nets = {}
        for entry in section(text, "PINS", path):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not match:
                raise CheckError(f"{path}: a pin that is not understood: {entry[:80]}")
            self.port_nets[plain(match.group(1))] = plain(match.group(2))

        # Connectivity
        self.terms = {}
        self.net_of = {}
        for entry in section(text, "NETS", path):
            match = re.match(r"-\s+(\S+)(.*)", entry, re.S)
            if not match:
                raise CheckError(f"{path}: a net that is not understood: {entry[:80]}")
            name = plain(match.group(1))
            head = match.group(2).split("+", 1)[0]
            if PAIR.sub("", head).strip():
                raise CheckError(f"{path}: net {name} has a connection that is not understood: {head.strip()[:80]}")
            terms = [(plain(inst), pin) for inst, pin in PAIR.findall(head)]
            self.terms[name] = terms
            for term in terms:
                self.net_of[term] = name


class Tracer:
    def __init__(self, layout, library, clock_ports):
        self.layout = layout
        self.library = library
        self.clock_ports = clock_ports

    def macro(self, inst):
        master = self.layout.masters[inst]
        if master not in self.library.macros:
            raise CheckError(f"{self.layout.path}: no LEF for {master} (of {inst})")
        return self.library.macros[master]

    def signal_pins(self, inst, direction):
        return [pin.name for pin in self.macro(inst).pins.values()
                if pin.direction == direction and pin.use not in ("POWER", "GROUND")]

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.layout.terms.get(net, [])
                if inst != "PIN" and pin in self.signal_pins(inst, "OUTPUT")]

    # Returns the clock port and the cells from the port to the flop, or
    # raises with the reason the path is refused.
    def trace(self, flop):
        net = self.layout.net_of.get((flop, "CLK"))
        if net is None:
            raise CheckError("CLK is on no net")
        stages = []
        for _ in range(MAX_STAGES):
            ports = [pin for inst, pin in self.layout.terms[net] if inst == "PIN"]
            if ports:
                port = ports[0]
                if port not in self.clock_ports:
                    raise CheckError(f"ends at port {port} (net {net}), not a clock port")
                return port, stages[::-1]
            drivers = self.drivers(net)
            if not drivers:
                raise CheckError(f"net {net} has no driver")
            if len(drivers) > 1:
                raise CheckError(f"net {net} has {len(drivers)} drivers")
            inst, _ = drivers[0]
            master = self.layout.masters[inst]
            if SKEW_BUFFER.match(inst):
                raise CheckError(f"passes {inst} ({master}), a skew buffer of the kit-update ECO")
            if CLOCK_GATE.match(master):
                raise CheckError(f"passes {inst} ({master}), a clock gate")
            if not BUFFER.match(master):
                raise CheckError(f"passes {inst} ({master}), neither a buffer nor an inverter")
            inputs = self.signal_pins(inst, "INPUT")
            if len(inputs) != 1:
                raise CheckError(f"passes {inst} ({master}) with {len(inputs)} inputs")
            stages.append(inst)
            net = self.layout.net_of.get((inst, inputs[0]))
            if net is None:
                raise CheckError(f"{inst} {inputs[0]} is on no net")
        raise CheckError(f"goes on beyond {MAX_STAGES} stages")


def spare_flops(layout, library):
    flops = []
    problems = []
    for inst, master in layout.masters.items():
        if not inst.startswith("spare_"):
            continue
        clocked = master in library.macros and "CLK" in library.macros[master].pins
        if SPARE_FLOP.match(inst) and not clocked:
            problems.append((inst, f"{master} has no CLK pin"))
        elif clocked:
            flops.append(inst)
    return sorted(flops), problems


def check(level, path, library, clock_ports):
    layout = Layout(path)
    tracer = Tracer(layout, library, clock_ports)
    flops, problems = spare_flops(layout, library)
    spares = sum(1 for inst in layout.masters if inst.startswith("spare_"))
    by_port = collections.defaultdict(list)
    for flop in flops:
        try:
            port, stages = tracer.trace(flop)
        except CheckError as error:
            problems.append((flop, str(error)))
            continue
        by_port[port].append((len(stages), flop, stages))

    print(f"{level}: {path}, {spares} spare instances, {len(flops)} spare flops")
    print(f"  {'clock port':12} {'flops':>6} {'stages':>7}  deepest flop and its path")
    for port in sorted(by_port):
        depth, flop, stages = max(by_port[port])
        print(f"  {port:12} {len(by_port[port]):6} {depth:7}  {flop}")
        print(f"    {' > '.join([port] + stages + [flop])}")
    for flop, reason in problems:
        print(f"  {flop}: {reason}")
    traced = sum(len(found) for found in by_port.values())
    if problems:
        print(f"FAIL spare_clock_{level}: {traced} of {traced + len(problems)} spare flops clocked from a clock port"
              " through buffers and inverters alone")
        return False
    if not flops:
        print(f"FAIL spare_clock_{level}: no spare flop in the layout")
        return False
    print(f"PASS spare_clock_{level}: {traced} spare flops clocked from {', '.join(sorted(by_port))}"
          " through buffers and inverters alone")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", default=[], required=True, help="a LEF of the cells and macros")
    parser.add_argument("--clock-port", action="append", default=[],
                        help=f"a clock input port (default {', '.join(CLOCK_PORTS)})")
    parser.add_argument("layouts", nargs="+", metavar="LEVEL=DEF")
    args = parser.parse_args()
    clock_ports = set(args.clock_port or CLOCK_PORTS)
    library = Library()
    try:
        for lef in args.lef:
            read_lef(lef, library)
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"FAIL spare_clock: {error}")
        return 2

    status = 0
    for entry in args.layouts:
        level, separator, path = entry.partition("=")
        try:
            if not separator or not level or not path:
                raise CheckError(f"{entry} is not LEVEL=DEF")
            if not check(level, path, library, clock_ports):
                status = max(status, 1)
        except (CheckError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
            print(f"FAIL spare_clock: {error}")
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
