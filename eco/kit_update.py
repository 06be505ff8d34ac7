#!/usr/bin/env python3
import argparse
import gzip
import io
import operator
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from functools import reduce
from itertools import product
from pathlib import Path

CAP_SCALE = 1.12
SCALED_LAYERS = ("M1", "M2", "M3", "M4", "M5")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
RC_SCRIPT = "setRC.tcl"
RC_RULES = "rcx_patterns.rules"
RULES = ("slvt_min_drive", "slvt_sequential", "aoi_oai_four_input")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class KitError(Exception):
    pass


# LIBERTY SCAN
# Line by line, as the kit writes its Liberty: one group header or simple
# attribute per line. Anything else that holds a brace stops the update.
GROUP_HEAD = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{\s*\\?\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;\s*$')


def open_text(path, mode="r"):
    if not path.name.endswith(".gz"):
        return open(path, mode)
    if mode == "r":
        return gzip.open(path, "rt")
    # No time stamp in the header, so that equal content gives equal files.
    return io.TextIOWrapper(gzip.GzipFile(path, "wb", compresslevel=6, mtime=0))


def scan_liberty(path, banned=(), out_path=None):
    cells = {}
    stack = []
    cell = pin = None
    in_comment = in_string = False
    writer = None
    if out_path is not None:
        writer = open_text(out_path, "w")
    try:
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                if writer is not None:
                    writer.write(line)
                plain = line
                if in_comment or "/*" in plain:
                    plain, in_comment = strip_comment(plain, in_comment)
                continued = in_string
                text = plain
                if in_string or '"' in text:
                    text, in_string = mask_strings(text, in_string)
                opens = text.count("{")
                closes = text.count("}")
                where = f"{path.name}:{number}"
                if opens:
                    head = GROUP_HEAD.match(text)
                    if opens > 1 or closes or not head:
                        raise KitError(f"{where}: a group header that is not understood: {line.strip()[:80]}")
                    kind = head.group(1)
                    name = plain[plain.index("(") + 1:plain.rindex(")")].strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        if name in cells:
                            raise KitError(f"{where}: cell {name} is defined twice")
                        cell = cells[name] = new_cell(name, where)
                        if name in banned and writer is not None:
                            writer.write("    dont_use : true;\n")
                            cell["marked"] = True
                    elif kind == "pin" and len(stack) == 3 and cell is not None:
                        pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                    elif kind in ("bus", "bundle") and cell is not None:
                        raise KitError(f"{where}: {kind} in cell {cell['name']} is not handled")
                    elif kind.startswith("wire_load"):
                        raise KitError(f"{where}: {kind} carries wire capacitance that is not tied to a layer")
                    elif kind in SEQUENTIAL_GROUPS and cell is not None:
                        cell["sequential"] = True
                        cell["state"].append(kind + "(" + " ".join(name.split()) + ")")
                    continue
                if closes:
                    before = text.strip()[:-1].strip()
                    if closes > 1 or not text.strip().endswith("}") or (before and not before.endswith(";")):
                        raise KitError(f"{where}: a closing line that is not understood: {line.strip()[:80]}")
                    if not stack:
                        raise KitError(f"{where}: a closing brace outside every group")
                    kind = stack.pop()
                    if kind == "pin" and len(stack) == 2:
                        pin = None
                    elif kind == "cell" and len(stack) == 1:
                        cell = None
                    continue
                if cell is None or continued:
                    continue
                attribute = ATTRIBUTE.match(plain) if ":" in plain else None
                if attribute is None:
                    if re.match(r"\s*(function|state_function|direction|dont_use)\b", plain):
                        raise KitError(f"{where}: an attribute that is not understood: {line.strip()[:80]}")
                    continue
                key, value = attribute.group(1), attribute.group(2).strip('"')
                if len(stack) == 2:
                    if key == "clock_gating_integrated_cell":
                        cell["sequential"] = True
                        cell["state"].append(f"icg({value})")
                    elif key == "dont_use":
                        cell["dont_use"] = True
                elif len(stack) == 3 and pin is not None:
                    if key == "direction":
                        pin["direction"] = value
                    elif key in ("function", "state_function"):
                        pin["function"] = " ".join(value.split())
                elif len(stack) == 3 and stack[-1] in SEQUENTIAL_GROUPS:
                    cell["state"].append(f"{key}={' '.join(value.split())}")
        if stack or in_comment or in_string:
            raise KitError(f"{path.name} ends inside a {'comment' if in_comment else 'string' if in_string else stack[-1] + ' group'}")
    finally:
        if writer is not None:
            writer.close()
    if not cells:
        raise KitError(f"{path.name} holds no cell")
    for cell in cells.values():
        if cell["marked"] and cell["dont_use"]:
            raise KitError(f"{path.name}: {cell['name']} already carries dont_use")
        for name, pin in cell["pins"].items():
            if pin["direction"] not in ("input", "output", "internal", "inout"):
                raise KitError(f"{path.name}: pin {name} of {cell['name']} has no direction")
    return cells


def strip_comment(text, in_comment):
    kept = []
    position = 0
    while position < len(text):
        if in_comment:
            end = text.find("*/", position)
            if end < 0:
                return "".join(kept), True
            position = end + 2
            in_comment = False
        else:
            start = text.find("/*", position)
            if start < 0:
                kept.append(text[position:])
                break
            kept.append(text[position:start])
            position = start + 2
            in_comment = True
    return "".join(kept), in_comment


def mask_strings(text, in_string):
    """The text outside quotes, each quoted part as an empty pair of quotes."""
    prefix = ""
    if in_string:
        end = text.find('"')
        if end < 0:
            return "", True
        prefix, text = '""', text[end + 1:]
    parts = text.split('"')
    return prefix + '""'.join(parts[0::2]), len(parts) % 2 == 0


def new_cell(name, where):
    return {"name": name, "where": where, "pins": {}, "sequential": False, "state": [],
            "dont_use": False, "marked": False}


# LOGIC FUNCTIONS
# A combinational function becomes its truth table over the cell's inputs in
# name order, as an integer with one bit per row.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def truth_table(expression, inputs, where):
    rows = 1 << len(inputs)
    mask = (1 << rows) - 1
    tables = {}
    for index, name in enumerate(inputs):
        tables[name] = sum(1 << row for row in range(rows) if row >> index & 1)
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise KitError(f"{where}: function \"{expression}\" does not parse")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    cursor = [0]

    def peek():
        return tokens[cursor[0]]

    def take():
        token = tokens[cursor[0]]
        cursor[0] += 1
        return token

    def starts_operand(token):
        return token is not None and (token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token))

    def primary():
        token = take()
        if token == "!":
            value = mask ^ primary()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise KitError(f"{where}: function \"{expression}\" has an unclosed parenthesis")
        elif token == "0":
            value = 0
        elif token == "1":
            value = mask
        elif token in tables:
            value = tables[token]
        elif token is None:
            raise KitError(f"{where}: function \"{expression}\" ends early")
        else:
            raise KitError(f"{where}: function \"{expression}\" names {token}, which is not an input")
        while peek() == "'":
            take()
            value ^= mask
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value |= conjunction()
        return value

    value = disjunction()
    if peek() is not None:
        raise KitError(f"{where}: function \"{expression}\" has trailing text at {peek()}")
    return value


