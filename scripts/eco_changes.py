#!/usr/bin/env python3
"""Count an ECO's changed instances and rerouted nets, by unit.

Two DEFs of one level, before and after the ECO, are compared. An instance
is added, removed, resized (another master) or moved (another place or
orientation). A net is rerouted where its wiring differs. Each changed
instance is given to a unit: a register by the prefix of its name (u_regs.,
u_scheduler., ...), a cell of the patch (eco2_) to the register block, and
any other cell to the unit of the registers nearest it through the nets,
searched outward through up to four cells. Fillers and taps are not counted.
"""
import argparse
import collections
import re
import sys

PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)[./]")
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PATCH_UNIT = {"eco2_": "u_regs"}
LARGE_NET = 64


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"eco_changes: {path}: no {name} section")
    return match.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"eco_changes: {error}")
    components = {}
    for entry in section(text, "COMPONENTS", path).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            sys.exit(f"eco_changes: {path}: a component that is not understood: {entry[:80]}")
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        components[name.replace("\\", "")] = (master, place.groups() if place else None)
    nets = {}
    pins = {}
    for entry in section(text, "NETS", path).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            sys.exit(f"eco_changes: {path}: a net that is not understood: {entry[:80]}")
        name, rest = match.groups()
        name = name.replace("\\", "")
        head, _, wiring = rest.partition("+ ROUTED")
        nets[name] = " ".join(wiring.split())
        pins[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst != "PIN"]
    return components, nets, pins


def unit_of_name(name):
    for prefix, unit in PATCH_UNIT.items():
        if name.startswith(prefix):
            return unit
    match = UNIT.match(name)
    return match.group(1) if match else None


def nearest_unit(name, instance_nets, net_pins):
    seen = {name}
    frontier = [name]
    for _ in range(4):
        found = collections.Counter()
        following = []
        for inst in frontier:
            for net in instance_nets.get(inst, ()):
                members = net_pins[net]
                if len(members) > LARGE_NET:
                    continue
                for other, _ in members:
                    if other in seen:
                        continue
                    seen.add(other)
                    unit = unit_of_name(other)
                    if unit:
                        found[unit] += 1
                    else:
                        following.append(other)
        if found:
            return found.most_common(1)[0][0]
        frontier = following
    return "ports and unassigned"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, before_nets, _ = read_def(args.before)
    after, after_nets, after_pins = read_def(args.after)

    instance_nets = collections.defaultdict(list)
    for net, members in after_pins.items():
        for inst, _ in members:
            instance_nets[inst].append(net)

    counts = collections.defaultdict(collections.Counter)
    changed = []
    for name, (master, place) in after.items():
        if SKIPPED.match(master):
            continue
        if name not in before:
            kind = "added"
        elif before[name][0] != master:
            kind = "resized"
        elif before[name][1] != place:
            kind = "moved"
        else:
            continue
        changed.append((name, kind))
    for name, (master, _) in before.items():
        if name not in after and not SKIPPED.match(master):
            changed.append((name, "removed"))
    for name, kind in changed:
        unit = unit_of_name(name) or nearest_unit(name, instance_nets, after_pins)
        counts[unit][kind] += 1

    rerouted = sorted(net for net in after_nets if before_nets.get(net) != after_nets[net])
    kinds = ("added", "removed", "resized", "moved")
    print(f"{'unit':24} " + " ".join(f"{kind:>8}" for kind in kinds))
    totals = collections.Counter()
    for unit in sorted(counts):
        print(f"{unit:24} " + " ".join(f"{counts[unit][kind]:8d}" for kind in kinds))
        totals.update(counts[unit])
    print(f"{'all':24} " + " ".join(f"{totals[kind]:8d}" for kind in kinds))
    print(f"nets rerouted: {len(rerouted)} of {len(after_nets)}")
    for net in rerouted[:40]:
        print(f"  {net}")
    if len(rerouted) > 40:
        print(f"  ... {len(rerouted) - 40} more")


if __name__ == "__main__":
    main()
