#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from fnmatch import fnmatchcase
from pathlib import Path

from check_floorplan import LEVELS, ROOT, Tally, component_box, load, overlaps

STAGES = ("place", "clock", "route", "final")
ROUTED_STAGES = ("route", "final")

# The ECO stage writes the final layout.
LOG_NAMES = {"final": "eco"}

# The flow reads the slow corner's libraries alone.
FLOW_CORNER = "SS"


def read_log(path):
    if not path.exists():
        raise FileNotFoundError(f"{path} is missing")
    return path.read_text(errors="replace").splitlines()


def flow_sdc(level):
    setup = (ROOT / "flow" / level / "setup.tcl").read_text()
    match = re.search(r"^set sdc (\S+)", setup, re.M)
    if not match:
        raise ValueError(f"flow/{level}/setup.tcl names no SDC")
    return match.group(1)


def read_pending(path):
    rows = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows.append((key, reason.strip()))
    return rows


def pending_row(rows, level, check, item):
    for key, reason in rows:
        parts = key.split(":", 2)
        if len(parts) < 2 or parts[1] != check or not fnmatchcase(level, parts[0]):
            continue
        if len(parts) == 2 or fnmatchcase(item, parts[2]):
            return key, reason
    return None


# ITEMS
def check_run(log, def_path):
    errors = [line for line in log if line.startswith("[ERROR") or line.startswith("Error")]
    if errors:
        return False, errors[0]
    if not def_path.exists():
        return False, f"{def_path} is missing"
    return True, f"{len(log)} lines of log without an error, {def_path.name} written"


def unread_inputs(level):
    """Input ports that the level's sign-off configuration allows unread."""
    path = ROOT / "signoff" / f"{level}.common.toml"
    allowed = []
    for entry in tomllib.loads(path.read_text()).get("allow", []):
        if entry.get("what") == "unread_input":
            allowed += entry.get("names", [])
    return allowed


def check_constrained(report, level):
    if not report.exists():
        return False, f"{report} is missing (check_setup -verbose is not written by the stage)"
    findings = [line.strip() for line in report.read_text().splitlines() if line.strip()]
    # A block's timing view gives its pins one arc each, and the timer warns
    # that it can't tell which of them switch together. This constrains
    # nothing and is left out, by its message number alone.
    findings = [line for line in findings if not line.startswith("[WARNING STA-3792]")]
    # An unread input is an endpoint with no check. It passes when the
    # configuration allows it unread, with its reason.
    allowed = unread_inputs(level)
    unconstrained = [line for line in findings if re.fullmatch(r"Warning: There are \d+ unconstrained endpoints\.", line)]
    if unconstrained:
        start = findings.index(unconstrained[0]) + 1
        count = int(re.search(r"\d+", unconstrained[0]).group())
        names = findings[start:start + count]
        if len(names) == count and all(
                any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*") + r"(\[\d+\])?", name) for pattern in allowed)
                for name in names):
            findings = findings[:start - 1] + findings[start + count:]
    headlines = [line for line in findings if not line.startswith(("Warning:", "Error:"))]
    warnings = [line for line in findings if line.startswith(("Warning:", "Error:"))]
    if warnings:
        return False, "; ".join(warnings[:4]) + (f" and {len(warnings) - 4} more" if len(warnings) > 4 else "")
    if headlines:
        return False, f"{report.name} holds a line that is not understood: {headlines[0]}"
    return True, "check_setup -verbose reports no unconstrained endpoint, unclocked register or missing delay"


def check_sdc(log, level):
    sdc = flow_sdc(level)
    if not any(sdc in line for line in log):
        return False, f"the log does not show {sdc} being read"
    unmatched = [line.strip() for line in log
                 if re.search(r"(STA-\d+\]|^Warning:).*(not found|does nothing)", line)]
    if unmatched:
        more = f" and {len(unmatched) - 1} more" if len(unmatched) > 1 else ""
        return False, unmatched[0] + more
    return True, f"{sdc} read, no object of it unmatched"