def describe(cell):
    inputs = sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "input")
    outputs = sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "output")
    if not outputs:
        raise KitError(f"{cell['where']}: {cell['name']} has no output pin")
    if cell["sequential"]:
        signature = ("sequential", tuple(inputs),
                     tuple((name, cell["pins"][name]["function"]) for name in outputs), tuple(sorted(cell["state"])))
        return {"inputs": inputs, "outputs": outputs, "signature": signature, "table": None}
    tables = []
    for name in outputs:
        function = cell["pins"][name]["function"]
        if function is None:
            raise KitError(f"{cell['where']}: output {name} of {cell['name']} has no function")
        tables.append((name, truth_table(function, inputs, f"{cell['where']} ({cell['name']})")))
    return {"inputs": inputs, "outputs": outputs, "signature": ("logic", tuple(inputs), tuple(tables)),
            "table": tables[0][1] if len(tables) == 1 else None}


def partitions(items):
    if not items:
        yield []
        return
    first, rest = items[0], items[1:]
    for smaller in partitions(rest):
        for index in range(len(smaller)):
            yield smaller[:index] + [[first] + smaller[index]] + smaller[index + 1:]
        yield [[first]] + smaller


def and_or_invert(inputs, table):
    """AOI or OAI when the table is one of them over some grouping of the inputs."""
    rows = 1 << len(inputs)
    mask = (1 << rows) - 1
    columns = {name: sum(1 << row for row in range(rows) if row >> index & 1) for index, name in enumerate(inputs)}
    for blocks in partitions(list(inputs)):
        if len(blocks) < 2 or all(len(block) == 1 for block in blocks):
            continue
        products = [reduce(operator.and_, (columns[name] for name in block), mask) for block in blocks]
        sums = [reduce(operator.or_, (columns[name] for name in block), 0) for block in blocks]
        aoi = mask ^ reduce(operator.or_, products, 0)
        oai = mask ^ reduce(operator.and_, sums, mask)
        grouping = "".join(str(len(block)) for block in sorted(blocks, key=len, reverse=True))
        if table == aoi:
            return f"AOI{grouping}"
        if table == oai:
            return f"OAI{grouping}"
    return None


