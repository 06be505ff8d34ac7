#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

from flat_timing import ROOT, CheckError, Verdicts, level_inputs, read_pending, rel

SLVT_LIMIT = 32.0                 # percent of the standard-cell instances of a level
LEVELS = {"hma_tile": "build/signoff/hma_tile", "hma_slice": "build/signoff/hma_slice"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BLOCKS = {"hma_tile": {"hma_slice"}, "hma_slice": {"fakeram_256x64"}}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


def cell_areas():
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the kit's Liberty can't be found")
    folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    files = [path for flavour in FLAVOURS.values() for path in sorted(folder.glob(f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*"))]
    if not files:
        raise CheckError(f"no typical Liberty in {folder}")
    areas = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?\barea\s*:\s*([\d.]+)', text):
            areas.setdefault(match.group(1), float(match.group(2)))
    return areas


def netlist_cells(path):
    """Cell name of every instance of the netlist's one module."""
    if not path.exists():
        raise CheckError(f"{rel(path)} is missing")
    text = path.read_text()
    modules = []
    cells = []
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "endmodule" and not statement:
            continue
        if token != ";":
            statement.append(token)
            continue
        head = statement[0] if statement else ""
        if head == "module":
            modules.append(statement[1])
        elif head in DECLARATIONS:
            pass
        elif len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
            cells.append(head)
        else:
            raise CheckError(f"{rel(path)}: a statement that is not understood: {' '.join(statement[:12])}")
        statement = []
    if statement:
        raise CheckError(f"{rel(path)} ends inside a statement: {' '.join(statement[:12])}")
    if len(modules) != 1:
        raise CheckError(f"{rel(path)} holds {len(modules)} modules; only a flat netlist is counted")
    return modules[0], cells


def share(level, path, areas, verdicts, limit):
    module, cells = netlist_cells(path)
    if module != level:
        raise CheckError(f"{rel(path)} holds module {module}, not {level}")
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    area = {flavour: 0.0 for flavour in FLAVOURS.values()}
    excluded = 0
    blocks = {}
    for cell in cells:
        if PHYSICAL_ONLY.match(cell):
            excluded += 1
            continue
        match = STANDARD_CELL.match(cell)
        if not match:
            if cell not in BLOCKS[level]:
                raise CheckError(f"{rel(path)}: {cell} is neither a standard cell nor a known block")
            blocks[cell] = blocks.get(cell, 0) + 1
            continue
        if cell not in areas:
            raise CheckError(f"{cell} has no area in the kit's Liberty")
        flavour = FLAVOURS[match.group(1)]
        counts[flavour] += 1
        area[flavour] += areas[cell]
    total = sum(counts.values())
    total_area = sum(area.values())
    if not total:
        raise CheckError(f"{rel(path)} has no standard cell")
    by_instances = 100.0 * counts["SLVT"] / total
    by_area = 100.0 * area["SLVT"] / total_area
    print(f"{level}: {rel(path)}")
    print(f"  {'Vt':6} {'instances':>10} {'share':>7} {'area (um2)':>11} {'share':>7}")
    for flavour in FLAVOURS.values():
        print(f"  {flavour:6} {counts[flavour]:10} {100.0 * counts[flavour] / total:6.1f}% "
              f"{area[flavour]:11.1f} {100.0 * area[flavour] / total_area:6.1f}%")
    print(f"  {'all':6} {total:10} {'':7} {total_area:11.1f}")
    print(f"  left out: {excluded} filler and tap cells, " + ", ".join(f"{count} {cell}" for cell, count in sorted(blocks.items())))
    verdicts.item(f"slvt_share_{level}", by_instances <= limit,
                  f"{by_instances:.1f}% of {total} standard-cell instances are SLVT ({by_area:.1f}% of their area), "
                  f"limit {limit:g}% of instances")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="*", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    given = dict(entry.split("=", 1) for entry in args.netlist)
    unknown = set(given) - set(LEVELS)
    if unknown:
        parser.error(f"unknown levels {', '.join(sorted(unknown))}")
    pending = None if args.pending in ("", "none") else ROOT / args.pending
    verdicts = Verdicts("SLVT share", read_pending(pending))
    try:
        areas = cell_areas()
        for level, run in LEVELS.items():
            if given and level not in given:
                continue
            path = ROOT / given[level] if level in given else level_inputs(level, run, None, None)["netlist"]
            try:
                share(level, path, areas, verdicts, args.limit)
            except CheckError as error:
                verdicts.fault(f"slvt_share_{level}", str(error))
    except CheckError as error:
        verdicts.fault("slvt_share", str(error))
    return verdicts.close()


if __name__ == "__main__":
    sys.exit(main())
