#!/usr/bin/env python3
"""Verdict of the bench runs with the random synchronizer model (make eco-bench-sync).

Passes when every run of every seed passes with four-edge control resets, every synchronizer
of the control port and the control reset took some change an edge late in each control reset
run, the control reset run fails in at least one seed with three-edge pulses, and it fails on
the released RTL.

The close reset grid (+close_grid, 5,120 cases a seed) with the model bounded to a window must
pass in every seed, with every control port synchronizer taking some change late, and must fail
in every seed with the fault flush_no_drain planted, on a close reset case. The same grid with the
model unbounded is read and its failing cases printed as listed misses, not judged; it must have
run to its end. A missing or unreadable summary, log or count file fails.
"""
import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^(PASS|FAIL) (\S+)\s+[\d.]+ s\s+(\S+)$")
GRID_CASES = 5120
CASE = re.compile(r"^ctrl close, ")
CASE_FAIL = re.compile(r"^BENCH FAIL ctrl close, ")
ENDING = re.compile(r"^BENCH (PASS|FAIL \d+ errors?|FAIL stopping after \d+ errors)$")
COUNTS = re.compile(r"^(\S+) late (\d+) early (\d+)$")
CONTROL_SYNCHRONIZERS = ("u_ctrl_port.u_request_sync", "u_ctrl_port.u_ack_sync", "u_ctrl_port.u_flush_sync",
                         "u_ctrl_port.u_flush_ack_sync", "u_ctrl_reset.u_sync")


def read_summary(path):
    verdicts = {}
    for line in Path(path).read_text().splitlines():
        match = SUMMARY.match(line.strip())
        if not match:
            raise ValueError(f"{path}: line not understood: {line!r}")
        verdicts[match.group(2)] = match.group(1)
    return verdicts


def read_counts(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = COUNTS.match(line.strip())
        if not match:
            raise ValueError(f"{path}: line not understood: {line!r}")
        counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not counts:
        raise ValueError(f"{path}: no synchronizer reported")
    return counts


def count_cases(path):
    """Close cases reported and close cases failed in a grid run's log, which must have ended."""
    lines = Path(path).read_text().splitlines()
    cases = sum(1 for line in lines if CASE.match(line))
    failed = sum(1 for line in lines if CASE_FAIL.match(line))
    endings = [line for line in lines if line.startswith("BENCH ") and not CASE_FAIL.match(line)]
    if not endings or not ENDING.match(endings[-1]):
        raise ValueError(f"{path}: the run did not end with the bench's verdict")
    return cases, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--seeds", required=True)
    args = parser.parse_args()
    folder = Path(args.folder)
    runs = args.runs.split()
    seeds = args.seeds.split()
    problems = []
    late_total = 0

    for seed in seeds:
        try:
            verdicts = read_summary(folder / f"seed_{seed}.summary")
            for run in runs:
                name = f"{run}_{seed}"
                verdict = verdicts.get(name)
                if verdict != "PASS":
                    problems.append(f"{name}: {verdict or 'no result'}")
                counts = read_counts(folder / f"{name}.counts")
                late_total += sum(late for late, _ in counts.values())
                if run == "ctrl_reset":
                    for suffix in CONTROL_SYNCHRONIZERS:
                        found = [late for path, (late, _) in counts.items() if path.endswith(suffix)]
                        if not found:
                            problems.append(f"{name}: no count from {suffix}")
                        elif max(found) == 0:
                            problems.append(f"{name}: {suffix} never took a change late")
            extra = sorted(set(verdicts) - {f"{run}_{seed}" for run in runs})
            if extra:
                problems.append(f"seed {seed}: unexpected runs {extra}")
        except (OSError, ValueError) as error:
            problems.append(f"seed {seed}: {error}")

    short_failed = []
    try:
        short = read_summary(folder / "short.summary")
        short_failed = sorted(name for name, verdict in short.items() if verdict == "FAIL")
        if len(short) != len(seeds):
            problems.append(f"three-edge runs: {len(short)} results for {len(seeds)} seeds")
        if not short_failed:
            problems.append("three-edge control resets passed in every seed; the runs do not see the short pulse")
    except (OSError, ValueError) as error:
        problems.append(f"three-edge runs: {error}")

    try:
        released = read_summary(folder / "released.summary")
        if released.get("released_1") != "FAIL":
            problems.append("the released RTL passed the control reset run with the synchronizer model")
    except (OSError, ValueError) as error:
        problems.append(f"released RTL: {error}")

    grid_late = 0
    fault_failed = []
    listed = []
    for seed in seeds:
        try:
            name = f"grid_{seed}"
            verdict = read_summary(folder / "grid.summary").get(name)
            if verdict != "PASS":
                problems.append(f"{name}: {verdict or 'no result'}")
            cases = count_cases(folder / f"{name}.log")
            if cases[0] != GRID_CASES:
                problems.append(f"{name}: {cases[0]} close cases reported, expected {GRID_CASES}")
            counts = read_counts(folder / f"{name}.counts")
            grid_late += sum(late for late, _ in counts.values())
            for suffix in CONTROL_SYNCHRONIZERS:
                found = [late for path, (late, _) in counts.items() if path.endswith(suffix)]
                if not found or max(found) == 0:
                    problems.append(f"{name}: {suffix} never took a change late")
        except (OSError, ValueError) as error:
            problems.append(f"grid seed {seed}: {error}")
        try:
            name = f"grid_fault_{seed}"
            verdict = read_summary(folder / "grid_fault.summary").get(name)
            cases = count_cases(folder / f"{name}.log")
            if verdict != "FAIL" or cases[1] == 0:
                problems.append(f"{name}: the planted fault flush_no_drain was not caught ({verdict or 'no result'})")
            else:
                fault_failed.append(seed)
        except (OSError, ValueError) as error:
            problems.append(f"fault grid seed {seed}: {error}")
        try:
            name = f"grid_unbounded_{seed}"
            if name not in read_summary(folder / "grid_unbounded.summary"):
                problems.append(f"{name}: no result")
            cases = count_cases(folder / f"{name}.log")
            listed.append(f"seed {seed}: {cases[1]} of {cases[0]} cases fail")
        except (OSError, ValueError) as error:
            problems.append(f"unbounded grid seed {seed}: {error}")

    print(f"eco-bench-sync: {len(runs)} runs in each of seeds {', '.join(seeds)}, "
          f"{late_total} changes taken an edge late; three-edge resets failed in {', '.join(short_failed) or 'none'}")
    print(f"eco-bench-sync: close reset grid, bounded model: {grid_late} changes taken an edge late; "
          f"the fault flush_no_drain failed in seeds {', '.join(fault_failed) or 'none'}")
    print(f"eco-bench-sync: listed, not judged: the grid with the model unbounded, {'; '.join(listed)}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print("eco-bench-sync: FAIL")
        return 1
    print("eco-bench-sync: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