# CELL NAMES
# NAME = STEM x DRIVE [VARIANT] _ASAP7_75t_ VT, with p for the decimal point
# (xp33 is 0.33, x1p5 is 1.5) and a variant such as f or DC.
CELL_NAME = re.compile(r"^(?P<stem>[A-Za-z0-9]+?)x(?P<drive>\d+(?:p\d+)?|p\d+)(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<vt>L|R|SL)$")


def split_name(name, where):
    match = CELL_NAME.match(name)
    if not match:
        raise KitError(f"{where}: cell name {name} has no drive strength that can be read")
    drive = match.group("drive")
    return match.group("stem"), float(("0" + drive if drive.startswith("p") else drive).replace("p", ".")), match.group("vt")


# BANNED CELLS
# A family is the cells of one Vt with the same name stem, the part before
# the drive strength: BUFx2 to BUFx24 with BUFx4f and BUFx12f, or INVxp33 to
# INVx13. Every member of a family must have the same Liberty function, or
# the update stops. Stems keep the families that the kit draws apart: the
# clock inverters (CKINVDC) beside INV and the delay cells HB1 to HB4 beside
# BUF, though their functions are equal. A family of one cell (TIEHIx1,
# FAx1, AO211x2) is at its minimum drive.
# A four-input AOI or OAI is found by its function: the complement of an OR
# of ANDs (or an AND of ORs) over a grouping of its four inputs into two or
# more groups, one of them with two inputs or more. NAND4 and NOR4 are not,
# nor are the three-level A2O1A1I and O2A1O1I. The name must agree.
def ban(cells_by_vt):
    families = {}
    for vt, cells in cells_by_vt.items():
        for name, cell in cells.items():
            stem, drive, code = split_name(name, cell["where"])
            if code != FLAVOURS[vt]:
                raise KitError(f"{cell['where']}: {name} stands in the {vt} library")
            families.setdefault((vt, stem), []).append((drive, name, cell))
    reasons = {}
    family_of = {}
    for (vt, stem), members in sorted(families.items()):
        signatures = {cell["info"]["signature"] for _, _, cell in members}
        if len(signatures) != 1:
            raise KitError(f"family {stem} in {vt} mixes functions: {', '.join(sorted(name for _, name, _ in members))}")
        least = min(drive for drive, _, _ in members)
        for drive, name, cell in members:
            family_of[name] = f"{stem}/{vt}"
            if vt == "SLVT" and drive == least:
                reasons.setdefault(name, []).append("slvt_min_drive")
            if vt == "SLVT" and cell["sequential"]:
                reasons.setdefault(name, []).append("slvt_sequential")
            info = cell["info"]
            shape = None
            if not cell["sequential"] and len(info["inputs"]) == 4 and info["table"] is not None:
                shape = and_or_invert(info["inputs"], info["table"])
            named = re.fullmatch(r"(AOI|OAI)(\d+)", stem)
            named_four = bool(named) and sum(int(digit) for digit in named.group(2)) == 4
            if bool(shape) != named_four or (shape and not shape.startswith(named.group(1))):
                raise KitError(f"{cell['where']}: {name} is named {stem} but its function reads as {shape or 'neither AOI nor OAI of four inputs'}")
            if shape:
                reasons.setdefault(name, []).append("aoi_oai_four_input")
    for rule in RULES:
        if not any(rule in found for found in reasons.values()):
            raise KitError(f"rule {rule} matches no cell")
    return reasons, family_of


