#!/usr/bin/env python3
# Design file of a speed grade
import argparse
import json
import re
import sys


def grade_period_ps(grade):
    path = f"constraints/grade_{grade}.sdc"
    with open(path) as handle:
        found = re.findall(r"^set clk_period (\d+)\s*$", handle.read(), re.MULTILINE)
    if len(found) != 1:
        sys.exit(f"grade_design: {path} must set clk_period exactly once, found {len(found)}")
    return int(found[0])


def grade_design(base, grade):
    period_ns = grade_period_ps(grade) / 1000.0
    design = json.loads(json.dumps(base))
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns
    sdc = [name for name in design["flow"]["sdc"] if not re.match(r"constraints/grade_\d+\.sdc$", name)]
    design["flow"]["sdc"] = [f"constraints/grade_{grade}.sdc"] + sdc
    return design


def main():
    parser = argparse.ArgumentParser(description="Write or check the design file of a speed grade from design.json.")
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the file on disk differs")
    args = parser.parse_args()

    # Check the base against its own grade first
    with open(args.base) as handle:
        base = json.load(handle)
    base_grade = re.match(r"constraints/grade_(\d+)\.sdc$", base["flow"]["sdc"][0])
    if not base_grade:
        sys.exit(f"grade_design: {args.base} names no grade file first in flow.sdc")
    base_period = grade_period_ps(base_grade.group(1)) / 1000.0
    base_clock = next(clock for clock in base["clocks"] if clock["port"] == "clk")
    if base_clock["period_ns"] != base_period:
        sys.exit(f"grade_design: {args.base} gives clk {base_clock['period_ns']} ns, its grade file {base_period} ns")

    text = json.dumps(grade_design(base, args.grade), indent=2) + "\n"
    if args.check:
        with open(args.out) as handle:
            if handle.read() != text:
                print(f"grade_design: FAIL {args.out} differs from {args.base} at grade {args.grade}; run 'make grades'")
                sys.exit(1)
        print(f"grade_design: PASS {args.out} is {args.base} at grade {args.grade}")
        return
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"grade_design: wrote {args.out}")


if __name__ == "__main__":
    main()
