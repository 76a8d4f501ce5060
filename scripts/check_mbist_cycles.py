#!/usr/bin/env python3
# MBIST run length from the testbench

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT = 20000
FIGURE = re.compile(r"^FIGURE mbist_cycles (\S+)\s*$")


def fail_now(message):
    print(f"check_mbist_cycles: {message}")
    print("MBIST CYCLES FAIL")
    sys.exit(1)


def run(command, log, timeout):
    print(f"check_mbist_cycles: running {command[0]} (log {log})")
    # Stop the whole process group on a time-out, or the compiler that make started runs on.
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail_now(f"{command[0]} ran past {timeout} s")


# Build the testbench with Verilator and run its MBIST test
def own_run(build):
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            fail_now(f"{tool} not found")
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    # Start from an empty folder, since a build stopped part way can leave a truncated object
    shutil.rmtree(os.path.join(build, "obj"), ignore_errors=True)
    os.makedirs(build, exist_ok=True)
    sources = design["files"] + ["tb/cells/ICGx1_ASAP7_75t_L.sv"] + bench["files"]
    binary = os.path.join(build, "obj", bench["top"])

    # Compile the model without optimization. The bench's main initial block becomes one C++ function
    # of about 1.3 million lines, which gcc took over 25 minutes to optimize at Verilator's default -Os.
    code = run(["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                "-Wno-style", "-Wno-UNOPTFLAT", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                "--top-module", bench["top"], "--Mdir", os.path.join(build, "obj"),
                "-o", bench["top"]] + sources, os.path.join(build, "build.log"), 1200)
    if code != 0 or not os.path.isfile(binary):
        fail_now(f"bench build failed, see {build}/build.log")
    log = os.path.join(build, "test=mbist.log")
    code = run([binary, "+test=mbist", f"+period_ns={period}", "+verilator+quiet"], log, 600)
    print(f"check_mbist_cycles: bench exited with code {code}")
    return [log]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", nargs="*", default=[], help="bench logs, or folders to search for them")
    parser.add_argument("--build", default="build/checks/mbist", help="folder for an own run")
    options = parser.parse_args()

    # find the logs that hold the figure
    logs = []
    for path in options.log:
        if os.path.isdir(path):
            for folder, _, names in os.walk(path):
                for name in sorted(names):
                    if name.endswith(".log") and "mbist" in name:
                        logs.append(os.path.join(folder, name))
        elif os.path.isfile(path):
            logs.append(path)
        else:
            fail_now(f"missing {path}")
    if options.log and not logs:
        fail_now(f"no MBIST bench log under {' '.join(options.log)}")
    if not options.log:
        logs = own_run(os.path.abspath(options.build))

    # read each figure and the verdict of its run
    failed = 0
    found = 0
    for log in logs:
        with open(log, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
        figures = [FIGURE.match(line) for line in lines]
        figures = [match.group(1) for match in figures if match]
        # Verilator's closing report may follow the verdict line.
        passed = "BENCH PASS" in (line.strip() for line in lines) and \
            not any(line.startswith(("BENCH FAIL", "%Error")) for line in lines)
        if not figures:
            print(f"check_mbist_cycles: FAIL {log}: no 'FIGURE mbist_cycles' line")
            failed += 1
            continue
        for text in figures:
            found += 1
            if not text.isdigit():
                print(f"check_mbist_cycles: FAIL {log}: figure '{text}' is not a cycle count")
                failed += 1
                continue
            cycles = int(text)
            ok = cycles < LIMIT and passed
            note = "" if passed else ", but the run did not pass"
            print(f"check_mbist_cycles: {'ok  ' if ok else 'FAIL'} {log}: {cycles} cycles (limit < {LIMIT}){note}")
            failed += not ok

    if failed or not found:
        print("MBIST CYCLES FAIL")
        sys.exit(1)
    print(f"MBIST CYCLES PASS ({found} figure{'s' if found > 1 else ''} under {LIMIT})")


if __name__ == "__main__":
    main()
