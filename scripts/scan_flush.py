#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
import time
from pathlib import Path

from gate_netlist import (BUFFER, INVERTER, PHYSICAL, ROOT, SCAN_FLOP, Graph, NetlistError, bit_name,
                          parse_netlist, reconnect, write_cell_models)

SLICE = "hma_slice"
MACROS = ("fakeram_256x64",)
CLOCK_DOMAINS = ("clk_core", "clk_fabric")
FLUSH_BITS = 64
RANDOM_BITS = 256
PATTERN_SEED = 7
RESULT = re.compile(r"^SCAN chain=(\d+) length=(\d+) invert=(\d) compared=(\d+) mismatches=(\d+) "
                    r"unknown=(\d+) first=(-?\d+)$")
WATCH = re.compile(r"^SCAN outputs samples=(\d+) changes=(\d+) violations=(\d+)$")
DONE = re.compile(r"^SCAN done chains=(\d+) failed=(\d+)$")


# TRACING
# Where a net leads through buffers and inverters: scan inputs of flops and
# of slices, and scan output ports, each with its inversions.
def forward(graph, bit, block_names):
    module = graph.module
    found = []
    pending = [(bit, 0)]
    seen = set()
    while pending:
        bit, inversions = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for owner, pin in graph.loads.get(bit, []):
            if owner == "port":
                if pin == "scan_out":
                    found.append(("port", bit_name(bit), inversions))
                continue
            if owner == "assign":
                pending.append((pin, inversions))
                continue
            instance = module.instances[owner]
            if SCAN_FLOP.match(instance.master) and pin == "SI":
                found.append(("flop", owner, inversions))
            elif instance.master in block_names and pin.startswith("scan_in["):
                found.append(("block", f"{owner}/{pin}", inversions))
            elif BUFFER.match(instance.master):
                pending.append((instance.pins["Y"][0], inversions))
            elif INVERTER.match(instance.master):
                pending.append((instance.pins["Y"][0], inversions + 1))
    return found


def pin_bit(module, block, instance_name, pin):
    name, _, index = pin.partition("[")
    bits = module.instances[instance_name].pins[name]
    if not index:
        return bits[0]
    return bits[block.bits(name).index((name, int(index.rstrip("]"))))]


# Each chain from scan_in[k] to scan_out[k]. A chain that enters a slice
# takes the length and inversion of that slice chain (block_chains).
def trace_module(module, graph, chains, block=None, block_chains=None):
    block_names = {block.name} if block else set()
    results = []
    problems = []
    for chain in range(chains):
        bit = ("scan_in", chain)
        length = 0
        inversions = 0
        flops = []
        segments = []
        domains = set()
        last = None
        end = None
        while True:
            found = forward(graph, bit, block_names)
            if len(found) != 1:
                where = last or f"scan_in[{chain}]"
                if not found:
                    problems.append(f"chain {chain}: the chain ends after {where} without reaching a scan output")
                else:
                    names = ", ".join(name for _, name, _ in found[:4])
                    problems.append(f"chain {chain}: the chain forks after {where} into {len(found)} ({names})")
                break
            kind, name, link_inversions = found[0]
            inversions += link_inversions
            if kind == "port":
                end = name
                break
            if kind == "flop":
                if name in flops:
                    problems.append(f"chain {chain}: loop at {name}")
                    break
                flops.append(name)
                last = name
                length += 1
                inversions += 1
                bit = module.instances[name].pins["QN"][0]
                domains.add(flop_domain(graph, name))
                continue
            instance_name, pin = name.split("/")
            block_chain = int(pin[len("scan_in["):-1])
            inner = block_chains[block_chain]
            segments.append({"instance": instance_name, "chain": block_chain, "start": length,
                             "length": inner["length"]})
            if block_chain != chain:
                problems.append(f"chain {chain}: enters {instance_name} on its chain {block_chain}")
            length += inner["length"]
            inversions += inner["inversions"]
            last = f"{instance_name}/{inner['last']}"
            clock = graph.back_through_buffers(pin_bit(module, block, instance_name, "clk_core"), True)
            domains.add(clock[1] if clock[0] == "port" and clock[3] % 2 == 0 else f"other ({clock[0]} {clock[1]})")
            bit = pin_bit(module, block, instance_name, f"scan_out[{block_chain}]")
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: ends on {end}")
        if len(domains) > 1:
            problems.append(f"chain {chain}: clocks from {sorted(domains)}")
        domain = sorted(domains)[0] if domains else "none"
        if domain not in CLOCK_DOMAINS:
            problems.append(f"chain {chain}: clocked from {domain}")
        results.append({"chain": chain, "length": length, "inversions": inversions, "invert": inversions % 2,
                        "domain": domain, "top_flops": len(flops), "segments": segments,
                        "first": flops[0] if flops else None, "last": last,
                        "complete": end is not None, "flops": flops})
    return results, problems


