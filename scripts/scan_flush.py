#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist."""

import argparse
import fnmatch
import os
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import simulation  # noqa: E402
import netlist  # noqa: E402

SHIFT_PERIOD_NS = 10
REPEATERS = ["BUF*", "HB*", "INV*", "CKINV*"]
INVERTERS = ["INV*", "CKINV*"]


def read_report(path):
    """Chains of a chain report: index to (clock or None, length)."""
    chains = {}
    pattern = re.compile(r"^chain (\d+)(?: \((\w+)\))?: (\d+) flops, scan_in\[(\d+)\] to scan_out\[(\d+)\](?:, \d+ links between clock nets)?\s*$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = pattern.match(line)
            if not match:
                raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.rstrip()))
            chain, clock, length, start, end = match.groups()
            if start != chain or end != chain:
                raise ValueError("%s:%d: chain %s runs from scan_in[%s] to scan_out[%s]" % (path, number, chain, start, end))
            chains[int(chain)] = (clock, int(length))
    if not chains:
        raise ValueError("%s lists no chain" % path)
    return chains


class Design:
    def __init__(self, modules, top, cells):
        self.modules = modules
        self.top = modules[top]
        self.cells = cells
        self.loads = {}
        self.scan_masters = {master for module in modules.values() for _, master, pins in module.instances
                             if master in cells and ("SI" in pins or fnmatch.fnmatchcase(master, "SDF*"))}
        for name, module in modules.items():
            loads = {}
            for position, (instance, master, pins) in enumerate(module.instances):
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        loads.setdefault(bit, []).append((position, pin, index))
            for left, right in module.assigns:
                loads.setdefault(right, []).append((None, left, 0))
            self.loads[name] = loads

    def is_flop(self, master, pins):
        return master in self.scan_masters

    def reach(self, frames, bit):
        """Chain elements that a net bit reaches through repeaters and
        hierarchy: flops (by their scan input), top ports and black boxes."""
        found = []
        todo = [(frames, bit, 0)]
        seen = set()
        while todo:
            frames, bit, inversions = todo.pop()
            key = (tuple(frame[1] for frame in frames), bit)
            if key in seen:
                continue
            seen.add(key)
            module = frames[-1][0]
            for position, pin, index in self.loads[module.name].get(bit, []):
                if position is None:
                    todo.append((frames, pin, inversions))
                    continue
                instance, master, pins = module.instances[position]
                if master in self.modules:
                    child = self.modules[master]
                    todo.append((frames + [(child, instance, pins)], child.bits(pin)[index], inversions))
                elif master not in self.cells:
                    if pin.startswith("scan_in"):
                        found.append(("black box", frames, instance, master, pin, len(pins[pin]) - 1 - index, inversions))
                elif pin == "SI" and self.is_flop(master, pins):
                    found.append(("flop", frames, instance, master, pins, inversions))
                elif pin == "A" and "Y" in pins and any(fnmatch.fnmatchcase(master, p) for p in REPEATERS):
                    step = 1 if any(fnmatch.fnmatchcase(master, p) for p in INVERTERS) else 0
                    todo.append((frames, pins["Y"][0], inversions + step))
            port = re.sub(r"\[\d+\]$", "", bit)
            if port in module.ports and module.ports[port][0] == "output":
                index = module.bits(port).index(bit)
                if len(frames) == 1:
                    if port == "scan_out":
                        found.append(("port", frames, bit, inversions))
                else:
                    parent_pins = frames[-1][2]
                    todo.append((frames[:-1], parent_pins[port][index], inversions))
        return found

    def trace(self, start, end):
        """Length, inversions and end of a chain, or the reason it has none."""
        frames = [(self.top, "", {})]
        bit, length, inversions = start, 0, 0
        visited, segments = set(), []
        while True:
            found = self.reach(frames, bit)
            if not found:
                return {"fault": "net %s reaches no scan input after %d flops" % (name_of(frames, bit), length)}
            if len(found) > 1:
                names = ", ".join(describe(element) for element in found[:3])
                return {"fault": "net %s branches to %s after %d flops" % (name_of(frames, bit), names, length)}
            element = found[0]
            if element[0] == "port":
                if element[2] != end:
                    return {"fault": "ends at %s, not %s, after %d flops" % (element[2], end, length)}
                return {"length": length, "inversions": inversions + element[3], "segments": segments}
            if element[0] == "black box":
                _, frames, instance, master, pin, index, step = element
                return {"black box": "%s (%s) at %s[%d]" % (instance, master, pin, index), "length": length}
            _, frames, instance, master, pins, step = element
            key = (tuple(frame[1] for frame in frames), instance)
            if key in visited:
                return {"fault": "loops at flop %s" % name_of(frames, instance)}
            visited.add(key)
            length += 1
            block = frames[1][1] if len(frames) > 1 else ""
            if not segments or segments[-1][0] != block:
                first = name_of(frames[1:], instance) if block else instance
                segments.append([block, frames[1][0].name if block else "", first, 0])
            segments[-1][3] += 1
            output = "QN" if "QN" in pins else "Q"
            inversions += step + (1 if output == "QN" else 0)
            bit = pins[output][0]

    def flops(self, module=None):
        module = module or self.top
        count = 0
        for instance, master, pins in module.instances:
            if master in self.modules:
                count += self.flops(self.modules[master])
            elif self.is_flop(master, pins):
                count += 1
        return count


