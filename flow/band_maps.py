#!/usr/bin/env python3
# Band and spine congestion and violation maps

import argparse
import csv
import os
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


# Demand over the free tracks of the spine's gcells, with the region of every column above the map
# and the violations of a router report as black squares
def spine_map(args):
    with open(args.columns) as source:
        reader = csv.DictReader(source)
        needed = {"column", "x0_um", "x1_um", "region", "m5_strap"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{args.columns} lacks the columns {sorted(needed - set(reader.fieldnames or []))}")
        spine_columns = {int(line["column"]): line for line in reader}
    if not spine_columns:
        fail(f"{args.columns} lists no column")
    first = spine_columns[min(spine_columns)]
    gcell = float(first["x1_um"]) - float(first["x0_um"])
    if gcell <= 0:
        fail(f"{args.columns} gives a gcell of {gcell} um")

    cells = {}
    with open(args.csv) as source:
        reader = csv.DictReader(source)
        needed = {"region", "layer", "column", "row", args.column, "left"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{args.csv} lacks the columns {sorted(needed - set(reader.fieldnames or []))}")
        for line in reader:
            if line["layer"] not in args.layers:
                continue
            key = (int(line["column"]), int(line["row"]))
            use, free = cells.get(key, (0.0, 0.0))
            cells[key] = (use + float(line[args.column]), free + float(line["left"]))
    if not cells:
        fail(f"{args.csv} has no gcell on {','.join(args.layers)}")
    if args.column == "routed" and not any(use for use, free in cells.values()):
        fail(f"{args.csv} has no routed tracks, so it does not come from a routed stage")

    low, high = args.x_range if args.x_range else (0.0, float("inf"))
    columns = sorted(column for column in {column for column, row in cells}
                     if low <= (column + 0.5) * gcell <= high)
    rows = sorted({row for column, row in cells})
    if not columns:
        fail(f"no gcell column between x {low} and {high} um")
    scale = args.scale
    region_colours = {"west_window": (40, 90, 200), "east_window": (40, 90, 200), "channel": (120, 120, 120)}
    pixels = []
    for band in range(2 * scale):
        pixels.append([])
        for x in range(len(columns) * scale):
            line = spine_columns.get(columns[x // scale], {})
            if band < scale:
                pixels[-1].append(region_colours.get(line.get("region"), (255, 255, 255)))
            else:
                pixels[-1].append((0, 0, 0) if line.get("m5_strap") == "1" else (255, 255, 255))
    for y in range(len(rows) * scale):
        row = rows[-1 - y // scale]
        pixels.append([])
        for x in range(len(columns) * scale):
            use, free = cells.get((columns[x // scale], row), (0.0, 0.0))
            if free:
                pixels[-1].append(use_colour(use / free))
            else:
                pixels[-1].append((200, 0, 200) if use else (90, 90, 90))

    # Mark each violation at its box's centre
    drawn = 0
    total = 0
    if args.report:
        with open(args.report) as source:
            text = source.read()
        boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
        if not boxes and text.strip():
            fail(f"{args.report} holds text but no violation box")
        total = len(boxes)
        x_origin = columns[0] * gcell
        y_top = (rows[-1] + 1) * gcell
        for x0, y0, x1, y1 in boxes:
            x = ((float(x0) + float(x1)) / 2 - x_origin) / gcell * scale
            y = (y_top - (float(y0) + float(y1)) / 2) / gcell * scale + 2 * scale
            if not (0 <= x < len(columns) * scale and 2 * scale <= y < len(pixels)):
                continue
            drawn += 1
            size = max(2, scale // 2)
            for dy in range(-size, size + 1):
                for dx in range(-size, size + 1):
                    px, py = int(x) + dx, int(y) + dy
                    if 0 <= px < len(columns) * scale and 2 * scale <= py < len(pixels):
                        pixels[py][px] = (0, 0, 0) if max(abs(dx), abs(dy)) < size else (255, 255, 255)
    write_png(args.png, pixels)

    ratios = sorted(use / free for (column, row), (use, free) in cells.items() if free and column in columns)
    over = sum(1 for (column, row), (use, free) in cells.items() if use > free and column in columns)
    print(f"spine map: {args.png}, {len(columns)} x {len(rows)} gcells of {gcell:.3f} um from x "
          f"{columns[0] * gcell:.2f} to {(columns[-1] + 1) * gcell:.2f} um, {args.column} over free tracks on "
          f"{'+'.join(args.layers)}: mean {sum(ratios) / len(ratios):.2f}, 95th percentile "
          f"{ratios[int(0.95 * len(ratios))]:.2f}, largest {ratios[-1]:.2f}, {over} gcells over"
          + (f", {drawn} of {total} violations drawn" if args.report else ""))


parser = argparse.ArgumentParser(description="Maps of the lane's band and the top's spine")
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
spine = commands.add_parser("spine", help="demand over free tracks of the spine from a top capacity count")
spine.add_argument("csv", help="STAGE_capacity.csv of flow/top_capacity.tcl")
spine.add_argument("columns", help="STAGE_spine_columns.csv of the same count")
spine.add_argument("png")
spine.add_argument("--column", default="demand", choices=["demand", "routed"])
spine.add_argument("--layers", nargs="+", default=["M2", "M3", "M4"])
spine.add_argument("--report", help="router report whose violations are marked")
spine.add_argument("--x-range", nargs=2, type=float, metavar=("X0", "X1"))
spine.add_argument("--scale", type=int, default=4, help="pixels a gcell")
arguments = parser.parse_args()
for name in ("csv", "columns", "report"):
    path = getattr(arguments, name, None)
    if path and not os.path.isfile(path):
        fail(f"no file at {path}")
{"demand": demand_map, "violations": violation_map, "spine": spine_map}[arguments.command](arguments)
