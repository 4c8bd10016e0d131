#!/usr/bin/env python3
"""Logic cells by unit and by processing element"""

import re
import sys
from collections import Counter

LEAF = re.compile(r"^sg13g2_")
ASIDE = re.compile(r"^sg13g2_(buf_|tiehi|tielo)")
FLOP = re.compile(r"^sg13g2_s?df")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($")


def read_netlist(path):
    modules = {}
    name = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                name = line.split()[1].split("(")[0].lstrip("\\")
                modules[name] = []
            elif line.startswith("endmodule"):
                name = None
            elif name:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    modules[name].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def count(modules, module, totals, memo):
    if module in memo:
        totals.update(memo[module])
        return
    mine = Counter()
    for master, _ in modules.get(module, []):
        if master in modules:
            count(modules, master, mine, memo)
        elif LEAF.match(master):
            mine["logic" if not ASIDE.match(master) else "aside"] += 1
            if FLOP.match(master):
                mine["flops"] += 1
        else:
            mine["macros"] += 1
    memo[module] = mine
    totals.update(mine)


def main():
    path = sys.argv[1]
    top = sys.argv[2] if len(sys.argv) > 2 else "dau_top"
    modules = read_netlist(path)
    if top not in modules:
        sys.exit(f"cell_report: no module {top} in {path}")
    memo = {}
    rows = []
    glue = Counter()
    for master, name in modules[top]:
        if master in modules:
            totals = Counter()
            count(modules, master, totals, memo)
            rows.append((name, master, totals))
        elif LEAF.match(master):
            glue["logic" if not ASIDE.match(master) else "aside"] += 1
            if FLOP.match(master):
                glue["flops"] += 1
    rows.sort()
    rows.append(("(top level)", top, glue))

    print(f"{'unit':<24} {'module':<32} {'logic_cells':>11} {'flops':>7} {'buf/tie':>8} {'macros':>6}")
    total = Counter()
    for name, master, totals in rows:
        print(f"{name:<24} {master[:32]:<32} {totals['logic']:>11} {totals['flops']:>7} {totals['aside']:>8} {totals['macros']:>6}")
        total.update(totals)
    print(f"{'total':<24} {'':<32} {total['logic']:>11} {total['flops']:>7} {total['aside']:>8} {total['macros']:>6}")

    # Report each processing element wherever it sits
    elements = []

    def walk(module, prefix):
        for master, name in modules.get(module, []):
            if master not in modules:
                continue
            path_name = f"{prefix}{name}"
            if master.startswith("dau_mont_pe") or "dau_mont_pe" in master:
                totals = Counter()
                count(modules, master, totals, memo)
                elements.append((path_name, totals))
            else:
                walk(master, path_name + ".")

    walk(top, "")
    print()
    if not elements:
        print("no dau_mont_pe instance found")
    for name, totals in elements:
        print(f"element {name:<40} logic_cells {totals['logic']:>6} flops {totals['flops']:>5}")


if __name__ == "__main__":
    main()
