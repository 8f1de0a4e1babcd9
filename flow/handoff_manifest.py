"""Hand-off manifest"""

import argparse
import csv
import hashlib
import os
import subprocess
import sys


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("+dirty" if status.strip() else "")


def digest(path):
    md5 = hashlib.md5()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            md5.update(block)
    return md5.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with the run and commit they came from")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("rows", nargs="+", help="VIEW:LEVEL:CORNER_OR_MODE:FILE")
    args = parser.parse_args()

    # Check every view before listing any
    source = commit()
    rows = []
    faults = []
    for row in args.rows:
        view, level, condition, name = row.split(":")
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{name} is empty")
        else:
            rows.append([view, level, "" if condition == "-" else condition, name, os.path.getsize(path), digest(path),
                         args.run, source])
    for fault in faults:
        print(f"ERROR: handoff: {fault}")
    if faults:
        return 1

    # Write the manifest
    with open(args.out + ".new", "w", newline="") as sink:
        writer = csv.writer(sink)
        writer.writerow(["view", "level", "corner_or_mode", "file", "bytes", "md5", "run", "commit"])
        writer.writerows(rows)
    os.replace(args.out + ".new", args.out)
    print(f"handoff: {len(rows)} views of run {args.run} at commit {source} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
