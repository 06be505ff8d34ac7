#!/usr/bin/env python3
"""Cut the logic of new registers and outputs out of a synthesized netlist.

The cone of each new register's data input, of each changed register's data
input and of each named output port or output bit is followed back through combinational cells to input ports and to registers
that the layout already has. The cells met on the way are written as a patch
for the layout's ECO, one line each, with every pin's connection named as a
new net, an input port, the output of an existing register, or the output
port that it drives. A changed register keeps its cell in the layout, and its
line names the net that its data input takes. The patch is checked against the netlist that it came
from: a cone that reaches a register which is neither new nor present is an
error.
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import NetlistError, parse_netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def bit_name(bit):
    if isinstance(bit, tuple):
        return f"{bit[0]}[{bit[1]}]"
    return bit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", action="append", default=[], help="pattern of a new register's instance name")
    parser.add_argument("--changed", action="append", default=[],
                        help="pattern of a register that the layout holds and whose data input is new")
    parser.add_argument("--output", action="append", default=[], help="output port or bit whose logic is new")
    parser.add_argument("--present", required=True, help="file of the layout's instance names, one a line")
    parser.add_argument("--alias", action="append", default=[],
                        help="INSTANCE=REGISTER: a layout instance, such as a spare flop, that holds the named register")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modules, _ = parse_netlist(args.netlist)
    except (NetlistError, OSError) as error:
        sys.exit(f"eco_patch: {args.netlist}: {error}")
    if args.top not in modules:
        sys.exit(f"eco_patch: no module {args.top} in {args.netlist}")
    module = modules[args.top]
    present = set(Path(args.present).read_text().split())
    if not present:
        sys.exit(f"eco_patch: {args.present} names no instance")
    aliased = {}
    for item in args.alias:
        instance, _, register = item.partition("=")
        if not instance or not register or instance not in present:
            sys.exit(f"eco_patch: alias {item} is not INSTANCE=REGISTER with an instance of the layout")
        aliased[register] = instance

    def layout_name(name):
        return aliased.get(name.split("$")[0], name) if name not in present else name

    # NET DRIVERS
    drivers = {}
    for instance in module.instances.values():
        for pin, bits in instance.pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    drivers[bit_name(bit)] = (instance, pin)
    aliases = {}
    for left, right in module.assigns:
        for target, source in zip(left, right):
            aliases[bit_name(target)] = bit_name(source)
    inputs = {name for name, (direction, _, _) in module.ports.items() if direction == "input"}

    def port_of(net):
        base = net.split("[")[0]
        return base if base in inputs else None

    def matching(patterns):
        return [instance for instance in module.instances.values()
                if REGISTER.match(instance.master) and any(fnmatch.fnmatchcase(instance.name, pattern) for pattern in patterns)]

    new_registers = matching(args.register)
    if args.register and len(new_registers) == 0:
        sys.exit("eco_patch: no register matches " + " ".join(args.register))
    changed_registers = matching(args.changed)
    for pattern in args.changed:
        if not matching([pattern]):
            sys.exit(f"eco_patch: no register matches {pattern}")
    for instance in changed_registers:
        if instance.name not in present:
            sys.exit(f"eco_patch: changed register {instance.name} is not in the layout")
    for instance in new_registers:
        if instance.name in present:
            sys.exit(f"eco_patch: {instance.name} is already in the layout")
    new_names = {instance.name for instance in new_registers}

    # CONES
    cells = {}
    pending = []
    for instance in new_registers:
        cells[instance.name] = instance
        pending += [bit_name(bit) for pin, bits in instance.pins.items() if pin not in OUTPUT_PINS and pin != "CLK" for bit in bits]
    roots = {}
    changed_inputs = {}
    for instance in changed_registers:
        data = [bit_name(bit) for bit in instance.pins.get("D", [])]
        if len(data) != 1:
            sys.exit(f"eco_patch: changed register {instance.name} has no single data input")
        changed_inputs[instance.name] = data[0]
        pending.append(data[0])
    for port in args.output:
        base = port.split("[")[0]
        if base not in module.ports or module.ports[base][0] != "output":
            sys.exit(f"eco_patch: {port} is not an output of {args.top}")
        net = aliases.get(port, port)
        roots[net] = port
        pending.append(net)

    leaves = {}
    while pending:
        net = pending.pop()
        net = aliases.get(net, net)
        if net.startswith("1'b") or net in leaves:
            continue
        port = port_of(net)
        if port is not None:
            leaves[net] = f"port:{net}"
            continue
        if net not in drivers:
            sys.exit(f"eco_patch: net {net} has no driver")
        instance, pin = drivers[net]
        if instance.name in cells:
            continue
        if REGISTER.match(instance.master) and instance.name not in new_names:
            if layout_name(instance.name) not in present:
                sys.exit(f"eco_patch: the cone reaches register {instance.name}, which the layout lacks")
            leaves[net] = f"register:{layout_name(instance.name)}:{pin}"
            continue
        cells[instance.name] = instance
        for input_pin, bits in instance.pins.items():
            if input_pin not in OUTPUT_PINS:
                pending += [bit_name(bit) for bit in bits]

    # PATCH
    def connection(net, is_output):
        if net.startswith("1'b"):
            sys.exit(f"eco_patch: a constant {net} on a patch cell; tie cells are not handled")
        if net in roots and is_output:
            return f"output:{roots[net]}"
        if net in leaves:
            return leaves[net]
        if net in roots:
            return f"output:{roots[net]}"
        return f"net:{net}"

    lines = []
    for name in sorted(changed_inputs):
        net = aliases.get(changed_inputs[name], changed_inputs[name])
        if net.startswith("1'b"):
            sys.exit(f"eco_patch: changed register {name} takes a constant; tie cells are not handled")
        lines.append("\t".join(["rewire", name, module.instances[name].master, f"D={connection(net, False)}"]))
    for name in sorted(cells):
        instance = cells[name]
        kind = "register" if name in new_names else "cell"
        pins = []
        for pin, bits in sorted(instance.pins.items()):
            if len(bits) != 1:
                sys.exit(f"eco_patch: {name}.{pin} holds {len(bits)} bits")
            net = bit_name(bits[0])
            if kind == "register" and pin == "CLK":
                pins.append(f"{pin}=clock")
            else:
                pins.append(f"{pin}={connection(net, pin in OUTPUT_PINS)}")
        lines.append("\t".join([kind, name, instance.master] + pins))
    driven = {line.split("\t")[1] for line in lines if any(field.startswith(tuple(f"{pin}=output:" for pin in OUTPUT_PINS)) for field in line.split("\t")[3:])}
    if len(driven) != len(roots):
        sys.exit(f"eco_patch: {len(roots)} output ports, but {len(driven)} patch cells drive them")
    Path(args.out).write_text("\n".join(lines) + "\n")
    registers = sum(1 for line in lines if line.startswith("register"))
    rewired = sum(1 for line in lines if line.startswith("rewire"))
    print(f"eco_patch: {len(lines) - rewired} cells ({registers} registers) and {rewired} changed registers, "
          f"{len(leaves)} inputs from the layout, written to {args.out}")
    for net, leaf in sorted(leaves.items()):
        print(f"  input {leaf}")


if __name__ == "__main__":
    main()
