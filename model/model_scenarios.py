import re
from pathlib import Path

import hma_model as hm

REGISTERS = {"MODE": hm.MODE, "SHAPE": hm.SHAPE, "BASE_A": hm.BASE_A, "BASE_O": hm.BASE_O,
             "COMMIT": hm.COMMIT, "STATUS": hm.STATUS, "DROPPED": hm.DROPPED,
             "IRQ_STATUS": hm.IRQ_STATUS, "IRQ_ENABLE": hm.IRQ_ENABLE, "ID": hm.ID}
KINDS = {"HEAD": hm.KIND_HEAD, "BODY": hm.KIND_BODY, "TAIL": hm.KIND_TAIL, "SINGLE": hm.KIND_SINGLE}
OPCODES = {"READ": hm.OP_READ, "WRITE": hm.OP_WRITE, "ACC": hm.OP_ACC}
DRAIN = {"every": 0, "never": 1, "random": 2}

# Script commands used here (tb/hma_tb_pkg.sv)
CMD_SEND = 0x01
CMD_WAIT_SENT = 0x02
CMD_LATENCY_REPORT = 0x0F

# Bounds that the scenarios state in their notes, beyond what the model
# gives: the most responses that may pass a waiting READ_DATA, and the READs
# whose latency is held to the 12-cycle bound.
PASSING = {"model_tx_fairness": {0x02: 2}}
LATENCY = {"model_tx_gap": {0x01}}


class ScenarioError(Exception):
    pass


def evaluate(text, env):
    """An expression of the scenario files: hex with underscores, loop
    variables, and a number written before a variable (4k) as a product."""
    text = re.sub(r"\b0[xX][0-9a-fA-F_]+\b|\b(\d+)([a-zA-Z_]\w*)\b",
                  lambda match: f"{match[1]}*{match[2]}" if match[1] else match[0], text.strip())
    try:
        return int(eval(text, {"__builtins__": {}}, dict(env)))
    except Exception as fault:
        raise ScenarioError(f"cannot evaluate {text!r}: {fault}") from fault


def parse(lines):
    """Statements of a file, with REPEAT ... END as nested blocks."""
    block = []
    stack = [block]
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line or line.startswith("EXPECT"):
            continue
        if line.startswith("REPEAT"):
            match = re.fullmatch(r"REPEAT\s+(\w+)\s*=\s*(.+)", line)
            if not match:
                raise ScenarioError(f"line {number}: {raw.strip()}")
            inner = []
            stack[-1].append(("REPEAT", match[1], match[2], inner, number))
            stack.append(inner)
        elif line == "END":
            if len(stack) == 1:
                raise ScenarioError(f"line {number}: END without REPEAT")
            stack.pop()
        else:
            stack[-1].append(("LINE", line, number))
    if len(stack) != 1:
        raise ScenarioError("REPEAT without END")
    return block


def repeat_values(text, env):
    if ".." in text:
        first, last = text.split("..")
        return range(evaluate(first, env), evaluate(last, env) + 1)
    return [evaluate(part, env) for part in text.split(",")]


