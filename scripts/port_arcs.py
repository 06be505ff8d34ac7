#!/usr/bin/env python3
"""Port arcs of the tile's Liberty beside flat timing of the same ports."""
import argparse
import bisect
import csv
import re
import sys

PERIOD = 714.0
BUDGET = 290.0
SETUP_UNCERTAINTY = 21.0
HOLD_UNCERTAINTY = 8.0


def read_liberty(path):
    templates = {}
    arcs = {}
    template = None
    pin = None
    timing = None
    table = None
    values = ""
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            match = re.match(r'lu_table_template\((\w+)\)', text)
            if match:
                template = templates.setdefault(match.group(1), {})
                continue
            if template is not None:
                match = re.match(r'(variable_\d|index_\d)\s*(?::\s*(\w+)|\("([^"]*)"\))', text)
                if match:
                    key = match.group(1)
                    template[key] = match.group(2) if key.startswith("variable") else [float(v) for v in match.group(3).split(",")]
                elif text == "}":
                    template = None
                continue
            match = re.match(r'pin\("?([^")]+)"?\)', text)
            if match:
                pin = match.group(1)
                continue
            if text.startswith("timing()"):
                timing = {"tables": {}}
                arcs.setdefault(pin, []).append(timing)
                continue
            if timing is None:
                continue
            match = re.match(r'(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]*)"?\s*;', text)
            if match:
                timing[match.group(1)] = match.group(2)
                continue
            match = re.match(r'(\w+)\((\w+)\)\s*{', text)
            if match:
                table = (match.group(1), match.group(2))
                values = ""
                continue
            if table is not None:
                values += text
                if text.endswith(");"):
                    rows = re.findall(r'"([^"]*)"', values)
                    timing["tables"][table[0]] = (table[1], [[float(v) for v in row.split(",")] for row in rows])
                    table = None
    return templates, arcs


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, at + 1, (value - axis[at]) / (axis[at + 1] - axis[at])


def lookup(templates, table, variables):
    name, rows = table
    template = templates[name]
    first = template.get("index_1", [0.0])
    second = template.get("index_2", [0.0])
    x = variables[template.get("variable_1")]
    if len(rows) == 1:
        row = rows[0]
        i, j, f = interpolate(first, x)
        return row[i] + f * (row[j] - row[i])
    y = variables[template.get("variable_2")]
    i, j, f = interpolate(first, x)
    k, m, g = interpolate(second, y)
    low = rows[i][k] + g * (rows[i][m] - rows[i][k])
    high = rows[j][k] + g * (rows[j][m] - rows[j][k])
    return low + f * (high - low)


def liberty_value(templates, arcs, port, check, clock_slew, port_slew, load):
    variables = {
        "related_pin_transition": clock_slew,
        "constrained_pin_transition": port_slew,
        "input_net_transition": clock_slew,
        "total_output_net_capacitance": load,
    }
    kinds = {"setup": ("setup_rising", None), "hold": ("hold_rising", None)}
    found = []
    for timing in arcs.get(port, []):
        if timing.get("related_pin") != "clk_core":
            continue
        kind = timing.get("timing_type")
        early = "sdf_cond" in timing
        if check in kinds and kind == kinds[check][0]:
            names = ("rise_constraint", "fall_constraint")
        elif check == "setup" and kind == "rising_edge" and not early:
            names = ("cell_rise", "cell_fall")
        elif check == "hold" and kind == "rising_edge" and early:
            names = ("cell_rise", "cell_fall")
        else:
            continue
        found += [lookup(templates, timing["tables"][name], variables) for name in names if name in timing["tables"]]
    if not found:
        raise SystemExit(f"no {check} arc of {port} to clk_core in the view")
    if check == "hold" and any(t.get("timing_type") == "rising_edge" for t in arcs[port]):
        return min(found)
    return max(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", action="append", required=True, help="CORNER=LIBERTY")
    parser.add_argument("--flat", action="append", required=True, help="TSV from scripts/port_arcs.tcl")
    parser.add_argument("--load", type=float, default=3.0, help="mesh output load, fF")
    options = parser.parse_args()

    views = {}
    for item in options.view:
        corner, path = item.split("=", 1)
        views[corner] = read_liberty(path)

    rows = []
    for path in options.flat:
        with open(path) as handle:
            rows += list(csv.DictReader(handle, delimiter="\t"))
    clock_slews = {row["corner"]: float(row["port_slew"]) for row in rows if row["check"] == "clock_slew"}

    print("corner\tport\tarc\tview_ps\tflat_ps\tflat_minus_view\treference_latency\tpessimism\tresidual")
    for row in rows:
        if row["check"] == "clock_slew":
            continue
        corner = row["corner"]
        templates, arcs = views[corner]
        port = row["port"]
        output = port in ("mesh_rx_credit", "mesh_tx_valid") or port.startswith("mesh_tx_flit")
        slack = float(row["slack"])
        slew = float(row["port_slew"] or 0)
        if row["check"] == "setup":
            flat = PERIOD - SETUP_UNCERTAINTY - BUDGET - slack
            reference = float(row["capture_clock"] if output else row["launch_clock"])
            arc = "clock_to_output_max" if output else "setup"
            sign = 1 if not output else -1
        else:
            flat = slack + HOLD_UNCERTAINTY if output else -slack - HOLD_UNCERTAINTY
            reference = float(row["capture_clock"] if output else row["launch_clock"])
            arc = "clock_to_output_min" if output else "hold"
            sign = -1
        credit = float(row["pessimism"] or 0)
        view = liberty_value(templates, arcs, port, row["check"], clock_slews[corner], slew, options.load)
        # The view counts from the clock port, flat timing from the reference
        # register, with the pessimism credit of the clock path they share.
        if output:
            credit = credit if row["check"] == "setup" else -credit
        residual = flat - (view + sign * reference) + credit
        print(f"{corner}\t{port}\t{arc}\t{view:.1f}\t{flat:.1f}\t{flat - view:.1f}\t{reference:.1f}\t{credit:.1f}\t{residual:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
