#!/usr/bin/env python3
"""Bad and good inputs of the kit update and of check_banned, each run to its expected end."""

import gzip
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases"
WORK = ROOT / "build/checks/eco"
PLATFORM = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow") / "platforms/asap7"
OPENROAD = os.environ.get("OPENROAD", "openroad")

# Broken kits: the case file, the installed file it stands in for, and the failure expected
KIT_CASES = [
    ("kit_no_m3_setRC.tcl", "setRC.tcl", "lines for M3"),
    ("kit_no_m2_tech.lef", "lef/asap7_tech_1x_201209.lef", "no LAYER M2"),
    ("kit_no_drive.lib", "lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz", "TIEHI_ASAP7_75t_SL has no drive"),
    ("kit_no_m1_m4.rules", "rcx_patterns.rules", "no capacitance of Metal 1 changed"),
]

# Netlists and databases: the case, the exit status expected and a line expected in the output
BANNED_CASES = [
    ("eco_banned.v", 1, "4 banned instances of 3 cells"),
    ("eco_clean.v", 0, "no banned instance"),
    ("eco_unparsed.v", 2, "unparsed statement"),
    ("eco_banned.odb", 1, "4 banned instances of 3 cells"),
    ("eco_clean.odb", 0, "no banned instance"),
]

DATABASE_SCRIPT = """
read_lef {platform}/lef/asap7_tech_1x_201209.lef
read_lef {platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef {platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_verilog {netlist}
link_design eco_case
write_db {database}
"""

results = []


def record(name, passed, detail, output=""):
    results.append(passed)
    print(f"{'pass' if passed else 'FAIL'}  {name:<22} {detail}")
    if not passed and output:
        print("      " + "\n      ".join(output.strip().splitlines()[-6:]))


def platform_with(case, replaced, folder):
    """The installed platform as links, with one file taken from a case."""
    for source in PLATFORM.rglob("*"):
        if source.is_file():
            target = folder / source.relative_to(PLATFORM)
            target.parent.mkdir(parents=True, exist_ok=True)
            target.symlink_to(source)
    target = folder / replaced
    target.unlink()
    data = (CASES / case).read_bytes()
    target.write_bytes(gzip.compress(data, mtime=0) if target.suffix == ".gz" else data)


