#!/usr/bin/env python3
"""Table the spare cells that a layout gained, and hold its other cells still.

Two DEFs of one level, before and after the spares, are compared. Every
instance before, fill left out, keeps its master, place and orientation,
and no spare is SLVT or banned. The slice's utilization on the frozen
basis is held to the floorplan's target. A missing file or section, or a
line that cannot be read, fails.
"""
import argparse
import collections
import re
import sys
from pathlib import Path

from banned_cells import CheckError as BannedError
from banned_cells import read_banned
from check_floorplan import (SLICE_UTILIZATION, Component, Design, Library, Tally, check_utilization, read_lef,
                             row_box)

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)$",
                       re.S)
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;\s*$")
SPARE = re.compile(r"^spare_([a-z]+)_(\d{2})_([a-z0-9_]+)$")
KINDS = ("nand2_0", "nand2_1", "nor2_0", "nor2_1", "inv_0", "inv_1", "buf", "ao21", "oa21", "xor2",
         "flop_0", "flop_1", "tielo")
REGIONS = {"hma_slice": ("bank", "conv", "spread"), "hma_tile": ("regs", "sched", "spread")}
FAMILY = {"nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "buf": "BUF", "ao21": "AO21", "oa21": "OA21",
          "xor2": "XOR2", "flop": "SDFH", "tielo": "TIELO"}


class InputError(Exception):
    pass


