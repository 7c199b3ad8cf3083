#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
MODES = ("full", "drain", "fill")
SIDES = ("upstream", "downstream")
WANT = 2000
FIGURE = re.compile(r"^FIGURE (\w+)_(upstream|downstream)_window_min (-?\d+)\s*$")


def run(bench, test, seed, log):
    # The bench reads its vectors from tests/cases, so it runs from the top of the tree. The error
    # limit keeps a failing drain window from stopping the run before the fill figures.
    command = ["prlimit", "--fsize=50000000", "--core=0", str(bench), "+verilator+seed+1",
               "+verilator+error+limit+100", f"+test={test}", f"+seed={seed}", "+period_ns=0.943"]
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode


def judge(log, prefix=""):
    figures = {}
    passed = False
    text = log.read_text(errors="replace") if log.exists() else ""
    for line in text.splitlines():
        match = FIGURE.match(line)
        if match:
            if match.group(1).startswith(prefix):
                figures[(match.group(1)[len(prefix):], match.group(2))] = int(match.group(3))
        if line.startswith("BENCH PASS"):
            passed = True
    problems = []
    missing = [f"{mode} {side}" for mode in MODES for side in SIDES if (mode, side) not in figures]
    if missing:
        problems.append("no figure for " + ", ".join(missing))
    low = [f"{mode} {side}" for (mode, side), value in figures.items() if value < WANT]
    if low:
        problems.append("below 2000: " + ", ".join(low))
    if not passed:
        problems.append("no BENCH PASS")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description="rate test of the top bench over seeds")
    parser.add_argument("bench", type=pathlib.Path, nargs="?", help="bench binary built as by make rate-bench")
    parser.add_argument("--seeds", type=int, default=48, help="seeds 1 to SEEDS (48)")
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2, 4, 8, 12), help="runs at a time (2)")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder of the logs")
    parser.add_argument("--logs-only", action="store_true", help="judge the logs already in --out")
    parser.add_argument("--test", default="rate", choices=("rate", "burst"),
                        help="bench run (rate); burst adds a run of new flows after each mode write")
    args = parser.parse_args()
    if args.seeds < 1:
        parser.error("--seeds must be at least 1")

    seeds = range(1, args.seeds + 1)
    logs = {seed: args.out / f"seed{seed}.log" for seed in seeds}
    codes = {seed: 0 for seed in seeds}
    if not args.logs_only:
        if args.bench is None or not args.bench.is_file():
            sys.exit(f"rate_seeds: no bench binary at {args.bench}")
        args.out.mkdir(parents=True, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            runs = {seed: pool.submit(run, args.bench.resolve(), args.test, seed, logs[seed]) for seed in seeds}
            codes = {seed: runs[seed].result() for seed in seeds}

    # table of the worst windows
    columns = [f"{mode} {side[:-6]}" for mode in MODES for side in SIDES]
    print("seed  " + "  ".join(f"{name:>10}" for name in columns) + "  result")
    failing = {(mode, side): 0 for mode in MODES for side in SIDES}
    lowest = {side: None for side in SIDES}
    failed = 0
    for seed in seeds:
        figures, problems = judge(logs[seed], "" if args.test == "rate" else f"{args.test}_")
        if codes[seed] != 0:
            problems.append(f"exit code {codes[seed]}")
        for (mode, side), value in figures.items():
            if (mode, side) in failing and value < WANT:
                failing[(mode, side)] += 1
            if lowest[side] is None or value < lowest[side]:
                lowest[side] = value
        cells = [f"{figures.get((mode, side), '-'):>10}" for mode in MODES for side in SIDES]
        print(f"{seed:>4}  " + "  ".join(cells) + "  " + ("FAIL, " + "; ".join(problems) if problems else "pass"))
        failed += bool(problems)

    # summary
    counts = ", ".join(f"{mode} {side} {failing[(mode, side)]}" for mode in MODES for side in SIDES)
    minimum = ", ".join(f"{side} {'-' if lowest[side] is None else lowest[side]}" for side in SIDES)
    print(f"{args.test} seeds 1 to {args.seeds}: {failed} runs failed; runs below 2000 by window: {counts}; "
          f"lowest window: {minimum}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
