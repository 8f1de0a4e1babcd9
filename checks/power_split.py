#!/usr/bin/env python3
"""Power split of the strip at the sustained workload."""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
from collections import defaultdict

NAME = "power_split"
GEAR_CELL = "fakeram_256x64"
FIFO_CELL = "fakeregfile_128x64"
PARTITION_CELL = "chk_lane"
VT_SUFFIX = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT"}
QUIET_SHARE = 0.10


class SplitError(Exception):
    pass


def say(text=""):
    print(f"{NAME}: {text}" if text else f"{NAME}:", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise SplitError(f"no file at {path}")
    return path


# Sign-off's own figures and notes of one run
def read_signoff(run):
    with open(need(os.path.join(run, "report.json"))) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if not power:
        raise SplitError(f"{run}/report.json has no power check")
    try:
        total_mw = float(power["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        raise SplitError(f"{run}/report.json gives no power_mw figure")
    facts = {"name": report.get("name", "?"), "total_mw": total_mw, "status": power.get("status")}
    for item in power.get("items", []):
        found = re.match(r"^([\d.]+) mW on the run (.+), mode (\S+), corner (\S+)$", item.get("text", ""))
        if item.get("name") == "total" and found:
            facts.update(workload=found.group(2), mode=found.group(3), corner=found.group(4))
    for note in power.get("notes", []):
        found = re.match(r"^activity is counted from (\d+) to (\d+) ns of the run's (\d+)$", note)
        if found:
            facts["window_ns"] = (int(found.group(1)), int(found.group(2)))
        found = re.match(r"^each (\S+) counts with the ([\d.]+) mW of its own run$", note)
        if found:
            facts["partition_mw"] = (found.group(1), float(found.group(2)))
    for key in ("workload", "corner", "window_ns"):
        if key not in facts:
            raise SplitError(f"{run}/report.json: the power check names no {key}")
    return facts


# Figures that the lane's configuration adds to its memories, by cell
def read_macro_mw(path):
    if not path:
        return {}
    import tomllib
    with open(need(path), "rb") as handle:
        config = tomllib.load(handle)
    figures = config.get("power", {}).get("macro_mw", {})
    for cell, figure in figures.items():
        if not isinstance(figure, (int, float)):
            raise SplitError(f"{path}: power.macro_mw.{cell} is not a number")
    return {cell: float(figure) for cell, figure in figures.items()}


# The lane copy whose nets the lane's activity run counts
def read_lane_copy(run):
    with open(need(os.path.join(run, "activity", "flat.sv"))) as handle:
        for line in handle:
            found = re.search(r'\$sformatf\("%m"\) == "([^"]+)"', line)
            if found:
                return found.group(1)
    raise SplitError(f"{run}/activity/flat.sv names no counted instance")


# Run the split of one level in the timer
def check_inputs(run, corner):
    for part in ("power/ports.sdc", "activity/activity.tcl", "layout/final.odb", f"parasitics/{corner}.spef"):
        need(os.path.join(run, part))


def start_level(level, run, out_dir, args):
    table = os.path.join(out_dir, f"{level}.tsv")
    log = os.path.join(out_dir, f"{level}.log")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, SPLIT_RUN=run, SPLIT_OUT=table, SPLIT_NLDM=args.nldm, SPLIT_CORNER=args.corner,
                       SPLIT_MEMORIES=f"gear {GEAR_CELL} fifo {FIFO_CELL}", SPLIT_PARTITION=PARTITION_CELL)
    command = [args.timer, "-no_splash", "-no_init", "-threads", "1", "-exit", args.script]
    say(f"{level}: {' '.join(command)} > {log}")
    handle = open(log, "w")
    return subprocess.Popen(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                            start_new_session=True), table, log


# Read one level's table, line by line
def read_table(path):
    level = {"instances": [], "pins": [], "annotation": None, "physical": None}
    with open(need(path)) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        raise SplitError(f"{path} is cut short")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        try:
            if line.startswith("#"):
                continue
            if fields[0] == "pins" and len(fields) == 3:
                level["annotation"] = (int(fields[1]), int(fields[2]))
            elif fields[0] == "physical" and len(fields) == 2:
                level["physical"] = int(fields[1])
            elif fields[0] == "instance" and len(fields) == 8:
                level["instances"].append({"name": fields[1], "cell": fields[2], "class": fields[3],
                                           "internal": float(fields[4]), "switching": float(fields[5]),
                                           "leakage": float(fields[6]), "clock_pin": float(fields[7])})
            elif fields[0] == "pin" and len(fields) == 8:
                level["pins"].append({"instance": fields[1], "port": fields[2], "direction": fields[3],
                                      "density": float(fields[4]), "duty": float(fields[5]),
                                      "driver": fields[6], "loads": int(fields[7])})
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise SplitError(f"{path}:{number}: unparsed line: {line[:80]}")
    if level["annotation"] is None or level["physical"] is None:
        raise SplitError(f"{path} has no pin count")
    return level


# Read the activity file's figures, each as density and duty
def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            found = pattern.match(line.rstrip("\n"))
            if not found:
                raise SplitError(f"{path}:{number}: unparsed line: {line[:80]}")
            name = found.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[name] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise SplitError(f"{path} holds no activity")
    return activity


def vt_class(cell):
    for suffix, vt in VT_SUFFIX.items():
        if cell.endswith(suffix):
            return vt
    return None


# Sum one level by component, in watts
def split_level(level):
    parts = defaultdict(float)
    leakage = defaultdict(float)
    counts = defaultdict(int)
    for instance in level["instances"]:
        kind = instance["class"]
        counts[kind] += 1
        internal, switching, leak = instance["internal"], instance["switching"], instance["leakage"]
        if kind in ("gear", "fifo"):
            parts[f"{kind} clock pins"] += instance["clock_pin"]
            parts[f"{kind} internal, other pins"] += internal - instance["clock_pin"]
            parts[f"{kind} switching"] += switching
            parts[f"{kind} leakage"] += leak
            leakage["memories"] += leak
            continue
        if kind == "partition":
            if internal + switching + leak != 0.0:
                raise SplitError(f"{instance['name']}: the partition's view carries power of its own")
            continue
        if kind == "clock_tree":
            parts["clock tree buffers"] += internal + switching + leak
        elif kind == "clock_gate":
            parts["clock gates"] += internal + switching + leak
        elif kind == "sequential":
            parts["register clock pins"] += instance["clock_pin"]
            parts["sequential cells"] += internal - instance["clock_pin"] + switching + leak
        elif kind == "combinational":
            parts["combinational cells"] += internal + switching + leak
        else:
            raise SplitError(f"{instance['name']}: unknown class {kind}")
        vt = vt_class(instance["cell"])
        if vt is None:
            raise SplitError(f"{instance['name']}: no threshold class for {instance['cell']}")
        leakage[vt] += leak
    total = sum(i["internal"] + i["switching"] + i["leakage"] for i in level["instances"])
    return parts, leakage, counts, total


# Clock edges and enables of each memory, from sign-off's activity of its pins
def memory_activity(level, activity, period_ns):
    by_instance = defaultdict(dict)
    for pin in level["pins"]:
        key = f"{pin['instance']}.{pin['port']}"
        if key not in activity:
            raise SplitError(f"no activity for {key}")
        by_instance[pin["instance"]][pin["port"]] = activity[key]
    rows = []
    cycle_rate = 1.0 / (period_ns * 1e-9)
    for instance in sorted(by_instance):
        pins = by_instance[instance]
        share = lambda port: pins[port][0] / (2.0 * cycle_rate) if port in pins else None
        duty = lambda port: pins[port][1] if port in pins else None
        if "clk" in pins:
            enabled = duty("ce_in")
            write = duty("we_in")
            # Both enables are levels held for whole cycles, so the share of cycles with both high
            # lies between these bounds. They meet when either level is nearly constant.
            written = (max(0.0, enabled + write - 1.0), min(enabled, write))
            read = (max(0.0, enabled - write), min(enabled, 1.0 - write))
            rows.append((instance, "gear", {"clk": share("clk")}, enabled, written, read))
        elif "wclk" in pins:
            rows.append((instance, "fifo", {"wclk": share("wclk"), "rclk": share("rclk")}, None,
                         (duty("wen_in"),) * 2, (duty("ren_in"),) * 2))
        else:
            raise SplitError(f"{instance}: no clock pin among {sorted(pins)}")
    return rows


# Per-cycle counts of every memory from the bench run over the same window
def read_cycles(path, window):
    counts = {}
    figures = {}
    passed = False
    with open(need(path)) as handle:
        for line in handle:
            passed = passed or line.strip() == "BENCH PASS"
            found = re.match(r"^POWER macro (\S+) gear clk edges (\d+) enabled (\d+) written (\d+) read (\d+)$", line)
            if found:
                edges, enabled, written, read = map(int, found.groups()[1:])
                counts[found.group(1)] = ("gear", {"clk": edges}, enabled, written, read)
                continue
            found = re.match(r"^POWER macro (\S+) fifo wclk edges (\d+) rclk edges (\d+) written (\d+) read (\d+)$", line)
            if found:
                write_edges, read_edges, written, read = map(int, found.groups()[1:])
                counts[found.group(1)] = ("fifo", {"wclk": write_edges, "rclk": read_edges}, None, written, read)
                continue
            found = re.match(r"^FIGURE (workload_start_ns|workload_end_ns) (\d+)$", line)
            if found:
                figures[found.group(1)] = int(found.group(2))
            if line.startswith("POWER "):
                raise SplitError(f"{path}: unparsed line: {line.strip()[:80]}")
    if not passed:
        raise SplitError(f"{path}: the bench did not pass")
    if (figures.get("workload_start_ns"), figures.get("workload_end_ns")) != window:
        raise SplitError(f"{path}: the bench's workload window {figures} is not sign-off's {window}")
    if not counts:
        raise SplitError(f"{path} holds no memory counts")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's sign-off run folder")
    parser.add_argument("--lane", required=True, help="the lane's sign-off run folder")
    parser.add_argument("--out", required=True, help="folder for the tables and logs")
    parser.add_argument("--bench", required=True, help="the bench, built with checks/power_macro_count.sv")
    parser.add_argument("--nldm", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--period-ns", type=float, default=0.889)
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest distance from sign-off, in percent")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--script", default="checks/power_split.tcl")
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--lane-config", help="the lane's sign-off configuration, for power.macro_mw")
    args = parser.parse_args()

    passed = failed = 0
    children = []
    try:
        os.makedirs(args.out, exist_ok=True)

        # Read what sign-off measured
        top = read_signoff(args.top)
        lane = read_signoff(args.lane)
        lane_copy = read_lane_copy(args.lane)
        say(f"sign-off: {top['name']} {top['total_mw']:.2f} mW, {lane['name']} {lane['total_mw']:.2f} mW, "
            f"run {top['workload']}, corner {top['corner']}, window {top['window_ns'][0]} to {top['window_ns'][1]} ns")
        say(f"sign-off: the lane's activity counts {lane_copy}")
        if (lane["corner"], lane["workload"], lane["window_ns"]) != (top["corner"], top["workload"], top["window_ns"]):
            raise SplitError("the two runs differ in corner, workload or window")
        if top["corner"] != args.corner:
            raise SplitError(f"sign-off measured at {top['corner']}, not {args.corner}")

        for run in (args.top, args.lane):
            check_inputs(run, args.corner)

        # Run the bench over sign-off's window, beside the split of both levels
        window = top["window_ns"]
        cycles_log = os.path.join(args.out, "bench.log")
        bench = [need(args.bench)] + [f"+{word.lstrip('+')}" for word in top["workload"].split()] + [
            f"+period_ns={args.period_ns}", f"+power_from_ns={window[0]}", f"+power_to_ns={window[1]}"]
        say(f"bench: {' '.join(bench)} > {cycles_log}")
        bench_job = subprocess.Popen(bench, stdout=open(cycles_log, "w"), stderr=subprocess.STDOUT,
                                     start_new_session=True)
        children.append(bench_job)
        jobs = {level: start_level(level, run, args.out, args) for level, run in (("lane", args.lane), ("top", args.top))}
        children.extend(job[0] for job in jobs.values())
        levels = {}
        for level, (process, table, log) in jobs.items():
            try:
                status = process.wait(timeout=args.seconds)
            except subprocess.TimeoutExpired:
                raise SplitError(f"{level}: the timer ran out of time after {args.seconds} s")
            if status != 0:
                with open(log) as handle:
                    tail = [line.rstrip() for line in handle if "ERROR" in line or "Error" in line][-3:]
                raise SplitError(f"{level}: the timer exited {status}: {' '.join(tail)}")
            levels[level] = read_table(table)
            pins, unannotated = levels[level]["annotation"]
            say(f"{level}: {len(levels[level]['instances'])} instances, {pins} pins, {unannotated} without activity")
            if unannotated:
                raise SplitError(f"{level}: {unannotated} pins without activity of their own")

        try:
            status = bench_job.wait(timeout=args.seconds)
        except subprocess.TimeoutExpired:
            raise SplitError(f"the bench ran out of time after {args.seconds} s")
        if status != 0:
            raise SplitError(f"the bench exited {status}, see {cycles_log}")

        # Sum by component
        lane_parts, lane_leakage, lane_counts, lane_total = split_level(levels["lane"])
        top_parts, top_leakage, top_counts, top_total = split_level(levels["top"])
        copies = top_counts["partition"]
        if copies == 0:
            raise SplitError(f"the top holds no {PARTITION_CELL}")
        strip_total = top_total + copies * lane_total

        # Sign-off adds the configuration's macro figure to each instance of that memory
        added = 0.0
        for cell, figure in read_macro_mw(args.lane_config).items():
            count = sum(1 for i in levels["lane"]["instances"] if i["cell"] == cell)
            if not count:
                raise SplitError(f"power.macro_mw names {cell}, which the lane does not hold")
            added += count * figure / 1e3
            say(f"sign-off adds {figure} mW to each of the lane's {count} {cell}")
        mw = 1e3
        say()
        say(f"split at {args.corner}, run {top['workload']}, lane figures from {lane_copy}, {copies} lanes")
        say(f"{'component':34s} {'a lane':>9s} {'lanes':>9s} {'top':>9s} {'strip':>9s} {'share':>7s}")
        order = ["gear clock pins", "gear internal, other pins", "gear switching", "gear leakage",
                 "fifo clock pins", "fifo internal, other pins", "fifo switching", "fifo leakage",
                 "clock tree buffers", "clock gates", "register clock pins",
                 "sequential cells", "combinational cells"]
        for part in sorted(set(lane_parts) | set(top_parts)):
            if part not in order:
                raise SplitError(f"no place in the table for {part}")
        for part in order:
            one, own = lane_parts.get(part, 0.0) * mw, top_parts.get(part, 0.0) * mw
            strip = copies * one + own
            say(f"{part:34s} {one:9.3f} {copies * one:9.3f} {own:9.3f} {strip:9.3f} {100 * strip / (strip_total * mw):6.1f}%")
        say(f"{'total':34s} {lane_total * mw:9.3f} {copies * lane_total * mw:9.3f} {top_total * mw:9.3f} "
            f"{strip_total * mw:9.3f} {100.0:6.1f}%")
        clock_network = ["clock tree buffers", "clock gates", "register clock pins", "gear clock pins", "fifo clock pins"]
        network = sum(copies * lane_parts.get(p, 0.0) + top_parts.get(p, 0.0) for p in clock_network) * mw
        say(f"clock network with every clock pin: {network:.3f} mW of the strip")
        say()
        say("leakage by threshold class, mW")
        for vt in ("LVT", "SLVT", "RVT", "memories"):
            say(f"  {vt:9s} a lane {lane_leakage.get(vt, 0.0) * mw:8.4f}  top {top_leakage.get(vt, 0.0) * mw:8.4f}  "
                f"strip {(copies * lane_leakage.get(vt, 0.0) + top_leakage.get(vt, 0.0)) * mw:8.4f}")

        # Compare with sign-off's own figures
        say()
        if added:
            say(f"without the addition: lane {lane_total * mw:.3f} mW, strip {strip_total * mw:.3f} mW")
            say(f"with the addition: lane {(lane_total + added) * mw:.3f} mW, "
                f"strip {(strip_total + copies * added) * mw:.3f} mW")
        for label, ours, theirs in (("lane", (lane_total + added) * mw, lane["total_mw"]),
                                    ("strip", (strip_total + copies * added) * mw, top["total_mw"])):
            distance = 100.0 * (ours - theirs) / theirs
            verdict = abs(distance) <= args.tolerance
            say(f"{label}: {ours:.3f} mW against sign-off's {theirs:.3f} mW, {distance:+.3f} % "
                f"(at most {args.tolerance} %): {'pass' if verdict else 'FAIL'}")
            passed, failed = passed + verdict, failed + (not verdict)
        if "partition_mw" in top and abs(top["partition_mw"][1] - lane["total_mw"]) > 0.01:
            say(f"note: the top counts each lane with {top['partition_mw'][1]} mW")

        # Memory activity from sign-off's activity of the lane copy
        say()
        say(f"memory activity in {lane_copy}, from sign-off's activity (share of the window's cycles)")
        activity = read_activity(os.path.join(args.lane, "activity", "activity.tcl"))
        memory_power = {i["name"]: i for i in levels["lane"]["instances"] if i["class"] in ("gear", "fifo")}
        for instance, kind, clocks, enabled, written, read in memory_activity(levels["lane"], activity, args.period_ns):
            clock_text = " ".join(f"{pin} {value:.4f}" for pin, value in clocks.items())
            span = lambda pair: f"{pair[0]:.4f}" if abs(pair[1] - pair[0]) < 5e-5 else f"{pair[0]:.4f} to {pair[1]:.4f}"
            enabled_text = f" enabled {enabled:.4f}" if enabled is not None else ""
            power = memory_power[instance]
            say(f"  {instance:18s} {kind:4s} {clock_text}{enabled_text} written {span(written)} read {span(read)}  "
                f"{(power['internal'] + power['switching'] + power['leakage']) * mw:.3f} mW")

        # Memory cycle counts of every lane from the bench
        cycles = read_cycles(cycles_log, window)
        window_cycles = (window[1] - window[0]) / args.period_ns
        say()
        say(f"memory cycles in every lane, from the bench over {window[0]} to {window[1]} ns ({window_cycles:.0f} cycles)")
        lane_rows = defaultdict(list)
        for path, (kind, edges, enabled, written, read) in sorted(cycles.items()):
            found = re.search(r"\.(u_lane\d)\.(\S+)\.u_macro\.power_count$", path)
            if not found or ".dut." not in path:
                continue
            lane_rows[found.group(1)].append((found.group(2), kind, edges, enabled, written, read))
        if len(lane_rows) != copies:
            raise SplitError(f"the bench counted {len(lane_rows)} lanes, not {copies}")
        for name, rows in sorted(lane_rows.items()):
            for memory, kind, edges, enabled, written, read in rows:
                edge_text = " ".join(f"{pin} {count} ({count / window_cycles:.4f})" for pin, count in edges.items())
                enabled_text = f" enabled {enabled / window_cycles:.4f}" if enabled is not None else ""
                say(f"  {name}.{memory:8s} {kind:4s} {edge_text}{enabled_text} written {written / window_cycles:.4f} "
                    f"read {read / window_cycles:.4f}")

        # Set each memory beside the specification's figures
        say()
        for kind, cell, figure in (("gear", GEAR_CELL, 2.0), ("fifo", FIFO_CELL, 1.5)):
            members = [i for i in levels["lane"]["instances"] if i["class"] == kind]
            each = sum(i["internal"] + i["switching"] + i["leakage"] for i in members) / len(members) * mw
            clock_pin = sum(i["clock_pin"] for i in members) / len(members) * mw
            say(f"{kind} ({cell}): {each:.3f} mW a macro in {lane_copy}, {clock_pin:.3f} mW of it on the clock pins, "
                f"against the specification's {figure} mW at full rate (estimate, typical-only view)")

        # Recovery candidates, each an estimate from the split
        say()
        say("recovery candidates, estimates from the split, largest first")
        candidates = []
        fifo_rows = [row for rows in lane_rows.values() for row in rows if row[1] == "fifo"]
        fifo_clock = lane_parts["fifo clock pins"]
        fifo_busy = max(max(r[4], r[5]) for r in fifo_rows) / window_cycles
        candidates.append((copies * fifo_clock * (1.0 - fifo_busy) * mw,
                           f"FIFO macro clock pins run in every cycle, while it is written or read in at most "
                           f"{100 * fifo_busy:.2f} % of them: gate wclk and rclk with the enables"))
        gear_enabled = min(r[3] for rows in lane_rows.values() for r in rows if r[1] == "gear") / window_cycles
        candidates.append((copies * lane_parts["gear clock pins"] * (1.0 - gear_enabled) * mw,
                           f"gear macro clock pins gated with ce_in, which is high in {100 * gear_enabled:.2f} % "
                           f"of the cycles, so there is next to nothing to gain"))
        quiet = {}
        for level, run, factor in (("lane", args.lane, copies), ("top", args.top, 1)):
            level_activity = activity if level == "lane" else read_activity(os.path.join(run, "activity", "activity.tcl"))
            power = count = 0
            for instance in levels[level]["instances"]:
                if instance["class"] != "sequential":
                    continue
                outputs = [level_activity[f"{instance['name']}.{pin}"][0] for pin in ("QN", "Q")
                           if f"{instance['name']}.{pin}" in level_activity]
                if not outputs:
                    raise SplitError(f"{instance['name']}: no output activity")
                if max(outputs) * args.period_ns * 1e-9 < QUIET_SHARE:
                    power += instance["clock_pin"]
                    count += 1
            quiet[level] = (factor * power, count)
        candidates.append(((quiet["lane"][0] + quiet["top"][0]) * mw,
                           f"{quiet['lane'][1]} registers a lane and {quiet['top'][1]} in the top are clocked in every "
                           f"cycle but change in fewer than {100 * QUIET_SHARE:.0f} % of them: gate their clocks in "
                           f"groups (the new clock gates' own power not counted)"))
        wdata = 0.0
        by_name = {i["name"]: i for i in levels["lane"]["instances"]}
        for pin in levels["lane"]["pins"]:
            if pin["port"].startswith(("wdata_in", "wd_in")) and pin["loads"] == 1 and pin["driver"] in by_name:
                driver = by_name[pin["driver"]]
                wdata += driver["switching"]
        candidates.append((copies * wdata * mw,
                           "memory write-data pins follow the beats while no write is made: hold them unless written "
                           "(switching of their own drivers only)"))
        slvt = copies * lane_leakage.get("SLVT", 0.0) + top_leakage.get("SLVT", 0.0)
        candidates.append((slvt * mw, "SLVT cells' leakage, at most this much if every one moved to LVT "
                           "(paths' slack not checked here)"))
        for rank, (value, reason) in enumerate(sorted(candidates, reverse=True), 1):
            say(f"  {rank}. {value:7.3f} mW  {reason}")
    except SplitError as error:
        say(f"FAILED, {error}")
        failed += 1
    except OSError as error:
        say(f"FAILED, {error}")
        failed += 1
    finally:
        # End each job that is still running, with whatever it started
        for child in children:
            if child.poll() is None:
                os.killpg(child.pid, signal.SIGKILL)
    say()
    print(f"{NAME}: {passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
