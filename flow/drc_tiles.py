#!/usr/bin/env python3
# DRC coverage by tile

import argparse
import csv
import glob
import hashlib
import json
import math
import os
import re
import struct
import sys
import zlib

import klayout.db as db

BOUNDARY_LAYER = 235
WINDOW_UM = 10.0
SUPPLY_USES = {"POWER", "GROUND"}
MACRO_SHARE = 0.5
SCALE = 4

# Hold nearly all of a window file's shapes to its grid cell and a margin
# The clip keeps about 0.6 um around the cell and leaves the cells and wires that cross its edge
# whole. A few draws also keep one small cell about 1.7 um further out, so some shapes may stray.
HALO_UM = 1.0
NEAR_SHARE = 0.95

# Count a window cell as read out to 0.5 um past its edge, inside the clip's margin
# The cells are 9.74 x 9.99 um (lane) or 9.79 x 9.36 um (top), so the 10 um tiles would
# otherwise need a further window for slivers of a few tens of nm.
MARGIN_UM = 0.5

COLUMNS = ["level", "run", "seed", "window", "tile_column", "tile_row", "tile_x0", "tile_y0", "tile_x1", "tile_y1",
           "shape_x0", "shape_y0", "shape_x1", "shape_y1", "tile_share", "cell_column", "cell_row",
           "cell_x0", "cell_y0", "cell_x1", "cell_y1"]

COLOURS = {
    "read": (60, 170, 60),
    "goal": (210, 30, 30),
    "signal": (250, 160, 40),
    "macro": (150, 150, 190),
    "supply": (200, 200, 200),
    "empty": (240, 240, 240),
}


def fail(message):
    print(f"drc tiles: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"drc tiles: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what} {path}")


# Library views: macro classes and sizes, via names
def read_lefs(paths):
    macros = {}
    vias = set()
    for path in paths:
        need_file(path, "LEF")
        name = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                elif name is None and words[0] == "VIA" and len(words) >= 2:
                    vias.add(words[1])
                elif name is None:
                    continue
                elif words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words == ["END", name]:
                    if macros[name]["size"] is None:
                        fail(f"{path}:{number}: macro {name} has no SIZE")
                    name = None
    return macros, vias


