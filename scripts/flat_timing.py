#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time
from fnmatch import fnmatchcase
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
SLICES = tuple(f"u_slice_{index}" for index in range(6))
PORT_GROUPS = ("tile_inputs", "tile_outputs")     # path groups of flat_timing.tcl
CLOCKS = ("clk_core", "clk_fabric")

# LIMITS (ps)
INSERTION_LIMIT = 650.0
TILE_SKEW_LIMIT = 120.0
SLICE_SKEW_LIMIT = 60.0

# Files that a session reads besides its inputs; a change to any of them
# runs the sessions again.
SESSION_SOURCES = (
    "scripts/flat_timing.tcl",
    "flow/lib/kit.tcl",
    "constraints/hma_tile.sdc",
    "/opt/signoff/sdc.tcl",
)

# Warnings that a session may give. Without LEF the filler and tap cells have
# no Liberty and become empty boxes, which timing does not miss, and nets
# without parasitics are judged by the annotation item. Any other warning
# fails, because a missing cell, a SPEF net that finds no instance or an SDC
# line that can't run changes the timing silently.
# The place and route tool's own warnings that may come are listed with the
# tools, one regular expression a line.
TOOL_WARNINGS = Path(__file__).resolve().parent.parent / "tools" / "timing_warnings.txt"


def tool_warnings():
    lines = TOOL_WARNINGS.read_text().splitlines()
    rules = [re.compile(line) for line in lines if line.strip() and not line.startswith("#")]
    if not rules:
        raise SystemExit(f"flat_timing: {TOOL_WARNINGS} lists no warning")
    return tuple(rules)


ALLOWED_WARNINGS = tool_warnings() + (
    re.compile(r"\[WARNING STA-0198\] .*: (FILLER|TAPCELL|DECAP)\S*_ASAP7_75t_(L|SL|R) is neither a module nor a library cell"),
    re.compile(r"\[WARNING STA-3366\] \d+ nets have no parasitics"),
)


# The tile's SPEF names its unread inputs, which the netlist leaves without
# a net. A missing pin is allowed only for an input that the tile's sign-off
# configuration lists as unread, with its reason.
def unread_inputs():
    import tomllib
    config = tomllib.loads((Path(__file__).resolve().parent.parent / "signoff" / "hma_tile.common.toml").read_text())
    names = []
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            names += entry.get("names", [])
    return names


def allowed_missing_pin(line):
    match = re.search(r"\[WARNING STA-0363\] pin '([^']+)' not found\.", line)
    if not match:
        return False
    pin = match.group(1)
    return any(re.fullmatch(re.escape(name) + r"(\[\d+\])?", pin) for name in unread_inputs())


class CheckError(Exception):
    pass


# INPUTS
def level_inputs(level, run_dir, netlist, spef):
    """The netlist and each corner's SPEF of a level, and where they come from."""
    run = ROOT / run_dir
    notes = []
    signoff_netlist = run / "layout" / "final.v"
    signoff_spefs = {corner: run / "parasitics" / f"{code}.spef" for corner, code in CORNERS.items()}
    flow_netlist = ROOT / "build" / level / "final.v"
    from_signoff = signoff_netlist.exists() and all(path.exists() for path in signoff_spefs.values())
    if from_signoff:
        source = f"sign-off run {run_dir}"
        netlist_path = signoff_netlist
        spefs = dict(signoff_spefs)
        if flow_netlist.exists() and flow_netlist.stat().st_mtime > signoff_netlist.stat().st_mtime:
            notes.append(f"note: {rel(flow_netlist)} is newer than the sign-off run's {rel(signoff_netlist)}")
    else:
        source = f"flow results (no complete sign-off run in {run_dir})"
        netlist_path = flow_netlist
        spefs = {corner: ROOT / "build" / level / "final.spef" for corner in CORNERS}
    if netlist:
        netlist_path = ROOT / netlist
        source = "given files"
        notes = []
    if spef:
        spefs = {corner: ROOT / spef for corner in CORNERS}
        source = "given files"
    return {"source": source, "netlist": netlist_path, "spefs": spefs, "notes": notes}