class Scenario:
    def __init__(self, run, name):
        self.run = run
        self.name = name
        self.endpoints = ((0, 0), (1, 1))
        self.probes = []

    def execute(self, block, env):
        for statement in block:
            if statement[0] == "REPEAT":
                _, variable, values, inner, _ = statement
                for value in repeat_values(values, env):
                    self.execute(inner, {**env, variable: value})
            else:
                try:
                    self.line(statement[1], env)
                except ScenarioError as fault:
                    raise ScenarioError(f"{self.name} line {statement[2]}: {fault}") from fault

    def line(self, line, env):
        run = self.run
        words = line.split()
        verb = words[0]
        if verb == "SEND":
            self.send(words, line, env)
        elif verb == "WAIT_RESP":
            run.wait()
            for tag in self.probes:
                run.command(CMD_LATENCY_REPORT, 0)
            self.probes = []
        elif verb == "WAIT_SENT":
            run.command(CMD_WAIT_SENT)
        elif verb == "IDLE":
            run.idle(evaluate(words[1], env))
        elif verb == "AHB_IDLE":
            run.ahb_idle(evaluate(words[1], env))
        elif verb == "TX_MODE":
            percent = evaluate(words[2], env) if len(words) > 2 else 100
            run.drain(DRAIN[words[1]], percent)
        elif verb == "AHB_WRITE":
            run.ahb_write(REGISTERS[words[1]], evaluate(words[2], env))
        elif verb == "AHB_POLL":
            fields = dict(item.split("=") for item in words[2:])
            mask = evaluate(fields["mask"], env)
            value = evaluate(fields["value"], env)
            run.ahb_poll(REGISTERS[words[1]], value, mask)
            if words[1] == "STATUS" and mask & hm.STATUS_UPDATE_PENDING and not value & 1:
                run.tile.registers.settle()
        elif verb == "CORE_RESET_ASSERT":
            run.core_reset_assert()
        elif verb == "CORE_RESET_RELEASE":
            run.core_reset_release()
        elif verb == "FABRIC_RESET_ASSERT":
            run.fabric_reset_assert()
        elif verb == "FABRIC_RESET_RELEASE":
            run.fabric_reset_release()
        else:
            raise ScenarioError(f"unknown line {line!r}")

    def send(self, words, line, env):
        gap = evaluate(words[1], env)
        kind = KINDS[words[2]]
        what = words[3]
        if what == "data":
            flit = hm.data_flit(kind, self.lanes(line, env), self.mask(line, env), *self.endpoints)
            self.run.send([flit], gap=gap)
            return
        fields = dict(item.split("=", 1) for item in words[4:])
        tag = evaluate(fields.get("tag", "0"), env) & 0xFF
        addr = evaluate(fields.get("addr", "0"), env)
        length = evaluate(fields.get("len", "0"), env)
        self.endpoints = self.run.endpoints()
        flit = hm.request(OPCODES[what], tag, addr, length, kind, *self.endpoints)
        probe = what == "READ" and tag in LATENCY.get(self.name, ())
        if probe:
            self.probes.append(tag)
        if what == "ACC" and self.run.tile.registers.pending:
            self.uncertain_acc(flit, gap)
            return
        first = len(self.run.expect)
        self.run.send([flit], gap=gap, probe=probe)
        limit = PASSING.get(self.name, {}).get(tag) if what == "READ" else None
        if limit is not None:
            self.run.limit(first, limit)

    def uncertain_acc(self, flit, gap):
        """An ACC sent before its set has settled, with two possible outcomes:
        a run on one set, or ERROR mode on the other."""
        run = self.run
        tiles = []
        for core in run.tile.registers.candidates():
            tile = run.tile.copy()
            tile.registers.core = dict(core)
            tiles.append((tile, tile.receive(flit)))
        outcomes = {tuple(response.flits[0] for response in responses) for _, responses in tiles}
        run.command(CMD_SEND, gap, flit)
        if len(outcomes) == 1:
            run.tile = tiles[0][0]
            for response in tiles[0][1]:
                run.expect_response(response)
            return
        done = [(tile, responses) for tile, responses in tiles if responses[0].stream == hm.STREAM_ACC]
        refused = [(tile, responses) for tile, responses in tiles
                   if responses[0].stream == hm.STREAM_OTHER]
        if len(outcomes) != 2 or not done or not refused:
            raise ScenarioError("an ACC before its commit settled has outcomes the bench cannot hold")
        run.expect_response(done[0][1][0], pair=True)
        run.expect_response(refused[0][1][0], pair=True)
        kept = done[0][0]
        other = refused[0][0]
        for word in range(hm.TILE_WORDS):
            if kept.memory[word] != other.memory[word]:
                kept.memory[word] = None
        run.tile = kept

    def lanes(self, line, env):
        lanes = [0, 0, 0, 0]
        special = re.search(r"mask=lane (.+) only, that lane=(.+)$", line)
        if special:
            lanes[evaluate(special[1], env) & 3] = evaluate(special[2], env)
            return lanes
        match = re.search(r"\blane i=(.+)$", line)
        if match:
            return [evaluate(match[1], {**env, "i": index}) for index in range(hm.LANES)]
        match = re.search(r"\blane0\.\.3=(\S+)", line)
        if match:
            return [evaluate(match[1], env)] * hm.LANES
        for index, text in re.findall(r"\blane([0-3])=(\S+)", line):
            lanes[int(index)] = evaluate(text, env)
        return lanes

    def mask(self, line, env):
        special = re.search(r"mask=lane (.+) only,", line)
        if special:
            return 1 << (evaluate(special[1], env) & 3)
        match = re.search(r"\bmask=([01]{4})\b", line)
        if not match:
            raise ScenarioError(f"no mask in {line!r}")
        return int(match[1], 2)




def add_scenarios(run, folder):
    """Every model_*.txt of folder, each from both resets, on one run."""
    files = sorted(folder.glob("model_*.txt"))
    if not files:
        raise ScenarioError(f"no model_*.txt in {folder}")
    for path in files:
        scenario = Scenario(run, path.stem)
        run.note(path.stem[6:])
        run.fabric_reset()
        run.core_reset()
        run.quiet_status()
        run.tile.registers.settle()
        scenario.execute(parse(path.read_text().splitlines()), {})
        run.wait()
    return [path.name for path in files]
