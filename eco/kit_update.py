#!/usr/bin/env python3
"""Updated ASAP7 kit of the kit-update ECO, built from the installed platform."""

import argparse
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Liberty the flow reads (flow/setup.tcl, proc cell_liberty)
FLAVOURS = ("L", "SL", "R")
CORNERS = ("SS", "TT", "FF")
LIBERTY_GROUPS = (("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
                  ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib"))
BANNED_FLAVOUR = "SL"
CELL_SUFFIX = "_ASAP7_75t_SL"

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
SL_CELL_LEF = "lef/asap7sc7p5t_28_SL_1x_220121a.lef"
LAYER_RC = "setRC.tcl"
RCX_RULES = "rcx_patterns.rules"
RAISED_LAYERS = ("M1", "M2", "M3", "M4")
CAPACITANCE_SCALE = 1.1

# Family, drive and variant of a cell name: NAND2xp33, BUFx12f, ICGx2p67DC
CELL_NAME = re.compile(r"(?P<family>[A-Za-z0-9]+?)x(?P<drive>[0-9]+(?:p[0-9]+)?|p[0-9]+)(?P<variant>[A-Za-z]*)"
                       + re.escape(CELL_SUFFIX))

KINDS = ("flip-flop", "latch", "state table", "clock gate")
PLURALS = {"flip-flop": "flip-flops", "latch": "latches", "state table": "state tables", "clock gate": "clock gates",
           "smallest drive": "smallest drives"}
STATE_GROUPS = {b"ff": "flip-flop", b"ff_bank": "flip-flop", b"latch": "latch", b"latch_bank": "latch",
                b"statetable": "state table"}
TOKEN = re.compile(rb'/\*.*?\*/|"[^"]*"|[{}]', re.S)
GROUP_HEADER = re.compile(rb"([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)\s*$")
CLOCK_GATE = re.compile(rb"\bclock_gating_integrated_cell\s*:")
DONT_USE = b"\n    dont_use : true ;"


class KitError(Exception):
    pass


def liberty_files(flavour):
    return [f"asap7sc7p5t_{group}_{flavour}VT_{corner}_nldm_{date}{extension}"
            for corner in CORNERS for group, date, extension in LIBERTY_GROUPS]


def scaled(value):
    return value * CAPACITANCE_SCALE


def read_bytes(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rb") as stream:
            return stream.read()
    return path.read_bytes()


def line_of(data, offset):
    return data.count(b"\n", 0, offset) + 1


# Liberty

def read_liberty(path):
    """Every cell group of a Liberty file: name, state kind and the offset just inside its brace."""
    try:
        data = read_bytes(path)
    except (OSError, EOFError, gzip.BadGzipFile) as error:
        raise KitError(f"{path} does not read: {error}") from None
    cells = []
    depth = 0
    libraries = 0
    cell = None
    for match in TOKEN.finditer(data):
        token = match.group()
        if token == b"{":
            depth += 1
            header = GROUP_HEADER.search(data, max(0, match.start() - 400), match.start())
            if depth == 1:
                if header is None or header.group(1) != b"library":
                    raise KitError(f"{path}:{line_of(data, match.start())}: top-level group is not a library")
                libraries += 1
            elif depth == 2:
                if header is None:
                    raise KitError(f"{path}:{line_of(data, match.start())}: unparsed group header")
                if header.group(1) == b"cell":
                    name = header.group(2).strip().strip(b'"').decode("ascii", "replace")
                    if not re.fullmatch(r"[A-Za-z0-9_]+", name):
                        raise KitError(f"{path}:{line_of(data, match.start())}: unparsed cell name {name!r}")
                    cell = {"name": name, "kinds": set(), "open": match.end(), "line": line_of(data, match.start())}
            elif cell is not None and header is not None and header.group(1) in STATE_GROUPS:
                cell["kinds"].add(STATE_GROUPS[header.group(1)])
        elif token == b"}":
            depth -= 1
            if depth < 0:
                raise KitError(f"{path}:{line_of(data, match.start())}: unbalanced closing brace")
            if depth == 1 and cell is not None:
                if CLOCK_GATE.search(data, cell["open"], match.start()):
                    cell["kinds"].add("clock gate")
                cells.append(cell)
                cell = None
    if depth != 0 or libraries != 1:
        raise KitError(f"{path}: {depth} groups left open at the end, {libraries} library groups")
    if not cells:
        raise KitError(f"{path}: no cell groups")
    return cells


def cell_kind(kinds):
    """The kind a cell is banned for. A clock gate holds a latch too, and a flop may also have a state table."""
    for kind in ("clock gate", "flip-flop", "latch", "state table"):
        if kind in kinds:
            return kind
    return None


def drive_key(cell):
    """Drive as a number (xp33 is 0.33, x1p5 is 1.5), then a plain cell before its variants (x4 < x4f)."""
    drive = cell["drive"].replace("p", ".")
    return (float("0" + drive if drive.startswith(".") else drive), cell["variant"] != "", cell["variant"])


def read_slvt_liberty(library_dir, workers):
    files = [library_dir / name for name in liberty_files(BANNED_FLAVOUR)]
    with ProcessPoolExecutor(max_workers=workers) as pool:
        parsed = dict(zip(files, pool.map(read_liberty, files)))

    corners = {}
    for path, cells in parsed.items():
        corner = next(corner for corner in CORNERS if f"_{corner}_" in path.name)
        table = corners.setdefault(corner, {})
        for cell in cells:
            name = cell["name"]
            if name in table:
                raise KitError(f"{path}:{cell['line']}: cell {name} also stands in another file of corner {corner}")
            found = CELL_NAME.fullmatch(name)
            if not name.endswith(CELL_SUFFIX):
                raise KitError(f"{path}:{cell['line']}: cell {name} is not an SLVT cell ({CELL_SUFFIX})")
            if found is None:
                raise KitError(f"{path}:{cell['line']}: cell {name} has no drive (x1, xp33, x1p5, x4f ...) "
                               f"before {CELL_SUFFIX}, so its family is unknown")
            table[name] = {"name": name, "kind": cell_kind(cell["kinds"]), "family": found["family"],
                           "drive": found["drive"], "variant": found["variant"], "file": path.name}
    return parsed, corners


def banned_cells(cells):
    """Every state-holding cell, and the smallest drive of every family without one."""
    families = {}
    for cell in cells.values():
        families.setdefault(cell["family"], []).append(cell)
    banned = {}
    for family, members in families.items():
        members.sort(key=drive_key)
        stateful = [cell for cell in members if cell["kind"]]
        if stateful and len(stateful) != len(members):
            raise KitError(f"family {family} mixes state-holding and combinational cells: "
                           + ", ".join(cell["name"] for cell in members))
        if stateful:
            banned.update((cell["name"], cell["kind"]) for cell in members)
        else:
            smallest = members[0]
            if len(members) > 1 and drive_key(members[1])[:2] == drive_key(smallest)[:2]:
                raise KitError(f"family {family} has two smallest drives: {smallest['name']}, {members[1]['name']}")
            banned[smallest["name"]] = "smallest drive"
    return families, banned


def write_liberty(job):
    source, target, offsets = job
    data = read_bytes(source)
    pieces = []
    start = 0
    for offset in sorted(offsets):
        if data[offset - 1:offset] != b"{":
            raise KitError(f"{source}: cell brace moved between reading and writing")
        pieces += [data[start:offset], DONT_USE]
        start = offset
    pieces.append(data[start:])
    text = b"".join(pieces)
    if target.suffix == ".gz":
        target.write_bytes(gzip.compress(text, compresslevel=6, mtime=0))
    else:
        target.write_bytes(text)
    return len(offsets)


# Layer RC, technology LEF and extraction rules

def update_layer_rc(path):
    """set_layer_rc -layer M1..M4 -capacitance, raised. Returns the text and the layers changed."""
    changed = []
    lines = path.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        words = line.split("#", 1)[0].split()
        if words[:2] != ["set_layer_rc", "-layer"] or len(words) < 3 or words[2] not in RAISED_LAYERS:
            continue
        found = re.search(r"(-capacitance\s+)(\S+)", line)
        if found is None:
            raise KitError(f"{path}:{index + 1}: {words[2]} has no -capacitance")
        try:
            value = float(found.group(2))
        except ValueError:
            raise KitError(f"{path}:{index + 1}: capacitance {found.group(2)} is not a number") from None
        lines[index] = line[:found.start(2)] + f"{scaled(value):.6E}" + line[found.end(2):]
        changed.append(words[2])
    for layer in RAISED_LAYERS:
        if changed.count(layer) != 1:
            raise KitError(f"{path}: {changed.count(layer)} set_layer_rc capacitance lines for {layer}, not one")
    return "".join(lines), changed


LEF_CAPACITANCE = re.compile(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)([-+0-9.eE]+)(\s*;)", re.M)


def update_tech_lef(path):
    """CAPACITANCE CPERSQDIST and EDGECAPACITANCE of M1..M4, raised.

    The installed LEF has no capacitance on any layer. The copy is then left
    as installed and the count is zero, which is accepted only when no layer
    at all carries one: a capacitance elsewhere but none on M1..M4 fails.
    """
    layers = {}
    lines = path.read_text().splitlines(keepends=True)
    name = None
    for index, line in enumerate(lines):
        words = line.split("#", 1)[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
            layers[name] = {"start": index, "type": None, "capacitance": []}
        elif name and words == ["END", name]:
            layers[name]["end"] = index
            name = None
        elif name and words[:1] == ["TYPE"] and len(words) >= 2:
            layers[name]["type"] = words[1]
        elif name and LEF_CAPACITANCE.match(line.split("#", 1)[0]):
            layers[name]["capacitance"].append(index)
    for layer in RAISED_LAYERS:
        if layer not in layers or "end" not in layers[layer]:
            raise KitError(f"{path}: no LAYER {layer} ... END {layer}")
        if layers[layer]["type"] != "ROUTING":
            raise KitError(f"{path}: layer {layer} is of type {layers[layer]['type']}, not ROUTING")

    anywhere = sum(len(layer["capacitance"]) for layer in layers.values())
    changed = []
    for layer in RAISED_LAYERS:
        if anywhere and not layers[layer]["capacitance"]:
            raise KitError(f"{path}: layer {layer} has no capacitance while other layers have one")
        for index in layers[layer]["capacitance"]:
            found = LEF_CAPACITANCE.match(lines[index])
            lines[index] = (lines[index][:found.start(2)] + f"{scaled(float(found.group(2))):.6g}"
                            + lines[index][found.end(2):])
            changed.append(layer)
    return "".join(lines), changed, anywhere


RULES_TABLE = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)(?: (\d+))?(?: UNDER (\d+))?")
RULES_OTHER = re.compile(r"Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate [-0-9. e]+|"
                         r"DensityModel \d+|END DensityModel \d+|WIDTH Table \d+ entries:[-0-9. e]*")
RULES_DIST = re.compile(r"DIST count (\d+) width ([-0-9.e]+)")


def update_rules(path):
    """Coupling and fringe capacitance of every OVER, UNDER, OVER-UNDER and DIAGUNDER table of M1..M4.

    A data row is spacing, coupling, fringe and resistance. RESOVER rows hold
    spacings and resistance only. A table belongs to the layer of the wire it
    describes (the number after Metal), whatever the neighbour layer.
    """
    raised = {int(layer[1:]) for layer in RAISED_LAYERS}
    lines = path.read_text().splitlines(keepends=True)
    counts = {}
    table = None
    rows_left = None
    for index, line in enumerate(lines):
        words = line.split()
        where = f"{path}:{index + 1}"
        if rows_left:
            if len(words) != 4:
                raise KitError(f"{where}: a table row has {len(words)} numbers, not 4")
            try:
                numbers = [float(word) for word in words]
            except ValueError:
                raise KitError(f"{where}: unparsed table row: {line.strip()}") from None
            rows_left -= 1
            layer, kind = table
            if layer in raised and kind != "RESOVER":
                for column in (1, 2):
                    if numbers[column] != 0.0:
                        words[column] = f"{scaled(numbers[column]):.8g}"
                        counts[layer] = counts.get(layer, 0) + 1
                lines[index] = " ".join(words) + "\n"
            continue
        stripped = " ".join(words)
        if not words:
            continue
        found = RULES_TABLE.fullmatch(stripped)
        if found:
            table = (int(found.group(1)), found.group(2))
            rows_left = None
            continue
        found = RULES_DIST.fullmatch(stripped)
        if found:
            if table is None:
                raise KitError(f"{where}: DIST table outside a Metal section")
            rows_left = int(found.group(1))
            continue
        if stripped == "END DIST" or RULES_OTHER.fullmatch(stripped):
            continue
        raise KitError(f"{where}: unparsed line: {line.strip()}")
    if rows_left:
        raise KitError(f"{path}: ends inside a table, {rows_left} rows short")
    for layer in sorted(raised):
        if not counts.get(layer):
            raise KitError(f"{path}: no capacitance of Metal {layer} changed")
    return "".join(lines), counts


# Summary

def summary(platform, families, banned, cells, physical, counts):
    kinds_in_order = KINDS + ("smallest drive",)
    by_kind = {kind: sorted(name for name, found in banned.items() if found == kind) for kind in kinds_in_order}
    stateful = sum(1 for members in families.values() if members[0]["kind"])
    out = [f"# Written by eco/kit_update.py from {platform}", "",
           "Kit update of the kit-update ECO", "",
           f"SLVT Liberty: {len(LIBERTY_GROUPS)} files at each of {', '.join(CORNERS)}, {len(cells)} cells at each, "
           "the same cells and the same ban at every corner", "",
           f"Families: {len(families)} ({stateful} of state-holding cells, {len(families) - stateful} combinational)",
           "", "Banned cells by kind"]
    for kind in kinds_in_order:
        out.append(f"  {PLURALS[kind]:<20} {len(by_kind[kind]):>4}")
    out += [f"  {'total':<20} {len(banned):>4}", ""]
    out.append(f"Physical-only SLVT cells without Liberty, not banned: {', '.join(sorted(physical)) or 'none'}")
    out += ["", "Entries changed per file"]
    for name, count, what in counts:
        out.append(f"  {name:<56} {count:>5}  {what}")
    out += ["", "Families (drives smallest first; * banned)"]
    for family in sorted(families):
        members = families[family]
        kind = members[0]["kind"] or "combinational"
        drives = " ".join(("*" if cell["name"] in banned else "") + "x" + cell["drive"] + cell["variant"]
                          for cell in members)
        out.append(f"  {family:<14} {kind:<14} {drives}")
    out += ["", "Banned cells"]
    for kind in kinds_in_order:
        for name in by_kind[kind]:
            out.append(f"  {kind:<16} {name}")
    return "\n".join(out) + "\n"


def main():
    flow_home = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Build the updated ASAP7 kit of the kit-update ECO.")
    parser.add_argument("output", nargs="?", default=str(ROOT / "build/kit"), help="kit folder (build/kit)")
    parser.add_argument("--platform", default=str(flow_home / "platforms/asap7"),
                        help="installed platform ($FLOW_HOME/platforms/asap7)")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args()
    platform = Path(args.platform)
    output = Path(args.output)
    library_dir = platform / "lib/NLDM"

    # Inputs
    needed = [library_dir / name for flavour in FLAVOURS for name in liberty_files(flavour)]
    needed += [platform / TECH_LEF, platform / SL_CELL_LEF, platform / LAYER_RC, platform / RCX_RULES]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise KitError("missing from the kit: " + ", ".join(missing))

    # Layer RC, technology LEF, extraction rules
    layer_rc, layer_rc_changed = update_layer_rc(platform / LAYER_RC)
    tech_lef, lef_changed, lef_capacitances = update_tech_lef(platform / TECH_LEF)
    rules, rules_counts = update_rules(platform / RCX_RULES)

    # Cells and the ban, at every corner
    parsed, corners = read_slvt_liberty(library_dir, args.jobs)
    reference = corners[CORNERS[0]]
    families, banned = banned_cells(reference)
    for corner in CORNERS[1:]:
        if set(corners[corner]) != set(reference):
            difference = sorted(set(corners[corner]) ^ set(reference))
            raise KitError(f"SLVT cells at {corner} differ from {CORNERS[0]}: {', '.join(difference[:10])}")
        if banned_cells(corners[corner])[1] != banned:
            raise KitError(f"the ban at {corner} differs from the ban at {CORNERS[0]}")
    lef_macros = re.findall(r"^MACRO\s+(\S+)", (platform / SL_CELL_LEF).read_text(), re.M)
    physical = {name for name in lef_macros if name not in reference}

    # Write into a fresh folder, then put it in place
    staging = output.with_name(output.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    (staging / "lib/NLDM").mkdir(parents=True)
    (staging / "lef").mkdir()
    jobs = []
    for flavour in FLAVOURS:
        for name in liberty_files(flavour):
            if flavour != BANNED_FLAVOUR:
                shutil.copyfile(library_dir / name, staging / "lib/NLDM" / name)
    for path, cells in parsed.items():
        offsets = [cell["open"] for cell in cells if cell["name"] in banned]
        jobs.append((path, staging / "lib/NLDM" / path.name, offsets))
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        liberty_counts = list(pool.map(write_liberty, jobs))
    (staging / LAYER_RC).write_text(layer_rc)
    (staging / TECH_LEF).write_text(tech_lef)
    (staging / RCX_RULES).write_text(rules)
    (staging / "banned_cells.txt").write_text(
        "# Banned SLVT cells of the kit-update ECO, written by eco/kit_update.py\n"
        + "".join(f"{name}\n" for name in sorted(banned)))

    counts = [(f"lib/NLDM/{path.name}", count, "cells given dont_use")
              for (path, _, _), count in zip(jobs, liberty_counts)]
    counts.append((LAYER_RC, len(layer_rc_changed), "set_layer_rc -capacitance of " + " ".join(layer_rc_changed)))
    if lef_capacitances:
        counts.append((TECH_LEF, len(lef_changed), "CAPACITANCE CPERSQDIST and EDGECAPACITANCE of M1..M4"))
    else:
        counts.append((TECH_LEF, 0, "as installed: no layer of it has CAPACITANCE or EDGECAPACITANCE"))
    counts.append((RCX_RULES, sum(rules_counts.values()), "coupling and fringe values, by layer "
                   + " ".join(f"M{layer} {count}" for layer, count in sorted(rules_counts.items()))))
    report = summary(platform, families, banned, reference, physical, counts)
    (staging / "kit_update.txt").write_text(report)

    shutil.rmtree(output, ignore_errors=True)
    staging.rename(output)
    print(report.split("\nFamilies (", 1)[0].rstrip())
    print(f"kit_update: wrote {output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KitError as error:
        print(f"kit_update: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