def rel(path):
    path = Path(path)
    try:
        return str(path.resolve().relative_to(ROOT.resolve()))
    except ValueError:
        try:
            return str(path.relative_to(ROOT))
        except ValueError:
            return str(path)


def stamp(path):
    path = ROOT / path
    if not path.exists():
        return None
    info = path.stat()
    return [rel(path), info.st_size, int(info.st_mtime)]


# SESSIONS
class Session:
    def __init__(self, corner, mode, args, tile, slice_, out):
        self.corner = corner
        self.mode = mode
        self.name = f"{corner}_{mode}"
        self.folder = out / self.name
        self.log = out / f"{self.name}.log"
        self.sdc = ROOT / (args.sdc.get(mode) or f"constraints/hma_tile.{mode}.sdc")
        self.inputs = {
            "FLAT_CORNER": corner,
            "FLAT_MODE": mode,
            "FLAT_TILE_NETLIST": rel(tile["netlist"]),
            "FLAT_SLICE_NETLIST": rel(slice_["netlist"]),
            "FLAT_TILE_SPEF": rel(tile["spefs"][corner]),
            "FLAT_SLICE_SPEF": rel(slice_["spefs"][corner]),
            "FLAT_SDC": rel(self.sdc),
            "FLAT_OUT": rel(self.folder),
            "FLAT_CLOCKS": "1" if mode == "func" else "0",
            "THREADS": str(args.threads),
        }
        self.files = [self.inputs[key] for key in
                      ("FLAT_TILE_NETLIST", "FLAT_SLICE_NETLIST", "FLAT_TILE_SPEF", "FLAT_SLICE_SPEF", "FLAT_SDC")]
        self.key = {
            "command": args.command,
            "inputs": self.inputs,
            "files": [stamp(path) for path in self.files],
            "sources": [stamp(path) for path in SESSION_SOURCES],
            "digest": hashlib.sha256((ROOT / "scripts/flat_timing.tcl").read_bytes()).hexdigest(),
        }
        self.process = None
        self.started = 0.0
        self.seconds = None
        self.memory_gb = None
        self.status = None
        self.reused = False

    def record(self):
        return self.folder / "session.json"

    def reusable(self):
        record = self.record()
        if not record.exists():
            return False
        saved = json.loads(record.read_text())
        if saved.get("key") != self.key or saved.get("status") != 0:
            return False
        self.seconds = saved["seconds"]
        self.memory_gb = saved["memory_gb"]
        self.status = 0
        self.reused = True
        return True

    def start(self):
        missing = [path for path in self.files if not (ROOT / path).exists()]
        if missing:
            raise CheckError(f"{self.name}: {', '.join(missing)} missing")
        self.folder.mkdir(parents=True, exist_ok=True)
        for old in self.folder.iterdir():
            old.unlink()
        environment = dict(os.environ, **self.inputs)
        self.log_file = open(self.log, "w")
        self.started = time.monotonic()
        self.process = subprocess.Popen(self.key["command"], shell=True, cwd=ROOT, env=environment,
                                        stdout=self.log_file, stderr=subprocess.STDOUT, start_new_session=True)

    def poll(self, timeout):
        pid, status, usage = os.wait4(self.process.pid, os.WNOHANG)
        elapsed = time.monotonic() - self.started
        if pid == 0:
            if elapsed > timeout:
                os.killpg(self.process.pid, signal.SIGKILL)
                os.wait4(self.process.pid, 0)
                self.finish(elapsed, None, -1)
                return True
            return False
        code = os.waitstatus_to_exitcode(status)
        self.finish(elapsed, usage.ru_maxrss / 1024 / 1024, code)
        return True

    def finish(self, elapsed, memory_gb, code):
        self.process.returncode = code
        self.log_file.close()
        self.seconds = round(elapsed, 1)
        self.memory_gb = round(memory_gb, 2) if memory_gb is not None else None
        self.status = code
        if code == 0:
            self.record().write_text(json.dumps({"key": self.key, "status": 0, "seconds": self.seconds,
                                                 "memory_gb": self.memory_gb}, indent=1))