def check_macros(log, design, library):
    die = design.die
    macros = [component for component in design.components.values() if library.macros[component.master].is_block()]
    cells = [component for component in design.components.values()
             if not library.macros[component.master].is_block() and component.status != "UNPLACED"]
    problems = [line.strip() for line in log if re.search(r"\[ERROR DPL-\d+\]", line)][:1]
    boxes = {component.name: component_box(component, library) for component in macros}
    for component in macros:
        box = boxes[component.name]
        if component.status not in ("FIXED", "PLACED"):
            problems.append(f"{component.name} is {component.status}")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append(f"{component.name} lies outside the die")
    names = sorted(boxes)
    for position, first in enumerate(names):
        for second in names[position + 1:]:
            if overlaps(boxes[first], boxes[second]):
                problems.append(f"{first} overlaps {second}")
    covered = [cell.name for cell in cells
               if any(overlaps(component_box(cell, library), box) for box in boxes.values())]
    if covered:
        problems.append(f"{len(covered)} cells overlap a macro, such as {covered[0]}")
    if not macros:
        problems.append("the DEF holds no macro")
    if problems:
        return False, "; ".join(problems)
    return True, f"{len(macros)} macros placed inside the die, none overlapping another or any of {len(cells)} cells"


def check_supply(log, design, library):
    problems = []
    supplies = {name: net for name, net in design.special_nets.items() if net["use"] in ("POWER", "GROUND")}
    if not supplies:
        return False, "the DEF has no supply net"
    for name, net in supplies.items():
        if not net["layers"]:
            problems.append(f"{name} has no wires")

    # Every supply pin of every instance on a supply net
    explicit = set()
    patterns = []
    for name, net in supplies.items():
        for component, pin in net["terms"]:
            if component == "*":
                patterns.append(pin)
            else:
                explicit.add((component, pin))
    open_pins = []
    for component in design.components.values():
        for pin_name, pin in library.macros[component.master].pins.items():
            if pin.use in ("POWER", "GROUND") and (component.name, pin_name) not in explicit \
                    and not any(fnmatchcase(pin_name, pattern) for pattern in patterns):
                open_pins.append(f"{component.name}/{pin_name}")
    if open_pins:
        problems.append(f"{len(open_pins)} supply pins on no supply net, such as {open_pins[0]}")

    # The grid's own connectivity check in the log
    connected = {match.group(1) for line in log
                 for match in [re.search(r"PSM-\d+\].*All shapes on net (\S+) are connected", line)] if match}
    faults = [line.strip() for line in log if re.search(r"\[(WARNING|ERROR) PSM-\d+\].*([Uu]nconnected|failed)", line)]
    if faults:
        problems.append(faults[0] + (f" and {len(faults) - 1} more" if len(faults) > 1 else ""))
    unchecked = sorted(set(supplies) - connected)
    if unchecked:
        problems.append(f"the log holds no check_power_grid result for {', '.join(unchecked)}")
    if problems:
        return False, "; ".join(problems)
    return True, (f"supply pins of {len(design.components)} instances on {', '.join(sorted(supplies))};"
                  f" check_power_grid finds every shape connected")


def check_routed(design):
    unrouted = [name for name, terms in design.nets.items()
                if len(terms) > 1 and design.net_layers[name][0] not in ("POWER", "GROUND")
                and not design.net_layers[name][1]]
    if unrouted:
        return False, f"{len(unrouted)} nets without wires, such as {unrouted[0]}"
    return True, f"{len(design.nets)} nets, every net of two or more pins routed"


def check_drc(report, log):
    # The final layout holds the route stage's wires and those of each ECO
    # round that repaired something.
    if report.stem == "final":
        build = report.parent.parent
        reports = [report.with_name("route.drc")]
        for round_log, start in (("eco1.log", "route"), ("eco.log", "eco1")):
            if not any("eco: nothing to repair" in line for line in read_log(build / round_log)):
                reports.append(report.with_name(f"eco_{start}.drc"))
        results = [check_drc(path, read_log(build / "route.log") if path.stem == "route" else []) for path in reports]
        failed = [text for ok, text in results if not ok]
        return not failed, "; ".join(failed or [text for ok, text in results])
    if not report.exists():
        return False, f"{report} is missing (detailed_route writes no -output_drc report)"
    violations = sum(1 for line in report.read_text().splitlines() if line.strip().startswith("violation type:"))
    counts = [int(match.group(1)) for line in log
              for match in [re.search(r"DRT-\d+\]\s+Number of violations = (\d+)", line)] if match]
    text = f"{violations} violations in {report.name}"
    if counts:
        text += f", {counts[-1]} after the router's last pass"
    return violations == 0 and (not counts or counts[-1] == 0), text


