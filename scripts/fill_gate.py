#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FILL_GATE = re.compile(r"^FILL_GATE (\S+) cycles (\d+) changes (\d+) quiet_changes (\d+)$")
SUMMARY = re.compile(r"^(PASS|FAIL) (\S+)\s+[\d.]+ s\s+(\S+)$")
ERROR = re.compile(r"BENCH FAIL|^%Error|^ERROR|assertion failed|assert.*fail", re.I)
CHECK_ERROR = "in groups that were not written"


# BENCH VERDICTS
def read_summary(path):
    verdicts = {}
    for line in Path(path).read_text().splitlines():
        match = SUMMARY.match(line.strip())
        if not match:
            raise ValueError(f"{path}: line not understood: {line!r}")
        verdicts[match.group(2)] = match.group(1)
    return verdicts


# ONE RUN
# The bench's own verdict is read from the full log, since the run's verdict also counts the
# check's errors. A run that did not reach BENCH PASS, or failed on any other error, cannot show
# the check either way.
def read_run(path, instances):
    lines = Path(path).read_text(errors="replace").splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise ValueError(f"{path}: the bench did not pass on its own")
    others = [line for line in lines if ERROR.search(line) and CHECK_ERROR not in line]
    if others:
        raise ValueError(f"{path}: errors other than the check's, the first {others[0]!r}")
    children = {}
    for line in lines:
        if not line.startswith("FILL_GATE "):
            continue
        match = FILL_GATE.match(line.strip())
        if not match:
            raise ValueError(f"{path}: line not understood: {line!r}")
        if match.group(1) in children:
            raise ValueError(f"{path}: {match.group(1)} reported twice")
        children[match.group(1)] = tuple(int(match.group(index)) for index in (2, 3, 4))
    if len(children) != instances:
        raise ValueError(f"{path}: {len(children)} children reported, expected {instances}")
    if min(cycles for cycles, _, _ in children.values()) == 0:
        raise ValueError(f"{path}: a child counted no cycles")
    return children


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of the runs, with the bench's summary.txt")
    parser.add_argument("--runs", required=True)
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--expect", choices=("pass", "fail"), required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    folder = Path(args.folder)
    runs = args.runs.split()
    problems = []
    failed_runs = []

    try:
        verdicts = read_summary(folder / "summary.txt")
    except (OSError, ValueError) as error:
        problems.append(str(error))
        verdicts = {}

    for run in runs:
        try:
            children = read_run(folder / f"{run}.log", args.instances)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        cycles = [count for count, _, _ in children.values()]
        changes = sum(count for _, count, _ in children.values())
        quiet = sum(count for _, _, count in children.values())
        quiet_children = sorted(name for name, (_, _, count) in children.items() if count > 0)
        check = "FAIL" if quiet_children else "PASS"
        if quiet_children:
            failed_runs.append(run)

        # The check's $error must fail the run, and nothing else may
        verdict = verdicts.get(run)
        if verdict != check:
            problems.append(f"{run}: run verdict {verdict or 'missing'} with the check at {check}")

        span = f"{min(cycles)}" if min(cycles) == max(cycles) else f"{min(cycles)} to {max(cycles)}"
        print(f"{check} {run:10} {args.label}: {len(children)} children, {span} cycles, changes {changes} "
              f"({changes / max(cycles):.1f} a cycle, {changes / max(cycles) / len(children):.2f} a child "
              f"a cycle), quiet changes {quiet} in {len(quiet_children)} children")
        for name in quiet_children[:4]:
            print(f"     {'':10} {name} quiet changes {children[name][2]}")

    if not runs:
        problems.append("no runs named")
    expected = runs if args.expect == "fail" else []
    if problems or sorted(failed_runs) != sorted(expected):
        wanted = "fail in every run" if args.expect == "fail" else "pass in every run"
        print(f"fill gate {args.label}: FAIL, the check was to {wanted} and failed in "
              f"{len(failed_runs)} of {len(runs)}{', ' + '; '.join(problems) if problems else ''}")
        return 1
    print(f"fill gate {args.label}: PASS, the check {'fails' if args.expect == 'fail' else 'passes'} "
          f"in all {len(runs)} runs as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
