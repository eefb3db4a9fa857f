"""Hold a grimma_tc database to the specification's targets that sign-off does not measure.

Run as: openroad -python -no_splash -exit scripts/check_targets.py [DATABASE] [--stage N]
Exits 1 on any miss and 2 when the check cannot run.
"""

import argparse
import os
import re
import subprocess
import sys

import odb
import openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import CheckError, Settings  # noqa: E402

BUILD = os.path.join(ROOT, "build/grimma_tc")
WORK = os.path.join(ROOT, "build/checks/targets")

# Targets of the specification
MAX_SLVT_SHARE = 0.25
PLANNED_CELLS = 45000
# The statement gives the size as "about 45,000". FETCH_QUEUE_DEPTH moves it
# by about 500 cells an entry, only 1.1% a step, so a count within 10% is
# taken as met and a larger gap corrects the planned size.
CELL_TOLERANCE = 0.10
# "About 300 ps" of insertion and "about 40 ps" of skew are read as 10% over
# either figure. A shorter tree only helps, so there is no lower bound.
# Insertion is judged by the mean arrival at the registers, from which the
# port budgets count, and skew by the spread of those arrivals.
# report_clock_skew is printed beside it but not judged, since its setup
# figure also counts the clock gates' enable checks, whose clock pins sit
# higher in the tree by design.
INSERTION_PS = 300.0
SKEW_PS = 40.0
CLOCK_TOLERANCE = 0.10
CLOCK_TREE_STAGE = 4
FINAL_STAGE = 6
# Hold at FF on the final extraction, in each mode, keeps the margin for flat
# timing at a top that the integration notes give (Hold margin for flat timing)
HOLD_MARGIN_PS = 6.0
MODES = ("func", "shift")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

INTERFACES = [
    ("fetch request", ("fetch_",)),
    ("bundles", ("bundle_",)),
    ("L2 lines and installs", ("fill_",)),
    ("stores", ("store0_", "store1_")),
    ("page report", ("report_",)),
    ("APB", ("apb_",)),
    ("clocks, resets, test", ("clk", "rst_n", "pclk", "presetn", "scan_en", "test_mode", "scan_in", "scan_out")),
]


def figure(name, value, verdict=""):
    print(f"  {name:<44} {value:<28} {verdict}")


def floorplan_checks(database):
    """Outline, keep-outs, pin sides, macro orientation and layers, by the floorplan check."""
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.join(ROOT, "scripts/check_floorplan.py"), database]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        raise CheckError("check_floorplan timed out") from None
    lines = [line for line in result.stdout.splitlines() if line.startswith(("MISS", "check_floorplan"))]
    for line in lines:
        print(f"  {line}")
    if result.returncode not in (0, 1) or not lines:
        raise CheckError(f"check_floorplan exited {result.returncode}: {(result.stderr or result.stdout)[-400:]}")
    return [line[5:] for line in lines if line.startswith("MISS")] or ([] if result.returncode == 0 else
                                                                       ["check_floorplan failed"])


def edge_of(bterm, die):
    edges = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            for side, touches in (("west", box.xMin() <= die.xMin()), ("east", box.xMax() >= die.xMax()),
                                  ("south", box.yMin() <= die.yMin()), ("north", box.yMax() >= die.yMax())):
                if touches:
                    edges.add(side)
    return edges


