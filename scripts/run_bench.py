#!/usr/bin/env python3
"""Runs every bench run of design.json with a built binary, or a simulator's command line, and sums up."""
import argparse
import json
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("command", nargs="+")
parser.add_argument("--design", default="design.json")
parser.add_argument("--timeout", type=float, default=120.0)
args = parser.parse_args()

design = json.load(open(args.design))
period = design["clocks"][0]["period_ns"]
passed = 0
failed = 0
for plusargs in design["bench"]["plusargs"]:
    command = args.command + plusargs.split() + [f"+period_ns={period}"]
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        # the simulator's own closing report follows the bench's last line
        lines = [line for line in result.stdout.strip().splitlines() if not line.startswith("- ")]
        last = lines[-1] if lines else ""
        ok = result.returncode == 0 and last == "BENCH PASS"
    except subprocess.TimeoutExpired:
        lines = []
        last = "time-out"
        ok = False
    figures = " ".join(line.split(None, 1)[1] for line in lines if line.startswith("FIGURE "))
    print(f"{plusargs:24s} {'PASS' if ok else 'FAIL'} {time.time() - start:6.2f} s  {figures}")
    if not ok:
        for line in lines[-5:]:
            print(f"    {line}")
    passed += ok
    failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(0 if failed == 0 else 1)