# DEF
def read_layout(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(str(error))
    design = Design()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS")
    design.dbu = int(units.group(1))
    for line in re.findall(r"^ROW .*$", text, re.M):
        match = ROW.match(line)
        if not match:
            raise InputError(f"{path}: a row that is not understood: {line[:80]}")
        _, site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design.rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    if not design.rows:
        raise InputError(f"{path}: no ROW")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    for entry in section.group(2).split(";\n"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = COMPONENT.match(entry)
        if not match:
            raise InputError(f"{path}: a component that is not understood: {entry[:80]}")
        name, master, status, x, y, orient = match.groups()
        component = Component(name.replace("\\", ""), master)
        component.status, component.x, component.y, component.orient = status, int(x), int(y), orient
        design.components[component.name] = component
    if len(design.components) != int(section.group(1)):
        raise InputError(f"{path}: COMPONENTS declares {section.group(1)} and lists {len(design.components)}")
    return design


def check_masters(design, library, path):
    missing = sorted({component.master for component in design.components.values()} - set(library.macros))
    if missing:
        raise InputError(f"{path}: no LEF for {len(missing)} masters, such as {missing[0]}")


# FIGURES
def area(master, library):
    macro = library.macros[master]
    return macro.width * macro.height


def cell_area(design, library):
    return sum(area(component.master, library) for component in design.components.values()
               if not library.macros[component.master].is_fill() and not library.macros[component.master].is_block())


def row_area(design, library):
    boxes = (row_box(row, library) for row in design.rows)
    return sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / design.dbu / design.dbu


def spares_of(design):
    return {name: component for name, component in design.components.items() if name.startswith("spare_")}


def print_tables(spares, library):
    by_kind = collections.defaultdict(list)
    by_region = collections.defaultdict(list)
    for name, component in spares.items():
        match = SPARE.match(name)
        if match:
            by_kind[match.group(3)].append(component)
            by_region[match.group(1)].append((match.group(2), component))

    print(f"  {'kind':10} {'count':>6} {'area um2':>10}  masters")
    for kind in sorted(by_kind, key=lambda kind: KINDS.index(kind) if kind in KINDS else len(KINDS)):
        found = by_kind[kind]
        masters = collections.Counter(component.master for component in found)
        listed = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
        found_area = sum(area(component.master, library) for component in found)
        print(f"  {kind:10} {len(found):6} {found_area:10.3f}  {listed}")
    print(f"  {'region':10} {'groups':>6} {'count':>6} {'area um2':>10}")
    for region in sorted(by_region):
        found = by_region[region]
        groups = len({group for group, _ in found})
        found_area = sum(area(component.master, library) for _, component in found)
        print(f"  {region:10} {groups:6} {len(found):6} {found_area:10.3f}")
    total = sum(area(component.master, library) for component in spares.values())
    print(f"  {'all':10} {'':6} {len(spares):6} {total:10.3f}")


# ITEMS
def check_names(level, spares):
    problems = []
    groups = collections.defaultdict(set)
    for name in sorted(spares):
        match = SPARE.match(name)
        if not match or match.group(1) not in REGIONS[level] or match.group(3) not in KINDS:
            problems.append(name)
            continue
        groups[match.group(1), match.group(2)].add(match.group(3))
    if problems:
        return False, (f"{len(problems)} spare names not spare_<region>_<group>_<kind> with region"
                       f" {'/'.join(REGIONS[level])}, such as {', '.join(problems[:3])}")
    if not spares:
        return False, "no spare instance"
    usual, _ = collections.Counter(frozenset(kinds) for kinds in groups.values()).most_common(1)[0]
    odd = sorted(f"{region}_{group}" for (region, group), kinds in groups.items() if kinds != usual)
    text = f"{len(spares)} spares in {len(groups)} groups of {len(usual)} kinds"
    if odd:
        text += f", {len(odd)} groups of other kinds: {', '.join(odd[:6])}"
    return True, text


def check_spare_masters(spares, banned):
    problems = []
    for name, component in sorted(spares.items()):
        match = SPARE.match(name)
        family = FAMILY.get(match.group(3).split("_")[0]) if match else None
        if component.master.endswith("_SL"):
            problems.append(f"{name} is SLVT ({component.master})")
        if component.master in banned:
            problems.append(f"{name} is banned ({component.master}, {','.join(banned[component.master])})")
        if family and not component.master.startswith(family):
            problems.append(f"{name} is a {component.master}, not {family}")
    if problems:
        return False, f"{len(problems)} spare masters refused: " + "; ".join(problems[:5])
    masters = len({component.master for component in spares.values()})
    return True, f"{masters} masters, none SLVT or banned, each of its kind's family"


def compare(before, after, library):
    changes = collections.defaultdict(list)
    for name, old in before.components.items():
        if library.macros[old.master].is_fill():
            continue
        new = after.components.get(name)
        if new is None:
            changes["removed"].append(name)
        elif new.master != old.master:
            changes["resized"].append(f"{name} {old.master} to {new.master}")
        elif (new.x, new.y, new.orient) != (old.x, old.y, old.orient):
            changes["moved"].append(f"{name} ({old.x} {old.y}) {old.orient} to ({new.x} {new.y}) {new.orient}")
        else:
            changes["kept"].append(name)
    for name, new in after.components.items():
        if name in before.components:
            continue
        if library.macros[new.master].is_fill():
            changes["fill added"].append(name)
        elif name.startswith("spare_"):
            changes["spares added"].append(name)
        else:
            changes["others added"].append(name)
    changes["fill removed"] = [name for name, old in before.components.items()
                               if library.macros[old.master].is_fill() and name not in after.components]
    return changes


def check_kept(changes):
    refused = sum(len(changes[kind]) for kind in ("removed", "resized", "moved"))
    counts = ", ".join(f"{len(changes[kind])} {kind}" for kind in
                       ("kept", "spares added", "others added", "removed", "resized", "moved"))
    text = (f"cells other than fill: {counts};"
            f" fill {len(changes['fill removed'])} removed, {len(changes['fill added'])} added")
    details = [f"{kind} {item}" for kind in ("removed", "resized", "moved", "others added")
               for item in changes[kind][:3]]
    if details:
        text += "; " + "; ".join(details)
    return not refused, text


# The figure alone, as the floorplan check gives it, and its agreement with
# the flow's report where the layout has one.
def utilization(level, design, library, path):
    _, text = check_utilization(level, design, library, Path(path))
    text = text.split(", target")[0].removesuffix(", reported only")
    return (False if "(differs)" in text or "no utilization figure" in text else None), text


# The flow's report gives the placed cells' area to 0.1 um2 and the figure
# to 0.1%, so the figure is taken again from the area.
def read_placed_report(path):
    try:
        report = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(str(error))
    match = re.search(r"standard cells ([\d.]+) um2, rows ([\d.]+) um2, utilization ([\d.]+)%", report)
    if not match:
        raise InputError(f"{path} has no cell, row and utilization figures")
    cells, rows, figure = (float(value) for value in match.groups())
    if abs(100.0 * cells / rows - figure) > 0.05:
        raise InputError(f"{path}: {cells} um2 in {rows} um2 of rows is not {figure}%")
    return cells, rows


# The floorplan's 63% holds the placed cells, before the clock tree and hold
# repair ('Faille-HMA floorplan derivation', Height). Later cells count only
# where an ECO added them.
def check_frozen_basis(frozen, before, after, library, placed_report):
    placed, report_rows = placed_report
    rows = row_area(after, library)
    if abs(report_rows - rows) > 0.1 or abs(row_area(frozen, library) - rows) > 0.1:
        return False, f"rows of {rows:.1f} um2 after, {report_rows:.1f} um2 at the frozen placement: not the same rows"
    kit_eco = cell_area(before, library) - cell_area(frozen, library)
    added = cell_area(after, library) - cell_area(before, library)
    spares = sum(area(component.master, library) for component in spares_of(after).values())
    figure = 100.0 * (placed + kit_eco + added) / rows
    room = SLICE_UTILIZATION * rows / 100.0 - placed - kit_eco - added
    text = (f"{figure:.2f}% = ({placed:.1f} um2 placed + {kit_eco:.1f} um2 by the kit-update ECO + {added:.1f} um2"
            f" with the spares, {spares:.1f} of them spare cells) in {rows:.1f} um2 of rows,"
            f" target at most {SLICE_UTILIZATION:.0f}%, {abs(room):.1f} um2 " + ("under" if room >= 0 else "over"))
    return room >= 0, text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(REGIONS))
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", action="append", default=[], required=True, help="a LEF of the cells and macros")
    parser.add_argument("--banned", default="build/kit-update/banned.tsv")
    parser.add_argument("--frozen", help="the frozen final DEF, for the slice's frozen basis")
    parser.add_argument("--frozen-report", help="the frozen placement's utilization report")
    args = parser.parse_args()
    if args.level == "hma_slice" and not (args.frozen and args.frozen_report):
        parser.error("the slice needs --frozen and --frozen-report")

    try:
        library = Library()
        for lef in args.lef:
            read_lef(lef, library)
        banned = read_banned(Path(args.banned))
        before = read_layout(args.before)
        after = read_layout(args.after)
        check_masters(before, library, args.before)
        check_masters(after, library, args.after)
        frozen = placed_report = None
        if args.level == "hma_slice":
            frozen = read_layout(args.frozen)
            check_masters(frozen, library, args.frozen)
            placed_report = read_placed_report(args.frozen_report)
    except (InputError, BannedError, OSError, ValueError, IndexError) as error:
        print(f"FAIL spare_report: {error}")
        return 2
    library.dbu = after.dbu

    print(f"{args.level}: {args.before} -> {args.after}")
    spares = spares_of(after)
    print_tables(spares, library)
    tally = Tally()
    tally.run("before", utilization, args.level, before, library, args.before)
    tally.run("after", utilization, args.level, after, library, args.after)
    added = cell_area(after, library) - cell_area(before, library)
    print(f"INFO  {'added':14} {added:.3f} um2 of cells, {100.0 * added / row_area(after, library):.3f} points")
    if frozen is not None:
        tally.run("frozen basis", check_frozen_basis, frozen, before, after, library, placed_report)
    tally.run("spare names", check_names, args.level, spares)
    tally.run("spare masters", check_spare_masters, spares, banned)
    tally.run("kept in place", check_kept, compare(before, after, library))
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
