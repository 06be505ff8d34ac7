#!/usr/bin/env python3
"""Every-cycle power of each SRAM against the per-SRAM budget."""
import argparse
import csv
import gzip
import re
import sys
from dataclasses import dataclass

PREFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
SLEW = "input_transition_time"


@dataclass
class Table:
    pin: str
    edge: str
    when: str
    variables: list
    index: list
    values: list


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces in the Liberty file")


def groups(text, kinds):
    """(kind, name, body) of each group of the given kinds directly in text."""
    found = []
    position = 0
    pattern = re.compile(r"\b(%s)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % "|".join(kinds))
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        body = block_at(text, match.end() - 1)
        found.append((match.group(1), match.group(2).strip(), body))
        position = match.end() - 1 + len(body)


def numbers(quoted):
    values = []
    for part in re.findall(r"\"([^\"]*)\"", quoted):
        values.extend(float(value) for value in part.split(",") if value.strip())
    return values


def scale(text, attribute, base):
    found = re.search(r"%s\s*:\s*\"?([0-9.]+)\s*([fpnum]?)%s\"?\s*;" % (attribute, base), text)
    if not found:
        raise ValueError(f"no {attribute} in the Liberty file")
    return float(found.group(1)) * PREFIX[found.group(2)]


def library_units(text):
    found = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*([fpnum]?)f\s*\)", text)
    if not found:
        raise ValueError("no capacitive_load_unit in the Liberty file")
    farads = float(found.group(1)) * PREFIX[found.group(2)]
    volts = scale(text, "voltage_unit", "V")
    return {
        "energy_pj": farads * volts * volts / 1e-12,
        "time_ns": scale(text, "time_unit", "s") / 1e-9,
        "leakage_uw": scale(text, "leakage_power_unit", "W") / 1e-6,
    }


def templates(text):
    found = {"scalar": ([], [])}
    for _, name, body in groups(text, ["power_lut_template"]):
        variables = [value for _, value in sorted(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))]
        index = re.search(r"index_1\s*\(([^)]*)\)", body)
        found[name] = (variables, numbers(index.group(1)) if index else [])
    return found


def cell_body(text, cell):
    for _, name, body in groups(text, ["cell"]):
        if name == cell:
            return body
    raise ValueError(f"no cell {cell} in the Liberty file")


def power_tables(text, cell):
    shapes = templates(text)
    tables = []
    for _, pin, body in groups(cell_body(text, cell)[1:], ["pin", "bus"]):
        for _, _, power in groups(body, ["internal_power"]):
            when = re.search(r"when\s*:\s*\"([^\"]*)\"", power)
            for edge, template, table in groups(power, ["rise_power", "fall_power", "power"]):
                if template not in shapes:
                    raise ValueError(f"{cell}/{pin} {edge}: no template {template}")
                variables, index = shapes[template]
                own_index = re.search(r"index_1\s*\(([^)]*)\)", table)
                if own_index:
                    index = numbers(own_index.group(1))
                values = re.search(r"values\s*\(([^)]*)\)", table)
                if not values:
                    raise ValueError(f"{cell}/{pin} {edge}: no values")
                tables.append(Table(pin, edge, when.group(1) if when else "",
                                    variables, index, numbers(values.group(1))))
    return tables


def clock_tables(tables, cell, clock_pin):
    found = {table.edge: table for table in tables if table.pin == clock_pin}
    if len([table for table in tables if table.pin == clock_pin]) != len(found):
        raise ValueError(f"{cell}/{clock_pin} has conditional power tables, which are not read")
    for edge in ("rise_power", "fall_power"):
        if edge not in found:
            raise ValueError(f"no {edge} table on {cell}/{clock_pin}")
        table = found[edge]
        if table.variables not in ([], [SLEW]):
            raise ValueError(f"{cell}/{clock_pin} {edge} is indexed by {', '.join(table.variables)}")
        if len(table.values) != max(1, len(table.index)):
            raise ValueError(f"{cell}/{clock_pin} {edge}: {len(table.values)} values "
                             f"for {len(table.index)} index points")
    return found["rise_power"], found["fall_power"]


def read_at(table, slew):
    """Linear in the index, and beyond its ends along the end segment."""
    if len(table.index) < 2:
        return table.values[0]
    segment = 0
    while segment < len(table.index) - 2 and slew > table.index[segment + 1]:
        segment += 1
    x0, x1 = table.index[segment], table.index[segment + 1]
    y0, y1 = table.values[segment], table.values[segment + 1]
    return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


