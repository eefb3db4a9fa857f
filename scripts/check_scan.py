#!/usr/bin/env python3
"""Scan shift simulation through every chain of a grimma_tc netlist in Icarus."""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build/grimma_tc"
CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SEQUENTIAL_CELLS = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACRO_MODELS = ["sim/fakeram_256x128.v", "sim/fakeram_256x64.v", "sim/fakeram7_256x34.v"]
BENCH = "tests/scan/grimma_tc_scan_tb.v"
PORTS = 12
PATTERN_MARGIN = 64


def fail(message):
    print(f"check_scan: FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in ("0", "1"):
            fail(f"{path}:{number} does not read as 'chain order instance clock inverted': {line}")
        chain, order = int(fields[0]), int(fields[1])
        flops = chains.setdefault(chain, [])
        if order != len(flops):
            fail(f"{path}:{number} gives order {order} where {len(flops)} was next on chain {chain}")
        if int(fields[4]) != (order + 1) % 2:
            fail(f"{path}:{number} marks {fields[2]} with the wrong inversion")
        flops.append((fields[2].replace("\\", ""), fields[3]))
    if sorted(chains) != list(range(PORTS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {PORTS - 1}")
    return chains


def pattern(chain, length):
    """Zeros with a walking one at a place of the chain's own, alternating bits, then random bits."""
    bits = [0] * 48
    bits[16 + chain] = 1
    bits += [(index + chain) % 2 for index in range(64)]
    generator = random.Random(chain)
    bits += [generator.randint(0, 1) for _ in range(length - len(bits))]
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, nargs="?",
                        help="gate-level netlist (default: 6_final.v, else 3_scan.v)")
    parser.add_argument("--chains", type=Path, default=BUILD / "scan_chains.txt")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.netlist is None:
        args.netlist = next((path for path in (BUILD / "6_final.v", BUILD / "3_scan.v") if path.is_file()),
                            BUILD / "3_scan.v")

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in (args.netlist, args.chains, ROOT / BENCH, CELLS / SEQUENTIAL_CELLS,
                 *(CELLS / name for name in CELL_FILES), *(ROOT / model for model in MACRO_MODELS)):
        if not path.is_file():
            fail(f"no file at {path}")
    chains = read_chains(args.chains)
    lengths = [len(chains[chain]) for chain in range(PORTS)]
    print(f"check_scan: netlist {args.netlist}")
    print(f"check_scan: {PORTS} chains, lengths {' '.join(map(str, lengths))}")

    # Every scan flop of the netlist on exactly one chain
    text = args.netlist.read_text()
    netlist_flops = set(re.findall(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", text, re.MULTILINE))
    listed = [name for chain in range(PORTS) for name, _ in chains[chain]]
    if len(listed) != len(set(listed)):
        fail("the chain file lists a flop twice")
    if not netlist_flops:
        fail("no SDFH flop found in the netlist")
    missing = netlist_flops - set(listed)
    extra = set(listed) - netlist_flops
    if missing or extra:
        fail(f"{len(missing)} scan flops of the netlist are on no chain (first: {sorted(missing)[:3]}), "
             f"{len(extra)} listed flops are not in it (first: {sorted(extra)[:3]})")
    print(f"check_scan: {len(netlist_flops)} scan flops, each on one chain")

    # Netlist and cell models in the work folder
    # The kit ships behavioural models of the RVT cells only; the other
    # flavours share their functions. Flop outputs get 100 ps in a copy of the
    # sequential models: with zero-delay cells a flop's new output and the
    # clock edge of a flop deeper in the tree fall in one time step, and only
    # the simulator's event order would keep the shift right.
    args.work.mkdir(parents=True, exist_ok=True)
    netlist = args.work / "netlist_rvt.v"
    netlist.write_text(re.sub(r"_ASAP7_75t_(?:L|SL|SRAM)\b", "_ASAP7_75t_R", text))
    sequential = args.work / "seq_cells.v"
    modules = re.split(r"(?m)^(?=module )", (CELLS / SEQUENTIAL_CELLS).read_text())
    sequential.write_text("".join(re.sub(r"\bbuf \(", "buf #0.1 (", module) if re.match(r"module (SDF|DFF)", module)
                                  else module for module in modules))

    pattern_length = max(lengths) + PATTERN_MARGIN
    cycles = pattern_length + max(lengths)
    patterns = [pattern(chain, pattern_length) + [0] * (cycles - pattern_length) for chain in range(PORTS)]
    stimulus = args.work / "stimulus.txt"
    stimulus.write_text("".join("".join(str(patterns[chain][cycle]) for chain in reversed(range(PORTS))) + "\n"
                                for cycle in range(cycles)))

    program = args.work / "scan.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "grimma_tc_scan_tb", str(ROOT / BENCH), str(netlist),
               str(sequential)]
    command += [str(ROOT / model) for model in MACRO_MODELS] + [str(CELLS / name) for name in CELL_FILES]
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("iverilog timed out")
    (args.work / "compile.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        fail(f"iverilog exited {built.returncode}: {(built.stderr or built.stdout).strip()[:400]}")

    try:
        run = subprocess.run(["vvp", "-n", str(program), f"+stimulus={stimulus}", f"+cycles={cycles}"],
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("vvp timed out")
    (args.work / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"vvp exited {run.returncode}")

    # scan_out after edge t is the bit shifted in at edge t - length + 1,
    # inverted when the chain has an odd number of flops
    samples = {}
    ended = False
    for line in run.stdout.splitlines():
        if not line.startswith("SCAN"):
            continue
        match = re.fullmatch(rf"SCAN (\d+) ([01xz]{{{PORTS}}})", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
        elif line == "SCAN END":
            ended = True
        else:
            fail(f"unparsed line from the bench: {line}")
    if not ended or sorted(samples) != list(range(cycles)):
        fail(f"the bench gave {len(samples)} of {cycles} samples{'' if ended else ' and did not end'}")

    failed = []
    print(f"{'chain':>5} {'clock':>5} {'flops':>6} {'bits':>6} {'wrong':>6}  first wrong cycle")
    for chain in range(PORTS):
        length = lengths[chain]
        inversion = length % 2
        wrong = []
        for index in range(pattern_length):
            cycle = index + length - 1
            expected = str(patterns[chain][index] ^ inversion)
            if samples[cycle][chain] != expected:
                wrong.append(cycle)
        clocks = sorted({clock for _, clock in chains[chain]})
        print(f"{chain:>5} {','.join(clocks):>5} {length:>6} {pattern_length:>6} {len(wrong):>6}  "
              f"{wrong[0] if wrong else '-'}")
        if wrong:
            failed.append(chain)
    if failed:
        fail(f"chains {' '.join(map(str, failed))} do not shift their pattern through")
    print(f"check_scan: PASS, {PORTS} chains shift {pattern_length} bits each")


if __name__ == "__main__":
    main()
