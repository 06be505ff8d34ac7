#!/usr/bin/env python3
"""Every-cycle power of each SRAM against the per-SRAM budget."""
import argparse
import csv
import gzip
import re
import sys


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def clock_energy_pj(text, cell, clock_pin):
    body = cell_body(text, cell)
    match = re.search(r"pin\s*\(\s*%s\s*\)\s*\{" % re.escape(clock_pin), body)
    if not match:
        raise ValueError(f"no pin {clock_pin} in cell {cell}")
    pin = block_at(body, match.end() - 1)
    energies = {}
    for edge in ("rise_power", "fall_power"):
        found = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", pin)
        if not found:
            raise ValueError(f"no {edge} table on {cell}/{clock_pin}")
        energies[edge] = max(float(value) for value in found.group(1).split(","))
    return energies["rise_power"] + energies["fall_power"]


def leakage_uw(text, cell):
    body = cell_body(text, cell)
    found = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", body)
    if not found:
        raise ValueError(f"no cell_leakage_power on {cell}")
    return float(found.group(1))


def cell_body(text, cell):
    match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not match:
        raise ValueError(f"no cell {cell} in the Liberty file")
    return block_at(text, match.end() - 1)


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
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--limit-mw", type=float, required=True)
    parser.add_argument("--measured", help="TSV with instance, power_mw, duty from the workload")
    args = parser.parse_args()

    text = read_liberty(args.lib)
    energy = clock_energy_pj(text, args.cell, args.clock_pin)
    leakage_mw = leakage_uw(text, args.cell) / 1000.0
    view_mw = energy / args.period_ns + leakage_mw
    print(f"view: {energy:.3f} pJ per access cycle, leakage {leakage_mw:.3f} mW, "
          f"{view_mw:.3f} mW at every-cycle access (estimate, typical-only view)")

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
    sys.exit(main())
