#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

LEVELS = ("buffet_tile", "operand_buffet")


def pending_rows(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def figure(text, pattern, what):
    found = re.search(pattern, text)
    if not found:
        raise ValueError(f"no {what} in the report")
    return found.groups()


def main():
    parser = argparse.ArgumentParser(description="The flow's final results against signoff/pending")
    parser.add_argument("--root", default="build/flow")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--level", action="append", metavar="NAME[:LOG]",
                        help="a layout folder and the log of its last stage (final.log unless given)")
    args = parser.parse_args()
    levels = [entry.partition(":") for entry in args.level] if args.level else [(level, "", "") for level in LEVELS]

    rows = pending_rows(args.pending) if pathlib.Path(args.pending).exists() else {}
    used = set()
    failures = 0
    for level, _, log_name in levels:
        build = pathlib.Path(args.root) / level
        try:
            log = (build / (log_name or "final.log")).read_text()
            report = (build / "reports" / "final.rpt").read_text()
            drc, = figure(log, r"check_drc: (\d+) violations", "check_drc count")
            antennas, = figure(log, r"antenna violations: (\d+)", "antenna count")
            setup, = figure(report, r"(?m)^wns (-?[\d.]+) ps", "setup slack")
            hold_slow, hold_fast = figure(report, r"hold wns slow (-?[\d.]+), fast (-?[\d.]+) ps", "hold slack")
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            failures += 1
            continue

        # MISSES
        checks = {
            f"flow_drc_{level}": (int(drc) == 0, f"{drc} router DRC violations"),
            f"flow_antenna_{level}": (int(antennas) == 0, f"{antennas} antenna violations"),
            f"flow_setup_{level}": (float(setup) >= 0.0, f"setup slack {setup} ps at SS"),
            f"flow_hold_slow_{level}": (float(hold_slow) >= 0.0, f"hold slack {hold_slow} ps at SS"),
            f"flow_hold_fast_{level}": (float(hold_fast) >= 0.0, f"hold slack {hold_fast} ps at FF"),
        }
        for key, (met, text) in checks.items():
            if met:
                print(f"PASS {key}: {text}")
                if key in rows:
                    print(f"FAIL {key}: nothing fails under its pending row, which must be removed")
                    failures += 1
                    used.add(key)
            elif key in rows:
                print(f"OPEN {key}: {text} (pending: {rows[key]})")
                used.add(key)
            else:
                print(f"FAIL {key}: {text}, not in {args.pending}")
                failures += 1

    print("flow check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
