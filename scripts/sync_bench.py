#!/usr/bin/env python3
"""Verdict of the bench runs with the random synchronizer model (make eco-bench-sync).

Passes when every run of every seed passes with four-edge control resets, every synchronizer
of the control port and the control reset took some change an edge late in each control reset
run, the control reset run fails in at least one seed with three-edge pulses, and it fails on
the released RTL. A missing or unreadable summary, log or count file fails.
"""
import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^(PASS|FAIL) (\S+)\s+[\d.]+ s\s+(\S+)$")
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

    print(f"eco-bench-sync: {len(runs)} runs in each of seeds {', '.join(seeds)}, "
          f"{late_total} changes taken an edge late; three-edge resets failed in {', '.join(short_failed) or 'none'}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print("eco-bench-sync: FAIL")
        return 1
    print("eco-bench-sync: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
