#!/usr/bin/env python3
"""Continuous integration steps of grimma_tc, with a pass/fail line for each and a closing count."""
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = "signoff/grimma_tc.toml"
PLACED = "build/grimma_tc_base/3_place.odb"
SYNTH = "build/grimma_tc/1_synth.v"

# Function checks and the flow through placement run side by side
FUNCTION = ["signoff", "run", CONFIG, "--only", "lock,design,bench,coverage,mutants",
            "-j", "4", "--out", "build/signoff/ci-function"]
FLOW = ["make", "ci-flow"]
LATER = [
    ("early", ["signoff", "run", CONFIG, "--early", PLACED, "-j", "4", "--out", "build/signoff/ci-early"]),
    ("floorplan", ["make", "check-floorplan"]),
    ("xprop", [sys.executable, "scripts/check_xprop.py", SYNTH, "--work", "build/ci/xprop"]),
    ("eco-checks", ["make", "test-eco-checks"]),
]
VERDICT_PASSES = {"function": ("SIGNOFF PARTIAL", "SIGNOFF PASS"), "early": ("SIGNOFF PARTIAL", "SIGNOFF PASS")}


def run(name, command):
    log = ROOT / "build/ci" / f"{name}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with log.open("w") as out:
        done = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    text = log.read_text()
    passed = done.returncode == 0
    if name in VERDICT_PASSES:
        verdict = [line for line in text.splitlines() if line.startswith("SIGNOFF ")]
        passed = passed and bool(verdict) and verdict[-1].startswith(VERDICT_PASSES[name])
        # A partial run passes only when every check it ran passed
        passed = passed and not any(line.startswith(("FAIL ", "ERROR ")) for line in text.splitlines())
    return name, passed, time.time() - start, log


def report(name, passed, seconds, log):
    print(f"{'PASS' if passed else 'FAIL'}  {name:10s} {seconds:7.0f} s  {log.relative_to(ROOT)}", flush=True)
    if not passed:
        for line in log.read_text().splitlines()[-25:]:
            print(f"    {line}")


def main():
    results = []
    with ThreadPoolExecutor(max_workers=2) as pool:
        for outcome in pool.map(lambda step: run(*step), [("function", FUNCTION), ("flow", FLOW)]):
            report(*outcome)
            results.append(outcome)
    flow_passed = results[-1][1]
    for name, command in LATER:
        if not flow_passed:
            print(f"FAIL  {name:10s}       0 s  not run: the flow through placement failed")
            results.append((name, False, 0.0, None))
            continue
        outcome = run(name, command)
        report(*outcome)
        results.append(outcome)
    passed = sum(1 for result in results if result[1])
    failed = len(results) - passed
    print(f"ci: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