def name_of(frames, name):
    path = [frame[1] for frame in frames[1:]]
    if name.startswith("n:"):
        name = name[2:]
    return "/".join(path + [name])


def describe(element):
    if element[0] == "flop":
        return "flop " + name_of(element[1], element[2])
    if element[0] == "port":
        return "port " + element[2]
    return "black box " + element[2]


def testbench(module, hold, length, passes, path):
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    connections = []
    for name in module.port_order:
        direction, span = module.ports[name]
        declared = "[%d:%d] " % span if span else ""
        if direction == "input":
            lines.append("  reg %s%s = 0;" % (declared, name))
        else:
            lines.append("  wire %s%s;" % (declared, name))
        connections.append(".%s(%s)" % (name, name))
    scan_span = module.ports["scan_in"][1]
    declared = "[%d:%d] " % scan_span if scan_span else ""
    lines.append("  reg %spattern [0:%d];" % (declared, length - 1))
    lines.append("  integer cycle;")
    lines.append("  %s dut (%s);" % (module.name, ", ".join(connections)))
    lines.append("  initial begin")
    for name, value in hold.items():
        lines.append("    %s = %d;" % (name, value))
    for clock in passes:
        lines.append('    $readmemb("pattern_%s.mem", pattern);' % clock)
        lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % length)
        lines.append("      scan_in = pattern[cycle];")
        lines.append("      #%g;" % (SHIFT_PERIOD_NS * 0.4))
        lines.append('      $display("flush %s %%0d %%b", cycle, scan_out);' % clock)
        lines.append("      #%g;" % (SHIFT_PERIOD_NS * 0.1))
        lines.append("      %s = 1;" % clock)
        lines.append("      #%g;" % (SHIFT_PERIOD_NS * 0.5))
        lines.append("      %s = 0;" % clock)
        lines.append("    end")
    lines.append('    $display("flush done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def stubs(design, missing, path):
    """Black boxes with every port inout, as wide as the netlist connects it."""
    text = []
    for master in sorted(missing):
        widths = {}
        for module in design.modules.values():
            for instance, name, pins in module.instances:
                if name == master:
                    for pin, bits in pins.items():
                        widths[pin] = max(widths.get(pin, 0), len(bits))
        ports = ", ".join(sorted(widths))
        body = "".join("  inout [%d:0] %s;\n" % (width - 1, pin) for pin, width in sorted(widths.items()))
        text.append("module %s (%s);\n%sendmodule\n" % (master, ports, body))
    Path(path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="netlist or DEF")
    parser.add_argument("--report", required=True, help="chain report of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist or DEF of a block that the top instantiates")
    parser.add_argument("--block-report", action="append", default=[], metavar="MODULE=REPORT",
                        help="chain report of a block given by --block")
    parser.add_argument("--simulator", default=os.environ.get("FOUR_STATE_SIM"),
                        help="simulator command, with {files} and {top} where the file list and top go")
    parser.add_argument("--work", required=True, help="working folder")
    parser.add_argument("--clocks", default="clk,hclk", help="shift clocks, the first for chains whose clock the report omits")
    parser.add_argument("--hold", default="scan_en=1,test_mode=1", help="inputs held in shift mode")
    parser.add_argument("--platform", default=simulation.default_platform())
    parser.add_argument("--models", default=str(simulation.ROOT / "tb" / "models"),
                        help="folder of the memories' and clock gate's models")
    parser.add_argument("--margin", type=int, default=256, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if not simulation.template_ok(args.simulator):
        print("FAIL no simulator command with {files} and {top}")
        return 1
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    faults = []

    # netlists and models
    modules, sources, top = netlist.load([args.netlist] + args.block, work)
    masters = {master for module in modules.values() for _, master, _ in module.instances}
    models, defined = simulation.gate_models(work, masters, args.platform, args.models)
    cells = {master for master in masters if master in defined}
    missing = masters - cells - set(modules)
    cells_missing = sorted(master for master in missing if fnmatch.fnmatchcase(master, "*_ASAP7_*"))
    if cells_missing:
        print("FAIL no model for %s" % ", ".join(cells_missing[:5]))
        return 1
    design = Design(modules, top, cells)
    module = design.top
    stub_file = work / "black_boxes.v"
    stubs(design, missing, stub_file)

    expected = read_report(args.report)
    clocks = [name for name in args.clocks.split(",") if name in module.ports]
    if not clocks:
        print("FAIL %s has none of the clocks %s" % (top, args.clocks))
        return 1
    hold = {}
    for item in args.hold.split(","):
        name, value = item.split("=")
        if name in module.ports:
            hold[name] = int(value)
    scan_in = module.bits("scan_in")
    scan_out = module.bits("scan_out")

    # chains of the blocks, by the flop that each begins with
    starts = {}
    for item in args.block_report:
        master, path = item.split("=", 1)
        if master not in modules:
            print("FAIL no netlist of %s for its chain report %s" % (master, path))
            return 1
        block = Design(modules, master, cells)
        lengths = read_report(path)
        starts[master] = {}
        for chain, (clock, length) in lengths.items():
            trace = block.trace("scan_in[%d]" % chain, "scan_out[%d]" % chain)
            if "fault" in trace or not trace["segments"]:
                faults.append("%s chain %d: %s" % (master, chain, trace.get("fault", "holds no flop")))
                continue
            starts[master][trace["segments"][0][2]] = (chain, length)

    # trace every chain in the netlist
    traces, flushed, passed_over = {}, {}, []
    for bit in scan_in:
        chain = int(re.search(r"\[(\d+)\]$", bit).group(1)) if "[" in bit else 0
        end = bit.replace("scan_in", "scan_out")
        if end not in scan_out:
            faults.append("chain %d: no port %s" % (chain, end))
            continue
        trace = design.trace(bit, end)
        traces[chain] = trace
        if "fault" in trace:
            faults.append("chain %d: %s" % (chain, trace["fault"]))
        elif "black box" in trace:
            if chain in expected:
                faults.append("chain %d: listed in the report, but passes through black box %s" % (chain, trace["black box"]))
            else:
                passed_over.append(chain)
            continue
        elif chain in expected and expected[chain][1] != trace["length"]:
            faults.append("chain %d: %d flops in the netlist, %d in the report" % (chain, trace["length"], expected[chain][1]))
        for block, master, first, count in trace.get("segments", []):
            if not block:
                continue
            if master not in starts:
                faults.append("chain %d: passes through %s, whose chain report was not given" % (chain, block))
            elif first not in starts[master]:
                faults.append("chain %d: enters %s at flop %s, which begins none of its chains" % (chain, block, first))
            elif starts[master][first][1] != count:
                faults.append("chain %d: %d flops in %s on its chain %d, %d in its report"
                              % (chain, count, block, starts[master][first][0], starts[master][first][1]))
        if chain not in expected and all(segment[0] == "" for segment in trace.get("segments", [])):
            faults.append("chain %d: not in the report" % chain)
        clock = (expected.get(chain) or (None, 0))[0] or clocks[0]
        if clock not in clocks:
            faults.append("chain %d: clock %s is not an input" % (chain, clock))
            continue
        flushed[chain] = clock
    for chain in expected:
        if chain not in traces:
            faults.append("chain %d: in the report, but the netlist has no scan_in[%d]" % (chain, chain))

    # shift patterns, one pass for each clock
    passes = [clock for clock in clocks if clock in flushed.values()]
    longest = max([traces[chain].get("length", 0) for chain in flushed] + [expected[c][1] for c in expected] + [0])
    length = longest + args.margin
    generator = random.Random(args.seed)
    high, low = module.ports["scan_in"][1] or (0, 0)
    width = abs(high - low) + 1
    patterns = {}
    for clock in passes:
        words = []
        for cycle in range(length):
            word = [generator.randint(0, 1) if flushed.get(chain) == clock else 0 for chain in range(width)]
            words.append(word)
        patterns[clock] = words
        with open(work / ("pattern_%s.mem" % clock), "w") as handle:
            for word in words:
                handle.write("".join(str(word[chain]) for chain in reversed(range(width))) + "\n")

    results = {}
    if passes:
        testbench(module, hold, length, passes, work / "scan_flush_tb.v")
        files = models + sources + [stub_file, work / "scan_flush_tb.v"]
        status, log = simulation.run(args.simulator, files, "scan_flush_tb", work, args.timeout)
        if status != 0:
            print("FAIL the simulation ended with %s; the last lines of %s:" % (status, work / "simulation.log"))
            for line in log.splitlines()[-5:]:
                print("  " + line)
            return 1
        samples = {clock: [] for clock in passes}
        done = False
        for line in log.splitlines():
            match = re.match(r"^flush (\w+) (\d+) ([01xzXZ]+)$", line.strip())
            if match and match.group(1) in samples:
                samples[match.group(1)].append(match.group(3).lower())
            elif line.strip() == "flush done":
                done = True
        if not done:
            print("FAIL the simulation did not reach its end")
            return 1

        for chain, clock in sorted(flushed.items()):
            rows = samples[clock]
            if len(rows) != length:
                faults.append("chain %d: %d samples of %d" % (chain, len(rows), length))
                continue
            position = width - 1 - (chain - min(high, low))
            seen = [row[position] for row in rows]
            pattern = [word[chain] for word in patterns[clock]]
            first = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
            if first is None:
                faults.append("chain %d: scan_out[%d] unknown in all %d shift cycles" % (chain, chain, length))
                continue
            invert = int(seen[first]) ^ pattern[0]
            unknown = [cycle for cycle in range(first, length) if seen[cycle] not in "01"]
            wrong = [cycle for cycle in range(first, length)
                     if seen[cycle] in "01" and int(seen[cycle]) != pattern[cycle - first] ^ invert]
            results[chain] = (first, invert, len(unknown), len(wrong))
            if unknown:
                faults.append("chain %d: scan_out[%d] unknown in %d cycles after it first shifted out, from cycle %d"
                              % (chain, chain, len(unknown), unknown[0]))
            if wrong:
                faults.append("chain %d: %d bits shifted out wrong, the first in cycle %d" % (chain, len(wrong), wrong[0]))
            if "fault" in traces[chain]:
                if chain in expected and first != expected[chain][1]:
                    faults.append("chain %d: shifts through %d flops, %d in the report" % (chain, first, expected[chain][1]))
                continue
            if first != traces[chain]["length"]:
                faults.append("chain %d: shifts through %d flops, %d in the netlist" % (chain, first, traces[chain]["length"]))
            if invert != traces[chain]["inversions"] % 2:
                faults.append("chain %d: %s, yet its %d inversions in the netlist say %s" % (
                    chain, "inverts" if invert else "keeps the polarity", traces[chain]["inversions"],
                    "inverts" if traces[chain]["inversions"] % 2 else "keeps it"))

    # every flop in some chain
    in_chains = sum(trace.get("length", 0) for trace in traces.values())
    total = design.flops()
    if in_chains != total and not any("fault" in trace for trace in traces.values()):
        faults.append("%d scan flops in the netlist, %d in its chains" % (total, in_chains))

    for chain in sorted(traces):
        trace = traces[chain]
        if chain in results and "fault" in trace:
            first, invert, unknown, wrong = results[chain]
            print("chain %d (%s): %d flops shifted, %s, %d unknown, %d wrong"
                  % (chain, flushed[chain], first, "inverting" if invert else "not inverting", unknown, wrong))
        elif chain in results:
            first, invert, unknown, wrong = results[chain]
            blocks = ["%s chain %d" % (block, starts[master][first_flop][0]) for block, master, first_flop, count
                      in trace["segments"] if block and first_flop in starts.get(master, {})]
            print("chain %d (%s%s): %d flops shifted, %d inversions in the netlist, %s, %d unknown, %d wrong"
                  % (chain, flushed[chain], ", " + ", ".join(blocks) if blocks else "", first, trace["inversions"],
                     "inverting" if invert else "not inverting", unknown, wrong))
        elif "black box" in trace:
            print("chain %d: %d flops, then enters %s; flushed with that block's own netlist"
                  % (chain, trace["length"], trace["black box"]))
    for fault in faults:
        print("FAIL", fault)
    print("%s: %d chains flushed, %d through black boxes, %d scan flops, %d cycles a pass, %d faults"
          % (args.netlist, len(flushed), len(passed_over), total, length, len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