class Grid:
    def __init__(self, width, height, columns, rows):
        self.width, self.height = width, height
        self.columns, self.rows = columns, rows
        self.pitch_x, self.pitch_y = width / columns, height / rows

    def box(self, column, row):
        return (column * self.pitch_x, row * self.pitch_y,
                min((column + 1) * self.pitch_x, self.width), min((row + 1) * self.pitch_y, self.height))

    def column(self, x):
        return min(max(int(x // self.pitch_x), 0), self.columns - 1)

    def row(self, y):
        return min(max(int(y // self.pitch_y), 0), self.rows - 1)


# Tiles of WINDOW_UM from the origin, with a short last column and row
def tile_grid(width, height):
    grid = Grid(width, height, math.ceil(width / WINDOW_UM - 1e-9), math.ceil(height / WINDOW_UM - 1e-9))
    grid.pitch_x = grid.pitch_y = WINDOW_UM
    return grid


def cells_keys(grid):
    return [(column, row) for row in range(grid.rows) for column in range(grid.columns)]


# Sign-off's windows: the die cut into as many equal cells as 10 um windows would need
def window_grid(width, height):
    return Grid(width, height, math.ceil(width / WINDOW_UM - 1e-9), math.ceil(height / WINDOW_UM - 1e-9))


class Tiles:
    def __init__(self, grid):
        self.grid = grid
        self.signal_um = {key: 0.0 for key in self.keys()}
        self.signal_items = dict.fromkeys(self.signal_um, 0)
        self.supply_items = dict.fromkeys(self.signal_um, 0)
        self.macro_area = dict.fromkeys(self.signal_um, 0.0)

    def keys(self):
        return [(column, row) for row in range(self.grid.rows) for column in range(self.grid.columns)]

    def add_segment(self, supply, x0, y0, x1, y1):
        grid = self.grid
        if y0 == y1:
            low, high, fixed, horizontal = min(x0, x1), max(x0, x1), y0, True
        else:
            low, high, fixed, horizontal = min(y0, y1), max(y0, y1), x0, False
        pitch = grid.pitch_x if horizontal else grid.pitch_y
        first = grid.column(low) if horizontal else grid.row(low)
        last = grid.column(high) if horizontal else grid.row(high)
        across = grid.row(fixed) if horizontal else grid.column(fixed)
        for index in range(first, last + 1):
            key = (index, across) if horizontal else (across, index)
            length = min(high, (index + 1) * pitch) - max(low, index * pitch)
            if supply:
                self.supply_items[key] += 1
            else:
                self.signal_items[key] += 1
                self.signal_um[key] += max(length, 0.0)

    def add_point(self, supply, x, y):
        key = (self.grid.column(x), self.grid.row(y))
        if supply:
            self.supply_items[key] += 1
        else:
            self.signal_items[key] += 1

    def add_macro(self, x0, y0, x1, y1):
        for key in self.keys():
            left, bottom, right, top = self.grid.box(*key)
            overlap = max(0.0, min(x1, right) - max(x0, left)) * max(0.0, min(y1, top) - max(y0, bottom))
            self.macro_area[key] += overlap

    def content(self, key, threshold):
        left, bottom, right, top = self.grid.box(*key)
        if self.signal_um[key] >= threshold:
            return "goal"
        if self.macro_area[key] >= MACRO_SHARE * (right - left) * (top - bottom):
            return "macro"
        if self.signal_items[key]:
            return "signal"
        if self.supply_items[key]:
            return "supply"
        return "empty"


# Statements of a DEF section, each a token list with the line number of every token
def statements(path, lines, start, section):
    tokens, numbers = [], []
    for number in range(start, len(lines)):
        words = lines[number].split()
        if not words:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section and not tokens:
            return number
        if not tokens:
            if words[0] != "-":
                fail(f"{path}:{number + 1}: unparsed line in {section}: {lines[number].strip()}")
        for word in words:
            if ("(" in word or ")" in word) and word not in ("(", ")"):
                fail(f"{path}:{number + 1}: unparsed token '{word}' in {section}")
        tokens.extend(words)
        numbers.extend([number + 1] * len(words))
        if tokens[-1] == ";":
            yield numbers, tokens
            tokens, numbers = [], []
    fail(f"{path}: {section} has no END")


class DefReader:
    def __init__(self, path, macros, vias):
        need_file(path, "DEF")
        self.path = path
        self.macros = macros
        self.vias = set(vias)
        with open(path) as source:
            self.lines = source.read().split("\n")
        self.units = None
        self.die = None
        self.components = []
        self.nets = {"SPECIALNETS": [], "NETS": []}
        self.parse()

    def error(self, numbers, index, message):
        fail(f"{self.path}:{numbers[min(index, len(numbers) - 1)]}: {message}")

    def parse(self):
        number = 0
        seen = set()
        while number < len(self.lines):
            words = self.lines[number].split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                if len(values) < 4 or len(values) % 2:
                    self.error([number + 1], 0, f"unparsed DIEAREA: {self.lines[number].strip()}")
                self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[:1] in (["VIAS"], ["COMPONENTS"], ["SPECIALNETS"], ["NETS"]) and len(words) == 3:
                section = words[0]
                seen.add(section)
                parsed = statements(self.path, self.lines, number + 1, section)
                while True:
                    try:
                        numbers, tokens = next(parsed)
                    except StopIteration as done:
                        number = done.value
                        break
                    try:
                        if section == "VIAS":
                            self.vias.add(tokens[1])
                        elif section == "COMPONENTS":
                            self.component(numbers, tokens)
                        else:
                            self.net(numbers, tokens, section == "SPECIALNETS")
                    except (IndexError, ValueError) as error:
                        self.error(numbers, 0, f"unparsed statement in {section} ({error}): {' '.join(tokens[:8])}")
            number += 1
        if self.units is None or self.die is None:
            fail(f"{self.path}: no UNITS or DIEAREA")
        missing = {"COMPONENTS", "SPECIALNETS", "NETS"} - seen
        if missing:
            fail(f"{self.path}: no {', '.join(sorted(missing))} section")

    def component(self, numbers, tokens):
        master = tokens[2]
        if master not in self.macros:
            self.error(numbers, 2, f"component {tokens[1]} has master {master}, which no LEF given holds")
        if not (self.macros[master]["class"] or "").startswith("BLOCK"):
            return
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                x, y = float(tokens[index + 2]), float(tokens[index + 3])
                orient = tokens[index + 5]
                width, height = self.macros[master]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.components.append((tokens[1], master, x / self.units, y / self.units,
                                        x / self.units + width, y / self.units + height))
                return
        self.error(numbers, 0, f"macro {tokens[1]} is not placed")

    # Wiring of one net in um: its segments and the points that begin a path, a via or a patch
    def net(self, numbers, tokens, special):
        index = 2
        while tokens[index] == "(":
            index = tokens.index(")", index) + 1
        use = "SIGNAL"
        items = []
        while tokens[index] != ";":
            if tokens[index] != "+":
                self.error(numbers, index, f"unparsed token '{tokens[index]}' in net {tokens[1]}")
            keyword = tokens[index + 1]
            if keyword == "USE":
                use = tokens[index + 2]
                index += 3
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.wiring(numbers, tokens, index + 2, special, items)
            elif keyword in ("SOURCE", "NONDEFAULTRULE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE",
                             "FIXEDBUMP", "FREQUENCY"):
                index += 3
            elif keyword == "RECT" and special:
                if tokens[index + 3] != "(" or tokens[index + 7] != "(":
                    self.error(numbers, index, f"unparsed RECT in net {tokens[1]}")
                items.append(("point", float(tokens[index + 4]), float(tokens[index + 5])))
                index += 11
            else:
                self.error(numbers, index, f"unparsed keyword '+ {keyword}' in net {tokens[1]}")
        self.nets["SPECIALNETS" if special else "NETS"].append((tokens[1], use, items))

    def wiring(self, numbers, tokens, index, special, items):
        while True:
            index += 2 if special else 1
            while True:
                if tokens[index] == "+" and special and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                elif tokens[index] == "TAPER":
                    index += 1
                elif tokens[index] in ("TAPERRULE", "STYLE"):
                    index += 2
                else:
                    break
            last = None
            while True:
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3):
                        self.error(numbers, index, f"unparsed point ( {' '.join(values)} )")
                    x = last[0] if values[0] == "*" else float(values[0]) / self.units
                    y = last[1] if values[1] == "*" else float(values[1]) / self.units
                    if last is None:
                        items.append(("point", x, y))
                    elif x != last[0] and y != last[1]:
                        self.error(numbers, index, f"segment off the grid axes from {last} to {(x, y)}")
                    else:
                        items.append(("segment", last[0], last[1], x, y))
                    last = (x, y)
                    index = close + 1
                elif token == "MASK":
                    index += 2
                elif token == "RECT" and tokens[index + 1] == "(" and tokens[index + 6] == ")":
                    index += 7
                elif token == "VIRTUAL" and tokens[index + 1] == "(" and tokens[index + 4] == ")":
                    last = (float(tokens[index + 2]) / self.units, float(tokens[index + 3]) / self.units)
                    index += 5
                elif token in ("NEW", ";", "+"):
                    break
                elif token in self.vias:
                    index += 1
                    if tokens[index] == "DO":
                        index += 7
                else:
                    self.error(numbers, index, f"unparsed token '{token}' in wiring")
            if tokens[index] != "NEW":
                return index
            index += 1


# Shapes of a window file: their boxes and the median of the layers' boxes
def read_window(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"unreadable window file {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    if top.child_cells():
        fail(f"{path} is not flat")
    shapes_boxes, boxes = [], []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        for shape in shapes.each():
            box = shape.bbox()
            shapes_boxes.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu,
                                 box.top * layout.dbu))
        boxes.append(db.Region(shapes).bbox())
    if not shapes_boxes:
        fail(f"{path} holds no shapes")
    edges = [sorted(getattr(box, side) * layout.dbu for box in boxes) for side in ("left", "bottom", "right", "top")]
    return shapes_boxes, tuple(values[len(values) // 2] for values in edges)


def majority(grid, shapes_boxes):
    counts = {}
    for x0, y0, x1, y1 in shapes_boxes:
        key = (grid.column((x0 + x1) * 0.5), grid.row((y0 + y1) * 0.5))
        counts[key] = counts.get(key, 0) + 1
    key = max(counts, key=lambda item: (counts[item], item))
    return key, counts[key] / len(shapes_boxes)


# A draw: its report must pass with no violation on the given layout
def check_draw(folder, gds_hash, def_hash, cells):
    report_path = os.path.join(folder, "report.json")
    need_file(report_path, "sign-off report")
    try:
        with open(report_path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"unreadable report {report_path}: {error}")
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{report_path} has no drc check")
    violations = report.get("figures", {}).get("drc_violations")
    if drc.get("status") != "pass" or violations != 0:
        fail(f"{report_path}: drc {drc.get('status')} with {violations} violations")
    # A draw on an older stream of the same DEF counts only where asked, since streams dated
    # before release 1.3 differ in their date stamps alone
    inputs = report.get("inputs", {}).values()
    if gds_hash not in inputs and (def_hash is None or def_hash not in inputs):
        fail(f"{report_path} ran on another GDS than the one given (sha256 {gds_hash[:16]})")
    if gds_hash not in inputs:
        progress(f"{folder}: another stream of the same DEF (sha256 {def_hash[:16]})")
    counts = [re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        fail(f"{report_path} does not state how many windows the deck ran on")
    drawn, total = int(counts[0].group(1)), int(counts[0].group(2))
    if total != cells:
        fail(f"{report_path} counts {total} windows, the window grid {cells}")
    names = [os.path.basename(path) for path in glob.glob(os.path.join(folder, "drc", "window*.gds"))]
    if any(not re.fullmatch(r"window\d+\.gds", name) for name in names):
        fail(f"{folder}/drc holds a window file of another name: {names}")
    indexes = sorted(int(name[6:-4]) for name in names)
    if indexes != list(range(drawn)):
        fail(f"{folder}/drc holds windows {indexes[:3]}...{indexes[-3:] if indexes else []}, not 0 to {drawn - 1}")
    return drawn, report["figures"].get("drc_stock_markers")


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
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


# Pixels that a drawn window cell reads are green, the rest take the colour of their tile's content
def coverage_map(path, tiles, cells, drawn, threshold, macros):
    steps = (-MARGIN_UM, 0.0, MARGIN_UM)
    grid = tiles.grid
    width, height = int(math.ceil(grid.width * SCALE)), int(math.ceil(grid.height * SCALE))
    pixels = []
    for y in range(height):
        ym = (height - 1 - y + 0.5) / SCALE
        row = []
        for x in range(width):
            xm = (x + 0.5) / SCALE
            key = (grid.column(xm), grid.row(ym))
            if any((cells.column(xm + dx), cells.row(ym + dy)) in drawn for dx in steps for dy in steps):
                colour = COLOURS["read"]
            else:
                colour = COLOURS[tiles.content(key, threshold)]
            if int(x / (WINDOW_UM * SCALE)) != int((x + 1) / (WINDOW_UM * SCALE)) or \
                    int((height - 1 - y) / (WINDOW_UM * SCALE)) != int((height - y) / (WINDOW_UM * SCALE)):
                colour = tuple(value // 2 for value in colour)
            for name, master, x0, y0, x1, y1 in macros:
                on_x = x0 <= xm <= x1 and (abs(ym - y0) < 0.5 / SCALE or abs(ym - y1) < 0.5 / SCALE)
                on_y = y0 <= ym <= y1 and (abs(xm - x0) < 0.5 / SCALE or abs(xm - x1) < 0.5 / SCALE)
                if on_x or on_y:
                    colour = (40, 40, 140)
            row.append(colour)
        pixels.append(row)
    write_png(path, pixels)


def write_csv(path, level, rows):
    kept = []
    if os.path.isfile(path):
        with open(path) as source:
            lines = [line for line in source if not line.startswith("#")]
        reader = csv.DictReader(lines)
        if reader.fieldnames != COLUMNS:
            fail(f"{path} has other columns than {','.join(COLUMNS)}")
        kept = [line for line in reader if line["level"] != level]
    with open(path, "w", newline="") as out:
        out.write("# generated by flow/drc_tiles.py from the window files of each sign-off DRC draw; um; tile: the "
                  "10 um tile that holds most of the window's shapes; shape: the median of its layers' boxes; "
                  "cell: the window grid cell that holds most of its shapes\n")
        writer = csv.DictWriter(out, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(kept)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="Which 10 um tiles the sign-off DRC draws have read")
    parser.add_argument("--level", required=True, help="lane or top, as written in the CSV")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--gds", required=True, help="the GDS the draws ran on; its sha256 must be in each report")
    parser.add_argument("--lef", action="append", default=[], help="tech, cell and macro LEFs of every master")
    parser.add_argument("--draw", action="append", default=[], metavar="RUN,SEED,FOLDER",
                        help="a sign-off output folder with report.json and drc/window*.gds")
    parser.add_argument("--csv", help="CSV of the draws' windows; rows of other levels are kept")
    parser.add_argument("--map", help="coverage map PNG")
    parser.add_argument("--tiles", help="CSV of every tile: wire, content and whether read")
    parser.add_argument("--same-def", action="store_true",
                        help="also take draws on another GDS streamed from the same DEF")
    parser.add_argument("--share", type=float, default=0.1, help="share of the densest tile's wire that must be read")
    parser.add_argument("--changed-net", action="append", default=[],
                        help="a net that a change rerouted; the tiles its wires cross must be read")
    args = parser.parse_args()
    if not args.draw:
        fail("no --draw given")

    # Signal wire and content of each tile and each window cell
    need_file(args.gds, "GDS")
    gds_hash = sha256(args.gds)
    need_file(args.def_path, "DEF")
    def_hash = sha256(args.def_path)
    progress(f"{args.level}: GDS {args.gds} sha256 {gds_hash}")
    macros, vias = read_lefs(args.lef)
    layout = DefReader(args.def_path, macros, vias)
    left, bottom, right, top = layout.die
    if left or bottom:
        fail(f"{args.def_path}: the die does not start at the origin")
    width, height = right / layout.units, top / layout.units
    tiles = Tiles(tile_grid(width, height))
    cells = window_grid(width, height)
    cell_wires = Tiles(cells)
    for name, use, items in layout.nets["NETS"] + layout.nets["SPECIALNETS"]:
        supply = use in SUPPLY_USES
        for item in items:
            for target in (tiles, cell_wires):
                if item[0] == "segment":
                    target.add_segment(supply, *item[1:])
                else:
                    target.add_point(supply, *item[1:])
    for name, master, x0, y0, x1, y1 in layout.components:
        tiles.add_macro(x0, y0, x1, y1)

    # Tiles and window cells that the changed nets' wires cross
    changed_tiles = Tiles(tiles.grid)
    changed_cells = Tiles(cells)
    found = set()
    for name, use, items in layout.nets["NETS"]:
        if name not in args.changed_net:
            continue
        found.add(name)
        for item in items:
            for target in (changed_tiles, changed_cells):
                if item[0] == "segment":
                    target.add_segment(False, *item[1:])
                else:
                    target.add_point(False, *item[1:])
    missing_nets = sorted(set(args.changed_net) - found)
    if missing_nets:
        fail(f"{args.def_path} has no net {', '.join(missing_nets)}")
    densest = max(tiles.signal_um, key=tiles.signal_um.get)
    threshold = args.share * tiles.signal_um[densest]
    goal = [key for key in tiles.keys() if tiles.signal_um[key] >= threshold]
    progress(f"{args.level}: die {width:.3f} x {height:.3f} um, {tiles.grid.columns} x {tiles.grid.rows} tiles of "
             f"{WINDOW_UM:g} um; sign-off's window grid {cells.columns} x {cells.rows} cells of "
             f"{cells.pitch_x:.4f} x {cells.pitch_y:.4f} um")
    progress(f"{args.level}: {len(layout.nets['NETS'])} nets, {sum(tiles.signal_um.values()):.0f} um of signal "
             f"wire, {len(layout.components)} macros")
    progress(f"{args.level}: densest tile c{densest[0]} r{densest[1]} holds {tiles.signal_um[densest]:.1f} um; "
             f"{args.share:g} of it is {threshold:.1f} um, reached by {len(goal)} tiles")

    # Windows of each draw
    rows = []
    drawn_cells = set()
    majority_tiles = set()
    per_draw = None
    for draw in args.draw:
        parts = draw.split(",", 2)
        if len(parts) != 3:
            fail(f"--draw {draw} is not RUN,SEED,FOLDER")
        run, seed, folder = parts
        count, stock = check_draw(folder, gds_hash, def_hash if args.same_def else None, cells.columns * cells.rows)
        per_draw = count
        new_cells = 0
        fit = 1.0
        for window in range(count):
            path = os.path.join(folder, "drc", f"window{window}.gds")
            shapes_boxes, shape_box = read_window(path)
            tile, share = majority(tiles.grid, shapes_boxes)
            cell, _ = majority(cells, shapes_boxes)
            cell_box = cells.box(*cell)
            near = sum(1 for x0, y0, x1, y1 in shapes_boxes if x0 <= cell_box[2] + HALO_UM
                       and x1 >= cell_box[0] - HALO_UM and y0 <= cell_box[3] + HALO_UM
                       and y1 >= cell_box[1] - HALO_UM) / len(shapes_boxes)
            # A window whose shapes spread over more cells counts for its majority cell alone
            if near < NEAR_SHARE:
                progress(f"{path}: only {near:.3f} of its shapes reach to within {HALO_UM} um of grid cell {cell}; "
                         f"counted for that cell alone")
            fit = min(fit, near)
            if cell not in drawn_cells:
                new_cells += 1
            drawn_cells.add(cell)
            majority_tiles.add(tile)
            rows.append(dict(zip(COLUMNS, [args.level, run, seed, f"window{window}", tile[0], tile[1]]
                                 + [f"{value:.3f}" for value in tiles.grid.box(*tile)]
                                 + [f"{value:.3f}" for value in shape_box] + [f"{share:.2f}", cell[0], cell[1]]
                                 + [f"{value:.3f}" for value in cell_box])))
        progress(f"{args.level}: draw {run} (seed {seed}): {count} windows, drc pass, 0 violations, "
                 f"{stock} stock markers; {new_cells} cells not drawn before, {len(drawn_cells)} in all; "
                 f"at least {fit:.3f} of each window's shapes reach its cell")

    # Tiles read: the drawn cells, each grown by the clip's margin, cover the tile
    needed_by_tile = {}
    for key in tiles.keys():
        x0, y0, x1, y1 = tiles.grid.box(*key)
        needed_by_tile[key] = {(column, row)
                               for column in range(cells.column(x0 + MARGIN_UM), cells.column(x1 - MARGIN_UM) + 1)
                               for row in range(cells.row(y0 + MARGIN_UM), cells.row(y1 - MARGIN_UM) + 1)}
    read = {key for key in tiles.keys() if needed_by_tile[key] <= drawn_cells}
    unread = [key for key in tiles.keys() if key not in read]
    groups = {}
    for key in unread:
        groups.setdefault(tiles.content(key, threshold), []).append(key)

    # Counts, and the unread tiles by content
    total = len(tiles.keys())
    progress(f"{args.level}: window cells drawn: {len(drawn_cells)} of {cells.columns * cells.rows}")

    # Judge sign-off's own windows too: each cell with a share of the densest cell's signal wire
    densest_cell = max(cell_wires.signal_um, key=cell_wires.signal_um.get)
    cell_threshold = args.share * cell_wires.signal_um[densest_cell]
    cell_goal = [key for key in cell_wires.keys() if cell_wires.signal_um[key] >= cell_threshold]
    cells_left = [key for key in cell_goal if key not in drawn_cells]
    progress(f"{args.level}: window cells at or above {cell_threshold:.1f} um of signal wire: {len(cell_goal)}, drawn "
             f"{len(cell_goal) - len(cells_left)}, undrawn {len(cells_left)}"
             + ("" if not cells_left else " (" + " ".join(f"c{column}r{row}:{cell_wires.signal_um[(column, row)]:.0f}"
                                                        for column, row in sorted(cells_left)) + ")"))
    progress(f"{args.level}: tiles read whole: {len(read)} of {total}; unread or read in part: {len(unread)}")
    progress(f"{args.level}: tiles that are the majority tile of a drawn window: {len(majority_tiles)} of {total}")
    progress(f"{args.level}: tiles at or above {threshold:.1f} um read: {len([key for key in goal if key in read])} "
             f"of {len(goal)}; by majority tile: {len([key for key in goal if key in majority_tiles])}")
    for content, label in (("goal", "signal wire at or above the share"), ("macro", "macro over half the tile"),
                           ("signal", "signal wire below the share"), ("supply", "supply only"), ("empty", "empty")):
        keys = groups.get(content, [])
        listed = " ".join(f"c{column}r{row}:{tiles.signal_um[(column, row)]:.0f}" for column, row in keys)
        shown = keys and content in ("goal", "signal", "supply")
        progress(f"{args.level}: unread, {label}: {len(keys)}" + (f" ({listed})" if shown else ""))
    undrawn = {cell for key in goal for cell in needed_by_tile[key]} - drawn_cells
    listed = " ".join(f"c{column}r{row}:{cell_wires.signal_items[(column, row)]}"
                      for column, row in sorted(undrawn, key=cell_wires.signal_items.get))
    progress(f"{args.level}: window cells still to draw for them, with their signal wires: {len(undrawn)}"
             + (f" ({listed})" if undrawn else ""))

    # Window and tile lists and the map
    if args.csv:
        write_csv(args.csv, args.level, rows)
        progress(f"{args.level}: wrote {len(rows)} windows to {args.csv}")
    if args.tiles:
        with open(args.tiles, "w", newline="") as out:
            writer = csv.writer(out, lineterminator="\n")
            writer.writerow(["level", "tile_column", "tile_row", "x0", "y0", "x1", "y1", "signal_um",
                             "macro_share", "content", "read", "majority_tile"])
            for key in tiles.keys():
                box = tiles.grid.box(*key)
                area = (box[2] - box[0]) * (box[3] - box[1])
                writer.writerow([args.level, key[0], key[1]] + [f"{value:.3f}" for value in box]
                                + [f"{tiles.signal_um[key]:.1f}", f"{tiles.macro_area[key] / area:.2f}",
                                   tiles.content(key, threshold), int(key in read), int(key in majority_tiles)])
        progress(f"{args.level}: wrote {total} tiles to {args.tiles}")
    if args.map:
        coverage_map(args.map, tiles, cells, drawn_cells, threshold, layout.components)
        progress(f"{args.level}: wrote {args.map}")
    missing = [key for key in goal if key not in read]
    progress(f"{args.level}: " + ("every tile at or above the share has been read" if not missing else
                                  f"{len(missing)} tiles at or above the share are unread"))

    # The changed nets' tiles and window cells, read or not
    if args.changed_net:
        crossed = [key for key in tiles.keys() if changed_tiles.signal_items[key]]
        crossed_cells = [key for key in cells_keys(cells) if changed_cells.signal_items[key]]
        left = [key for key in crossed if key not in read]
        progress(f"{args.level}: the {len(args.changed_net)} changed nets cross {len(crossed)} tiles ("
                 + " ".join(f"c{column}r{row}" for column, row in crossed) + f"), {len(crossed) - len(left)} read"
                 + ("" if not left else "; unread: " + " ".join(f"c{column}r{row}" for column, row in left)))
        undrawn_cells = [key for key in crossed_cells if key not in drawn_cells]
        progress(f"{args.level}: they cross {len(crossed_cells)} window cells ("
                 + " ".join(f"c{column}r{row}" for column, row in crossed_cells) + f"), "
                 + f"{len(crossed_cells) - len(undrawn_cells)} drawn"
                 + ("" if not undrawn_cells else "; undrawn: " + " ".join(f"c{column}r{row}" for column, row in undrawn_cells)))


if __name__ == "__main__":
    main()
