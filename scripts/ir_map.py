#!/usr/bin/env python3
"""Static IR drop map from a sign-off voltage table, as a PNG for the run records."""
import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, supply, ground):
    points = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"ir_map: no voltages in {path}")
    # A ground rail rises from 0 V, a power rail falls from the supply.
    return [(x, y, (volts if ground else supply - volts) / supply * 100.0) for x, y, volts in points]


def colour(fraction):
    # Blue through green and yellow to red
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 190, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                    + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal rail voltage, V")
    parser.add_argument("--ground", action="store_true", help="the table is of a ground rail")
    parser.add_argument("--scale", type=float, default=3.0, help="drop in percent shown as full red")
    parser.add_argument("--bin", type=float, default=1.0, help="size of a map cell, um")
    parser.add_argument("--zoom", type=int, default=4, help="pixels a map cell")
    args = parser.parse_args()

    drops = read_drops(args.voltages, args.supply, args.ground)
    width = int(max(x for x, _, _ in drops) / args.bin) + 1
    height = int(max(y for _, y, _ in drops) / args.bin) + 1
    worst = [0.0] * (width * height)
    seen = [False] * (width * height)
    for x, y, drop in drops:
        index = (height - 1 - int(y / args.bin)) * width + int(x / args.bin)
        worst[index] = max(worst[index], drop)
        seen[index] = True
    pixels = []
    for row in range(height):
        line = []
        for column in range(width):
            index = row * width + column
            line.extend((colour(worst[index] / args.scale) if seen[index] else (0, 0, 0)) * args.zoom)
        pixels.extend(line * args.zoom)
    write_png(args.png, width * args.zoom, height * args.zoom, pixels)

    peak = max(drops, key=lambda point: point[2])
    mean = sum(drop for _, _, drop in drops) / len(drops)
    print(f"{len(drops)} points, worst drop {peak[2]:.3f}% at ({peak[0]:.1f}, {peak[1]:.1f}) um, "
          f"mean {mean:.3f}%, full red at {args.scale}%")


if __name__ == "__main__":
    main()