def read_clock_reports(latency_path, skew_paths, registers_path):
    """Sink latencies and path skew per clock from OpenSTA's reports, and register arrivals."""
    clocks = {}
    name = None
    block = None
    with open(latency_path) as report:
        for line in report:
            fields = line.split()
            if line.startswith("Clock "):
                name = fields[1]
                clocks[name] = {"registers": []}
            elif fields[:3] == ["rise", "->", "rise"]:
                block = "rise"
            elif fields[:3] == ["fall", "->", "fall"]:
                block = "fall"
            elif name and block == "rise" and fields[-1:] == ["latency"] and len(fields) == 3:
                clocks[name]["latency_min"] = float(fields[0])
                clocks[name]["latency_max"] = float(fields[1])
    # Path skew less uncertainty, for setup and for hold
    for path in skew_paths:
        name = None
        uncertainty = 0.0
        with open(path) as report:
            for line in report:
                fields = line.split()
                if line.startswith("Clock "):
                    name = fields[1]
                    uncertainty = 0.0
                elif name and fields[1:] == ["clock", "uncertainty"]:
                    uncertainty = float(fields[0])
                elif name in clocks and fields[1:] in (["setup", "skew"], ["hold", "skew"]):
                    clocks[name][f"{fields[1]}_skew"] = float(fields[0]) - uncertainty
    with open(registers_path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in clocks:
                raise CheckError(f"unparsed line in {registers_path}: {line.strip()}")
            clocks[fields[0]]["registers"].append(float(fields[1]))
    for name, values in clocks.items():
        for key in ("latency_min", "latency_max", "setup_skew", "hold_skew"):
            if key not in values:
                raise CheckError(f"no {key} for clock {name} in the clock reports")
        if not values["registers"]:
            raise CheckError(f"no register arrivals for clock {name}")
    if not clocks:
        raise CheckError("the clock reports name no clock")
    return clocks


def clock_figures(database, corner, spef):
    """Clock latency, skew and register arrivals at one corner, in an OpenROAD session of their own."""
    latency_path = os.path.join(WORK, f"clock_latency_{corner}.rpt")
    skew_paths = [os.path.join(WORK, f"clock_skew_{check}_{corner}.rpt") for check in ("setup", "hold")]
    registers_path = os.path.join(WORK, f"register_arrivals_{corner}.txt")
    for path in (latency_path, *skew_paths, registers_path):
        if os.path.exists(path):
            os.remove(path)
    parasitics = f"read_spef {{{spef}}}" if spef else "estimate_parasitics -placement"
    script_path = os.path.join(WORK, f"clock_figures_{corner}.tcl")
    with open(script_path, "w") as script:
        script.write(f"""
            source {{{os.path.join(ROOT, "flow/setup.tcl")}}}
            read_db {{{database}}}
            read_timing_views {corner}
            set ::clock_tree_built 1
            read_sdc $func_sdc
            set_wire_parasitics
            set_wire_rc -clock -layer M5
            set_propagated_clock [all_clocks]
            {parasitics}
            report_clock_latency -digits 1 > {latency_path}
            report_clock_skew -setup -digits 1 > {skew_paths[0]}
            report_clock_skew -hold -digits 1 > {skew_paths[1]}
            set arrivals [open {registers_path} w]
            foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == CLK"] {{
                set names {{}}
                foreach clock [get_property $pin clocks] {{
                    lappend names [get_name $clock]
                }}
                puts $arrivals "[join $names ,] [get_property $pin arrival_max_rise]"
            }}
            close $arrivals
        """)
    command = ["openroad", "-no_init", "-no_splash", "-exit", script_path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        raise CheckError(f"clock reports at {corner} timed out") from None
    if result.returncode != 0 or not all(os.path.isfile(path) for path in (latency_path, *skew_paths, registers_path)):
        raise CheckError(f"clock reports at {corner} failed: {(result.stderr or result.stdout)[-400:]}")
    return read_clock_reports(latency_path, skew_paths, registers_path)


def read_hold_report(path):
    """Worst hold slack and the endpoints under the margin, from a hold session's report."""
    worst = None
    endpoints = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            try:
                if len(fields) == 2 and fields[0] == "worst" and worst is None:
                    worst = float(fields[1])
                    continue
                if len(fields) == 3 and fields[0] == "endpoint":
                    endpoints.append((fields[1], float(fields[2])))
                    continue
            except ValueError:
                pass
            raise CheckError(f"unparsed line in {path}: {line.strip()}")
    if worst is None:
        raise CheckError(f"no worst hold slack in {path}")
    # A session that timed no hold path reports an infinite slack
    if abs(worst) > 1e6:
        raise CheckError(f"{path} reports {worst} ps: no hold path was timed")
    return worst, endpoints


def hold_figures(database, mode, spef):
    """Hold at FF in one mode, in an OpenROAD session of its own, timed as sign-off times it.

    The FF views are read alone and the parasitics before the constraints, so
    that the port budgets' reference register (at_mean_arrival) is chosen at
    FF on the extraction.
    """
    report_path = os.path.join(WORK, f"hold_ff_{mode}.txt")
    if os.path.exists(report_path):
        os.remove(report_path)
    script_path = os.path.join(WORK, f"hold_ff_{mode}.tcl")
    with open(script_path, "w") as script:
        script.write(f"""
            source {{{os.path.join(ROOT, "flow/setup.tcl")}}}
            read_db {{{database}}}
            read_timing_views ff
            set ::clock_tree_built 1
            set_wire_parasitics
            read_spef {{{spef}}}
            read_sdc ${mode}_sdc
            set report [open {{{report_path}.tmp}} w]
            puts $report "worst [sta::time_sta_ui [sta::worst_slack_cmd min]]"
            foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                              -unique_paths_to_endpoint -slack_max {HOLD_MARGIN_PS} -sort_by_slack] {{
                puts $report "endpoint [get_full_name [get_property $path endpoint]] [get_property $path slack]"
            }}
            close $report
            file rename {{{report_path}.tmp}} {{{report_path}}}
        """)
    command = ["openroad", "-no_init", "-no_splash", "-exit", script_path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        raise CheckError(f"hold at FF in {mode} timed out") from None
    if result.returncode != 0 or not os.path.isfile(report_path):
        raise CheckError(f"hold at FF in {mode} failed: {(result.stderr or result.stdout)[-400:]}")
    return read_hold_report(report_path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=os.path.join(BUILD, "6_final.odb"))
    parser.add_argument("--stage", type=int, help="flow stage of the database (default: its leading digit)")
    args = parser.parse_args()
    database = os.path.abspath(args.database)
    if not os.path.isfile(database):
        raise CheckError(f"no database at {database}")
    stage = args.stage
    if stage is None:
        match = re.match(r"(\d)_", os.path.basename(database))
        if not match:
            raise CheckError(f"give --stage for {os.path.basename(database)}: its name has no stage number")
        stage = int(match.group(1))
    os.makedirs(WORK, exist_ok=True)
    misses = []
    print(f"check_targets: {database} (stage {stage})")

    # Outline, pins, macros, layers and the M7 reservation
    print("Floorplan and layers, by check_floorplan")
    misses += floorplan_checks(database)

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(database)
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{database} holds no block")
    settings = Settings(design, os.path.join(ROOT, "flow/setup.tcl"))
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Figures behind the floorplan check's verdicts
    core = block.getCoreArea()
    area_property = odb.dbDoubleProperty_find(block, "synth_cell_area")
    if area_property is None:
        raise CheckError("the database has no synth_cell_area property from the floorplan stage")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu ** 2
    utilization = (area_property.getValue() + macro_area) / (core.dx() * core.dy() / dbu ** 2)
    figure("starting utilization", f"{100 * utilization:.2f}%", f"target {100 * settings.number('target_utilization'):.0f}%")
    figure("die aspect", f"{die.dy() / die.dx():.3f}", f"target {settings.number('target_aspect')}")
    for name, prefixes in INTERFACES:
        edges = {}
        for bterm in block.getBTerms():
            if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName().startswith(prefixes):
                for edge in edge_of(bterm, die) or {"none"}:
                    edges[edge] = edges.get(edge, 0) + 1
        figure(f"pins, {name}", ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items())))
    # Macro groups: bundle columns, the tag row on them, the protection strip east of both
    bundle_right = max((inst.getBBox().xMax() for inst in macros if inst.getMaster().getName() == "fakeram_256x128"),
                       default=0)
    groups = {}
    for inst in macros:
        if inst.getMaster().getName() == "fakeram_256x128":
            group = "bundle"
        elif inst.getBBox().xMin() < bundle_right:
            group = "tag"
        else:
            group = "protection"
        orientations = groups.setdefault(group, {})
        orientations[inst.getOrient()] = orientations.get(inst.getOrient(), 0) + 1
    for group in ("bundle", "tag", "protection"):
        figure(f"macro orientation, {group}",
               ", ".join(f"{count} {orient}" for orient, count in sorted(groups.get(group, {}).items())))

    # Cells and threshold mix
    print("Cells")
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(PHYSICAL_ONLY):
            continue
        cells += 1
        if name.endswith("_ASAP7_75t_SL"):
            slvt += 1
    if cells == 0:
        raise CheckError("the database holds no standard cells")
    share = slvt / cells
    verdict = "met" if share <= MAX_SLVT_SHARE else "MISS"
    figure("SLVT share of cells", f"{100 * share:.1f}% ({slvt} of {cells})", f"limit {100 * MAX_SLVT_SHARE:.0f}%: {verdict}")
    if share > MAX_SLVT_SHARE:
        misses.append(f"SLVT holds {100 * share:.1f}% of the cells, above {100 * MAX_SLVT_SHARE:.0f}%")
    difference = (cells - PLANNED_CELLS) / PLANNED_CELLS
    verdict = "met" if abs(difference) <= CELL_TOLERANCE else "MISS"
    figure("placed cells", f"{cells} ({100 * difference:+.1f}%)",
           f"planned {PLANNED_CELLS} within {100 * CELL_TOLERANCE:.0f}%: {verdict}")
    if abs(difference) > CELL_TOLERANCE:
        misses.append(f"{cells} placed cells, {100 * difference:+.1f}% from the planned {PLANNED_CELLS}")

    # Clock trees, from the tree stage on. The final database is judged on
    # its own extraction at SS and FF; earlier ones on placement estimates.
    print("Clock trees")
    if stage < CLOCK_TREE_STAGE:
        print(f"  not judged: stage {stage} is before the clock tree (stage {CLOCK_TREE_STAGE})")
    else:
        stem = os.path.splitext(database)[0]
        for corner in ("ss", "ff"):
            spef = f"{stem}_{corner}.spef"
            if stage >= FINAL_STAGE and not os.path.isfile(spef):
                raise CheckError(f"no extracted parasitics at {spef} beside the final database")
            if corner == "ff" and not os.path.isfile(spef):
                continue
            clocks = clock_figures(database, corner, spef if os.path.isfile(spef) else None)
            print(f"  {corner.upper()}, {'extracted, ' + os.path.basename(spef) if os.path.isfile(spef) else 'placement estimate'}")
            insertion_limit = INSERTION_PS * (1 + CLOCK_TOLERANCE)
            skew_limit = SKEW_PS * (1 + CLOCK_TOLERANCE)
            for name, values in sorted(clocks.items()):
                registers = values["registers"]
                mean = sum(registers) / len(registers)
                spread = max(registers) - min(registers)
                figure(f"{name} insertion at {len(registers)} registers",
                       f"mean {mean:.1f}, {min(registers):.1f} to {max(registers):.1f} ps",
                       f"about {INSERTION_PS:.0f}, mean at most {insertion_limit:.0f}"
                       + (f": {'met' if mean <= insertion_limit else 'MISS'}" if corner == "ss" else ", at SS"))
                figure(f"{name} latency at every sink, macros too",
                       f"{values['latency_min']:.1f} to {values['latency_max']:.1f} ps")
                figure(f"{name} skew at the registers", f"{spread:.1f} ps",
                       f"about {SKEW_PS:.0f}, at most {skew_limit:.0f}"
                       + (f": {'met' if spread <= skew_limit else 'MISS'}" if corner == "ss" else ", at SS"))
                figure(f"{name} report_clock_skew less uncertainty",
                       f"setup {values['setup_skew']:.1f}, hold {values['hold_skew']:.1f} ps")
                # The plan's targets are at the slow corner
                if corner != "ss":
                    continue
                if mean > insertion_limit:
                    misses.append(f"clock {name} reaches its registers {mean:.1f} ps after the port on average at SS")
                if spread > skew_limit:
                    misses.append(f"clock {name} has {spread:.1f} ps of skew at its registers at SS")

    # Hold at FF, on the final extraction alone
    print("Hold at FF")
    if stage < FINAL_STAGE:
        print(f"  not judged: stage {stage} has no final extraction (stage {FINAL_STAGE})")
    else:
        spef = f"{os.path.splitext(database)[0]}_ff.spef"
        if not os.path.isfile(spef):
            raise CheckError(f"no extracted parasitics at {spef} beside the final database")
        for mode in MODES:
            worst, endpoints = hold_figures(database, mode, spef)
            verdict = "met" if worst >= HOLD_MARGIN_PS else "MISS"
            figure(f"worst hold slack, {mode}, FF", f"{worst:+.1f} ps, {os.path.basename(spef)}",
                   f"at least {HOLD_MARGIN_PS:.0f} ps: {verdict}")
            for name, slack in endpoints:
                figure(f"  {name}", f"{slack:+.1f} ps")
            if worst < HOLD_MARGIN_PS:
                misses.append(f"worst hold slack at FF in {mode} is {worst:+.1f} ps, under {HOLD_MARGIN_PS:.0f} ps "
                              f"at {len(endpoints)} endpoint{'' if len(endpoints) == 1 else 's'}")

    if misses:
        for miss in misses:
            print(f"MISS {miss}")
        print(f"check_targets: {len(misses)} misses in {database}")
        return 1
    print(f"check_targets: {database} meets every target checked")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        print(f"check_targets: cannot run: {error}")
        status = 2
    except Exception as error:
        print(f"check_targets: cannot run: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
