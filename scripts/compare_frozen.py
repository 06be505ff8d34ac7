#!/usr/bin/env python3
"""Hold an ECO'd layout to the frozen one on what the ECO may not change.

Compared between the two DEFs: the die area, the macros (master, place and
orientation), the supply nets' special wiring, the cells of the designed
clock structure (master, place and orientation) and the clock port's net,
its pins and its wiring (the clock entry). A missing file, section or macro,
or a DEF that cannot be read, fails the check.
"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path, macro_masters, clock_pattern, clock_port):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    specials = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not specials:
        raise ValueError(f"{path}: no SPECIALNETS section")
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise ValueError(f"{path}: no COMPONENTS section")
    macros = {}
    clock_cells = {}
    for line in components.group(1).splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master, _, x, y, orient = match.groups()
        if master in macro_masters:
            macros[name] = (master, int(x), int(y), orient)
        if clock_pattern and re.fullmatch(clock_pattern, name):
            clock_cells[name] = (master, int(x), int(y), orient)
    entry = re.search(r"^\s*-\s+" + re.escape(clock_port) + r"\s+(.*?);", text[text.index("\nNETS "):], re.M | re.S)
    if not entry:
        raise ValueError(f"{path}: no net {clock_port}")
    head = entry.group(1).split("+")[0]
    connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return {
        "die": " ".join(die.group(1).split()),
        "specials": specials.group(1),
        "macros": macros,
        "clock cells": clock_cells,
        "clock entry": connections,
        "clock wiring": " ".join(entry.group(1).split()),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("frozen")
    parser.add_argument("changed")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro that must not move")
    parser.add_argument("--clock-cells", default="", help="regular expression of the designed clock cells' names")
    parser.add_argument("--clock-port", default="clk_core")
    args = parser.parse_args()

    try:
        frozen = read_def(args.frozen, set(args.macro), args.clock_cells, args.clock_port)
        changed = read_def(args.changed, set(args.macro), args.clock_cells, args.clock_port)
    except (OSError, ValueError) as error:
        print(f"FAIL compare_frozen: {error}")
        return 2

    failed = 0

    def verdict(item, same, detail):
        nonlocal failed
        print(f"{'PASS' if same else 'FAIL'}  {item:12} {detail}")
        failed += not same

    verdict("outline", frozen["die"] == changed["die"], f"die {changed['die']}")
    if args.macro and not frozen["macros"]:
        verdict("macros", False, f"the frozen layout has no instance of {', '.join(args.macro)}")
    else:
        moved = sorted(name for name in frozen["macros"] if frozen["macros"][name] != changed["macros"].get(name))
        added = sorted(set(changed["macros"]) - set(frozen["macros"]))
        verdict("macros", not moved and not added,
                f"{len(frozen['macros'])} macros, {len(moved)} moved or gone {moved[:5]}, {len(added)} added")
    same_supply = frozen["specials"] == changed["specials"]
    verdict("supply", same_supply,
            f"special wiring of the supply nets, {frozen['specials'].count(chr(10))} lines, "
            + ("the same" if same_supply else "differs"))
    if args.clock_cells:
        if not frozen["clock cells"]:
            verdict("clock cells", False, f"no cell matches {args.clock_cells} in the frozen layout")
        else:
            moved = sorted(name for name in frozen["clock cells"] if frozen["clock cells"][name] != changed["clock cells"].get(name))
            added = sorted(set(changed["clock cells"]) - set(frozen["clock cells"]))
            verdict("clock cells", not moved and not added,
                    f"{len(frozen['clock cells'])} cells, {len(moved)} changed or gone {moved[:5]}, {len(added)} added")
    verdict("clock entry", frozen["clock wiring"] == changed["clock wiring"],
            f"{args.clock_port}'s net reaches " + ", ".join(" ".join(pair) for pair in changed["clock entry"])
            + (", wired the same" if frozen["clock wiring"] == changed["clock wiring"] else ", wired otherwise"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