def describe(table, units):
    if not table.variables:
        return "scalar"
    if len(table.variables) == 1 and table.index:
        low, high = (value * units["time_ns"] * 1000.0 for value in (table.index[0], table.index[-1]))
        return f"{table.variables[0]} {low:g} to {high:g} ps"
    return ", ".join(table.variables)


def leakage_uw(text, cell):
    body = cell_body(text, cell)
    found = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", body)
    if not found:
        raise ValueError(f"no cell_leakage_power on {cell}")
    return float(found.group(1))


def read_duties(path):
    duties = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            duties[row["instance"]] = (float(row["power_mw"]), float(row["duty"]))
    if not duties:
        raise ValueError(f"{path} lists no SRAM")
    return duties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--cell", default="fakeram_256x64")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--clock-slew-ns", type=float, required=True,
                        help="slew at the SRAM clock pin at which the clock tables are read")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--limit-mw", type=float, required=True)
    parser.add_argument("--measured", help="TSV with instance, power_mw, duty from the workload")
    args = parser.parse_args()

    text = read_liberty(args.lib)
    units = library_units(text)
    tables = power_tables(text, args.cell)
    rise, fall = clock_tables(tables, args.cell, args.clock_pin)
    slew = args.clock_slew_ns / units["time_ns"]
    slew_ps = args.clock_slew_ns * 1000.0

    # TABLES OF THE VIEW
    for table in tables:
        energies = [value * units["energy_pj"] for value in table.values]
        spread = f"{min(energies):.3f} pJ" if min(energies) == max(energies) \
            else f"{min(energies):.3f} to {max(energies):.3f} pJ"
        condition = f" when {table.when}" if table.when else ""
        if table is rise or table is fall:
            use = f"read {read_at(table, slew) * units['energy_pj']:.3f} pJ at {slew_ps:g} ps"
        else:
            use = "per transition of the pin, outside the figure"
        print(f"table {table.pin} {table.edge}{condition}: {describe(table, units)}, {spread}, {use}")
    loaded = sorted({table.pin for table in tables if "total_output_net_capacitance" in table.variables})
    print("load: " + (f"power tables indexed by output load on {', '.join(loaded)}" if loaded
                      else "no power table of the view is indexed by output load"))

    # EVERY-CYCLE FIGURE
    energy = (read_at(rise, slew) + read_at(fall, slew)) * units["energy_pj"]
    leakage_mw = leakage_uw(text, args.cell) * units["leakage_uw"] / 1000.0
    view_mw = energy / args.period_ns + leakage_mw
    print(f"leakage: cell_leakage_power {leakage_mw * 1000.0:.1f} uW, scalar")
    print(f"view: {energy:.3f} pJ per access cycle, leakage {leakage_mw:.3f} mW, "
          f"{view_mw:.3f} mW at every-cycle access (estimate, typical-only view)")

    clock_mw = energy / args.period_ns
    ends = [sum(table.values[end] for table in (rise, fall)) * units["energy_pj"] for end in (0, -1)]
    print(f"set by: {args.clock_pin} rise_power and fall_power, {clock_mw:.3f} mW of {view_mw:.3f} mW "
          f"({100.0 * clock_mw / view_mw:.0f}%) at {slew_ps:g} ps; across the index the clock energy "
          f"goes from {ends[0]:.3f} to {ends[-1]:.3f} pJ per cycle "
          f"({(ends[-1] - ends[0]) / args.period_ns:+.3f} mW)")

    failed = 0
    if args.measured:
        for instance, (power_mw, duty) in sorted(read_duties(args.measured).items()):
            if duty <= 0.0:
                print(f"FAIL {instance}: access duty {duty} cannot be scaled")
                failed += 1
                continue
            every_cycle = (power_mw - leakage_mw) / duty + leakage_mw
            verdict = "PASS" if every_cycle <= args.limit_mw else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} {instance}: {power_mw:.3f} mW at duty {duty:.3f}, "
                  f"{every_cycle:.3f} mW every cycle, limit {args.limit_mw} mW")
    else:
        verdict = "PASS" if view_mw <= args.limit_mw else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} every SRAM: {view_mw:.3f} mW every cycle from the view, limit {args.limit_mw} mW")

    print(f"FIGURE sram_every_cycle_mw {view_mw:.3f}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
