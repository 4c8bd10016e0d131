#!/usr/bin/env python3
"""SHA-256 engine and round adder netlists with generated names numbered in order of use"""

import re
import sys

GENERATED = re.compile(r"\b_\d+_\b")
SOURCE = re.compile(r'src = "[^"]*/')
# The engine and its round adders, which synthesis keeps as modules
ENGINE = re.compile(r"module \\?(dau_sha256|dau_add32)\b")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: engine_netlist.py 1_2_yosys.v")
    lines = []
    inside = False
    modules = 0
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            if ENGINE.match(line):
                inside = True
                modules += 1
            if inside:
                lines.append(line)
                if line.startswith("endmodule"):
                    inside = False
    if not lines or not lines[-1].startswith("endmodule"):
        sys.exit(f"engine_netlist: no complete dau_sha256 module in {sys.argv[1]}")
    if not any(line.lstrip("\\").startswith("module dau_sha256") or line.startswith("module \\dau_sha256") for line in lines):
        sys.exit(f"engine_netlist: no dau_sha256 module in {sys.argv[1]}")

    # Number generated names in order of first use
    numbers = {}

    def renumber(match):
        return "_%d_" % numbers.setdefault(match.group(0), len(numbers))

    for line in lines:
        sys.stdout.write(GENERATED.sub(renumber, SOURCE.sub('src = "', line)))
    print(f"engine_netlist: {modules} modules, {len(lines)} lines, {len(numbers)} generated names", file=sys.stderr)


if __name__ == "__main__":
    main()
