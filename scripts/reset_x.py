#!/usr/bin/env python3
"""Four-state simulation of sch_top from unknown through its resets."""

import argparse
import glob
import json
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
import simulation  # noqa: E402

ROOT = simulation.ROOT
BENCH = ROOT / "tb" / "sch_reset_x_tb.sv"
RESULT_LINES = ("reset", "control outputs", "STATUS", "read ", "FAULT", "reset x:", "RESET X", "BENCH")
PASS_LINE = "RESET X PASS"
FAIL_WORDS = ("BENCH FAIL", "RESET X FAIL")
CONTROL_OUTPUTS = ("enq_ready", "deq_valid", "xbar_sel", "ahb_hreadyout", "ahb_hresp", "control output")


def rtl_files(design, rtl):
    """The design's source list, with its rtl/ folder replaced by another."""
    files = []
    for pattern in json.loads(Path(design).read_text())["files"]:
        for path in sorted(glob.glob(str(ROOT / pattern))):
            relative = Path(path).relative_to(ROOT)
            if relative.parts[0] == "rtl":
                path = Path(rtl, *relative.parts[1:])
            if not Path(path).exists():
                raise FileNotFoundError(path)
            if str(path) not in files:
                files.append(str(path))
    return files


def faults(status, lines):
    """Reasons to fail a run, from the simulator's exit status and the bench's lines."""
    found = []
    if status != 0:
        found.append("the simulation ended with %s" % status)
    for line in lines:
        if any(word in line for word in FAIL_WORDS):
            found.append("the testbench printed: %s" % line)
        elif "unknown" in line and any(name in line for name in CONTROL_OUTPUTS):
            found.append("a control output is unknown: %s" % line)
        elif line.startswith("FAULT"):
            found.append("the testbench printed: %s" % line)
    if PASS_LINE not in lines:
        found.append("the pass line is missing")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="folder of the RTL")
    source.add_argument("--netlist", help="netlist or DEF of sch_top")
    parser.add_argument("--block", action="append", default=[], help="netlist or DEF of a partition, with --netlist")
    parser.add_argument("--design", default=str(ROOT / "designs" / "sch_top.json"))
    parser.add_argument("--simulator", default=os.environ.get("FOUR_STATE_SIM"),
                        help="simulator command, with {files} and {top} where the file list and top go")
    parser.add_argument("--work", required=True, help="working folder")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if not simulation.template_ok(args.simulator):
        print("FAIL no simulator command with {files} and {top}")
        return 1
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    models = sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.v"))
    if args.rtl:
        files = models + rtl_files(args.design, args.rtl)
    else:
        modules, sources, top = netlist.load([args.netlist] + args.block, work)
        masters = {master for module in modules.values() for _, master, _ in module.instances}
        files, defined = simulation.gate_models(work, masters)
        missing = sorted(masters - defined - set(modules))
        if missing:
            print("FAIL no model or netlist for %s" % ", ".join(missing[:5]))
            return 1
        files += sources
    status, log = simulation.run(args.simulator, files + [BENCH], "sch_reset_x_tb", work, args.timeout)

    lines = [line.strip() for line in log.splitlines()]
    for line in lines:
        if line.startswith(RESULT_LINES):
            print(line)
    found = faults(status, lines)
    for reason in found:
        print("FAIL " + reason)
    if status != 0:
        print("the last lines of %s:" % (work / "simulation.log"))
        for line in lines[-5:]:
            print("  " + line)
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
