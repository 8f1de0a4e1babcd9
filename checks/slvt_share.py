#!/usr/bin/env python3
"""SLVT share of the lane, the top and the strip"""

import argparse
import os
import re
import sys

LIMIT_PERCENT = 32.0
LANES = 4
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram_256x64|fakeregfile_128x64|chk_lane)$")


class CannotRun(Exception):
    pass


def pick_layout(folder):
    """The final DEF when it is at least as new as the placed one, else the placed DEF"""
    placed = os.path.join(folder, "4_detail.def")
    final = os.path.join(folder, "final.def")
    if os.path.exists(final) and (not os.path.exists(placed) or os.path.getmtime(final) >= os.path.getmtime(placed)):
        return final
    if os.path.exists(placed):
        return placed
    raise CannotRun(f"no 4_detail.def or final.def in {folder}")


def read_masters(path):
    """Master of every component in a DEF, in order"""
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise CannotRun(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    masters = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CannotRun(f"unparsed component in {path}: {' '.join(words[:6])}")
        masters.append(words[2])
    if len(masters) != declared:
        raise CannotRun(f"{path} declares {declared} components but lists {len(masters)}")
    return masters


def count(path):
    """Logic cells, SLVT cells, physical-only cells and macros by master"""
    figures = {"cells": 0, "slvt": 0, "physical": 0, "physical_slvt": 0, "macros": {}}
    for master in read_masters(path):
        if MACRO.match(master):
            figures["macros"][master] = figures["macros"].get(master, 0) + 1
            continue
        cell = CELL.match(master)
        if not cell:
            raise CannotRun(f"unknown master {master} in {path}")
        slvt = cell.group(1) == "SL"
        if PHYSICAL.match(master):
            figures["physical"] += 1
            figures["physical_slvt"] += slvt
        else:
            figures["cells"] += 1
            figures["slvt"] += slvt
    if not figures["cells"]:
        raise CannotRun(f"{path} holds no logic cells")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="lane build folder")
    parser.add_argument("--top", required=True, help="top build folder")
    arguments = parser.parse_args()

    passed = failed = 0

    def judge(name, share, slvt, cells):
        nonlocal passed, failed
        ok = share <= LIMIT_PERCENT
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {share:.1f}% SLVT ({slvt} of {cells} cells), limit {LIMIT_PERCENT:.0f}%")

    try:
        lane_def = pick_layout(arguments.lane)
        top_def = pick_layout(arguments.top)
        print(f"slvt_share: lane {lane_def}, top {top_def}")
        lane = count(lane_def)
        top = count(top_def)
        placed_lanes = top["macros"].get("chk_lane", 0)
        if placed_lanes != LANES:
            raise CannotRun(f"{top_def} places {placed_lanes} lanes, not {LANES}")
    except (CannotRun, OSError) as error:
        print(f"ERROR: the check could not run: {error}")
        print("slvt_share: 0 passed, 1 failed")
        return 2

    # Count logic cells alone, leaving out taps, fill, decaps and macros
    for name, figures in (("lane", lane), ("top", top)):
        print(f"INFO {name}: {figures['physical']} taps and fill cells left out "
              f"({figures['physical_slvt']} SLVT), macros {figures['macros']}")
        judge(name, 100.0 * figures["slvt"] / figures["cells"], figures["slvt"], figures["cells"])
    strip_slvt = LANES * lane["slvt"] + top["slvt"]
    strip_cells = LANES * lane["cells"] + top["cells"]
    judge("strip", 100.0 * strip_slvt / strip_cells, strip_slvt, strip_cells)

    print(f"slvt_share: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