def available_memory_gb():
    for line in Path("/proc/meminfo").read_text().splitlines():
        if line.startswith("MemAvailable:"):
            return int(line.split()[1]) / 1024 / 1024
    return 0.0


def run_sessions(sessions, jobs, timeout, session_memory):
    waiting = [session for session in sessions if not session.reusable()]
    for session in sessions:
        if session.reused:
            print(f"{session.name}: results of an earlier session with the same inputs reused")
    running = []
    try:
        while waiting or running:
            # Start another session only while the machine has room for it.
            while waiting and len(running) < jobs and (not running or available_memory_gb() > session_memory):
                session = waiting.pop(0)
                session.start()
                print(f"{session.name}: started, log {rel(session.log)}", flush=True)
                running.append(session)
            time.sleep(2)
            for session in list(running):
                if session.poll(timeout):
                    running.remove(session)
                    state = "timed out" if session.status == -1 else f"exit {session.status}"
                    print(f"{session.name}: {state} after {session.seconds:.0f} s, peak {session.memory_gb or 0:.2f} GB", flush=True)
    finally:
        for session in running:
            os.killpg(session.process.pid, signal.SIGKILL)
            os.wait4(session.process.pid, 0)


# SESSION RESULTS
def session_faults(session):
    """Faults that leave the session's reports unread, and warnings, which
    fail an item of their own while the reports are still judged."""
    faults = []
    warnings = []
    if session.status == -1:
        return [f"timed out after {session.seconds:.0f} s"], warnings
    if session.status != 0:
        faults.append(f"the tool exited with {session.status}")
    if not session.log.exists():
        return faults + [f"{rel(session.log)} is missing"], warnings
    for line in session.log.read_text(errors="replace").splitlines():
        if line.startswith(("[ERROR", "Error")):
            faults.append(line.strip())
        elif line.startswith("[WARNING") and not any(rule.search(line) for rule in ALLOWED_WARNINGS) \
                and not allowed_missing_pin(line):
            warnings.append(line.strip())
    summary = read_summary(session)
    if "done" not in summary:
        faults.append(f"{rel(session.folder / 'summary.txt')} does not end with done")
    read = summary.get("read", [])
    expected = [["netlist", session.inputs["FLAT_TILE_NETLIST"]], ["netlist", session.inputs["FLAT_SLICE_NETLIST"]],
                ["spef", session.inputs["FLAT_TILE_SPEF"]]]
    expected += [["spef", session.inputs["FLAT_SLICE_SPEF"], slice_] for slice_ in SLICES]
    expected += [["sdc", session.inputs["FLAT_SDC"]]]
    if "done" in summary and read != expected:
        faults.append(f"the session read {read}, not {expected}")
    return faults, warnings


def judge_session(session, verdicts, prefix):
    """False where the session's reports can't be read."""
    faults, warnings = session_faults(session)
    for fault in faults[:5]:
        verdicts.fault(f"{prefix}_session_{session.name}", fault)
    if warnings:
        more = f" and {len(warnings) - 3} more" if len(warnings) > 3 else ""
        verdicts.fault(f"{prefix}_warnings_{session.name}", f"{len(warnings)} unexpected warnings: {'; '.join(warnings[:3])}{more}")
    return not faults


def read_summary(session):
    path = session.folder / "summary.txt"
    found = {}
    if not path.exists():
        return found
    for line in path.read_text().splitlines():
        key, *values = line.split("\t")
        if key in ("read", "reference", "step"):
            found.setdefault(key, []).append(values)
        else:
            found[key] = values
    return found