def flop_domain(graph, name):
    clock = graph.back_through_buffers(graph.module.instances[name].pins["CLK"][0], True)
    if clock[0] == "port" and clock[3] % 2 == 0:
        return clock[1]
    return f"other ({clock[0]} {clock[1]}, {clock[3]} inversions)"


# Every scan flop on a chain, with its enable from scan_en
def structure_checks(module, graph, results):
    problems = []
    chained = set()
    for result in results:
        chained.update(result["flops"])
    scan_flops = [name for name, instance in module.instances.items() if SCAN_FLOP.match(instance.master)]
    unchained = [name for name in scan_flops if name not in chained]
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, for example {', '.join(unchained[:3])}")
    wrong_enable = []
    for name in scan_flops:
        source = graph.back_through_buffers(module.instances[name].pins["SE"][0])
        if source[:2] != ("port", "scan_en") or source[3] % 2:
            wrong_enable.append(name)
    if wrong_enable:
        problems.append(f"{len(wrong_enable)} scan flops whose enable is not scan_en, for example {wrong_enable[0]}")
    return {"scan_flops": len(scan_flops), "unchained": len(unchained), "wrong_enable": len(wrong_enable)}, problems


class Trace:
    def __init__(self):
        self.chains = []
        self.figures = {}
        self.problems = []
        self.texts = {}
        self.modules = {}
        self.graphs = {}


def trace_level(level, netlists, cells):
    trace = Trace()
    slice_modules, trace.texts[SLICE] = parse_netlist(netlists[SLICE])
    if SLICE not in slice_modules:
        raise NetlistError(f"{netlists[SLICE]} defines no module {SLICE}")
    slice_module = trace.modules[SLICE] = slice_modules[SLICE]
    check_masters(slice_module, cells, set())
    slice_graph = trace.graphs[SLICE] = Graph(slice_module, cells)
    slice_chains, problems = trace_module(slice_module, slice_graph, 8)
    trace.figures[SLICE], more = structure_checks(slice_module, slice_graph, slice_chains)
    problems += more
    if level == SLICE:
        trace.chains = slice_chains
        trace.problems = problems
        return trace

    tile_modules, trace.texts[level] = parse_netlist(netlists[level])
    if level not in tile_modules:
        raise NetlistError(f"{netlists[level]} defines no module {level}")
    tile_module = trace.modules[level] = tile_modules[level]
    check_masters(tile_module, cells, {SLICE})
    tile_graph = trace.graphs[level] = Graph(tile_module, cells, {SLICE: slice_module})
    block_chains = {chain["chain"]: chain for chain in slice_chains}
    trace.chains, tile_problems = trace_module(tile_module, tile_graph, 9, slice_module, block_chains)
    trace.figures[level], more = structure_checks(tile_module, tile_graph, trace.chains)
    slice_instances = sorted(name for name, instance in tile_module.instances.items() if instance.master == SLICE)
    for chain in trace.chains:
        visited = sorted(segment["instance"] for segment in chain["segments"])
        if chain["domain"] == "clk_core" and visited != slice_instances:
            tile_problems.append(f"chain {chain['chain']}: passes {len(visited)} of {len(slice_instances)} slices")
    trace.problems = [f"{SLICE}: {problem}" for problem in problems] + tile_problems + more
    return trace


def check_masters(module, cells, blocks):
    unknown = sorted({instance.master for instance in module.instances.values()
                      if instance.master not in cells and instance.master not in blocks and
                      instance.master not in MACROS})
    if unknown:
        raise NetlistError(f"{module.name}: no model for {', '.join(unknown[:5])}")


# DAMAGE
# One broken link in the level's own netlist: tie puts the flop's scan input
# on 0, skip joins the next flop's scan input to this one's, which drops out.
def damage(text, module, chain, index, mode):
    flops = chain["flops"]
    if index + 1 >= len(flops):
        raise NetlistError(f"chain {chain['chain']} has {len(flops)} flops of its own, no link at {index}")
    target = module.instances[flops[index]]
    follower = module.instances[flops[index + 1]]
    if mode == "tie":
        return reconnect(text, target, "SI", "1'b0"), f"scan input of {target.name} tied to 0"
    if mode == "skip":
        bit = target.pins["SI"][0]
        return reconnect(text, follower, "SI", bit), \
            f"scan input of {follower.name} joined to that of {target.name}, which drops out"
    raise NetlistError(f"unknown damage {mode}")


