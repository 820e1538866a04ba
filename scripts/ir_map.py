#!/usr/bin/env python3
# IR drop map

import argparse
import re
import struct
import sys
import zlib

import numpy as np

# Colour stops from no drop to the limit, and the colour above it
STOPS = np.array([[20, 30, 120], [0, 150, 220], [40, 190, 80], [240, 220, 40], [220, 40, 30]], float)
OVER = np.array([255, 0, 255], float)


def read_drops(path, net, supply):
    xs, ys, drops = [], [], []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        column = {name.strip(): index for index, name in enumerate(header)}
        for line in handle:
            fields = line.strip().split(",")
            volts = float(fields[column["Voltage"]])
            xs.append(float(fields[column["X location"]]))
            ys.append(float(fields[column["Y location"]]))
            drops.append(supply - volts if net != "VSS" else volts)
    if not drops:
        sys.exit("ir_map: no pin voltages in %s" % path)
    return np.array(xs), np.array(ys), np.array(drops)


def read_sources(path, net):
    text = open(path).read()
    match = re.search(r"sources\.%s = \[(.*?)\]\s*$" % net, text, re.M)
    if not match:
        sys.exit("ir_map: no sources.%s line in %s" % (net, path))
    return [(float(x), float(y)) for x, y in re.findall(r'"M9", ([0-9.]+), ([0-9.]+)', match.group(1))]


def colour(fraction):
    if fraction > 1.0:
        return OVER
    position = max(fraction, 0.0) * (len(STOPS) - 1)
    low = min(int(position), len(STOPS) - 2)
    weight = position - low
    return STOPS[low] * (1 - weight) + STOPS[low + 1] * weight


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(
        description="Draw the static drop of one rail from the voltage file of analyze_power_grid. This script generates the IR maps of the run records (runs/09_ir_vdd.png and runs/09_ir_vss.png).")
    parser.add_argument("voltages", help="voltage file of analyze_power_grid (Instance,Terminal,Layer,X,Y,Voltage)")
    parser.add_argument("net", help="supply net, VDD or VSS")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit in percent of the supply")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), required=True, help="die in um")
    parser.add_argument("--sources", help="file with the sources.NET line of the sign-off configuration")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--bin", type=float, default=2.0, help="side of the square whose worst pin sets its colour, in um")
    args = parser.parse_args()

    # Read the pin voltages
    xs, ys, drops = read_drops(args.voltages, args.net, args.supply)
    limit = args.limit / 100.0 * args.supply
    worst = int(np.argmax(drops))
    print("ir_map: %s, %d pins, worst %.2f mV (%.2f%%) at (%.2f, %.2f), mean %.2f mV"
          % (args.net, len(drops), drops[worst] * 1e3, drops[worst] / args.supply * 100, xs[worst], ys[worst],
             drops.mean() * 1e3))

    # Keep the worst drop of each bin
    bins_x = int(np.ceil(args.die[0] / args.bin))
    bins_y = int(np.ceil(args.die[1] / args.bin))
    columns = np.clip((xs / args.bin).astype(int), 0, bins_x - 1)
    rows = np.clip(((args.die[1] - ys) / args.bin).astype(int), 0, bins_y - 1)
    worst_map = np.full((bins_y, bins_x), -1.0)
    np.maximum.at(worst_map, (rows, columns), drops)

    # Colour the bins, grey where no pin lies
    width = int(round(args.die[0] * args.scale))
    height = int(round(args.die[1] * args.scale))
    image = np.full((height, width, 3), 60.0)
    pixel_rows = np.minimum((np.arange(height) / args.scale / args.bin).astype(int), bins_y - 1)
    pixel_columns = np.minimum((np.arange(width) / args.scale / args.bin).astype(int), bins_x - 1)
    for row, column in zip(*np.nonzero(worst_map >= 0)):
        block = np.ix_(pixel_rows == row, pixel_columns == column)
        image[block] = colour(worst_map[row, column] / limit)

    # Mark the feed points
    if args.sources:
        points = read_sources(args.sources, args.net)
        for x, y in points:
            column, row = int(x * args.scale), int((args.die[1] - y) * args.scale)
            for step in range(-4, 5):
                for r, c in ((row + step, column), (row, column + step)):
                    if 0 <= r < height and 0 <= c < width:
                        image[r, c] = (255, 255, 255)
        print("ir_map: %d feed points marked" % len(points))

    # Add a scale bar from no drop to the limit
    bar = np.zeros((12, width, 3))
    for column in range(width):
        bar[:, column] = colour(column / (width - 1))
    image = np.concatenate([image, np.full((4, width, 3), 255.0), bar])

    write_png(args.output, image)
    print("ir_map: wrote %s (%d x %d px, scale 0 to %.1f mV)" % (args.output, width, image.shape[0], limit * 1e3))


if __name__ == "__main__":
    main()
