#!/usr/bin/env python3
import csv
import sys


# Each named configuration has rows in runs/signoff.csv
def main():
    path = "runs/signoff.csv"
    with open(path, newline="") as handle:
        names = {row["name"] for row in csv.DictReader(handle)}
    missing = [name for name in sys.argv[1:] if name not in names]
    for name in sys.argv[1:]:
        print(f"{'FAIL' if name in missing else 'PASS'} record rows of {name}")
    if missing:
        sys.exit(f"record-rows: FAIL, no rows for {', '.join(missing)} in {path}")
    print("record-rows: PASS")


if __name__ == "__main__":
    main()