# The gate that holds an output low in test mode sees test_mode inactive.
def ungate(text, module, graph, output):
    kind, name, pin, _ = graph.back_through_buffers(output)
    if kind != "cell":
        raise NetlistError(f"{output} is driven by {kind} {name}, not by a gate")
    instance = module.instances[name]
    for input_pin, bits in instance.pins.items():
        if input_pin == pin:
            continue
        source = graph.back_through_buffers(bits[0])
        if source[:2] == ("port", "test_mode"):
            inactive = "1'b1" if source[3] % 2 else "1'b0"
            return reconnect(text, instance, input_pin, inactive), \
                f"test_mode input {input_pin} of {name}, which drives {output}, tied to {inactive[-1]}"
    raise NetlistError(f"the gate {name} that drives {output} has no test_mode input")


# BENCH INPUTS
def pattern(chain):
    generator = random.Random(PATTERN_SEED * 100 + chain)
    bits = [(index % 4) >= 2 for index in range(FLUSH_BITS)]
    bits += [generator.random() < 0.5 for _ in range(RANDOM_BITS)]
    return bits


def write_package(path, chains):
    count = len(chains)
    width = FLUSH_BITS + RANDOM_BITS
    vectors = []
    fabric = ", ".join(str(int(chain["domain"] == "clk_fabric")) for chain in chains)
    for chain in chains:
        value = sum(1 << index for index, bit in enumerate(pattern(chain["chain"])) if bit)
        vectors.append(f"{width}'h{value:0{width // 4}x}")
    lines = [
        "package scan_chains_pkg;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int PATTERN = {width};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(chain['invert']) for chain in chains)}}};",
        f"  localparam bit FABRIC [CHAINS] = '{{{fabric}}};",
        f"  localparam logic [PATTERN-1:0] BITS [CHAINS] = '{{",
        ",\n".join(f"    {vector}" for vector in vectors),
        "  };",
        "endpackage",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def write_netlist_copy(path, text):
    stripped, count = PHYSICAL.subn("", text)
    Path(path).write_text(stripped)
    return count


# COMMANDS
def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("chains.json", "files.f", "sim.log", "sim.exit", "report.md", "verdict"):
        (out / name).unlink(missing_ok=True)
    start = time.time()
    cells = write_cell_models(out / "cells.v")
    netlists = {SLICE: args.slice_netlist}
    if args.level != SLICE:
        netlists[args.level] = args.netlist
    for path in netlists.values():
        if not Path(path).exists():
            raise NetlistError(f"{path} is missing")
    trace = trace_level(args.level, netlists, cells)
    chains = trace.chains
    problems = trace.problems
    texts = trace.texts
    record = {"level": args.level, "netlists": netlists, "chains": chains, "figures": trace.figures,
              "problems": problems, "flush_bits": FLUSH_BITS, "random_bits": RANDOM_BITS,
              "pattern_seed": PATTERN_SEED, "trace_seconds": round(time.time() - start, 1)}

    # DAMAGED COPY
    # Expectations stay those of the netlist as built; the damaged copy is
    # simulated, and traced on its own as well.
    if args.damage:
        chain_index, flop_index, mode = args.damage.split(":")
        chain = chains[int(chain_index)]
        texts[args.level], description = damage(texts[args.level], trace.modules[args.level], chain,
                                                int(flop_index), mode)
        record["damage"] = {"kind": "chain", "chain": int(chain_index), "index": int(flop_index), "mode": mode,
                            "description": description}
    elif args.ungate:
        texts[args.level], description = ungate(texts[args.level], trace.modules[args.level],
                                                trace.graphs[args.level], args.ungate)
        record["damage"] = {"kind": "ungate", "output": args.ungate, "description": description}
    if "damage" in record:
        damaged_path = out / f"{args.level}.damaged.v"
        damaged_path.write_text(texts[args.level])
        try:
            damaged = trace_level(args.level, dict(netlists, **{args.level: str(damaged_path)}), cells)
            record["damage"]["trace_problems"] = damaged.problems
        except NetlistError as error:
            record["damage"]["trace_problems"] = [str(error)]
        damaged_path.unlink()

    removed = {}
    files = [str(out / "cells.v"), str(ROOT / "tb/models/fakeram_256x64.sv")]
    for name, text in texts.items():
        removed[name] = write_netlist_copy(out / f"{name}.v", text)
        files.append(str(out / f"{name}.v"))
    record["physical_cells_removed"] = removed
    write_package(out / "scan_chains_pkg.sv", chains)
    bench = "tile_flush_tb.sv" if args.level != SLICE else "slice_flush_tb.sv"
    files += [str(out / "scan_chains_pkg.sv"), str(ROOT / "tb/scan/scan_flush_checker.sv"),
              str(ROOT / "tb/scan" / bench)]
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "chains.json").write_text(json.dumps(record, indent=1))

    for chain in chains:
        print(f"{args.level} chain {chain['chain']}: {chain['length']} flops ({chain['top_flops']} in the top),"
              f" {'inverting' if chain['invert'] else 'non-inverting'}, {chain['domain']}, last {chain['last']}")
    for problem in problems:
        print(f"{args.level}: {problem}")
    if "damage" in record:
        print(f"{args.level}: damaged copy: {record['damage']['description']}")
        for problem in record["damage"]["trace_problems"]:
            print(f"{args.level}: damaged copy traced: {problem}")
    print(f"{args.level}: traced in {record['trace_seconds']} s")
    return 0


