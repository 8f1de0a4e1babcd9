#!/usr/bin/env python3
"""Release revision check"""

import argparse
import json
import re
import sys
import tomllib

DEFINE = "CHK_EXPECTED_REVISION"


def fail(message):
    print(f"release: FAIL: {message}")
    sys.exit(1)


def parse_value(text, where):
    try:
        value = int(text, 0)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")
    if not 0 <= value <= 0xFF:
        fail(f"{where}: {text} does not fit the eight-bit REVISION")
    return value


def recorded_revisions(path):
    """Rows of the release record's revision table: release, commit, REVISION"""
    with open(path, encoding="utf-8") as file:
        lines = file.read().splitlines()
    try:
        start = lines.index(".. revision-table")
    except ValueError:
        fail(f"{path} holds no '.. revision-table' marker")
    rows = []
    cells = []
    for number, line in enumerate(lines[start + 1:], start + 2):
        if not line.strip():
            if rows or cells:
                break
            continue
        match = re.match(r"^\s*(\*\s+)?-\s+(.*?)\s*$", line)
        if not match:
            if line.lstrip().startswith((".. list-table", ":")):
                continue
            fail(f"{path} line {number}: unparsed line in the revision table: {line!r}")
        if match.group(1) and cells:
            rows.append((cells, number))
            cells = []
        cells.append(match.group(2))
    if cells:
        rows.append((cells, len(lines)))
    if not rows or rows[0][0] != ["Release", "Commit", "REVISION"]:
        fail(f"{path}: the revision table must start with the header Release, Commit, REVISION")
    table = []
    for cells, number in rows[1:]:
        if len(cells) != 3:
            fail(f"{path} near line {number}: a row holds {len(cells)} cells, not 3")
        release, commit, revision = cells
        table.append((release, commit, parse_value(revision.strip("`"), f"{path} near line {number}")))
    if not table:
        fail(f"{path}: the revision table records no release")
    return table


def configured_revisions(json_files, toml_files):
    """Every expected REVISION that a bench configuration defines"""
    found = []
    for path in json_files:
        with open(path, encoding="utf-8") as file:
            bench = json.load(file).get("bench", {})
        found.append((path, bench.get("defines", [])))
    for path in toml_files:
        with open(path, "rb") as file:
            config = tomllib.load(file)
        for index, bench in enumerate(config.get("extra_bench", [])):
            found.append((f"{path} extra_bench {index + 1}", bench.get("defines", [])))
    values = []
    for where, defines in found:
        given = [define.split("=", 1)[1] for define in defines if define.startswith(DEFINE + "=")]
        if len(given) != 1:
            fail(f"{where} defines {DEFINE} {len(given)} times, not once")
        values.append((where, parse_value(given[0], where)))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the release being built, such as 1.5")
    parser.add_argument("--revision", required=True, help="the REVISION that make's bench runs expect")
    parser.add_argument("--record", required=True, help="the release record with the revision table")
    parser.add_argument("--json", nargs="*", default=[], help="design files with a bench")
    parser.add_argument("--toml", nargs="*", default=[], help="sign-off configurations with extra benches")
    args = parser.parse_args()

    # Compare every configuration with make's value
    revision = parse_value(args.revision, "make")
    for where, value in configured_revisions(args.json, args.toml):
        if value != revision:
            fail(f"{where} expects REVISION 0x{value:02X}, make expects 0x{revision:02X}")
    print(f"release: every bench configuration expects REVISION 0x{revision:02X}")

    # Compare with the revisions of earlier releases
    for release, commit, value in recorded_revisions(args.record):
        if release == args.release:
            if value != revision:
                fail(f"{args.record} records REVISION 0x{value:02X} for release {release}, not 0x{revision:02X}")
            print(f"release: release {release} is recorded at {commit} with REVISION 0x{value:02X}")
        elif value == revision:
            fail(f"REVISION 0x{revision:02X} was already given to release {release} ({commit})")
        else:
            print(f"release: release {release} ({commit}) has REVISION 0x{value:02X}")
    print(f"release: REVISION 0x{revision:02X} of release {args.release} differs from every earlier release's")


if __name__ == "__main__":
    main()
