#!/usr/bin/env python3

import argparse
import concurrent.futures
import csv
import re
import statistics
import subprocess
import sys
from pathlib import Path

# class, figure, requirement, traffic
CLASSES = [
    ("coefficient", "token_rate", 2.0, "Tokens: rows 100 to 111 at random, alphabets of 2, 3 and 4"),
    ("one_word", "token_rate", 2.0, "Tokens: row 200, symbols 0 to 7"),
    ("one_count", "token_rate", 2.0, "Tokens: row 57, symbol 5"),
    ("bank_16_words", "token_rate", 2.0, "Tokens: 16 words in one bank (rows 0, 3 to 45)"),
    ("bank_32_words", "token_rate", 2.0, "Tokens: 32 words in one bank, in rotation"),
    ("uniform", "token_rate", 2.0, "Tokens: any row, any symbol"),
    ("lane_eight_rows", "lane_rate", 1.0, "Lanes: coefficient traffic on eight rows over all banks"),
    ("lane_one_bank", "lane_rate", 1.0, "Lanes: random reuse of twelve rows of one bank"),
    ("lane_sixteen_rows", "lane_rate", 1.0, "Lanes: random reuse of sixteen rows over all banks"),
    ("lane_rotation", "lane_rate", 1.0, "Lanes: rotation of sixteen rows over all banks"),
    ("lane_first_touch", "lane_rate", 1.0, "Lanes: 40 tiles of 40 symbols on six rows, every row a first touch"),
]

# runs that must fail: the reference is changed by one, so the total and the bytes must differ
BAD_REFERENCE = [
    ("bank_16_words", ["total of C0"]),
    ("lane_one_bank", ["total of C0", "lane 0 tile 0 byte 0"]),
]


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    return seeds


def run(binary, name, seed, log, timeout, extra=()):
    command = [str(binary), f"+class={name}", f"+seed={seed}", *extra]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = f"timed out after {timeout} s\n"
    log.write_text(" ".join(command) + "\n" + text)
    return text


def figure_of(text, figure):
    match = re.search(rf"^FIGURE {figure} ([0-9.]+)", text, re.M)
    return float(match.group(1)) if match else None


def passed(text):
    lines = [line for line in text.splitlines() if line.startswith("RATES ")]
    return bool(lines) and lines[-1].startswith("RATES PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, type=Path)
    parser.add_argument("--seeds", default="1-10")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--classes", default=",".join(c[0] for c in CLASSES))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    logs = args.out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    seeds = parse_seeds(args.seeds)
    chosen = [c for c in CLASSES if c[0] in args.classes.split(",")]
    failures = []

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        bad = {pool.submit(run, args.binary, name, 1, logs / f"{name}-bad_reference.log", args.timeout,
                           ["+bad_reference"]): (name, expected) for name, expected in BAD_REFERENCE}
        jobs = {pool.submit(run, args.binary, name, seed, logs / f"{name}-{seed}.log", args.timeout): (name, seed)
                for name, _, _, _ in chosen for seed in seeds}
        for future, (name, expected) in bad.items():
            text = future.result()
            missing = [e for e in expected if e not in text]
            if passed(text) or missing:
                failures.append(f"{name} with +bad_reference: {'passed' if passed(text) else 'missing ' + ', '.join(missing)}")
        results = {key: future.result() for future, key in ((f, jobs[f]) for f in jobs)}

    rows = []
    with open(args.out / "rates.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["class", "seed", "figure", "value", "run"])
        for name, figure, requirement, traffic in chosen:
            values = []
            for seed in seeds:
                text = results[(name, seed)]
                value = figure_of(text, figure)
                ok = passed(text) and value is not None
                if not ok:
                    failures.append(f"{name} seed {seed}: run failed (logs/{name}-{seed}.log)")
                writer.writerow([name, seed, figure, "" if value is None else f"{value:.4f}", "pass" if ok else "fail"])
                if ok:
                    values.append((value, seed))
            if values:
                low = min(values)
                high = max(values)
                below = sum(1 for v, _ in values if v < requirement)
                rows.append((name, traffic, f"{requirement:.1f}", f"{low[0]:.4f} (seed {low[1]})",
                             f"{statistics.median(v for v, _ in values):.4f}", f"{high[0]:.4f} (seed {high[1]})",
                             f"{len(values)} of {len(seeds)}", f"{below}", "missed" if below else "met"))

    header = ("Class", "Traffic", "Required", "Minimum", "Median", "Maximum", "Runs passed", "Below", "State")
    widths = [max(len(str(r[i])) for r in [header, *rows]) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header, *rows]]
    lines.append(f"seeds {args.seeds}, {args.binary}")
    for failure in failures:
        lines.append(f"FAILED {failure}")
    (args.out / "rates.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