def parse_value(path, pattern):
    if not path.exists():
        raise CheckError(f"{rel(path)} is missing")
    text = path.read_text()
    match = re.fullmatch(pattern, text.strip())
    if not match:
        raise CheckError(f"{rel(path)} is not understood: {text.strip()[:120]!r}")
    return float(match.group(1))


END_LINE = re.compile(r"^(\S.*?)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
END_GROUP = re.compile(r"^(?:max_delay/setup|min_delay/hold) group (.+)$")
END_SKIP = re.compile(r"^$|^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$|^No paths found\.$")


def parse_ends(path):
    """Endpoints of a report in end format, as (slack, endpoint, path group)."""
    if not path.exists():
        raise CheckError(f"{rel(path)} is missing")
    ends = []
    group = None
    for line in path.read_text().splitlines():
        match = END_LINE.match(line)
        if match and group:
            ends.append((float(match.group(4)), match.group(1), group))
        elif END_GROUP.match(line):
            group = END_GROUP.match(line).group(1)
        elif not END_SKIP.match(line):
            raise CheckError(f"{rel(path)} holds a line that is not understood: {line!r}")
    return sorted(ends)


def parse_unannotated(path):
    if not path.exists():
        raise CheckError(f"{rel(path)} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "pin\tnet\tloads":
        raise CheckError(f"{rel(path)} has no header")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3 or not fields[2].isdigit():
            raise CheckError(f"{rel(path)} holds a line that is not understood: {line!r}")
        rows.append((fields[0], fields[1], int(fields[2])))
    return rows


def session_slack(session):
    folder = session.folder
    figures = {}
    for check, side in (("setup", "max"), ("hold", "min")):
        worst = parse_value(folder / f"{check}_worst.rpt", rf"worst slack {side} (-?\d+\.\d+)")
        total = parse_value(folder / f"{check}_tns.rpt", rf"tns {side} (-?\d+\.\d+)")
        failing = parse_ends(folder / f"{check}_failing.rpt")
        ends = parse_ends(folder / f"{check}_ends.rpt")
        if not ends:
            raise CheckError(f"{rel(folder / f'{check}_ends.rpt')} names no endpoint")
        if abs(ends[0][0] - worst) > 0.011:
            raise CheckError(f"{check} worst slack {worst} disagrees with the worst endpoint {ends[0]}")
        if (worst < 0) != bool(failing):
            raise CheckError(f"{check} worst slack {worst} disagrees with {len(failing)} failing endpoints")
        if abs(sum(end[0] for end in failing) - total) > 0.01 * len(failing) + 0.05:
            raise CheckError(f"{check} TNS {total} disagrees with the sum over {len(failing)} failing endpoints")
        for kind, inside in (("paths", lambda group: group not in PORT_GROUPS), ("ports", lambda group: group in PORT_GROUPS)):
            chosen = [end for end in ends if inside(end[2])]
            if not chosen:
                raise CheckError(f"{rel(folder / f'{check}_ends.rpt')} has no {kind} endpoint")
            missed = [end for end in failing if inside(end[2])]
            groups = {}
            for end in missed:
                groups[end[2]] = groups.get(end[2], 0) + 1
            figures[check, kind] = {"worst": chosen[0][0], "tns": sum(end[0] for end in missed),
                                    "failing": len(missed), "at": chosen[0][1], "groups": groups}
        figures[check] = {"worst": worst, "tns": total, "failing": len(failing), "ends": ends[:3]}
    unannotated = parse_unannotated(folder / "unannotated.tsv")
    annotation = (folder / "annotation.rpt").read_text() if (folder / "annotation.rpt").exists() else ""
    match = re.search(r"Found (\d+) unannotated drivers\.", annotation)
    if not match or int(match.group(1)) != len(unannotated):
        raise CheckError(f"{rel(folder / 'annotation.rpt')} does not agree with unannotated.tsv")
    figures["unannotated"] = len(unannotated)
    figures["unannotated_loaded"] = [row for row in unannotated if row[2] > 0]
    return figures


# PENDING
def read_pending(path):
    rows = []
    if path is None or not Path(path).exists():
        return rows
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        # Keys with a colon are sign-off's own.
        if ":" not in key:
            rows.append((key, reason.strip()))
    return rows


def pending_row(rows, item):
    """A row covers an item of its own name, of a name that starts with the
    row's key and an underscore, or of a name that its pattern matches."""
    for key, reason in rows:
        if item == key or item.startswith(key + "_") or fnmatchcase(item, key):
            return key, reason
    return None


class Verdicts:
    def __init__(self, title, pending):
        self.title = title
        self.pending = pending
        self.lines = []
        self.counts = {"met": 0, "pending": 0, "failed": 0}

    def item(self, name, met, detail):
        if met:
            state = "met"
            line = f"PASS {name}: {detail}"
        else:
            row = pending_row(self.pending, name)
            if row:
                state = "pending"
                line = f"PENDING {name}: {detail} (pending as {row[0]}: {row[1]})"
            else:
                state = "failed"
                line = f"FAIL {name}: {detail}"
        self.counts[state] += 1
        self.lines.append(line)
        print(line)

    def fault(self, name, detail):
        self.counts["failed"] += 1
        line = f"FAIL {name}: {detail}"
        self.lines.append(line)
        print(line)

    def close(self):
        total = sum(self.counts.values())
        print(f"{self.title}: {total} items, {self.counts['met']} met, {self.counts['pending']} pending, "
              f"{self.counts['failed']} failed")
        return 1 if self.counts["failed"] or total == 0 else 0


# COMMANDS
def prepare(args, modes):
    out = ROOT / args.out
    tile = level_inputs("hma_tile", args.tile_run, args.tile_netlist, args.tile_spef)
    slice_ = level_inputs("hma_slice", args.slice_run, args.slice_netlist, args.slice_spef)
    for level, inputs in (("hma_tile", tile), ("hma_slice", slice_)):
        print(f"{level}: {inputs['source']}")
        print(f"  netlist {rel(inputs['netlist'])}")
        spefs = sorted({rel(path) for path in inputs["spefs"].values()})
        print(f"  parasitics {', '.join(spefs)}" + (" (one extraction for every corner)" if len(spefs) == 1 else ""))
        for note in inputs["notes"]:
            print(f"  {note}")
    sessions = [Session(corner, mode, args, tile, slice_, out) for corner in args.corners for mode in modes]
    for session in sessions:
        missing = [path for path in session.files if not (ROOT / path).exists()]
        if missing:
            raise CheckError(f"{session.name}: {', '.join(missing)} missing")
    run_sessions(sessions, args.jobs, args.timeout, args.session_memory)
    print()
    steps = ("libraries", "netlists", "parasitics", "constraints", "reports", "latency")
    print(f"{'session':15} {'run time (s)':>12} {'peak memory (GB)':>17}   time at the end of each step (s)")
    for session in sessions:
        memory = "-" if session.memory_gb is None else f"{session.memory_gb:.2f}"
        ends = dict(read_summary(session).get("step", []))
        marks = " ".join(f"{step} {ends[step]}" for step in steps if step in ends)
        note = " (reused)" if session.reused else ""
        print(f"{session.name:15} {session.seconds if session.seconds is not None else '-':>12} {memory:>17}   {marks}{note}")
    print()
    return sessions


def command_slack(args):
    verdicts = Verdicts("flat timing", read_pending(args.pending))
    sessions = prepare(args, args.modes)
    print(f"{'session':15} {'setup worst':>11} {'setup TNS':>10} {'ends':>5} {'hold worst':>11} {'hold TNS':>10} {'ends':>5} {'unannotated':>12}")
    results = {}
    for session in sessions:
        if not judge_session(session, verdicts, "flat_timing"):
            continue
        try:
            figures = session_slack(session)
        except CheckError as error:
            verdicts.fault(f"flat_timing_session_{session.name}", str(error))
            continue
        results[session.name] = figures
        setup, hold = figures["setup"], figures["hold"]
        print(f"{session.name:15} {setup['worst']:11.2f} {setup['tns']:10.2f} {setup['failing']:5} "
              f"{hold['worst']:11.2f} {hold['tns']:10.2f} {hold['failing']:5} "
              f"{len(figures['unannotated_loaded']):5} of {figures['unannotated']:4}")
    print("(worst slack and TNS in ps, ends failing; unannotated drivers with loads, of all)")
    print()
    for name, figures in results.items():
        for check in ("setup", "hold"):
            print(f"{name} {check}, worst endpoints:")
            for slack, end, group in figures[check]["ends"]:
                print(f"  {slack:9.2f}  {end}  [{group}]")
    print()
    for name, figures in results.items():
        for kind, prefix in (("paths", "flat_timing"), ("ports", "flat_timing_port")):
            for check in ("setup", "hold"):
                result = figures[check, kind]
                detail = f"worst slack {result['worst']:.2f} ps, TNS {result['tns']:.2f} ps, {result['failing']} failing endpoints"
                if result["failing"]:
                    groups = ", ".join(f"{count} in {group}" for group, count in sorted(result["groups"].items()))
                    detail += f" ({groups}), worst at {result['at']}"
                verdicts.item(f"{prefix}_{check}_{name}", result["worst"] >= 0, detail)
        loaded = figures["unannotated_loaded"]
        detail = f"{len(loaded)} drivers with loads have no parasitics ({figures['unannotated']} unannotated, the rest drive nothing)"
        if loaded:
            detail += ", first " + ", ".join(row[0] for row in loaded[:3])
        verdicts.item(f"flat_timing_annotation_{name}", not loaded, detail)
    (ROOT / args.out / "slack.txt").write_text("\n".join(verdicts.lines) + "\n")
    return verdicts.close()


def read_latency(path):
    if not path.exists():
        raise CheckError(f"{rel(path)} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "clock\tkind\tpin\tearly\tlate":
        raise CheckError(f"{rel(path)} has no header")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            clock, kind, pin, early, late = fields
            rows.append((clock, kind, pin, float(early), float(late)))
        except ValueError:
            raise CheckError(f"{rel(path)} holds a line that is not understood: {line!r}")
    return rows


def spread(values):
    return max(values) - min(values)


def command_clocks(args):
    verdicts = Verdicts("clock latency", read_pending(args.pending))
    sessions = prepare(args, ["func"])
    report = []
    for session in sessions:
        if not judge_session(session, verdicts, "clock"):
            continue
        try:
            rows = read_latency(session.folder / "latency.tsv")
        except CheckError as error:
            verdicts.fault(f"clock_session_{session.name}", str(error))
            continue
        corner = session.corner
        references = dict(read_summary(session).get("reference", []))
        falling = [row for row in rows if row[1] == "falling"]
        if falling:
            verdicts.fault(f"clock_edges_{corner}", f"{len(falling)} registers on a falling edge, which this check does not measure, first {falling[0][2]}")
        for clock in CLOCKS:
            registers = [row for row in rows if row[0] == clock and row[1] == "register"]
            srams = [row for row in rows if row[0] == clock and row[1] == "sram"]
            if not registers:
                verdicts.fault(f"clock_insertion_{clock}_{corner}", f"no register of {clock} in {rel(session.folder / 'latency.tsv')}")
                continue
            late = [row[4] for row in registers + srams]
            worst = max(registers + srams, key=lambda row: row[4])
            top = [row[4] for row in registers if not row[2].startswith("u_slice_")]
            groups = {"top": top}
            for slice_ in SLICES:
                groups[slice_] = [row[4] for row in registers if row[2].startswith(slice_ + "/")]
            report.append(f"{corner} {clock}: {len(registers)} registers, {len(srams)} SRAM clock pins, late arrival, derates off")
            report.append(f"  {'group':10} {'registers':>9} {'min':>8} {'max':>8} {'mean':>8} {'spread':>8}")
            for group, values in groups.items():
                if values:
                    report.append(f"  {group:10} {len(values):9} {min(values):8.1f} {max(values):8.1f} "
                                  f"{sum(values) / len(values):8.1f} {spread(values):8.1f}")
            if srams:
                values = [row[4] for row in srams]
                report.append(f"  {'SRAMs':10} {len(values):9} {min(values):8.1f} {max(values):8.1f} "
                              f"{sum(values) / len(values):8.1f} {spread(values):8.1f}")
            values = [row[4] for row in registers]
            report.append(f"  mean of all registers {sum(values) / len(values):.1f} ps")
            reference = references.get(clock, "none")
            arrival = {row[2]: row[4] for row in rows if row[0] == clock}.get(reference)
            report.append(f"  port budgets count from {reference}" + (f", {arrival:.1f} ps" if arrival is not None else ""))
            verdicts.item(f"clock_insertion_{clock}_{corner}", max(late) <= args.insertion_limit,
                          f"{max(late):.1f} ps at {worst[2]}, limit {args.insertion_limit:g} ps")
            values = [row[4] for row in registers]
            verdicts.item(f"clock_skew_tile_{clock}_{corner}", spread(values) <= args.tile_skew_limit,
                          f"{spread(values):.1f} ps over {len(values)} registers ({min(values):.1f} to {max(values):.1f} ps), "
                          f"limit {args.tile_skew_limit:g} ps")
            inside = {slice_: values for slice_, values in groups.items() if slice_ != "top" and values}
            if inside:
                if len(inside) != len(SLICES):
                    verdicts.fault(f"clock_skew_slice_{clock}_{corner}", f"{clock} reaches registers in {len(inside)} slices, not {len(SLICES)}")
                    continue
                name, values = max(inside.items(), key=lambda item: spread(item[1]))
                others = ", ".join(f"{spread(values):.1f}" for values in inside.values())
                verdicts.item(f"clock_skew_slice_{clock}_{corner}", spread(values) <= args.slice_skew_limit,
                              f"{spread(values):.1f} ps in {name} (slices {others} ps), limit {args.slice_skew_limit:g} ps")
    print()
    print("\n".join(report))
    (ROOT / args.out / "clocks.txt").write_text("\n".join(report + [""] + verdicts.lines) + "\n")
    return verdicts.close()


def main():
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--command", required=True, help="shell command that runs scripts/flat_timing.tcl")
    common.add_argument("--out", default="build/flatcheck/flat")
    common.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    common.add_argument("--tile-run", default="build/signoff/hma_tile")
    common.add_argument("--slice-run", default="build/signoff/hma_slice")
    common.add_argument("--tile-netlist")
    common.add_argument("--tile-spef", help="one SPEF for every corner")
    common.add_argument("--slice-netlist")
    common.add_argument("--slice-spef", help="one SPEF for every corner")
    common.add_argument("--sdc", nargs="*", default=[], metavar="MODE=FILE")
    common.add_argument("--jobs", type=int, default=4, help="sessions side by side")
    common.add_argument("--threads", type=int, default=1, help="threads of each session")
    common.add_argument("--timeout", type=float, default=1200, help="seconds for each session")
    common.add_argument("--session-memory", type=float, default=4.0, help="GB that a session needs free to start")
    common.add_argument("--pending", default="signoff/pending")
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="name", required=True)
    slack = commands.add_parser("slack", parents=[common])
    slack.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    clocks = commands.add_parser("clocks", parents=[common])
    clocks.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT)
    clocks.add_argument("--tile-skew-limit", type=float, default=TILE_SKEW_LIMIT)
    clocks.add_argument("--slice-skew-limit", type=float, default=SLICE_SKEW_LIMIT)
    args = parser.parse_args()
    args.sdc = dict(entry.split("=", 1) for entry in args.sdc)
    args.pending = None if args.pending in ("", "none") else ROOT / args.pending
    try:
        return command_slack(args) if args.name == "slack" else command_clocks(args)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
