#!/usr/bin/env python3
"""Static drop by grid segment"""

import argparse
import csv
import heapq
import math
import os
import re
import statistics
import sys
from collections import defaultdict

TECH_LEF = "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"
ORIENTATIONS = ("N", "S", "FN", "FS")


class CannotRun(Exception):
    pass


def metal_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CannotRun(f"unknown routing layer {layer}")
    return int(match.group(1))


# Sign-off's own run of the net
def read_run(folder, net):
    """Supply, sheet and cut resistances and source boxes from sign-off's script for the net"""
    path = os.path.join(folder, f"{net}.tcl")
    with open(path) as stream:
        text = stream.read()
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', text, re.M)
    ohms = re.search(r"^set ::so::ohms \[list ((?:\"[^\"]*\" ?)+)\]", text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not (volts and ohms and sources):
        raise CannotRun(f"{path} lacks the supply, the resistances or the sources")
    words = re.findall(r'"([^"]*)"', ohms.group(1))
    if len(words) % 2:
        raise CannotRun(f"{path}: odd resistance list")
    resistance = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    boxes = []
    for layer, coordinates in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', sources.group(1)):
        boxes.append((layer, tuple(int(value) for value in re.findall(r'"(-?\d+)"', coordinates))))
    if not boxes or len(boxes) != len(re.findall(r'\[list "\w+" \[list', sources.group(1))):
        raise CannotRun(f"{path}: unparsed source list")
    return float(volts.group(1)), resistance, boxes


def read_log(folder, net):
    """Sign-off's worst drop and total power of the net, in volts and watts"""
    path = os.path.join(folder, f"{net}.log")
    with open(path) as stream:
        text = stream.read()
    drop = re.search(r"^Worstcase IR drop\s*:\s*([0-9.eE+-]+) V", text, re.M)
    power = re.search(r"^Total power\s*:\s*([0-9.eE+-]+) W", text, re.M)
    if not (drop and power):
        raise CannotRun(f"{path} holds no IR report")
    return float(drop.group(1)), float(power.group(1))


def read_currents(folder, net, dbu):
    """Every resistor of the solved net: its two nodes and its current"""
    path = os.path.join(folder, f"{net}.current.csv")
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
    edges = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != header:
            raise CannotRun(f"{path}: unexpected header")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 7:
                    raise ValueError("seven columns expected")
                first = (row[0], round(float(row[1]) * dbu), round(float(row[2]) * dbu))
                second = (row[3], round(float(row[4]) * dbu), round(float(row[5]) * dbu))
                current = float(row[6])
                metal_number(row[0])
                metal_number(row[3])
                if current < 0 or math.isnan(current):
                    raise ValueError("bad current")
            except (ValueError, CannotRun) as error:
                raise CannotRun(f"{path} line {number}: {error}")
            edges.append((first, second, current))
    if not edges:
        raise CannotRun(f"{path} holds no resistors")
    return edges


def read_voltages(folder, net, dbu):
    """Instance pin voltages: name, layer, place, volts"""
    path = os.path.join(folder, f"{net}.voltage.csv")
    pins = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CannotRun(f"{path}: unexpected header")
        for number, row in enumerate(rows, start=2):
            try:
                pins.append((row[0], row[2], round(float(row[3]) * dbu), round(float(row[4]) * dbu), float(row[5])))
            except (ValueError, IndexError) as error:
                raise CannotRun(f"{path} line {number}: {error}")
    return pins


# Layout
def read_tech(path):
    """Cut classes with a cut count, by cut layer (width, length, cuts), and routing pitches"""
    classes = defaultdict(list)
    pitches = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                layer = words[1]
            match = re.search(r"CUTCLASS \S+ WIDTH ([0-9.]+) LENGTH ([0-9.]+) CUTS (\d+)", line)
            if match and layer:
                classes[layer].append((float(match.group(1)), float(match.group(2)), int(match.group(3))))
            if len(words) >= 2 and words[0] == "PITCH" and layer and re.fullmatch(r"M\d+", layer):
                pitches[layer] = float(words[1])
    if not classes or not pitches:
        raise CannotRun(f"{path} has no cut classes or no pitches")
    return classes, pitches


def effective_cuts(classes, layer, width, length, dbu):
    for class_width, class_length, cuts in classes.get(layer, []):
        w, l = round(class_width * dbu), round(class_length * dbu)
        if (width == w and length == l) or (length == w and width == l):
            return cuts
    return 1


def read_def(path, net):
    """Units, via masters, placed components and the net's special wires and vias"""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise CannotRun(f"{path} has no UNITS")
    dbu = int(units.group(1))

    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise CannotRun(f"{path}: unparsed via {' '.join(words[:4])}")
        name, shapes, rule = words[1], [], {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise CannotRun(f"{path}: unparsed via {name} at {words[index]}")
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                box = tuple(int(value) for value in words[index + 3:index + 7])
                shapes.append((layer, min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])))
                index += 7
            elif key in ("VIARULE", "PATTERN"):
                rule[key] = words[index + 2]
                index += 3
            elif key == "LAYERS":
                rule[key] = words[index + 2:index + 5]
                index += 5
            elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
                rule[key] = [int(value) for value in words[index + 2:index + 4]]
                index += 4
            elif key in ("ENCLOSURE", "OFFSET"):
                rule[key] = [int(value) for value in words[index + 2:index + 6]]
                index += 6
            else:
                raise CannotRun(f"{path}: via {name} has {key}")
        if rule:
            if not all(key in rule for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")):
                raise CannotRun(f"{path}: via {name} lacks a rule parameter")
            rows, columns = rule.get("ROWCOL", [1, 1])
            cut_x, cut_y = rule["CUTSIZE"]
            space_x, space_y = rule["CUTSPACING"]
            origin_x, origin_y = rule.get("ORIGIN", [0, 0])
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            bottom, cut, top = rule["LAYERS"]
            for row in range(rows):
                for column in range(columns):
                    x0 = -width // 2 + column * (cut_x + space_x) + origin_x
                    y0 = -height // 2 + row * (cut_y + space_y) + origin_y
                    shapes.append((cut, x0, y0, x0 + cut_x, y0 + cut_y))
            offset = rule.get("OFFSET", [0, 0, 0, 0])
            enclosure = rule["ENCLOSURE"]
            for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                shapes.append((layer, -width // 2 - ex + origin_x + ox, -height // 2 - ey + origin_y + oy,
                               width - width // 2 + ex + origin_x + ox, height - height // 2 + ey + origin_y + oy))
        vias[name] = shapes

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section.group(1)):
        components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise CannotRun(f"{path} has no SPECIALNETS section")
    body = None
    for entry in re.split(r";\s*\n", section.group(1)):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-" and words[1] == net:
            body = entry
    if body is None:
        raise CannotRun(f"{path} has no special net {net}")

    rects, placed_vias = [], []
    for piece in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\s+NEW\s+", body)[1:]:
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        layer, width = words[0], int(words[1])
        index = 2
        while index < len(words) and words[index] == "+":
            index += 3 if words[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
        points = []
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise CannotRun(f"{path}: unparsed point in {net}: {' '.join(values)}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif word == "+" or word == "MASK":
                raise CannotRun(f"{path}: unparsed wire option in {net}: {' '.join(words[index:index + 3])}")
            elif word in vias:
                placed_vias.append((word, points[-1][0], points[-1][1]))
                index += 1
            else:
                raise CannotRun(f"{path}: unknown via or word {word} in {net}")
        half = width // 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                raise CannotRun(f"{path}: diagonal wire in {net}")
            if y0 == y1:
                rects.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + width - half))
            else:
                rects.append((layer, x0 - half, min(y0, y1), x0 + width - half, max(y0, y1)))
    if not rects:
        raise CannotRun(f"{path}: {net} has no wires")
    return dbu, vias, components, rects, placed_vias


def read_macro_pins(path, dbu):
    """Size and supply pin rectangles of each macro in a LEF, in database units"""
    macros = {}
    macro = pin = layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": defaultdict(list)}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and words[0] == "RECT":
                try:
                    values = [round(float(value) * dbu) for value in words[-4:]]
                except ValueError:
                    raise CannotRun(f"{path} line {number}: unparsed RECT")
                macros[macro]["pins"][pin].append((layer, *values))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise CannotRun(f"{path}: macro {name} has no SIZE")
    return macros


def place_rect(rect, size, origin, orientation):
    layer, x0, y0, x1, y1 = rect
    width, height = size
    if orientation in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orientation in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (layer, x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


class RectIndex:
    """Rectangles of one layer, looked up by the buckets they cover"""

    def __init__(self, rects, bucket):
        self.bucket = bucket
        self.rects = rects
        self.cells = defaultdict(list)
        for number, (x0, y0, x1, y1) in enumerate(rects):
            for i in range(x0 // bucket, x1 // bucket + 1):
                for j in range(y0 // bucket, y1 // bucket + 1):
                    self.cells[(i, j)].append(number)

    def containing(self, x, y):
        return [self.rects[n] for n in self.cells.get((x // self.bucket, y // self.bucket), [])
                if self.rects[n][0] <= x <= self.rects[n][2] and self.rects[n][1] <= y <= self.rects[n][3]]


class NodeIndex:
    """Nearest node of a set of points"""

    def __init__(self, points, bucket):
        self.bucket = bucket
        self.cells = defaultdict(list)
        for point in points:
            self.cells[(point[0] // bucket, point[1] // bucket)].append(point)

    def nearest(self, x, y):
        i, j = x // self.bucket, y // self.bucket
        for reach in range(1, 8):
            best, best_distance = None, None
            for a in range(i - reach, i + reach + 1):
                for b in range(j - reach, j + reach + 1):
                    for point in self.cells.get((a, b), ()):
                        distance = (point[0] - x) ** 2 + (point[1] - y) ** 2
                        if best_distance is None or distance < best_distance:
                            best, best_distance = point, distance
            if best is not None:
                return best
        return None


# Network
def resistances(edges, rects, cuts, ohms, node_reach, dbu):
    """Resistance of each resistor, as the solver sets it: squares times the sheet
    resistance for a wire, the cut resistance over the cuts for a via"""
    indexes = {layer: RectIndex([r[1:] for r in rects if r[0] == layer], 2 * dbu)
               for layer in {r[0] for r in rects}}
    fallback = 0
    values = [0.0] * len(edges)

    # Wires take the width of the shape along which they run
    for number, (first, second, current) in enumerate(edges):
        if first[0] != second[0]:
            continue
        layer = first[0]
        length_x, length_y = abs(first[1] - second[1]), abs(first[2] - second[2])
        along_x = length_x > length_y
        length = max(length_x, length_y)
        index = indexes.get(layer)
        if index is None:
            raise CannotRun(f"a resistor on {layer}, where the net has no shape")
        candidates = [r for r in index.containing(first[1], first[2])
                      if r[0] <= second[1] <= r[2] and r[1] <= second[2] <= r[3]]
        if not candidates:
            fallback += 1
            candidates = index.containing(first[1], first[2]) + index.containing(second[1], second[2])
            if not candidates:
                raise CannotRun(f"no {layer} shape at {first[1] / dbu:.3f} {first[2] / dbu:.3f}")
        best = max(candidates, key=lambda r: (r[2] - r[0]) if along_x else (r[3] - r[1]))
        width = (best[3] - best[1]) if along_x else (best[2] - best[0])
        values[number] = ohms[layer] * length / width if length else 0.0

    # Vias take the cuts that the solver merged into their two nodes
    # The solver gives each cut a node on both layers and merges it into a node that stays,
    # within half the layer's node pitch (ten routing pitches) along x and y: a node on the
    # shape's centre line first, then the others from the lowest x and y up.
    kept = defaultdict(set)
    for first, second, current in edges:
        kept[first[0]].add(first[1:])
        kept[second[0]].add(second[1:])
    centred = {}
    for layer, points in kept.items():
        index = indexes.get(layer)
        for x, y in points:
            shapes = index.containing(x, y) if index else []
            centred[(layer, x, y)] = any(2 * x == r[0] + r[2] or 2 * y == r[1] + r[3] for r in shapes)
    node_indexes = {layer: NodeIndex(points, dbu) for layer, points in kept.items()}

    def keeper(layer, x, y):
        if (x, y) in kept[layer]:
            return (x, y)
        reach = node_reach[layer]
        index = node_indexes[layer]
        near = [p for i in range((x - reach) // dbu, (x + reach) // dbu + 1)
                for j in range((y - reach) // dbu, (y + reach) // dbu + 1)
                for p in index.cells.get((i, j), ()) if abs(p[0] - x) <= reach and abs(p[1] - y) <= reach]
        if not near:
            return index.nearest(x, y)
        return min(near, key=lambda p: (not centred[(layer, *p)], p[0], p[1]))

    pairs = {}
    for number, (first, second, current) in enumerate(edges):
        if first[0] == second[0]:
            continue
        low, high = sorted((first, second), key=lambda node: metal_number(node[0]))
        if metal_number(high[0]) != metal_number(low[0]) + 1:
            raise CannotRun(f"a via from {low[0]} to {high[0]}")
        pairs[(low, high)] = number
    counts = defaultdict(int)
    unmatched = 0
    for cut_layer, placed in cuts.items():
        low_layer, high_layer = f"M{cut_layer[1:]}", f"M{int(cut_layer[1:]) + 1}"
        if low_layer not in kept or high_layer not in kept:
            continue
        for x, y, count in placed:
            low, high = keeper(low_layer, x, y), keeper(high_layer, x, y)
            pair = ((low_layer, *low), (high_layer, *high)) if low and high else None
            if pair in pairs:
                counts[pairs[pair]] += count
            else:
                unmatched += count
    for (low, high), number in pairs.items():
        count = counts.get(number, 0)
        if not count:
            fallback += 1
            count = 1
        values[number] = ohms[f"V{metal_number(low[0])}"] / count
    return values, fallback, unmatched


def solve_voltages(edges, values, sources, supply, ground):
    """Node voltages from the currents: from the sources outwards, each node is reached
    first from the neighbour nearest the supply, which feeds it"""
    neighbours = defaultdict(list)
    for number, (first, second, current) in enumerate(edges):
        neighbours[first].append((second, number))
        neighbours[second].append((first, number))
    sign = 1.0 if ground else -1.0
    voltage = {}
    heap = [(sign * supply, node) for node in sources]
    heapq.heapify(heap)
    while heap:
        key, node = heapq.heappop(heap)
        if node in voltage:
            continue
        voltage[node] = sign * key
        for other, number in neighbours[node]:
            if other not in voltage:
                step = edges[number][2] * values[number]
                heapq.heappush(heap, (sign * (voltage[node] + (step if ground else -step)), other))
    return voltage, neighbours


# Report
SEGMENTS = ("M9 near a bump", "M9 further out", "V8 M8-M9", "M8", "V7 M7-M8", "M7", "V6 M6-M7 lane pins",
            "M6 lane pins", "V6 M6-M7 spine", "M6 and M5 spine straps", "V2 to V5 spine stacks", "M1 M2 V1 spine rails")


def classify(edge, lanes, bumps, radius, dbu):
    """Segment of the grid that a resistor belongs to"""
    first, second, _ = edge
    x, y = (first[1] + second[1]) / 2, (first[2] + second[2]) / 2
    over_lane = any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in lanes.values())
    low = min(metal_number(first[0]), metal_number(second[0]))
    if first[0] != second[0]:
        if low >= 6:
            return {8: "V8 M8-M9", 7: "V7 M7-M8", 6: "V6 M6-M7 lane pins" if over_lane else "V6 M6-M7 spine"}[low]
        return "M1 M2 V1 spine rails" if low == 1 else "V2 to V5 spine stacks"
    if low == 9:
        near = min(math.hypot(x - bx, y - by) for bx, by in bumps) <= radius * dbu
        return "M9 near a bump" if near else "M9 further out"
    if low in (7, 8):
        return f"M{low}"
    if low == 6 and over_lane:
        return "M6 lane pins"
    return "M6 and M5 spine straps" if low >= 5 else "M1 M2 V1 spine rails"


def trace(start, sources, neighbours, edges, drop, sort):
    """Drop by segment along the path that feeds a node: from each node to the neighbour
    that sends it the most current, up to a source"""
    path = defaultdict(float)
    node, steps = start, 0
    while node not in sources:
        upstream = [(edges[n][2], other, n) for other, n in neighbours[node] if drop[other] < drop[node]]
        if not upstream:
            raise CannotRun(f"no feeding neighbour at {node}")
        current, other, number = max(upstream)
        path[sort(edges[number])] += drop[node] - drop[other]
        node, steps = other, steps + 1
    return path, node, steps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_file", help="the layout that sign-off read (default: its layout/final.def)")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a macro with supply pins (repeat)")
    parser.add_argument("--tech-lef", default=os.path.expandvars(TECH_LEF))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--radius", type=float, default=10.0, help="um around a bump counted as its own M9")
    parser.add_argument("--tolerance", type=float, default=0.05, help="largest disagreement with sign-off, share of its drop")
    arguments = parser.parse_args()

    failed = 0
    try:
        def_file = arguments.def_file or os.path.join(arguments.ir, "..", "layout", "final.def")
        classes, pitches = read_tech(arguments.tech_lef)
        for net in arguments.nets:
            print(f"ir_segments: {net} from {arguments.ir} and {def_file}")
            supply, ohms, boxes = read_run(arguments.ir, net)
            dbu, vias, components, rects, placed_vias = read_def(def_file, net)
            reported_drop, power = read_log(arguments.ir, net)
            edges = read_currents(arguments.ir, net, dbu)
            pins = read_voltages(arguments.ir, net, dbu)
            ground = statistics.median(pin[4] for pin in pins) < supply / 2
            level = 0.0 if ground else supply
            print(f"INFO {net}: {len(edges)} resistors, {len(rects)} wires, {len(placed_vias)} vias, "
                  f"{len(boxes)} sources, {'ground' if ground else 'supply'} at {level} V")

            # Macros' supply pins join the wires
            macros = {}
            for path in arguments.lef:
                macros.update(read_macro_pins(path, dbu))
            lanes, terminals = {}, defaultdict(list)
            for name, (master, x, y, orientation) in components.items():
                if master not in macros:
                    continue
                if orientation not in ORIENTATIONS:
                    raise CannotRun(f"{name} has orientation {orientation}")
                macro = macros[master]
                lanes[name] = (x, y, x + macro["size"][0], y + macro["size"][1])
                for rect in macro["pins"].get(net, []):
                    placed = place_rect(rect, macro["size"], (x, y), orientation)
                    rects.append(placed)
                    terminals[name].append(((placed[1] + placed[3]) // 2, (placed[2] + placed[4]) // 2))
            if not lanes:
                raise CannotRun("no macro of the given LEF files is placed")

            # Cuts of every via, with the cut classes' counts
            cuts = defaultdict(list)
            for name, x, y in placed_vias:
                for layer, x0, y0, x1, y1 in vias[name]:
                    if re.fullmatch(r"V\d+", layer):
                        count = effective_cuts(classes, layer, x1 - x0, y1 - y0, dbu)
                        cuts[layer].append((x + (x0 + x1) // 2, y + (y0 + y1) // 2, count))
                    else:
                        rects.append((layer, x + x0, y + y0, x + x1, y + y1))

            reach = {layer: round(5 * pitch * dbu) for layer, pitch in pitches.items()}
            values, fallback, unmatched = resistances(edges, rects, cuts, ohms, reach, dbu)
            print(f"INFO {net}: {fallback} resistors sized by a neighbouring shape "
                  f"or a single cut, {unmatched} cuts merged into no via resistor")

            # Sources are the nodes inside sign-off's source boxes
            sources = {node for edge in edges for node in edge[:2]
                       if any(node[0] == layer and b[0] <= node[1] <= b[2] and b[1] <= node[2] <= b[3] for layer, b in boxes)}
            if not sources:
                raise CannotRun(f"no node of {net} lies in a source box")
            inner = [e[2] for e in edges if e[0] in sources and e[1] in sources]
            fed = sum(e[2] for e in edges if (e[0] in sources) != (e[1] in sources))
            print(f"INFO {net}: {len(sources)} source nodes, {fed * 1e3:.1f} mA leave them "
                  f"({power / supply * 1e3:.1f} mA at {power * 1e3:.1f} mW), largest current between two of them "
                  f"{max(inner, default=0.0):.2e} A")

            voltage, neighbours = solve_voltages(edges, values, sources, level, ground)
            unreached = len(neighbours) - len(voltage)
            if unreached:
                raise CannotRun(f"{unreached} nodes of {net} are not reached from the sources")
            drop = {node: abs(value - level) for node, value in voltage.items()}
            residual = [abs(abs(voltage[e[0]] - voltage[e[1]]) - e[2] * values[n]) for n, e in enumerate(edges)]

            # Agreement with sign-off's own figures
            worst = max(drop, key=drop.get)
            lane_rows, misfit = [], 0.0
            by_layer = defaultdict(list)
            for node in voltage:
                by_layer[node[0]].append(node[1:])
            node_index = {layer: NodeIndex(points, 2 * dbu) for layer, points in by_layer.items()}
            for name, layer, x, y, volts in pins:
                if name not in lanes:
                    continue
                ends = [node_index["M6"].nearest(tx, ty) for tx, ty in terminals[name]]
                ends = [("M6", *point) for point in ends if point is not None]
                estimate = [drop[node] for node in ends]
                reported = abs(volts - level)
                misfit = max(misfit, abs(max(estimate) - reported))
                lane_rows.append((name, reported, min(estimate), max(estimate)))
            if not lane_rows:
                raise CannotRun(f"{net}.voltage.csv names none of the lanes")
            print(f"INFO {net}: largest resistor mismatch {max(residual) * 1e3:.3f} mV, "
                  f"mean {statistics.fmean(residual) * 1e3:.4f} mV")
            print(f"{net}: sign-off's worst drop {reported_drop * 1e3:.2f} mV, rebuilt {drop[worst] * 1e3:.2f} mV "
                  f"at {worst[0]} {worst[1] / dbu:.3f} {worst[2] / dbu:.3f}")
            print(f"{'lane':8} {'sign-off mV':>12} {'rebuilt mV':>18}")
            for name, reported, low, high in sorted(lane_rows):
                print(f"{name:8} {reported * 1e3:12.2f} {low * 1e3:8.2f} to {high * 1e3:6.2f}")
            if misfit > arguments.tolerance * reported_drop:
                print(f"FAIL {net}: the rebuilt lane drops differ from sign-off's by {misfit * 1e3:.2f} mV, "
                      f"more than {arguments.tolerance:.0%} of its worst drop")
                failed += 1
                continue

            # Along the paths that feed the worst node and the worst spine cell
            bumps = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for _, b in boxes]
            sort = lambda edge: classify(edge, lanes, bumps, arguments.radius, dbu)
            lane_path, lane_end, lane_steps = trace(worst, sources, neighbours, edges, drop, sort)
            cells = [pin for pin in pins if pin[0] not in lanes and pin[1] in node_index]
            if not cells:
                raise CannotRun(f"{net}.voltage.csv names no cell of the spine")
            cell = max(cells, key=lambda pin: abs(pin[4] - level))
            cell_node = (cell[1], *node_index[cell[1]].nearest(cell[2], cell[3]))
            cell_path, cell_end, cell_steps = trace(cell_node, sources, neighbours, edges, drop, sort)
            loss = defaultdict(float)
            for number, edge in enumerate(edges):
                loss[sort(edge)] += edge[2] ** 2 * values[number]
            total_loss = sum(loss.values())
            print(f"{net}: drop by segment from the bump at {lane_end[1] / dbu:.3f} {lane_end[2] / dbu:.3f} to the "
                  f"worst lane pin at {worst[1] / dbu:.3f} {worst[2] / dbu:.3f}, from the bump at "
                  f"{cell_end[1] / dbu:.3f} {cell_end[2] / dbu:.3f} to the worst spine cell {cell[0]}, "
                  f"and the share of the grid's I2R loss (M9 near a bump: within {arguments.radius:g} um)")
            print(f"{'segment':24} {'lane mV':>8} {'lane %':>7} {'cell mV':>8} {'cell %':>7} {'loss %':>7}")
            for name in SEGMENTS:
                print(f"{name:24} {lane_path[name] * 1e3:8.2f} {100 * lane_path[name] / drop[worst]:7.1f} "
                      f"{cell_path[name] * 1e3:8.2f} {100 * cell_path[name] / drop[cell_node]:7.1f} "
                      f"{100 * loss[name] / total_loss:7.1f}")
            print(f"{'total':24} {drop[worst] * 1e3:8.2f} {100.0:7.1f} {drop[cell_node] * 1e3:8.2f} {100.0:7.1f} {100.0:7.1f}")

            # Current into the worst lane's pins
            lane = min(lane_rows, key=lambda row: -row[1])[0]
            rows = defaultdict(lambda: [0.0, 0.0, 0.0])
            box = lanes[lane]
            for tx, ty in terminals[lane]:
                point = node_index["M6"].nearest(tx, ty)
                terminal = ("M6", *point)
                inflow = sum(edges[n][2] * (1 if drop[o] < drop[terminal] else -1) for o, n in neighbours[terminal])
                column = min(range(3), key=lambda c: abs(tx - (box[0] + c * (box[2] - box[0]) / 2)))
                rows[ty][column] += inflow
            print(f"{net}: current into the pins of {lane} (mA) at its west end, middle and east end")
            for ty in sorted(rows):
                print(f"  y {ty / dbu:8.3f} {rows[ty][0] * 1e3:7.3f} {rows[ty][1] * 1e3:7.3f} {rows[ty][2] * 1e3:7.3f}")
            print(f"  all   {sum(r[0] for r in rows.values()) * 1e3:9.2f} {sum(r[1] for r in rows.values()) * 1e3:7.2f} "
                  f"{sum(r[2] for r in rows.values()) * 1e3:7.2f}")
    except (CannotRun, OSError, StopIteration) as error:
        print(f"ERROR: ir_segments could not run: {error}")
        print("ir_segments: 0 passed, 1 failed")
        return 2
    print(f"ir_segments: {len(arguments.nets) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
