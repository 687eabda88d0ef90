#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="bump report of the grid stage (3_pdn_bumps.toml)")
    parser.add_argument("config", help="sign-off configuration of the top")
    parser.add_argument("--check", action="store_true", help="fail where the configuration differs")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = handle.read().splitlines()
    sources = {}
    for line in report:
        match = re.match(r"^sources\.(VDD|VSS) = (\[.*\])$", line)
        if match:
            sources[match.group(1)] = line
    if set(sources) != {"VDD", "VSS"}:
        sys.exit("FAIL %s: no sources for %s" % (args.report, ", ".join(sorted({"VDD", "VSS"} - set(sources)))))

    with open(args.config) as handle:
        config = handle.read().splitlines()
    try:
        start = config.index("[power]")
    except ValueError:
        sys.exit("FAIL %s: no [power] table" % args.config)
    present = {}
    for index in range(start + 1, len(config)):
        if config[index].startswith("["):
            break
        match = re.match(r"^sources\.(VDD|VSS) = ", config[index])
        if match:
            present[match.group(1)] = index
    if set(present) != {"VDD", "VSS"}:
        sys.exit("FAIL %s: [power] lacks sources for VDD or VSS" % args.config)

    stale = [net for net in ("VDD", "VSS") if config[present[net]] != sources[net]]
    if args.check:
        for net in stale:
            print("FAIL %s: sources.%s differ from %s" % (args.config, net, args.report))
        if stale:
            sys.exit(1)
        print("bumps: %s matches %s" % (args.config, args.report))
        return
    for net in ("VDD", "VSS"):
        config[present[net]] = sources[net]
    with open(args.config, "w") as handle:
        handle.write("\n".join(config) + "\n")
    print("bumps: %s rewritten from %s (%s)" % (args.config, args.report, ", ".join(stale) or "unchanged"))


if __name__ == "__main__":
    main()