def check_slack(report, level, kind, pending):
    mode = re.search(r"\.(\w+)\.sdc$", flow_sdc(level))
    if not mode:
        return False, f"the mode of {flow_sdc(level)} is not in its name"
    if not report.exists():
        return False, f"{report} is missing"
    text = report.read_text()
    figures = {}
    for name in ("worst slack max", "wns max", "tns max", "wns min", "tns min"):
        match = re.search(rf"^{name} (-?[\d.]+)", text, re.M)
        if match:
            figures[name] = float(match.group(1))
    needed = ("worst slack max", "wns max", "tns max") if kind == "setup" else ("wns min", "tns min")
    absent = [name for name in needed if name not in figures]
    if absent:
        return False, f"{report.name} has no line '{absent[0]}'"
    if kind == "setup":
        worst = figures["worst slack max"]
        negative = figures["wns max"] < 0 or worst < 0
        shown = f"worst {worst:g} ps, TNS {figures['tns max']:g} ps"
    else:
        worst = figures["wns min"]
        negative = worst < 0
        shown = f"WNS {worst:g} ps, TNS {figures['tns min']:g} ps"
    item = f"{kind}/{mode.group(1)}/{FLOW_CORNER}"
    row = pending_row(pending, level, "slack", item)
    if negative:
        if row:
            return True, f"{shown}, listed as pending under {row[0]}"
        return False, f"{shown}, and signoff/pending lists no {level}:slack:{item}"
    if row:
        return True, f"{shown}; the pending row {row[0]} is no longer needed"
    return True, shown


def main():
    parser = argparse.ArgumentParser(description="Check the logs and reports of one stage of the flow.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("stage", choices=STAGES)
    parser.add_argument("--build", type=Path, help="the level's build folder (default build/LEVEL)")
    parser.add_argument("--pending", type=Path, default=Path(os.path.relpath(ROOT / "signoff" / "pending")))
    parser.add_argument("--lef", type=Path, action="append", default=[], help="a further LEF, read after the kit's")
    arguments = parser.parse_args()

    level, stage = arguments.level, arguments.stage
    build = arguments.build or Path(os.path.relpath(ROOT / "build" / level))
    reports = build / "reports"
    def_path = build / f"{stage}.def"
    tally = Tally()

    try:
        log = read_log(build / f"{LOG_NAMES.get(stage, stage)}.log")
        # The final stage's timing runs in a session of its own.
        if stage == "final":
            log += read_log(build / "final.log")
    except Exception as error:
        tally.run("run", lambda: (False, str(error)))
        return tally.close()
    tally.run("run", check_run, log, def_path)
    tally.run("constrained", check_constrained, reports / f"{stage}.check_setup", level)
    tally.run("sdc", check_sdc, log, level)

    try:
        design, library = load(level, def_path, arguments.lef)
    except Exception as error:
        design = None
        tally.run("def", lambda: (False, f"{type(error).__name__}: {error}"))
    if design:
        tally.run("macros", check_macros, log, design, library)
        tally.run("supply", check_supply, log, design, library)
        if stage in ROUTED_STAGES:
            tally.run("routed nets", check_routed, design)
    if stage in ROUTED_STAGES:
        tally.run("router drc", check_drc, reports / f"{stage}.drc", log)
    else:
        print(f"SKIP  {'routed nets':<14} not routed at the {stage} stage")
        print(f"SKIP  {'router drc':<14} not routed at the {stage} stage")

    try:
        pending = read_pending(arguments.pending)
    except Exception as error:
        tally.run("pending", lambda: (False, f"{arguments.pending} can't be read: {error}"))
        pending = []
    # The route stage's own figures come from the place and route tool's
    # extraction, which reads long wires faster than sign-off's; the ECO
    # stage repairs on OpenROAD's, and slack is judged at the final stage.
    if stage == "route":
        for kind in ("setup", "hold"):
            print(f"SKIP  {kind + ' slack':<14} repaired by the ECO stage on sign-off's extraction; judged at the final stage")
        return tally.close()
    tally.run("setup slack", check_slack, reports / f"{stage}.rpt", level, "setup", pending)
    # Hold is repaired once the clock tree stands; before it the clocks are
    # ideal and a hold figure says nothing about the layout.
    if stage == "place":
        print(f"SKIP  {'hold slack':<14} ideal clocks at the place stage; judged from the clock stage on")
    else:
        tally.run("hold slack", check_slack, reports / f"{stage}.rpt", level, "hold", pending)
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
