#!/usr/bin/env python3
"""Summary of the sign-off DRC runs with further seeds (make drc-seeds).

Each argument is a run's --out folder; its console log lies beside it as FOLDER.log. The
summary gives, for each run, the level, the seed, the check's verdict, the windows the deck
ran on and the markers left unjudged, and fails unless every run's drc check passed. A log
that is missing, cut short or not understood fails too. The runs do not name the windows they
drew, so the union of the draws is not computed here.
"""
import argparse
import json
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^signoff \S+: (\S+) \(")
CHECK = re.compile(r"^(PASS|FAIL|OPEN|ERROR)\s+drc\s+(.*)$")
WINDOWS = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
MARKERS = re.compile(r"(\d+) markers lie in (\d+) rules that stock blocks break too")
SEED = re.compile(r"_s(\d+)$")


def read_run(folder):
    folder = Path(folder)
    log = folder.with_name(folder.name + ".log")
    run = {"folder": str(folder), "log": str(log)}
    seed = SEED.search(folder.name)
    if not seed:
        raise ValueError(f"{folder}: the folder name gives no seed (_sN)")
    run["seed"] = int(seed.group(1))
    text = log.read_text().splitlines()
    for line in text:
        if (match := HEADER.match(line)):
            run["level"] = match.group(1)
        elif (match := CHECK.match(line)):
            run["verdict"] = match.group(1)
            run["items"] = match.group(2)
        elif (match := WINDOWS.search(line)):
            run["windows"] = int(match.group(1))
            run["windows_total"] = int(match.group(2))
        elif (match := MARKERS.search(line)):
            run["unjudged_markers"] = int(match.group(1))
            run["unjudged_rules"] = int(match.group(2))
    for key in ("level", "verdict", "windows"):
        if key not in run:
            raise ValueError(f"{log}: no {key} found")
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--json", help="write the summary here")
    arguments = parser.parse_args()

    runs, failed = [], False
    for folder in arguments.folders:
        try:
            run = read_run(folder)
        except (OSError, ValueError) as error:
            print(f"FAIL drc-seeds: {error}")
            failed = True
            continue
        runs.append(run)
        passed = run["verdict"] == "PASS"
        failed |= not passed
        share = 100.0 * run["windows"] / run["windows_total"]
        print(f"{'PASS' if passed else 'FAIL'} drc-seeds: {run['level']} seed {run['seed']}: drc {run['verdict']} "
              f"({run['items']}), {run['windows']} of {run['windows_total']} windows ({share:.0f}%), "
              f"{run.get('unjudged_markers', 0)} markers in {run.get('unjudged_rules', 0)} rules not judged")
    if arguments.json:
        Path(arguments.json).write_text(json.dumps(runs, indent=2) + "\n")
    print(f"drc-seeds: {'FAIL' if failed else 'PASS'}, {len(runs)} runs read")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
