#!/usr/bin/env python3
"""Counts the first request after a control reset in the bench's ratio-case lines.

Measurement script of the run record "Control port times" (runs/control_port_times.rst); it
prints figures and judges nothing, and neither make signoff nor CI runs it. For each line it
finds K1, the first rising ctrl_clk edge after the reset pin rose, and gives the ctrl_clk
cycles from K1 + half a cycle to the rising edge after which ctrl_ack is high, and the cycles
from the request's own rise. Usage: first_request_count.py LOG_GLOB [LOG_GLOB ...]
"""
import collections
import glob
import math
import re
import sys

TC = 5.0  # ctrl_clk period of the ratio cases, ns
LINE = re.compile(
    r"^ctrl ratio (\S+), (\w+) in flight, (\w+): request rose ([\d.]+) ns, .*"
    r"reset pin low ([\d.]+) to ([\d.]+) ns over (\d+) ctrl_clk edges?, "
    r"request dropped [\d.]+ ns .*B raised ([\d.]+) ns, acknowledged ([\d.]+) ns")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: first_request_count.py LOG_GLOB [LOG_GLOB ...]")
    for pattern in sys.argv[1:]:
        files = sorted(glob.glob(pattern))
        if not files:
            sys.exit(f"no file matches {pattern}")
        rows = collections.defaultdict(list)
        for name in files:
            for line in open(name):
                m = LINE.match(line)
                if m:
                    ratio, edges = m.group(1), int(m.group(7))
                    rose, pin_rise, raised, acked = (float(m.group(i)) for i in (4, 6, 8, 9))
                    k1 = rose + (math.floor((pin_rise - rose) / TC) + 1) * TC
                    point = "K0" if raised < k1 else "K1"
                    rows[ratio].append((edges, point, (acked - k1) / TC - 0.5, (acked - raised) / TC))
                elif line.startswith("ctrl ratio ") and " in flight, " in line and "not reachable" not in line and "placement moved" not in line:
                    sys.exit(f"{name}: unparsed ratio-case line: {line.strip()[:120]}")
        if not rows:
            sys.exit(f"{pattern}: no ratio-case line")
        print(f"== {pattern}")
        for ratio in sorted(rows):
            groups = collections.defaultdict(list)
            for edges, point, named, own in rows[ratio]:
                groups[(edges, point)].append((named, own))
            for (edges, point), values in sorted(groups.items()):
                named = sorted({round(v[0], 1) for v in values})
                own = sorted({round(v[1], 1) for v in values})
                print(f"ratio {ratio}: pin low over {edges} edge(s), request raised half a cycle after {point}, "
                      f"{len(values)} cases: from K1 + 0.5 {named}, from its own rise {own}")


if __name__ == "__main__":
    main()