def run(command):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=600)
    return result.returncode, result.stdout + result.stderr


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    WORK.mkdir(parents=True)
    kit_update = [sys.executable, str(ROOT / "eco/kit_update.py")]

    # Broken kits fail
    for case, replaced, expected in KIT_CASES:
        folder = WORK / Path(case).stem
        platform_with(case, replaced, folder / "platform")
        status, output = run(kit_update + [str(folder / "kit"), "--platform", str(folder / "platform")])
        passed = status == 1 and expected in output and not (folder / "kit").exists()
        record(case, passed, f"exit {status}, '{expected}' {'seen' if expected in output else 'not seen'}", output)

    # The installed kit passes
    good_kit = WORK / "good/kit"
    status, output = run(kit_update + [str(good_kit), "--platform", str(PLATFORM)])
    banned_list = good_kit / "banned_cells.txt"
    record("installed kit", status == 0 and banned_list.is_file(), f"exit {status}", output)
    if not banned_list.is_file():
        return 1

    # Databases of the test netlists
    for netlist in ("eco_banned", "eco_clean"):
        script = WORK / f"{netlist}.tcl"
        script.write_text(DATABASE_SCRIPT.format(platform=PLATFORM, netlist=CASES / f"{netlist}.v",
                                                 database=WORK / f"{netlist}.odb"))
        status, output = run([OPENROAD, "-no_init", "-no_splash", "-exit", str(script)])
        if status != 0 or not (WORK / f"{netlist}.odb").is_file():
            record(f"{netlist}.odb", False, f"database not written, exit {status}", output)

    # Banned instances fail, a clean netlist passes, an unreadable one cannot run
    for case, expected_status, expected in BANNED_CASES:
        if case.endswith(".odb"):
            command = [OPENROAD, "-python", "-no_splash", "-exit", "eco/check_banned.py", str(WORK / case)]
        else:
            command = [sys.executable, "eco/check_banned.py", str(CASES / case)]
        status, output = run(command + ["--banned", str(banned_list)])
        passed = status == expected_status and expected in output
        record(case, passed, f"exit {status} (expected {expected_status}), '{expected}' "
               f"{'seen' if expected in output else 'not seen'}", output)
    status, output = run([sys.executable, "eco/check_banned.py", str(CASES / "eco_clean.v"),
                          "--banned", str(WORK / "missing.txt")])
    record("missing banned list", status == 2 and "no banned cell list" in output, f"exit {status} (expected 2)",
           output)

    # Threshold twins: the installed LVT and SLVT LEFs agree on every family;
    # an SLVT LEF with one pin shape of BUFx10 moved, written here from the
    # installed one, and a cell that neither LEF has both fail
    lvt_lef = PLATFORM / "lef/asap7sc7p5t_28_L_1x_220121a.lef"
    slvt_lef = PLATFORM / "lef/asap7sc7p5t_28_SL_1x_220121a.lef"
    compare = [sys.executable, "eco/compare_footprints.py", str(lvt_lef)]
    status, output = run(compare + [str(slvt_lef)])
    record("footprints installed", status == 0 and "212 of 212 families" in output, f"exit {status} (expected 0)",
           output)
    text = slvt_lef.read_text()
    start = text.index("MACRO BUFx10_ASAP7_75t_SL")
    pin = text.index("PIN Y", start)
    rect = text.index("RECT ", pin)
    end = text.index(";", rect)
    values = text[rect + 5:end].split()
    values[0] = f"{float(values[0]) + 0.018:.3f}"
    moved = WORK / "footprint_moved_pin_SL.lef"
    moved.write_text(text[:rect + 5] + " ".join(values) + " " + text[end:])
    status, output = run(compare + [str(moved), "--cells", "BUFx10_ASAP7_75t_SL", "INVx2_ASAP7_75t_SL"])
    expected = "BUFx10 differs between thresholds in pins"
    record("footprint moved pin", status == 1 and expected in output and "1 of 2 families" in output,
           f"exit {status} (expected 1), '{expected}' {'seen' if expected in output else 'not seen'}", output)
    status, output = run(compare + [str(slvt_lef), "--cells", "NOSUCHx1_ASAP7_75t_SL"])
    expected = "NOSUCHx1 is not in the LVT LEF"
    record("footprint no such cell", status == 1 and expected in output,
           f"exit {status} (expected 1), '{expected}' {'seen' if expected in output else 'not seen'}", output)

    # The hold-gap comparison: a table with a slack that is no number fails,
    # and two good tables give the classes' differences
    gap = [sys.executable, "scripts/hold_gap.py"]
    status, output = run(gap + [str(CASES / "hold_gap_estimate.tsv"), str(CASES / "hold_gap_unparsed.tsv")])
    expected = "hold_gap_unparsed.tsv:3"
    record("hold gap unparsed", status != 0 and expected in output,
           f"exit {status} (expected not 0), '{expected}' {'seen' if expected in output else 'not seen'}", output)
    status, output = run(gap + [str(CASES / "hold_gap_estimate.tsv"), str(CASES / "hold_gap_estimate.tsv")])
    expected = "func   scan"
    record("hold gap same tables", status == 0 and expected in output,
           f"exit {status} (expected 0), '{expected}' {'seen' if expected in output else 'not seen'}", output)

    # The SPEF comparison refuses a file without units
    status, output = run([sys.executable, "scripts/spef_compare.py", str(CASES / "spef_no_units.spef"),
                          str(CASES / "spef_no_units.spef"), str(CASES / "spef_nets.txt")])
    expected = "has no C_UNIT or R_UNIT"
    record("spef without units", status != 0 and expected in output,
           f"exit {status} (expected not 0), '{expected}' {'seen' if expected in output else 'not seen'}", output)

    # The held-route step's reading of the router's violation reports: an
    # escaped net name keeps its backslashes, so that it matches the
    # database's name, and a line of another form stops the reading
    drc_script = WORK / "drc_report.tcl"
    drc_script.write_text(
        f"source {ROOT / 'eco/held.tcl'}\n"
        "foreach violation [read_drc_report $::env(DRC_CASE)] {\n"
        "    puts \"VIOLATION [lindex $violation 0] | [join [lindex $violation 1] { }]\"\n"
        "}\n")
    for case, expected_status, expected in [
            ("drc_escaped_names.rpt", 0,
             "VIOLATION Lef58SpacingEndOfLine | _36250_ op_pc\\[9\\]"),
            ("drc_unparsed.rpt", 1, "drc_unparsed.rpt:4: unparsed line")]:
        result = subprocess.run([OPENROAD, "-no_init", "-no_splash", "-exit", str(drc_script)],
                                capture_output=True, text=True, cwd=ROOT, timeout=600,
                                env={**os.environ, "DRC_CASE": str(CASES / case)})
        status, output = result.returncode, result.stdout + result.stderr
        count = output.count("VIOLATION ")
        passed = (status == 0) == (expected_status == 0) and expected in output
        if expected_status == 0:
            passed = passed and count == 3 and "inst:u_page_report.pending\\[3\\]_reg" in output
        record(case, passed, f"exit {status} (expected {'0' if expected_status == 0 else 'not 0'}), "
               f"{count} violations read, '{expected}' {'seen' if expected in output else 'not seen'}", output)

    # The functional patch: a changed gate is replaced and proved, a dump
    # with a line of another form stops it, and the proof refuses a patched
    # netlist with the edit left out
    liberty = [str(path) for vt in ("L", "SL") for path in sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_*_{vt}VT_SS_nldm_2*"))]
    patch_out = WORK / "patch_case"
    status, output = run([sys.executable, "eco/functional_patch.py", str(CASES / "patch_base.dump"),
                          str(CASES / "patch_repaired.dump"), "--liberty", *liberty, "--out", str(patch_out)])
    edits = patch_out.with_suffix(".patch").read_text().splitlines() if status == 0 else []
    expected = ["add patch_cell_2 OR2x2_ASAP7_75t_L A=a B=b Y=patch_net_1", "reconnect r1 D n1 patch_net_1", "remove g1"]
    record("patch of a changed gate", status == 0 and edits == expected and "Networks are equivalent" in output,
           f"exit {status} (expected 0), edits {'as expected' if edits == expected else edits}", output)
    status, output = run([sys.executable, "eco/functional_patch.py", str(CASES / "patch_unparsed.dump"),
                          str(CASES / "patch_repaired.dump"), "--liberty", *liberty, "--out", str(WORK / "patch_bad")])
    expected = "patch_unparsed.dump:19: unparsed line"
    record("patch_unparsed.dump", status == 1 and expected in output,
           f"exit {status} (expected 1), '{expected}' {'seen' if expected in output else 'not seen'}", output)
    sys.path.insert(0, str(ROOT / "eco"))
    import functional_patch
    old = functional_patch.Netlist(str(CASES / "patch_base.dump"))
    new = functional_patch.Netlist(str(CASES / "patch_repaired.dump"))
    functions, _ = functional_patch.read_liberty(liberty, {"AND2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L", "XOR2x2_ASAP7_75t_L"})
    unpatched = functional_patch.patched_model(functional_patch.Model(old, functions),
                                               {"removed": [], "added": [], "reconnect": []}, functions)
    proof = functional_patch.prove(unpatched, functional_patch.Model(new, functions), str(WORK / "patch_unpatched"))
    record("proof without the edit", isinstance(proof, dict) and proof.get(("port", "a")) is not None,
           f"counterexample {proof}" if isinstance(proof, dict) else f"proved: {proof}")

    failed = results.count(False)
    print(f"test-eco-checks: {len(results)} cases, {failed} not as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