# LIBERTY FILES
def liberty_files(folder):
    files = []
    for vt, group, corner in product(FLAVOURS, GROUPS, CORNERS):
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
        if not found:
            raise KitError(f"no {group} {vt} Liberty at {corner} in {folder}")
        files.extend((vt, group, corner, path) for path in found)
    return files


def read_reference(job):
    vt, group, path = job
    cells = scan_liberty(path)
    for cell in cells.values():
        cell["info"] = describe(cell)
    return vt, group, cells


def rewrite(job):
    source, path, banned = job
    cells = scan_liberty(source, banned, path)
    signatures = {name: describe(cell)["signature"] for name, cell in cells.items()}
    return signatures, sum(cell["marked"] for cell in cells.values())


def update_liberty(installed, folder, jobs):
    files = liberty_files(folder)
    regular = [entry for entry in files if not entry[3].is_symlink()]
    for entry in files:
        if entry[3].is_symlink() and entry[3].resolve() not in {item[3].resolve() for item in regular}:
            raise KitError(f"{entry[3].name} links outside the Liberty that is updated")
    reference = [(vt, group, path) for vt, group, corner, path in regular if corner == "SS"]
    cells_by_vt = {vt: {} for vt in FLAVOURS}
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        for vt, group, cells in pool.map(read_reference, reference):
            for name, cell in cells.items():
                if name in cells_by_vt[vt]:
                    raise KitError(f"{name} stands in two {vt} libraries at SS")
                cell["group"] = group
                cells_by_vt[vt][name] = cell
        reasons, family_of = ban(cells_by_vt)
        banned = frozenset(reasons)
        expected = {(vt, group): {name: cell["info"]["signature"] for name, cell in cells.items() if cell["group"] == group}
                    for vt, cells in cells_by_vt.items() for group in GROUPS}
        marked = 0
        results = pool.map(rewrite, [(installed / path.name, path, banned) for _, _, _, path in regular])
        for (vt, group, _, path), (signatures, written) in zip(regular, results):
            reference_cells = expected[(vt, group)]
            if signatures != reference_cells:
                differing = sorted(set(signatures) ^ set(reference_cells)) or \
                    sorted(name for name in signatures if signatures[name] != reference_cells[name])
                raise KitError(f"{path.name} differs from the SS library in cells or functions: {', '.join(differing[:6])}")
            marked += written
    count = sum(len(cells) for cells in cells_by_vt.values())
    return reasons, family_of, count, len(regular), marked


# RC SCRIPT
SET_LAYER_RC = re.compile(r"^(set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(\s*)$")


def update_rc_script(path):
    lines = path.read_text().splitlines(keepends=True)
    changed = {}
    out = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        match = SET_LAYER_RC.match(line.rstrip("\n"))
        if match and match.group(2) in SCALED_LAYERS:
            if match.group(2) in changed:
                raise KitError(f"{path.name}:{number}: {match.group(2)} is set twice")
            old = float(match.group(3))
            new = old * CAP_SCALE
            changed[match.group(2)] = (old, new)
            out.append(f"{match.group(1)}{new:.6g}{match.group(4)}\n")
            continue
        if stripped and not stripped.startswith("#") and not re.match(r"set_(layer|wire)_rc\s", stripped):
            raise KitError(f"{path.name}:{number}: a line that is not understood: {stripped[:80]}")
        if re.match(r"set_layer_rc\s+-layer\s+M[1-5]\s", stripped):
            raise KitError(f"{path.name}:{number}: a layer line that is not understood: {stripped[:80]}")
        out.append(line)
    missing = [layer for layer in SCALED_LAYERS if layer not in changed]
    if missing:
        raise KitError(f"{path.name} sets no capacitance on {', '.join(missing)}")
    path.write_text("".join(out))
    return changed