# The bench's own lines, against the traced chains
def read_simulation(out, record):
    reasons = []
    exit_path = out / "sim.exit"
    log_path = out / "sim.log"
    if not exit_path.exists() or not log_path.exists():
        return {}, None, ["the simulation did not run (no log or exit code)"]
    code = exit_path.read_text().strip()
    if code == "124":
        reasons.append("the simulation timed out")
    elif code not in ("0", "1"):
        reasons.append(f"the simulation ended with exit code {code}")
    results = {}
    watch = None
    done = None
    for line in log_path.read_text(errors="replace").splitlines():
        line = line.strip()
        if not line.startswith("SCAN "):
            continue
        if match := RESULT.match(line):
            values = [int(value) for value in match.groups()]
            results[values[0]] = dict(zip(("chain", "length", "invert", "compared", "mismatches", "unknown",
                                           "first"), values))
        elif match := WATCH.match(line):
            watch = dict(zip(("samples", "changes", "violations"), (int(value) for value in match.groups())))
        elif match := DONE.match(line):
            done = [int(value) for value in match.groups()]
        else:
            reasons.append(f"unparsed bench line: {line}")
    if done is None:
        reasons.append("the bench did not finish (no closing line)")
    chains = record["chains"]
    pattern_length = record["flush_bits"] + record["random_bits"]
    for chain in chains:
        result = results.get(chain["chain"])
        if result is None:
            reasons.append(f"chain {chain['chain']}: no result")
            continue
        if result["length"] != chain["length"] or result["invert"] != chain["invert"]:
            reasons.append(f"chain {chain['chain']}: the bench ran other chain figures")
        if result["compared"] != pattern_length:
            reasons.append(f"chain {chain['chain']}: {result['compared']} bits compared of {pattern_length}")
    if len(results) != len(chains):
        reasons.append(f"{len(results)} chain results for {len(chains)} chains")
    if record["level"] != SLICE and watch is None:
        reasons.append("no line on mesh_tx_valid and mesh_rx_credit")
    if code == "0" and any(result["mismatches"] for result in results.values()):
        reasons.append("mismatches reported, yet the simulation passed")
    return results, watch, reasons


