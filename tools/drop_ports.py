#!/usr/bin/env python3
"""Copy a flat netlist without the named output ports, for the equivalence
check, which compares scan designs in functional mode only."""

import re
import sys


def main():
    ports = sys.argv[1:]
    text = sys.stdin.read()
    for port in ports:
        name = re.escape(port)
        text = re.sub(r",\s*%s\b(?=\s*[,)])" % name, "", text, count=1)
        text = re.sub(r"\(\s*%s\s*,\s*" % name, "(", text, count=1)
        text = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\n" % name, "", text, flags=re.M)
        text = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=.*;\n" % name, "", text, flags=re.M)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
