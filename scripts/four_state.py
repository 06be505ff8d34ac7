#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

from gate_netlist import PHYSICAL, ROOT, Graph, NetlistError, parse_netlist, reconnect, write_cell_models
from scan_flush import SLICE

TILE = "hma_tile"
OUTPUTS = ("mesh_tx_valid", "mesh_rx_credit", "ahb_hreadyout", "ahb_hresp", "irq")
OUTPUT = re.compile(r"^RESETX output=(\w+) samples=(\d+) unknown=(\d+) first_unknown=([-\d.]+) known_from=([-\d.]+)$")
READ = re.compile(r"^RESETX read offset=([0-9a-f]+) data=(\S+) unknown=(\d) expected=(\S+) mask=(\S+)$")
DONE = re.compile(r"^RESETX done reset_cycles=(\d+) released=([\d.]+) outputs=(\d+) failed=(\d+) reads=(\d+) "
                  r"read_failures=(\d+)$")


def path_text(path):
    return os.path.abspath(path) if str(path).startswith(str(ROOT)) else str(path)


# The flop that drives the output takes its own output as data, so it never
# loads its reset value and keeps the X it starts with.
def cut_reset(text, module, graph, output):
    kind, name, pin, _ = graph.back_through_buffers(output)
    if kind != "cell" or pin != "QN":
        raise NetlistError(f"{output} is not driven by a flop through buffers ({kind} {name})")
    flop = module.instances[name]
    return reconnect(text, flop, "D", flop.pins["QN"][0]), f"D of {name}, which drives {output}, joined to its own QN"


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("record.json", "files.f", "sim.log", "sim.exit", "report.md", "verdict"):
        (out / name).unlink(missing_ok=True)
    cells = write_cell_models(out / "cells.v")
    record = {"mode": args.mode, "reset_cycles": args.reset_cycles}
    files = [str(out / "cells.v"), path_text(ROOT / "tb/models/fakeram_256x64.sv")]

    if args.mode == "rtl":
        design = json.loads((ROOT / args.design).read_text())
        files += [path_text(ROOT / name) for name in design["files"]]
        record["sources"] = design["files"]
    else:
        for path in (args.netlist, args.slice_netlist):
            if not Path(path).exists():
                raise NetlistError(f"{path} is missing")
        record["netlists"] = [args.netlist, args.slice_netlist]
        slice_modules, slice_text = parse_netlist(args.slice_netlist)
        tile_modules, tile_text = parse_netlist(args.netlist)
        if SLICE not in slice_modules or TILE not in tile_modules:
            raise NetlistError("the netlists do not define hma_slice and hma_tile")
        if args.cut_reset:
            tile = tile_modules[TILE]
            graph = Graph(tile, cells, {SLICE: slice_modules[SLICE]})
            tile_text, description = cut_reset(tile_text, tile, graph, args.cut_reset)
            record["damage"] = description
        for name, text in ((SLICE, slice_text), (TILE, tile_text)):
            (out / f"{name}.v").write_text(PHYSICAL.sub("", text))
            files.append(str(out / f"{name}.v"))

    files.append(path_text(ROOT / "tb/scan/reset_x_tb.sv"))
    files.append(f"+reset_cycles={args.reset_cycles}")
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "record.json").write_text(json.dumps(record, indent=1))
    if "damage" in record:
        print(f"four-state: damaged copy: {record['damage']}")
    return 0


