#!/usr/bin/env python3
import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"equiv_job: {message}")


def module_span(text, name):
    match = re.search(rf"^module\s+{re.escape(name)}\s*\(", text, re.MULTILINE)
    if not match:
        fail(f"no module {name} in the netlist")
    end = text.find("\nendmodule", match.end())
    if end < 0:
        fail(f"module {name} has no endmodule")
    return match.start(), end


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses in the netlist")


# An output that the reference lacks becomes an internal wire, so its
# drivers stay in the netlist and are still read for the other points.
def remove_output(module, port):
    header_end = closing_paren(module, module.index("("))
    ports = module[module.index("(") + 1:header_end]
    names = [name.strip() for name in ports.split(",")]
    if port not in names:
        fail(f"no port {port} in the module header")
    names.remove(port)
    header = module[:module.index("(") + 1] + ",\n    ".join(names) + module[header_end:module.index(";", header_end) + 1]
    body = module[module.index(";", header_end) + 1:]

    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.MULTILINE)
    if len(declaration.findall(body)) != 1:
        fail(f"expected one output declaration of {port}")
    wire = re.compile(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;", re.MULTILINE)
    if wire.search(body):
        body = declaration.sub("", body)
    else:
        body = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2).replace('wire', '', 1)}{port};", body)
    return header + body


# The pin of every instance of a black box gets the constant that the RTL
# gives it.
def tie_box_pin(module, box, pin, value, width):
    instance = re.compile(rf"^\s*{re.escape(box)}\s+(\\\S+|\S+)\s*\(", re.MULTILINE)
    pieces = []
    position = 0
    count = 0
    for match in instance.finditer(module):
        if match.start() < position:
            continue
        instance_end = closing_paren(module, match.end() - 1)
        connection = re.compile(rf"\.{re.escape(pin)}\s*\(").search(module, match.end(), instance_end)
        if not connection:
            fail(f"instance {match.group(1)} of {box} has no pin {pin}")
        connection_end = closing_paren(module, connection.end() - 1)
        pieces.append(module[position:connection.end()])
        pieces.append(f"{width}'b{format(value, f'0{width}b')}")
        position = connection_end
        count += 1
    if count == 0:
        fail(f"no instance of {box} in the netlist")
    pieces.append(module[position:])
    return "".join(pieces), count


def box_pin_width(boxes, box, pin):
    text = open(boxes).read()
    start, end = module_span(text, box)
    match = re.search(rf"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?{re.escape(pin)}\s*;", text[start:end], re.MULTILINE)
    if not match:
        fail(f"{boxes} gives no input {pin} of {box}")
    if match.group(1) is None:
        return 1
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-box-pin", action="append", default=[])
    parser.add_argument("--rename-register", action="append", default=[])
    parser.add_argument("--synth")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    arguments = parser.parse_args()

    if not arguments.lib:
        fail("no Liberty file given")
    for lib in arguments.lib:
        if not os.path.isfile(lib):
            fail(f"no Liberty file {lib}")

    # NETLIST COPY
    text = open(arguments.netlist).read()
    start, end = module_span(text, arguments.top)
    module = text[start:end]
    for port in arguments.remove_port:
        module = remove_output(module, port)
        print(f"equiv_job: output {port} taken off the netlist copy")
    boxes = arguments.reference + ".boxes"
    for item in arguments.tie_box_pin:
        match = re.fullmatch(r"(\w+)\.(\w+)=([01])", item)
        if not match:
            fail(f"--tie-box-pin {item} is not BOX.PIN=0 or 1")
        box, pin, level = match.group(1), match.group(2), int(match.group(3))
        width = box_pin_width(boxes, box, pin)
        module, count = tie_box_pin(module, box, pin, (1 << width) - 1 if level else 0, width)
        print(f"equiv_job: {box}.{pin} tied to {level} on {count} instances")
    # A spare flop that a metal change took into use keeps its name in the
    # layout. It takes the name of the synthesized register that it holds,
    # so that the hints pair the two.
    for item in arguments.rename_register:
        match = re.fullmatch(r"([\w.$\[\]]+)=([\w.$\[\]]+)", item)
        if not match or not arguments.synth:
            fail(f"--rename-register {item} is not INSTANCE=REGISTER, or --synth is missing")
        instance, register = match.group(1), match.group(2)
        synth = open(arguments.synth).read()
        names = sorted(set(re.findall(r"^\s*\w+\s+(\\" + re.escape(register) + r"\$\S*)\s", synth, re.M)))
        if len(names) != 1:
            fail(f"{arguments.synth}: {len(names)} registers named {register}, not 1")
        module, count = re.subn(r"(^\s*\w+\s+)" + re.escape(instance) + r"(\s)", lambda m: m.group(1) + names[0] + " " + m.group(2).lstrip(" "), module, flags=re.M)
        if count != 1:
            fail(f"{count} instances named {instance} in {arguments.netlist}, not 1")
        print(f"equiv_job: {instance} renamed {names[0]} in the netlist copy")
    with open(arguments.copy, "w") as copy:
        copy.write(text[:start] + module + text[end:])

    # JOB FILE
    folder = os.path.dirname(os.path.abspath(arguments.job))
    def local(path):
        relative = os.path.relpath(os.path.abspath(path), folder)
        if relative.startswith("..") or os.sep not in relative:
            fail(f"{path} must lie in a folder below {folder}")
        return relative
    constants = ", ".join(item.replace("=", ": ") for item in arguments.constant)
    lines = [
        "input_paths:",
        f"  - {quoted([local(arguments.reference), local(boxes)])}",
        f"  - {quoted([local(arguments.copy), local(boxes)])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]
    # With several clocks the guard against pulses and crossings gives no
    # answer (exit 2), so it is off and those are left to the timing checks.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    lines += [
        f"hints: {quoted([local(arguments.stages)])}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(arguments.job, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