# EXTRACTION RULES
# A table of "Metal N" holds the wires on layer N. Its rows read: distance,
# coupling capacitance, fringe capacitance, resistance. The RESOVER tables
# hold resistance alone and stay as they are.
RULE_SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\s*$")
RULE_TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)( \d+)+( UNDER \d+)?\s*$")
DIST_HEAD = re.compile(r"^DIST count (\d+) width \S+\s*$")
FREE_LINES = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate .*|DensityModel \d+|"
                        r"WIDTH Table \d+ entries: .*|END DIST|END DensityModel \d+|)\s*$")


def update_rc_rules(path):
    scaled_metals = {int(layer[1:]) for layer in SCALED_LAYERS}
    out = []
    section = None
    metal = None
    remaining = 0
    scaled = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{path.name}:{number}"
        if remaining:
            fields = line.split()
            try:
                values = [float(field) for field in fields]
            except ValueError:
                values = []
            if len(values) != 4:
                raise KitError(f"{where}: a table row that is not understood: {line.strip()[:80]}")
            if metal in scaled_metals and section != "RESOVER":
                fields[1] = f"{values[1] * CAP_SCALE:.9g}"
                fields[2] = f"{values[2] * CAP_SCALE:.9g}"
                scaled[metal] = scaled.get(metal, 0) + (values[1] != 0) + (values[2] != 0)
                line = " ".join(fields)
            remaining -= 1
            out.append(line)
            continue
        head = RULE_SECTION.match(line)
        table = RULE_TABLE.match(line)
        dist = DIST_HEAD.match(line)
        if head:
            metal, section = int(head.group(1)), head.group(2)
        elif table:
            if section is None or int(table.group(1)) != metal:
                raise KitError(f"{where}: a table outside its layer's section")
        elif dist:
            if section is None:
                raise KitError(f"{where}: a table before any layer")
            remaining = int(dist.group(1))
        elif not FREE_LINES.match(line):
            raise KitError(f"{where}: a line that is not understood: {line.strip()[:80]}")
        out.append(line)
    if remaining:
        raise KitError(f"{path.name} ends inside a table")
    missing = [f"M{metal}" for metal in sorted(scaled_metals) if not scaled.get(metal)]
    if missing:
        raise KitError(f"{path.name} has no capacitance for {', '.join(missing)}")
    path.write_text("\n".join(out) + "\n")
    return scaled


# TECHNOLOGY LEF
def update_tech_lef(path):
    lines = path.read_text().splitlines(keepends=True)
    layer = None
    seen = set()
    scaled = {}
    out = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields[:1] == ["LAYER"] and len(fields) == 2 and layer is None:
            layer = fields[1]
            seen.add(layer)
        elif fields[:1] == ["END"] and layer is not None and fields[1:] == [layer]:
            layer = None
        elif layer in SCALED_LAYERS and fields and fields[0] in ("CAPACITANCE", "EDGECAPACITANCE"):
            position = 2 if fields[0] == "CAPACITANCE" else 1
            if len(fields) < position + 2 or fields[-1] != ";" or (position == 2 and fields[1] != "CPERSQDIST"):
                raise KitError(f"{path.name}:{number}: a capacitance that is not understood: {line.strip()}")
            fields[position] = f"{float(fields[position]) * CAP_SCALE:.6g}"
            indent = line[:len(line) - len(line.lstrip())]
            line = indent + " ".join(fields) + "\n"
            scaled[layer] = scaled.get(layer, 0) + 1
        out.append(line)
    missing = [name for name in SCALED_LAYERS if name not in seen]
    if missing:
        raise KitError(f"{path.name} has no layer {', '.join(missing)}")
    if scaled:
        path.write_text("".join(out))
    return scaled


