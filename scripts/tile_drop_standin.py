#!/usr/bin/env python3
"""Static drop of the tile at its own cells and at the slices' supply pins."""
import argparse
import bisect
import csv
import math
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PARTS_HEADER = ["part", "slice", "column", "row", "x0", "y0", "x1", "y1", "watts"]
UPRIGHT = {"N", "S", "FN", "FS"}


# LAYOUT FILES
def def_statements(path, section):
    """Statements of one DEF section, each as its words, and the DEF's units."""
    units = None
    die = None
    statements = []
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                head = line.split()
                if head[:2] == ["UNITS", "DISTANCE"]:
                    units = int(head[3])
                elif head[:1] == ["DIEAREA"]:
                    die = [int(word) for word in head if word.lstrip("-").isdigit()]
                elif head[:1] == [section]:
                    inside = True
                continue
            if line.startswith(f"END {section}"):
                break
            words += line.split()
            if words and words[-1] == ";":
                statements.append(words)
                words = []
    if units is None or die is None or len(die) != 4:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    if not inside:
        raise ValueError(f"{path}: no {section} section")
    return units, die, statements


def read_components(path):
    """Name, master, origin and orientation of each placed component, in DBU."""
    units, die, statements = def_statements(path, "COMPONENTS")
    components = []
    for words in statements:
        if words[0] != "-":
            raise ValueError(f"{path}: unparsed component {' '.join(words)}")
        name = words[1].replace("\\", "")
        for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                break
        else:
            raise ValueError(f"{path}: {name} is not placed")
        if words[at + 1] != "(" or words[at + 4] != ")":
            raise ValueError(f"{path}: unparsed placement of {name}")
        components.append((name, words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
    return units, die, components


def read_lef_sizes(paths, units):
    """Size of every macro in the LEF files, in DBU."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


def read_power(path):
    """total_w of every instance in a sign-off power table."""
    watts = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header or "instance" not in header or "total_w" not in header:
            raise ValueError(f"{path}: unexpected header {header}")
        name_at = header.index("instance")
        watts_at = header.index("total_w")
        cell_at = header.index("cell")
        for number, row in enumerate(reader, start=2):
            try:
                watts[row[name_at]] = (row[cell_at], float(row[watts_at]))
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed line {' '.join(row)}")
    if not watts:
        raise ValueError(f"{path}: no instances")
    return watts


# PARTS
def place_in_block(orient, box, width, height):
    """A box in block coordinates as it stands in the parent, from the block's origin."""
    x0, y0, x1, y1 = box
    if orient == "N":
        return x0, y0, x1, y1
    if orient == "FN":
        return width - x1, y0, width - x0, y1
    if orient == "FS":
        return x0, height - y1, x1, height - y0
    if orient == "S":
        return width - x1, height - y1, width - x0, height - y0
    raise ValueError(f"orientation {orient} is not handled")


def spread(box, xs, ys, watts, into):
    """Add watts to the parts that the box overlaps, by area."""
    x0, y0, x1, y1 = box
    first_i = max(bisect.bisect_right(xs, x0) - 1, 0)
    last_i = min(bisect.bisect_left(xs, x1) - 1, len(xs) - 2)
    first_j = max(bisect.bisect_right(ys, y0) - 1, 0)
    last_j = min(bisect.bisect_left(ys, y1) - 1, len(ys) - 2)
    if first_i == last_i and first_j == last_j:
        into[first_i, first_j] += watts
        return
    area = (x1 - x0) * (y1 - y0)
    for i in range(first_i, last_i + 1):
        for j in range(first_j, last_j + 1):
            overlap = (min(x1, xs[i + 1]) - max(x0, xs[i])) * (min(y1, ys[j + 1]) - max(y0, ys[j]))
            if overlap > 0:
                into[i, j] += watts * overlap / area


def build_parts(args):
    units, die, cells = read_components(args.slice_def)
    if die[:2] != [0, 0]:
        raise ValueError(f"{args.slice_def}: the die does not start at the origin")
    width, height = die[2], die[3]
    sizes = read_lef_sizes(args.lef, units)
    power = read_power(args.slice_power)
    extra_mw = dict(tomllib.loads(Path(args.slice_config).read_text()).get("power", {}).get("macro_mw", {}))
    for setting in args.macro_mw:
        master, _, value = setting.partition("=")
        extra_mw[master] = float(value)

    columns, rows = args.parts
    xs = [round(i * width / columns) for i in range(columns + 1)]
    ys = [round(j * height / rows) for j in range(rows + 1)]
    local = defaultdict(float)
    own = 0.0
    extra = 0.0
    placed = set()
    for name, master, x, y, orient in cells:
        if master not in sizes:
            raise ValueError(f"no LEF gives the size of {master} ({name})")
        w, h = sizes[master] if orient in UPRIGHT else sizes[master][::-1]
        cell_watts = power.get(name, (master, 0.0))[1]
        extra_watts = extra_mw.get(master, 0.0) / 1000.0
        own += cell_watts
        extra += extra_watts
        spread((x, y, x + w, y + h), xs, ys, cell_watts + extra_watts, local)
        placed.add(name)
    unplaced = [name for name, (cell, watts) in power.items() if watts > 0 and name not in placed]
    if unplaced:
        raise ValueError(f"{len(unplaced)} powered instances of the slice are not in its DEF, e.g. {unplaced[0]}")

    tile_units, tile_die, tile_components = read_components(args.tile_def)
    if tile_units != units:
        raise ValueError(f"{args.tile_def} has {tile_units} units a micron, {args.slice_def} {units}")
    slices = [c for c in tile_components if c[1] == args.macro]
    if not slices:
        raise ValueError(f"{args.tile_def}: no instance of {args.macro}")
    scale = 1.0 / tile_units
    lines = ["\t".join(PARTS_HEADER)]
    print(f"slice power: {1000 * own:.3f} mW of its cells, {1000 * extra:.3f} mW more at its macros "
          f"({', '.join(f'{m} {v} mW' for m, v in extra_mw.items())}), {1000 * (own + extra):.3f} mW "
          f"in {columns} x {rows} parts")
    for name, master, x, y, orient in slices:
        total = 0.0
        for i in range(columns):
            for j in range(rows):
                box = place_in_block(orient, (xs[i], ys[j], xs[i + 1], ys[j + 1]), width, height)
                x0, y0, x1, y1 = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                lines.append("\t".join([f"part_{name}_{i}_{j}", name, str(i), str(j)]
                                       + [f"{value * scale:.3f}" for value in (x0, y0, x1, y1)]
                                       + [f"{local[i, j]:.6e}"]))
                total += local[i, j]
        print(f"{name} ({orient} at {x * scale:.3f}, {y * scale:.3f}): {1000 * total:.3f} mW")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


# JUDGING
def read_parts(path):
    parts = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != PARTS_HEADER:
            raise ValueError(f"{path}: unexpected header")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(PARTS_HEADER):
                raise ValueError(f"{path}:{number}: {len(row)} fields, expected {len(PARTS_HEADER)}")
            try:
                parts[row[0]] = (row[1], float(row[8]))
                if not math.isfinite(parts[row[0]][1]):
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line {' '.join(row)}")
    if not parts:
        raise ValueError(f"{path}: no parts")
    return parts


def read_drops(path, volts, ground):
    drops = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise ValueError(f"{path}:{number}: {len(row)} fields, expected 6")
            try:
                voltage = float(row[5])
                if not math.isfinite(voltage):
                    raise ValueError
                drops.append((voltage if ground else volts - voltage,
                              row[0].replace("\\", ""), float(row[3]), float(row[4])))
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line {','.join(row)}")
    if not drops:
        raise ValueError(f"{path}: no terminals")
    return drops


def judge(args):
    configured = tomllib.loads(Path(args.config).read_text())
    slice_mw = configured.get("power", {}).get("macro_mw", {}).get(args.macro)
    if slice_mw is None:
        raise ValueError(f"{args.config}: no power.macro_mw.{args.macro}")
    parts = read_parts(args.parts)

    failed = False
    totals = defaultdict(float)
    for part, (block, watts) in parts.items():
        totals[block] += watts
    for block, watts in sorted(totals.items()):
        off = 1000 * watts - slice_mw
        verdict = "PASS" if abs(off) <= args.total_tolerance_mw else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {block}: {1000 * watts:.3f} mW over its parts, {slice_mw} mW configured "
              f"({off:+.3f} mW, tolerance {args.total_tolerance_mw} mW)")

    def pct(drop):
        return 100.0 * drop / args.volts

    figures = []
    for net in args.nets:
        ground = net in args.ground
        drops = read_drops(Path(args.voltages) / f"{net}.voltage.csv", args.volts, ground)
        own = read_drops(Path(args.slice_ir) / f"{net}.voltage.csv", args.volts, ground)
        cells = [row for row in drops if row[1] not in parts]
        pins = [row for row in drops if row[1] in parts]
        missing = len(parts) - len({row[1] for row in pins})
        if missing:
            raise ValueError(f"{net}: {missing} of {len(parts)} slice parts have no terminal")
        if not cells:
            raise ValueError(f"{net}: no terminal of the tile's own cells")
        cell_worst = max(cells)
        pin_worst = max(pins)
        own_worst = max(own)
        checks = [
            ("tile cells", f"at {cell_worst[1]} ({cell_worst[2]:.3f}, {cell_worst[3]:.3f})",
             cell_worst[0], args.limit_pct, True),
            ("slice pins", f"at {pin_worst[1]} ({parts[pin_worst[1]][0]})",
             pin_worst[0], args.limit_pct, True),
            ("slice pins + slice", f"with the slice's own {1000 * own_worst[0]:.2f} mV "
             f"at {own_worst[1]} ({own_worst[2]:.3f}, {own_worst[3]:.3f})",
             pin_worst[0] + own_worst[0], args.total_limit_pct, False),
        ]
        for label, where, drop, limit, tile_level in checks:
            verdict = "PASS" if pct(drop) <= limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {net} {label}: {pct(drop):.3f}% ({1000 * drop:.2f} mV) {where}, limit {limit}%")
            figures.append((net, label, drop, limit, tile_level))

    print()
    print(f"{'net':<4} {'where':<19} {'drop %':>7} {'mV':>6} {'limit %':>8} {'margin':>7} "
          f"{'to ' + format(args.headroom_pct, 'g') + ' %':>8}")
    for net, label, drop, limit, tile_level in figures:
        headroom = f"{args.headroom_pct - pct(drop):+.3f}" if tile_level else ""
        print(f"{net:<4} {label:<19} {pct(drop):>7.3f} {1000 * drop:>6.2f} {limit:>8g} "
              f"{limit - pct(drop):>+7.3f} {headroom:>8}")
    for net, label, drop, limit, tile_level in figures:
        print(f"FIGURE drop_standin_{net}_{label.replace(' + ', '_and_').replace(' ', '_')}_pct {pct(drop):.3f}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    modes = parser.add_subparsers(dest="mode", required=True)

    parts = modes.add_parser("parts", help="write the parts' power table")
    parts.add_argument("--tile-def", required=True)
    parts.add_argument("--macro", required=True, help="master of the hardened slice")
    parts.add_argument("--slice-def", required=True, help="the slice's final layout")
    parts.add_argument("--slice-power", required=True, help="power/instances.tsv of the slice's sign-off run")
    parts.add_argument("--slice-config", required=True, help="the slice's sign-off configuration ([power] macro_mw)")
    parts.add_argument("--lef", action="append", required=True, help="LEF with the sizes of the slice's cells")
    parts.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                       help="power added at each instance of MASTER in place of the slice configuration's")
    parts.add_argument("--parts", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parts.add_argument("--out", required=True)

    check = modes.add_parser("judge", help="judge the voltage files")
    check.add_argument("--parts", required=True, help="the parts' power table")
    check.add_argument("--voltages", required=True, help="folder of NET.voltage.csv of the tile")
    check.add_argument("--slice-ir", required=True, help="ir folder of the slice's sign-off run")
    check.add_argument("--config", required=True, help="the tile's sign-off configuration")
    check.add_argument("--macro", required=True)
    check.add_argument("--volts", type=float, required=True)
    check.add_argument("--limit-pct", type=float, required=True, help="the tile's share")
    check.add_argument("--total-limit-pct", type=float, required=True, help="tile and slice together")
    check.add_argument("--headroom-pct", type=float, required=True, help="reported against the tile's figures")
    check.add_argument("--total-tolerance-mw", type=float, default=0.1)
    check.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    check.add_argument("--ground", nargs="*", default=["VSS"])
    args = parser.parse_args()

    try:
        return build_parts(args) if args.mode == "parts" else judge(args)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL tile_drop_standin {args.mode}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
