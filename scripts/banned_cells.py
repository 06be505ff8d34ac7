#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

RULES = ("slvt_min_drive", "slvt_sequential", "aoi_oai_four_input")


class CheckError(Exception):
    pass


def read_banned(path):
    if not path.exists():
        raise CheckError(f"{path} is missing: build it with make kit-update")
    rules = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["cell", "family", "rules"]:
            raise CheckError(f"{path}: the header is not cell, family, rules")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[2] or set(fields[2].split(",")) - set(RULES):
                raise CheckError(f"{path}:{number}: a row that is not understood: {line.strip()}")
            rules[fields[0]] = fields[2].split(",")
    for rule in RULES:
        if not any(rule in found for found in rules.values()):
            raise CheckError(f"{path} bans no cell by {rule}")
    return rules


def components(path):
    """Cell name of every component in the DEF's COMPONENTS section."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    declared = None
    cells = []
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise CheckError(f"{path}: a COMPONENTS line that is not understood: {line.strip()}")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise CheckError(f"{path}: END COMPONENTS inside a component: {' '.join(statement[:6])}")
                break
            for word in words:
                statement.append(word)
                if word == ";":
                    if len(statement) < 4 or statement[0] != "-":
                        raise CheckError(f"{path}: a component that is not understood: {' '.join(statement[:6])}")
                    cells.append(statement[2])
                    statement = []
        else:
            raise CheckError(f"{path} has no COMPONENTS section" if declared is None else f"{path} ends inside COMPONENTS")
    if declared != len(cells):
        raise CheckError(f"{path} declares {declared} components and lists {len(cells)}")
    if not cells:
        raise CheckError(f"{path} has no component")
    return cells


def check(level, path, banned):
    cells = components(path)
    used = Counter(cell for cell in cells if cell in banned)
    print(f"{level}: {path}, {len(cells)} components")
    print(f"  {'rule':20} {'cells':>6} {'instances':>10}")
    for rule in RULES:
        masters = [cell for cell in used if rule in banned[cell]]
        print(f"  {rule:20} {len(masters):6} {sum(used[cell] for cell in masters):10}")
    print(f"  {'any rule':20} {len(used):6} {sum(used.values()):10}")
    for cell, count in sorted(used.items(), key=lambda item: (-item[1], item[0])):
        print(f"    {cell:32} {count:8}  {','.join(banned[cell])}")
    total = sum(used.values())
    if total:
        print(f"FAIL banned_cells_{level}: {total} instances of {len(used)} banned cells")
        return False
    print(f"PASS banned_cells_{level}: no banned cell among {len(cells)} components")
    return True


def main():
    parser = argparse.ArgumentParser(description="Count the instances of banned cells in placed layouts.")
    parser.add_argument("--banned", default="build/kit-update/banned.tsv")
    parser.add_argument("layouts", nargs="+", metavar="LEVEL=DEF")
    args = parser.parse_args()
    failed = 0
    try:
        banned = read_banned(Path(args.banned))
        for entry in args.layouts:
            level, separator, path = entry.partition("=")
            if not separator or not level or not path:
                raise CheckError(f"{entry} is not LEVEL=DEF")
            failed += not check(level, Path(path), banned)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL banned_cells: {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
