#!/usr/bin/env python3
"""Worst setup and hold slack of a flat timing report, against zero.

The report must hold a section for every corner and mode given, each with
its setup and hold line; a missing section or line, or one that does not
parse, fails like a negative slack.
"""

import argparse
import re
import sys

SECTION = re.compile(r"^== corner (\S+), mode (\S+), (.*)$")
SLACK = re.compile(r"^(setup|hold): worst (\S+) ps, total (\S+) ps$")


def read_report(path):
    sections = {}
    current = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            section = SECTION.match(line)
            if section:
                current = (section.group(1), section.group(2))
                sections.setdefault(current, {})
                continue
            if current is None or not line.startswith(("setup:", "hold:")):
                continue
            slack = SLACK.match(line)
            if not slack:
                raise ValueError(f"unparsed line in {current[0]} {current[1]}: {line}")
            sections[current][slack.group(1)] = (float(slack.group(2)), float(slack.group(3)))
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--corners", default="ss,ff")
    parser.add_argument("--modes", default="func,shift")
    args = parser.parse_args()

    try:
        sections = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL flat timing: {error}")
        return 1

    failures = []
    for corner in args.corners.split(","):
        for mode in args.modes.split(","):
            section = sections.get((corner, mode))
            if section is None:
                failures.append(f"no section for corner {corner}, mode {mode}")
                continue
            for side in ("setup", "hold"):
                if side not in section:
                    failures.append(f"no {side} line for corner {corner}, mode {mode}")
                    continue
                worst, total = section[side]
                print(f"{corner} {mode} {side}: worst {worst:.1f} ps, total {total:.1f} ps")
                if not worst >= 0:
                    failures.append(f"{side} at {corner}, {mode}: worst {worst:.1f} ps")

    for failure in failures:
        print(f"FAIL flat timing: {failure}")
    if failures:
        return 1
    print("PASS flat timing: no negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