def verdict(args):
    out = Path(args.out)
    record_path = out / "chains.json"
    if not record_path.exists():
        print(f"FAIL scan flush: {record_path} is missing")
        return 1
    record = json.loads(record_path.read_text())
    level = record["level"]
    results, watch, reasons = read_simulation(out, record)
    failed_chains = sorted(chain for chain, result in results.items() if result["mismatches"])
    pattern_length = record["flush_bits"] + record["random_bits"]
    shifted = [chain for chain in record["chains"] if chain["chain"] in results and
               not results[chain["chain"]]["mismatches"] and results[chain["chain"]]["compared"] == pattern_length]
    violations = watch["violations"] if watch else 0

    lines = [f"# Scan flush of {level}", ""]
    lines.append(f"Netlists: {', '.join(f'`{path}`' for path in record['netlists'].values())}.")
    lines.append(f"Pattern: {record['flush_bits']} bits of 0011, then {record['random_bits']} random bits "
                 f"(seed {record['pattern_seed']}), each chain its own.")
    if "damage" in record:
        lines.append(f"Damaged copy: {record['damage']['description']}. "
                     "The expected figures come from the netlist as built.")
    lines += ["", "| chain | clock | flops | in the top | slices | link inverters | inverting | compared | "
              "mismatches | X or Z | first mismatch | last flop |", "|---|---|---|---|---|---|---|---|---|---|---|---|"]
    for chain in record["chains"]:
        result = results.get(chain["chain"], {})
        lines.append(f"| {chain['chain']} | {chain['domain']} | {chain['length']} | {chain['top_flops']} | "
                     f"{len(chain['segments'])} | {chain['inversions'] - chain['length']} | "
                     f"{'yes' if chain['invert'] else 'no'} | {result.get('compared', '-')} | "
                     f"{result.get('mismatches', '-')} | {result.get('unknown', '-')} | "
                     f"{result.get('first', '-') if result.get('mismatches') else ''} | `{chain['last']}` |")
    lines.append("")
    lines.append("The first mismatch is counted in shift cycles.")
    lines.append("")
    for name, figures in record["figures"].items():
        lines.append(f"{name}: {figures['scan_flops']} scan flops, {figures['unchained']} on no chain, "
                     f"{figures['wrong_enable']} with another enable.")
    for chain in record["chains"]:
        if chain["last"] and "stage1" in chain["last"]:
            lines.append(f"Chain {chain['chain']} ends on a synchronizer's first stage ({chain['last']}).")
        if chain["segments"] and chain["flops"] and "stage1" in chain["flops"][-1]:
            lines.append(f"Chain {chain['chain']} enters the slices from a synchronizer's first stage "
                         f"({chain['flops'][-1]}).")
    if watch:
        lines.append(f"mesh_tx_valid and mesh_rx_credit while test_mode is 1: {watch['samples']} samples, "
                     f"{watch['changes']} changes, {watch['violations']} times not 0.")
    problems = record["problems"]
    if problems:
        lines += ["", "Problems of the traced netlist:", ""] + [f"- {problem}" for problem in problems]
    if "damage" in record:
        lines += ["", "The damaged copy, traced:", ""] + \
                 [f"- {problem}" for problem in record["damage"]["trace_problems"] or ["no problem found"]]
    if reasons:
        lines += ["", "The run could not be judged:", ""] + [f"- {reason}" for reason in reasons]

    passed = not reasons and not problems and not failed_chains and not violations
    total = len(record["chains"])
    summary = (f"{'PASS' if passed else 'FAIL'} scan flush {level}: {len(shifted)} of {total} chains "
               f"shift ({sum(chain['length'] for chain in record['chains'])} flops), "
               f"{len(failed_chains)} with mismatches{' ' + str(failed_chains) if failed_chains else ''}, "
               f"{len(problems)} netlist problems")
    if record["level"] != SLICE:
        summary += f", {violations} test-mode output violations"
    if reasons:
        summary += f", not judged: {reasons[0]}"

    exit_code = 0 if passed else 1
    if args.expect_fail:
        # A chain fault must show on its own chain alone and in the damaged
        # copy's trace; a lost output gate must show on the outputs.
        damage_record = record.get("damage") or {"kind": None}
        if damage_record["kind"] == "chain":
            expected = f"chain {damage_record['chain']} alone, and the trace of the damaged copy"
            detected = failed_chains == [damage_record["chain"]] and bool(damage_record["trace_problems"])
        elif damage_record["kind"] == "ungate":
            expected = "the test-mode outputs"
            detected = violations > 0
        else:
            expected = "nothing, since the netlist is not damaged"
            detected = False
        detected = detected and not reasons
        lines += ["", f"Expected to fail on {expected}: "
                  f"{'failed there' if detected else 'did not fail as expected'}."]
        summary = f"{'PASS' if detected else 'FAIL'} damaged {level} caught: {summary}"
        exit_code = 0 if detected else 1
    lines += ["", summary, ""]
    (out / "report.md").write_text("\n".join(lines))
    (out / "verdict").write_text(summary + "\n")
    print(summary)
    for reason in reasons:
        print(f"  {reason}")
    for problem in problems[:10]:
        print(f"  {problem}")
    return exit_code


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True, choices=(SLICE, "hma_tile"))
    setup.add_argument("--netlist", help="the level's netlist (the tile)")
    setup.add_argument("--slice-netlist", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--damage", help="CHAIN:INDEX:tie|skip, in a copy of the level's own netlist")
    setup.add_argument("--ungate", metavar="OUTPUT", help="the test_mode input of OUTPUT's gate made inactive")
    judge = commands.add_parser("verdict")
    judge.add_argument("--out", required=True)
    judge.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else verdict(args)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        summary = f"FAIL scan flush: {error}"
        out = Path(args.out)
        if out.is_dir():
            (out / "report.md").write_text(summary + "\n")
            (out / "verdict").write_text(summary + "\n")
        print(summary)
        return 1


if __name__ == "__main__":
    sys.exit(main())
