#!/usr/bin/env python3
"""Map of the static drop on both supplies from the sign-off run's per-pin voltages, as a small PNG."""
import argparse
import csv
import struct
import sys
import zlib


def read_pins(path):
    pins = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        sys.exit(f"ir_map: {error}")
    with handle:
        reader = csv.DictReader(handle)
        for column in ("X location", "Y location", "Voltage"):
            if column not in (reader.fieldnames or []):
                sys.exit(f"ir_map: {path} has no column '{column}'")
        for row in reader:
            try:
                pins.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except ValueError:
                sys.exit(f"ir_map: {path}: unreadable line {row}")
    if not pins:
        sys.exit(f"ir_map: {path} holds no pins")
    return pins


def colour(fraction):
    # dark blue through green and yellow to red
    stops = [(0.0, (20, 30, 110)), (0.35, (30, 150, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True, help="VDD.voltage.csv of the sign-off run's ir folder")
    parser.add_argument("--vss", required=True, help="VSS.voltage.csv of the same run")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the run, in V")
    parser.add_argument("--scale", type=float, default=2.5, help="drop in percent that takes the top colour")
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    maps = []
    for path, ground in ((args.vdd, False), (args.vss, True)):
        pins = read_pins(path)
        width = int(max(x for x, _, _ in pins) / args.um_per_pixel) + 1
        height = int(max(y for _, y, _ in pins) / args.um_per_pixel) + 1
        worst = [[0.0] * width for _ in range(height)]
        for x, y, volts in pins:
            drop = volts if ground else args.supply - volts
            column = int(x / args.um_per_pixel)
            row = int(y / args.um_per_pixel)
            worst[row][column] = max(worst[row][column], 100.0 * drop / args.supply)
        peak = max(max(line) for line in worst)
        maps.append((worst, peak))
        print(f"ir_map: {path}: {len(pins)} pins, worst drop {peak:.2f}%")

    # VDD left, VSS right, north up, a gap of white between
    gap = 6
    height = max(len(worst) for worst, _ in maps)
    rows = []
    for row in range(height - 1, -1, -1):
        pixels = []
        for index, (worst, _) in enumerate(maps):
            if index:
                pixels += [255, 255, 255] * gap
            line = worst[row] if row < len(worst) else [0.0] * len(worst[0])
            for drop in line:
                pixels += list(colour(drop / args.scale))
        rows.append(pixels)
    write_png(args.png, rows)


if __name__ == "__main__":
    main()
