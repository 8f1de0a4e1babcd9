#!/usr/bin/env python3
"""Clock gates held shut, one at a time."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gates", required=True, help="file with one gate instance path below dut a line")
    parser.add_argument("--files", required=True, help="the bench's file list")
    parser.add_argument("--force-file", required=True, help="the module that forces the enable, bound in by its own file")
    parser.add_argument("--top", required=True, help="the bench's top module")
    parser.add_argument("--level", type=int, default=0, choices=(0, 1), help="enable level to hold")
    parser.add_argument("--after-reset", action="store_true", help="hold the gate only from the end of the first reset")
    parser.add_argument("--runs", required=True, help="the bench's runs, plusargs without plus signs joined by commas")
    parser.add_argument("--period", required=True, help="clk period in ns")
    parser.add_argument("--seconds", type=int, default=300, help="time limit of one run")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for the file lists, logs and the table")
    parser.add_argument("--name", default="gate_faults", help="name on the closing line")
    parser.add_argument("command", nargs=argparse.REMAINDER,
                        help="after --, the simulator's command with @FILES@ for the file list")
    arguments = parser.parse_args()
    if arguments.command[:1] == ["--"]:
        arguments.command = arguments.command[1:]
    if not arguments.command or "@FILES@" not in arguments.command:
        parser.error("the command must follow -- and hold @FILES@")
    return arguments


def file_name(gate):
    return re.sub(r"[^A-Za-z0-9]+", "_", gate).strip("_")


# Run the bench once with the gate held, and judge the log
def run_once(arguments, gate, files, run, logs):
    log = logs / f"{run}.log"
    plusargs = ["+" + word for word in run.split(",")]
    command = [files if word == "@FILES@" else word for word in arguments.command]
    command += plusargs + [f"+period_ns={arguments.period}", f"+gate={gate}"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.seconds).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.time() - start
    lines = log.read_text(errors="replace").splitlines()
    held = f"gate_force: {gate} enable held at {arguments.level}"
    own = [line for line in lines if not line.startswith("- ")]
    failures = [line for line in lines if "BENCH FAIL" in line]

    if held not in lines:
        errors = [line for line in lines if "error" in line.lower()]
        return "not forced", (errors[0] if errors else "no force line in the log"), seconds
    leaks = [line for line in lines if line.startswith("gate_force:") and "passed an edge" in line]
    if leaks:
        return "not forced", leaks[0], seconds
    if status is None:
        return "caught", f"time-out after {arguments.seconds} s", seconds
    if status == 0 and own and own[-1] == "BENCH PASS" and not failures:
        return "passed", "BENCH PASS", seconds
    return "caught", (failures[0] if failures else f"exit status {status}, last line {own[-1] if own else 'none'}"), seconds


# Every run of the bench for one gate
def judge_gate(arguments, gate):
    name = file_name(gate)
    logs = pathlib.Path(arguments.out) / name
    logs.mkdir(parents=True, exist_ok=True)
    files = logs / "files.f"
    with open(arguments.files) as base:
        text = base.read()
    files.write_text(text.rstrip("\n") + "\n" + arguments.force_file + "\n"
                     + f"+define+CHK_GATE_FORCE={arguments.top}.dut.{gate}\n"
                     + f"+define+CHK_GATE_LEVEL={arguments.level}\n"
                     + ("+define+CHK_GATE_AFTER_RESET\n" if arguments.after_reset else ""))

    outcomes = []
    for run in arguments.runs.split():
        verdict, detail, seconds = run_once(arguments, gate, str(files), run, logs)
        outcomes.append((run, verdict, detail, seconds))
        print(f"{arguments.name}: {gate}: {run}: {verdict} in {seconds:.1f} s, {detail}", flush=True)

    broken = [run for run, verdict, _, _ in outcomes if verdict == "not forced"]
    caught = [run for run, verdict, _, _ in outcomes if verdict == "caught"]
    if broken:
        return gate, "FAIL", "the force did not act in " + " ".join(broken), outcomes
    if not caught:
        return gate, "FAIL", "unnoticed by every run", outcomes
    return gate, "pass", "caught by " + " ".join(caught), outcomes


def main():
    arguments = parse_arguments()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    gates = [line.strip() for line in open(arguments.gates) if line.strip() and not line.startswith("#")]
    runs = arguments.runs.split()
    if not gates or not runs:
        print(f"{arguments.name}: FAILED, {len(gates)} gates and {len(runs)} runs to judge")
        print(f"{arguments.name}: 0 passed, 1 failed")
        return 1
    print(f"{arguments.name}: {len(gates)} gates held at {arguments.level}"
          f"{' from the end of the first reset' if arguments.after_reset else ''}, {len(runs)} runs each, "
          f"{arguments.jobs} at once", flush=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda gate: judge_gate(arguments, gate), gates))

    # Table of gates against the runs that caught them
    table = out / "table.txt"
    with open(table, "w") as handle:
        handle.write("gate " + " ".join(runs) + " verdict\n")
        for gate, verdict, detail, outcomes in results:
            marks = " ".join({"caught": "X", "passed": "-"}.get(v, "?") for _, v, _, _ in outcomes)
            handle.write(f"{gate} {marks} {verdict}\n")
    failed = 0
    for gate, verdict, detail, _ in results:
        print(f"{arguments.name}: {verdict} {gate}: {detail}")
        failed += verdict != "pass"
    print(f"{arguments.name}: table in {table}")
    print(f"{arguments.name}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
