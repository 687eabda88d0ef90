#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import (ModelError, ParameterError, ReplayError, TraceError, model_lines, parse_log,  # noqa: E402
                   read_ts_width, replay, served_counts)
from model.params import PACKAGE  # noqa: E402


def first_difference(expected, actual):
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            return index
    if len(expected) != len(actual):
        return min(len(expected), len(actual))
    return None


def report(title, expected, actual, context):
    index = first_difference(expected, actual)
    if index is None:
        print(f"{title}: {len(actual)} lines identical")
        return True

    print(f"{title}: first difference at line {index + 1} of {len(expected)} (model) and {len(actual)} (RTL)")
    cells = [int(lines[index].split()[1]) for lines in (expected, actual) if index < len(lines)]
    print(f"{title}: first differing cell time {min(cells)}")
    start = max(0, index - context)
    for position in range(start, min(index + context + 1, max(len(expected), len(actual)))):
        want = expected[position] if position < len(expected) else "(none)"
        got = actual[position] if position < len(actual) else "(none)"
        marker = ">>" if position == index else "  "
        print(f"{marker} model {want:<34} rtl {got}")
    return False


def main():
    parser = argparse.ArgumentParser(description="Compare the RTL match trace with the reference model.")
    parser.add_argument("log", help="trace harness log")
    parser.add_argument("--revision", choices=("A", "B"), default="A")
    parser.add_argument("--package", default=str(PACKAGE), help="RTL package that sets TS_W")
    parser.add_argument("--context", type=int, default=4, help="lines shown around the first difference")
    parser.add_argument("--write-model", metavar="FILE", help="also write the model's lines to FILE")
    args = parser.parse_args()

    path = Path(args.log)
    stopped = None
    try:
        ts_width = read_ts_width(args.package)
        log = parse_log(path.read_text().splitlines())
        scheduler, results = replay(log.stimulus, log.end, ts_width=ts_width, revision=args.revision)
    except OSError as error:
        print(f"FAIL: cannot read {path}: {error}")
        return 1
    except ReplayError as error:
        stopped = error
        scheduler, results = error.scheduler, error.results
    except (TraceError, ModelError, ParameterError) as error:
        print(f"FAIL: {error}")
        return 1

    matches, dequeues = model_lines(results)
    rtl_matches = [text for _, text in log.matches]
    rtl_dequeues = [text for _, text in log.dequeues]
    if stopped is not None:
        # compare what the model reached, then fail
        rtl_matches = [text for text in rtl_matches if int(text.split()[1]) < stopped.cell]
        rtl_dequeues = [text for text in rtl_dequeues if int(text.split()[1]) < stopped.cell]

    if args.write_model:
        Path(args.write_model).write_text("\n".join(matches + dequeues) + "\n")

    print(f"{len(results)} cell times, TS_W = {scheduler.ts_width}, revision {args.revision}")
    for name, count in sorted(scheduler.events.items()):
        print(f"  model: {name:<34} {count}")
    if not rtl_matches:
        print("FAIL: the RTL trace holds no MATCH line")
        return 1

    passed = report("MATCH", matches, rtl_matches, args.context)
    if rtl_dequeues:
        passed = report("DEQ", dequeues, rtl_dequeues, args.context) and passed

    if stopped is not None:
        print(f"FAIL: the model stopped at {stopped}")
        return 1

    if log.counts:
        expected = served_counts(scheduler)
        wrong = [(pair, expected[pair], value) for pair, value in sorted(log.counts.items())
                 if expected.get(pair) != value]
        if wrong:
            passed = False
            for (output, priority), want, got in wrong:
                print(f"COUNT output {output} priority {priority}: model {want}, rtl {got}")
        else:
            print(f"COUNT: {len(log.counts)} served counters identical")

    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
