#!/usr/bin/env python3
# Band congestion and violation maps

import argparse
import csv
import re
import struct
import sys
import zlib

GCELL_UM = 0.57
SCALE = 6


def fail(message):
    print(f"band map: {message}", file=sys.stderr)
    sys.exit(1)


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = bytearray()
    for row in pixels:
        raw.append(0)
        for colour in row:
            raw.extend(colour)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9))
                  + chunk(b"IEND", b""))


# Green below half, yellow at three quarters, red at full, magenta over
def use_colour(ratio):
    if ratio > 1.0:
        return (200, 0, 200)
    if ratio < 0.5:
        return (0, 160, 0)
    if ratio < 0.75:
        return (int(255 * (ratio - 0.5) / 0.25), 200, 0)
    return (255, int(200 * (1.0 - (ratio - 0.75) / 0.25)), 0)


def count_colour(count):
    if count == 0:
        return (235, 235, 235)
    if count < 5:
        return (255, 200, 0)
    if count < 20:
        return (255, 100, 0)
    return (200, 0, 0)


# Demand over the tracks that each gcell leaves, summed over the horizontal layers, a pixel block a gcell
def demand_map(args):
    cells = {}
    with open(args.csv) as source:
        reader = csv.DictReader(source)
        needed = {"region", "layer", "column", "row", args.column, "left"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{args.csv} lacks the columns {sorted(needed - set(reader.fieldnames or []))}")
        for line in reader:
            if line["region"] != "band" or line["layer"] not in args.layers:
                continue
            key = (int(line["column"]), int(line["row"]))
            use, free = cells.get(key, (0.0, 0.0))
            cells[key] = (use + float(line[args.column]), free + float(line["left"]))
    if not cells:
        fail(f"{args.csv} has no band gcell on {','.join(args.layers)}")

    columns = sorted({column for column, row in cells})
    rows = sorted({row for column, row in cells})
    pixels = []
    for y in range(len(rows) * SCALE):
        row = rows[-1 - y // SCALE]
        pixels.append([use_colour(cells[(columns[x // SCALE], row)][0] / cells[(columns[x // SCALE], row)][1])
                       if cells.get((columns[x // SCALE], row), (0, 0))[1] else (200, 0, 200)
                       for x in range(len(columns) * SCALE)])
    write_png(args.png, pixels)

    ratios = sorted(use / free for use, free in cells.values() if free)
    over = sum(1 for use, free in cells.values() if use > free)
    print(f"band map: {args.png}, {len(columns)} x {len(rows)} gcells, {args.column} over free tracks on "
          f"{'+'.join(args.layers)}: mean {sum(ratios) / len(ratios):.2f}, 95th percentile "
          f"{ratios[int(0.95 * len(ratios))]:.2f}, largest {ratios[-1]:.2f}, {over} gcells over")


# Violations of a router report over the lane's lower rows, a pixel block a gcell
def violation_map(args):
    with open(args.report) as source:
        text = source.read()
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\)", text)
    if not boxes:
        fail(f"{args.report} holds no violation box")
    columns = int(args.width / GCELL_UM) + 1
    rows = int(args.height / GCELL_UM) + 1
    counts = [[0] * columns for _ in range(rows)]
    inside = 0
    for x, y in boxes:
        column, row = int(float(x) / GCELL_UM), int(float(y) / GCELL_UM)
        if column < columns and row < rows:
            counts[row][column] += 1
            inside += 1
    pixels = [[count_colour(counts[rows - 1 - y // 4][x // 4]) for x in range(columns * 4)] for y in range(rows * 4)]
    write_png(args.png, pixels)
    print(f"band map: {args.png}, {inside} of {len(boxes)} violations below y {args.height} um")


parser = argparse.ArgumentParser(description="Maps of the lane's band")
commands = parser.add_subparsers(dest="command", required=True)
demand = commands.add_parser("demand", help="global demand from a capacity CSV")
demand.add_argument("csv")
demand.add_argument("png")
demand.add_argument("--column", default="demand")
demand.add_argument("--layers", nargs="+", default=["M2", "M4", "M6"])
violations = commands.add_parser("violations", help="detailed-route violations from a router report")
violations.add_argument("report")
violations.add_argument("png")
violations.add_argument("--width", type=float, default=214.272)
violations.add_argument("--height", type=float, default=20.0)
arguments = parser.parse_args()
demand_map(arguments) if arguments.command == "demand" else violation_map(arguments)