def verdict(args):
    out = Path(args.out)
    record = json.loads((out / "record.json").read_text())
    subject = "RTL" if record["mode"] == "rtl" else "netlist"
    reasons = []
    outputs = {}
    reads = []
    done = None
    code = (out / "sim.exit").read_text().strip() if (out / "sim.exit").exists() else None
    if code is None or not (out / "sim.log").exists():
        reasons.append("the simulation did not run (no log or exit code)")
    elif code == "124":
        reasons.append("the simulation timed out")
    elif code not in ("0", "1"):
        reasons.append(f"the simulation ended with exit code {code}")
    log = (out / "sim.log").read_text(errors="replace").splitlines() if (out / "sim.log").exists() else []
    for line in log:
        line = line.strip()
        if not line.startswith("RESETX "):
            continue
        if match := OUTPUT.match(line):
            name, *values = match.groups()
            outputs[name] = dict(zip(("samples", "unknown", "first_unknown", "known_from"), map(float, values)))
        elif match := READ.match(line):
            reads.append(match.groups())
        elif match := DONE.match(line):
            done = [float(value) for value in match.groups()]
        else:
            reasons.append(f"unparsed bench line: {line}")
    if done is None:
        reasons.append("the bench did not finish (no closing line)")
    elif done[0] != record["reset_cycles"]:
        reasons.append(f"the bench held reset {done[0]} cycles, not {record['reset_cycles']}")
    missing = [name for name in OUTPUTS if name not in outputs or outputs[name]["samples"] == 0]
    if missing:
        reasons.append(f"no samples of {', '.join(missing)}")
    unknown = [name for name in OUTPUTS if outputs.get(name, {}).get("unknown")]
    unknown_reads = [read for read in reads if re.search(r"[xXzZ]", read[1])]
    bad_reads = [read for read in reads if read in unknown_reads or
                 (int(read[1], 16) ^ int(read[3], 16)) & int(read[4], 16)]
    if code == "0" and (unknown or bad_reads):
        reasons.append("failures reported, yet the simulation passed")

    lines = [f"# Four-state reset of the tile {subject}", ""]
    if subject == "RTL":
        lines.append("Sources: the tile's RTL file list, with the SRAM model and the clock gate cell's model.")
    else:
        lines.append(f"Netlists: {', '.join(f'`{path}`' for path in record['netlists'])}, with the cell models "
                     "of the kit and no timing.")
    lines.append(f"Both resets were held for {record['reset_cycles']} fabric cycles from an all-X start, then "
                 "released, followed by 64 idle core cycles and register reads.")
    if "damage" in record:
        lines.append(f"Damaged copy: {record['damage']}.")
    if done:
        lines.append(f"The resets were released at {done[1]:.1f} ns.")
    lines += ["", "| output | samples after release | X or Z | first X or Z (ns) | known from (ns) |",
              "|---|---|---|---|---|"]
    for name in OUTPUTS:
        result = outputs.get(name)
        if result is None:
            lines.append(f"| {name} | - | - | | |")
            continue
        known = f"{result['known_from']:.1f}" if result["known_from"] >= 0 else "never"
        first = f"{result['first_unknown']:.1f}" if result["unknown"] else ""
        lines.append(f"| {name} | {result['samples']:.0f} | {result['unknown']:.0f} | {first} | {known} |")
    lines += ["", "| offset | read | expected | mask |", "|---|---|---|---|"]
    lines += [f"| 0x{offset} | {data} | {expected} | {mask} |" for offset, data, _, expected, mask in reads]
    if reasons:
        lines += ["", "The run could not be judged:", ""] + [f"- {reason}" for reason in reasons]

    passed = not reasons and not unknown and not bad_reads and len(reads) > 0
    summary = (f"{'PASS' if passed else 'FAIL'} four-state reset {subject}: "
               f"{len(OUTPUTS) - len(unknown)} of {len(OUTPUTS)} control outputs known after reset"
               f"{' (X on ' + ', '.join(unknown) + ')' if unknown else ''}, "
               f"{len(reads) - len(bad_reads)} of {len(reads)} register reads clean")
    if reasons:
        summary += f", not judged: {reasons[0]}"
    exit_code = 0 if passed else 1
    if args.expect_fail:
        caught = not reasons and bool(unknown)
        summary = f"{'PASS' if caught else 'FAIL'} damaged run caught: {summary}"
        exit_code = 0 if caught else 1
    lines += ["", summary, ""]
    (out / "report.md").write_text("\n".join(lines))
    (out / "verdict").write_text(summary + "\n")
    print(summary)
    for reason in reasons:
        print(f"  {reason}")
    return exit_code


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--mode", required=True, choices=("netlist", "rtl"))
    setup.add_argument("--netlist")
    setup.add_argument("--design", default=f"designs/{TILE}.json", help="the design whose RTL the rtl mode reads")
    setup.add_argument("--slice-netlist")
    setup.add_argument("--out", required=True)
    setup.add_argument("--reset-cycles", type=int, default=8)
    setup.add_argument("--cut-reset", metavar="OUTPUT", help="the flop that drives OUTPUT keeps no reset, in a copy")
    judge = commands.add_parser("verdict")
    judge.add_argument("--out", required=True)
    judge.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else verdict(args)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        summary = f"FAIL four-state reset: {error}"
        out = Path(args.out)
        if out.is_dir():
            (out / "report.md").write_text(summary + "\n")
            (out / "verdict").write_text(summary + "\n")
        print(summary)
        return 1


if __name__ == "__main__":
    sys.exit(main())