# OUTPUTS
def write_lists(out, reasons, family_of):
    names = sorted(reasons)
    (out / "banned.txt").write_text("".join(f"{name}\n" for name in names))
    with open(out / "banned.tsv", "w") as handle:
        handle.write("cell\tfamily\trules\n")
        for name in names:
            handle.write(f"{name}\t{family_of[name]}\t{','.join(reasons[name])}\n")
    body = "".join(f"  {name}\n" for name in names)
    (out / "platforms/asap7/dont_use.tcl").write_text(f"set_dont_use {{\n{body}}}\n")


def main():
    parser = argparse.ArgumentParser(description="Apply the kit update to a copy of the ASAP7 platform.")
    parser.add_argument("out", help="folder for the updated platform and the banned cell lists")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    try:
        if "FLOW_HOME" not in os.environ:
            raise KitError("FLOW_HOME is not set, so the installed platform can't be found")
        kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
        for part in (RC_SCRIPT, RC_RULES, TECH_LEF, "lib/NLDM"):
            if not (kit / part).exists():
                raise KitError(f"{kit / part} is missing")
        out = Path(args.out)
        platform = out / "platforms" / "asap7"
        for stale in (out / "platforms", out / "banned.txt", out / "banned.tsv", out / "summary.txt"):
            if stale.is_dir():
                shutil.rmtree(stale)
            elif stale.exists():
                stale.unlink()
        shutil.copytree(kit, platform, symlinks=True)
        for link in platform.rglob("*"):
            if link.is_symlink() and platform.resolve() not in link.resolve().parents:
                raise KitError(f"{link} points outside the copy, at {link.resolve()}")

        report = [f"kit: {kit}", f"updated copy: {platform}", ""]
        rc = update_rc_script(platform / RC_SCRIPT)
        report.append(f"{RC_SCRIPT}: capacitance x{CAP_SCALE:g} per unit length")
        for layer, (old, new) in rc.items():
            report.append(f"  {layer} {old:.6g} -> {new:.6g}")
        rules = update_rc_rules(platform / RC_RULES)
        report.append(f"{RC_RULES}: coupling and fringe capacitance x{CAP_SCALE:g} in the tables of "
                      + ", ".join(f"M{metal} ({count} values)" for metal, count in sorted(rules.items())))
        lef = update_tech_lef(platform / TECH_LEF)
        report.append(f"{Path(TECH_LEF).name}: " + (", ".join(f"{layer} ({count} values)" for layer, count in lef.items())
                                                    if lef else "no capacitance on M1 to M5, left as installed"))

        reasons, family_of, count, libraries, marked = update_liberty(kit / "lib" / "NLDM", platform / "lib" / "NLDM", args.jobs)
        report.append(f"Liberty: {libraries} files of {', '.join(FLAVOURS)} at {', '.join(CORNERS)}, "
                      f"{marked} cells marked dont_use")
        write_lists(out, reasons, family_of)
        report.append("")
        report.append(f"{'rule':20} {'LVT':>5} {'RVT':>5} {'SLVT':>5} {'all':>5}")
        for rule in RULES:
            counts = {vt: sum(1 for name, found in reasons.items() if rule in found and split_name(name, "")[2] == code)
                      for vt, code in FLAVOURS.items()}
            report.append(f"{rule:20} {counts['LVT']:5} {counts['RVT']:5} {counts['SLVT']:5} {sum(counts.values()):5}")
        report.append(f"{'banned cells':20} {'':5} {'':5} {'':5} {len(reasons):5}")
        report.append(f"of {count} standard cells in {', '.join(FLAVOURS)}")
        text = "\n".join(report) + "\n"
        (out / "summary.txt").write_text(text)
        print(text, end="")
    except (KitError, OSError, ValueError) as error:
        print(f"kit update failed: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
