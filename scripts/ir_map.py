#!/usr/bin/env python3
# IR drop map

import csv
import struct
import sys
import zlib

# Usage: ir_map.py VOLTAGES.csv SUPPLY_VOLTS GROUND|POWER OUT.png [PIXEL_UM]


def drop_of(volts, supply, rail):
    return supply - volts if rail == "POWER" else volts


def colour(fraction):
    # blue for no drop, through green and yellow, to red for the largest
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: ir_map.py VOLTAGES.csv SUPPLY_VOLTS GROUND|POWER OUT.png [PIXEL_UM]")
    source, supply, rail, target = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
    pixel = float(sys.argv[5]) if len(sys.argv) > 5 else 1.0

    # Read the voltage of every pin
    print(f"ir_map: reading {source}")
    points = []
    with open(source) as table:
        for row in csv.DictReader(table):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"ir_map: no voltages in {source}")

    # Keep the worst drop in each pixel
    width = int(max(x for x, _, _ in points) / pixel) + 1
    height = int(max(y for _, y, _ in points) / pixel) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, volts in points:
        column, line = int(x / pixel), height - 1 - int(y / pixel)
        drop = drop_of(volts, supply, rail)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop
    largest = max(drop_of(volts, supply, rail) for _, _, volts in points)
    scale = largest if largest > 0 else 1.0

    # Paint the pixels, black where no pin lies
    rows = []
    for line in worst:
        row = []
        for drop in line:
            row.extend((0, 0, 0) if drop is None else colour(max(0.0, drop) / scale))
        rows.append(row)
    write_png(target, width, height, rows)
    print(f"ir_map: {len(points)} pins, worst drop {largest * 1000:.2f} mV "
          f"({100 * largest / supply:.3f}%), {width} x {height} pixels of {pixel} um to {target}")


if __name__ == "__main__":
    main()
