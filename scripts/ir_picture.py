#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import struct
import sys
import zlib

STOPS = [(0.0, (20, 30, 120)), (0.5, (30, 160, 60)), (0.8, (230, 200, 30)), (1.0, (220, 30, 30))]
EMPTY = (255, 255, 255)
MARK = (0, 0, 0)


# Blue at no drop, through green and yellow to red at the scale's top and beyond
def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + part * (b - a)) for a, b in zip(first, second))
    return STOPS[-1][1]


def write_png(path, width, rows):
    data = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(data, 9))
                     + chunk(b"IEND", b""))


def supply_of(log):
    if not log.is_file():
        sys.exit(f"ir_picture: {log} is missing")
    found = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", log.read_text())
    if not found or not float(found.group(1)) > 0:
        sys.exit(f"ir_picture: no supply voltage in {log}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Map of the static drop of one rail from a sign-off run's ir folder")
    parser.add_argument("folder", help="the run's ir folder")
    parser.add_argument("net", choices=("VDD", "VSS"))
    parser.add_argument("picture")
    parser.add_argument("--bin", type=float, default=1.0, help="square of the map a pixel stands for, um")
    parser.add_argument("--zoom", type=int, default=4, help="pixels a bin on each side")
    parser.add_argument("--scale", type=float, help="drop in percent of the supply at full red; default the worst")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    # Both rails' drops count against the VDD supply, since the ground's nominal voltage is 0
    supply = supply_of(folder / "VDD.log")
    source = folder / f"{args.net}.voltage.csv"
    if not source.is_file():
        sys.exit(f"ir_picture: {source} is missing")

    # WORST DROP IN EACH BIN
    worst = {}
    worst_node = None
    with source.open(newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_picture: {source}: row without a place or a voltage: {row}")
            drop = 100.0 * ((supply - volts) if args.net == "VDD" else volts) / supply
            key = (int(x // args.bin), int(y // args.bin))
            worst[key] = max(worst.get(key, drop), drop)
            if worst_node is None or drop > worst_node[0]:
                worst_node = (drop, x, y, row["Instance"])
    if not worst:
        sys.exit(f"ir_picture: {source} holds no node")

    # MAP
    # North up, with the worst node ringed in black
    scale = args.scale or worst_node[0]
    columns = max(x for x, _ in worst) + 1
    lines = max(y for _, y in worst) + 1
    rows = [bytearray(bytes(EMPTY) * columns) for _ in range(lines)]
    for (x, y), drop in worst.items():
        rows[lines - 1 - y][3 * x:3 * x + 3] = bytes(colour(drop / scale))
    mark_x, mark_y = int(worst_node[1] // args.bin), lines - 1 - int(worst_node[2] // args.bin)
    for dx in range(-3, 4):
        for dy in range(-3, 4):
            if max(abs(dx), abs(dy)) == 3 and 0 <= mark_x + dx < columns and 0 <= mark_y + dy < lines:
                rows[mark_y + dy][3 * (mark_x + dx):3 * (mark_x + dx) + 3] = bytes(MARK)
    zoomed = []
    for row in rows:
        wide = bytearray(b"".join(bytes(row[3 * x:3 * x + 3]) * args.zoom for x in range(columns)))
        zoomed.extend(bytearray(wide) for _ in range(args.zoom))
    write_png(pathlib.Path(args.picture), columns * args.zoom, zoomed)
    print(f"{args.net}: worst drop {worst_node[0]:.3f}% at ({worst_node[1]:.1f}, {worst_node[2]:.1f}) um, "
          f"{worst_node[3]}; full red at {scale:.3f}%, {args.bin} um a square of {args.zoom} pixels")


if __name__ == "__main__":
    main()
