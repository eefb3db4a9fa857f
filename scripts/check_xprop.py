#!/usr/bin/env python3
"""Four-state simulation of a grimma_tc netlist in Icarus: no control output is unknown after reset."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MACRO_MODELS = ["sim/fakeram_256x128.v", "sim/fakeram_256x64.v", "sim/fakeram7_256x34.v"]
BENCH = "tests/xprop/grimma_tc_xprop_tb.v"


def fail(message):
    print(f"check_xprop: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build/xprop")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if not args.netlist.is_file():
        fail(f"no netlist at {args.netlist}")
    for name in CELL_FILES:
        if not (CELLS / name).is_file():
            fail(f"cell model {CELLS / name} is missing")

    # The kit ships behavioural models of the RVT cells only; the other flavours share their functions.
    args.work.mkdir(parents=True, exist_ok=True)
    netlist = args.work / "netlist_rvt.v"
    text = args.netlist.read_text()
    netlist.write_text(re.sub(r"_ASAP7_75t_(?:L|SL|SRAM)\b", "_ASAP7_75t_R", text))

    program = args.work / "xprop.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(program), "-s", "grimma_tc_xprop_tb",
                       str(ROOT / BENCH), str(netlist)]
    compile_command += [str(ROOT / model) for model in MACRO_MODELS]
    compile_command += [str(CELLS / name) for name in CELL_FILES]
    try:
        built = subprocess.run(compile_command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("iverilog timed out")
    (args.work / "compile.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        fail(f"iverilog exited {built.returncode}: {(built.stderr or built.stdout).strip()[:400]}")

    try:
        run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("vvp timed out")
    (args.work / "run.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("XPROP")]
    for line in lines:
        print(line)
    if run.returncode != 0:
        fail(f"vvp exited {run.returncode}")
    if not lines or not lines[-1].startswith("XPROP PASS"):
        fail("the simulation did not end with XPROP PASS")
    print("check_xprop: PASS")


if __name__ == "__main__":
    main()
