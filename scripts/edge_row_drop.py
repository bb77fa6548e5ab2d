"""Worst static drop of the cells on the die's south edge rail against the whole level.

A listing, not a check. It reads a sign-off run's ir/NET.voltage.csv (one row a cell's supply
terminal) for VDD and VSS, at the supply of 0.7 V, and prints the worst drop of the terminals
on the rail at y = 0 and of all terminals, in mV and in % of the supply:

    python3 scripts/edge_row_drop.py build/signoff/operand_buffet_edge
"""
import csv
import sys
from pathlib import Path

SUPPLY_V = 0.7
EDGE_Y_UM = 0.0


def drops(path, net):
    edge = []
    every = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            every.append((drop, row["Instance"]))
            if abs(float(row["Y location"]) - EDGE_Y_UM) < 1e-6:
                edge.append((drop, row["Instance"]))
    if not every:
        sys.exit(f"edge row drop: {path} holds no terminal")
    return edge, every


def main():
    folder = Path(sys.argv[1])
    for net in ("VDD", "VSS"):
        path = folder / "ir" / f"{net}.voltage.csv"
        if not path.exists():
            sys.exit(f"edge row drop: {path} is missing")
        edge, every = drops(path, net)
        worst = max(every)
        if edge:
            worst_edge = max(edge)
            print(f"{net}: south rail {len(edge)} terminals, worst {worst_edge[0] * 1000:.2f} mV "
                  f"({worst_edge[0] / SUPPLY_V * 100:.3f}%) at {worst_edge[1]}; "
                  f"level worst {worst[0] * 1000:.2f} mV ({worst[0] / SUPPLY_V * 100:.3f}%) at {worst[1]}")
        else:
            print(f"{net}: no terminal on the south rail; level worst {worst[0] * 1000:.2f} mV at {worst[1]}")


if __name__ == "__main__":
    main()
