#!/usr/bin/env python3
"""Switching activity of the workload on a netlist of any layout stage.

Builds the netlist with the bench (tb/segmenter_tb.sv, unchanged) in
Verilator, with the kit's SRAM models and cell models from the Liberty
(as scripts/scan_shift_check.py writes them), binds scripts/power_trace.sv
into the bench, runs the workload run of design.json and writes its activity
as SAIF. The flow's power estimate (flow/power_estimate.tcl) reads the SAIF.
The run must pass: a failing or unfinished workload gives no activity.

    power_activity.py --netlist STAGE.v --work DIR --saif OUT.saif
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_check as shift  # noqa: E402

ROOT = shift.ROOT
TRACE = os.path.join(ROOT, "scripts", "power_trace.sv")


def core_period():
    """The core clock period, from the one line of the functional constraints that states it."""
    sdc = open(os.path.join(ROOT, "constraints", "func.sdc")).read()
    found = re.findall(r"^set core_period_ns ([0-9.]+)$", sdc, re.M)
    if len(found) != 1:
        raise SystemExit("power_activity: constraints/func.sdc states the core period "
                         f"{len(found)} times, not once")
    return found[0]


def workload_arguments():
    """The workload run of design.json, at the core clock period, as sign-off runs it."""
    design = json.load(open(os.path.join(ROOT, "design.json")))
    runs = [run for run in design["bench"]["plusargs"] if "test=workload" in run]
    if len(runs) != 1:
        raise SystemExit(f"power_activity: design.json has {len(runs)} workload runs, not one")
    return runs[0].split() + [f"+period_ns={core_period()}"], design["bench"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    for path in (args.netlist, TRACE):
        if not os.path.isfile(path):
            raise SystemExit(f"power_activity: {path} is missing")
    if shutil.which("verilator") is None:
        raise SystemExit("power_activity: verilator is not on PATH")
    plusargs, bench = workload_arguments()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    models, _ = shift.write_models(work)
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    files = shift.SRAM_MODELS + models + [os.path.abspath(args.netlist)]
    files += [os.path.join(ROOT, path) for path in bench["files"]] + [TRACE]
    command = [
        "verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), "--trace-saif",
        "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
        "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", bench["top"], "--Mdir", build, "-o", "bench", "--build-jobs", str(args.jobs),
        "-j", str(args.jobs), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
    ] + files
    start = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            tail = open(os.path.join(work, "build.log")).read().splitlines()[-15:]
            raise SystemExit("power_activity: the simulation did not build:\n  " + "\n  ".join(tail))
    print(f"power_activity: built in {time.time() - start:.0f} s")
    saif = os.path.abspath(args.saif)
    run = [os.path.join(build, "bench")] + plusargs + [f"+power_saif={saif}"]
    start = time.time()
    result = subprocess.run(run, capture_output=True, text=True, cwd=ROOT)
    output = result.stdout + result.stderr
    open(os.path.join(work, "run.log"), "w").write(output)
    print(f"power_activity: ran in {time.time() - start:.0f} s, exit {result.returncode}")
    figures = [line for line in output.splitlines() if line.startswith("FIGURE")]
    for line in figures:
        print("power_activity: " + line)
    failed = result.returncode != 0 or re.search(r"\b(FAIL|Error|error:)", output)
    if failed or not figures:
        raise SystemExit("power_activity: the workload did not pass; see " + os.path.join(work, "run.log"))
    if not os.path.isfile(saif) or os.path.getsize(saif) == 0:
        raise SystemExit(f"power_activity: no SAIF was written to {saif}")
    print(f"power_activity: wrote {saif} ({os.path.getsize(saif)} bytes)")


if __name__ == "__main__":
    main()
