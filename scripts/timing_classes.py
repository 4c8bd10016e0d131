#!/usr/bin/env python3
"""Failing setup endpoints by class.

    python3 scripts/timing_classes.py PATHS.json [LABEL]

Sorts the paths of scripts/timing_classes.tcl into the block's classes and prints each
class's count and worst slack, with the logic levels and wire share of its worst path.
"""

import json
import re
import sys

ORDER = [
    "column carry (u_acc)",
    "controller flags",
    "array controller, other",
    "processing elements",
    "SHA-256 round",
    "hash unit, other",
    "SRAM read and write",
    "ports",
    "scan shift",
    "clock-gate enables",
    "other",
]


def pin_name(point):
    return point["pin"]


def classify(start, end, end_cell):
    if "lgcp" in end_cell:
        return "clock-gate enables"
    if re.search(r"/(SCD|SCE)$", end):
        return "scan shift"
    if start.startswith("u_mem_") or end.startswith("u_mem_"):
        return "SRAM read and write"
    if "/" not in start or "/" not in end:
        return "ports"
    if end.startswith("u_mont/u_acc/"):
        return "column carry (u_acc)"
    if re.match(r"u_mont/(op_flag|reduce|borrow)", end):
        return "controller flags"
    if end.startswith("u_mont/g_pe"):
        return "processing elements"
    if end.startswith("u_mont/"):
        return "array controller, other"
    if end.startswith("u_hash/u_sha256/"):
        return "SHA-256 round"
    if end.startswith("u_hash/"):
        return "hash unit, other"
    return "other"


def shape(check):
    """Logic levels and wire share of one path's data part."""
    points = check["source_path"]
    start = check["startpoint"]
    index = next((i for i, p in enumerate(points) if pin_name(p) == start), None)
    if index is None:
        # A port start point is named without a pin
        index = next((i for i, p in enumerate(points) if p["pin"] == start or p.get("instance") == ""), None)
    if index is None:
        raise ValueError(f"start point {start} not on its path")
    data = points[index:]
    levels = 0
    cell = 0.0
    wire = 0.0
    for before, after in zip(data, data[1:]):
        delta = after["arrival"] - before["arrival"]
        if "capacitance" in after:  # a driver pin: the step to it is a cell arc
            cell += delta
            levels += 1
        else:
            wire += delta
    # The start register's clock-to-output arc is no logic level
    if "/" in start and levels:
        levels -= 1
    total = cell + wire
    return levels, (100.0 * wire / total if total > 0 else 0.0), total


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: timing_classes.py PATHS.json [LABEL]")
    path = sys.argv[1]
    label = sys.argv[2] if len(sys.argv) > 2 else path
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        sys.exit(f"timing_classes: {path} is empty")
    # Messages that the timer prints while it reports land ahead of the JSON
    lines = text.splitlines(keepends=True)
    while lines and lines[0].startswith(("[WARNING", "[INFO")):
        lines.pop(0)
    checks = json.loads("".join(lines))["checks"]
    classes = {}
    for check in checks:
        for key in ("startpoint", "endpoint", "slack", "source_path", "path_type"):
            if key not in check:
                sys.exit(f"timing_classes: a path in {path} has no {key}")
        if check["path_type"] != "max":
            sys.exit(f"timing_classes: {path} holds a {check['path_type']} path")
        end_cell = check["source_path"][-1].get("cell", "")
        name = classify(check["startpoint"], check["endpoint"], end_cell)
        entry = classes.setdefault(name, {"count": 0, "worst": None})
        entry["count"] += 1
        if entry["worst"] is None or check["slack"] < entry["worst"]["slack"]:
            entry["worst"] = check
    unknown = set(classes) - set(ORDER)
    if unknown:
        sys.exit(f"timing_classes: unknown classes {unknown}")
    print(f"{label}: {len(checks)} endpoints")
    print(f"{'class':26s} {'count':>6s} {'worst ns':>9s} {'levels':>6s} {'wire':>5s}  worst path")
    for name in ORDER:
        if name not in classes:
            continue
        entry = classes[name]
        worst = entry["worst"]
        levels, share, _ = shape(worst)
        print(f"{name:26s} {entry['count']:6d} {worst['slack'] * 1e9:9.3f} {levels:6d} {share:4.0f}%  "
              f"{worst['startpoint']} -> {worst['endpoint']}")


if __name__ == "__main__":
    main()
