#!/usr/bin/env python3
"""TopMetal2 keep-out check"""
# TopMetal2 belongs to the chip, so the block's GDS must hold no shape on
# any TopMetal2 datatype (134/*), nor on its vias to TopMetal1 (TopVia2, 133/*).

import sys

import klayout.db as db

RESERVED_LAYERS = {133: "TopVia2", 134: "TopMetal2"}


def main():
    if len(sys.argv) != 2:
        print("usage: check_topmetal2.py GDS", file=sys.stderr)
        return 2
    path = sys.argv[1]
    print(f"check_topmetal2: reading {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        print("check_topmetal2: no top cell")
        print("0 passed, 1 failed")
        return 1

    # Count shapes per reserved layer, through the hierarchy
    failed = 0
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in RESERVED_LAYERS:
            continue
        shapes = top.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        total += count
        if count:
            failed += 1
            print(f"FAIL {RESERVED_LAYERS[info.layer]} {info.layer}/{info.datatype}: {count} shapes")
        else:
            print(f"pass {RESERVED_LAYERS[info.layer]} {info.layer}/{info.datatype}: layer present and empty")

    print(f"check_topmetal2: top cell {top.name}")
    print(f"FIGURE topmetal2_shapes {total}")
    print(f"{1 if failed == 0 else 0} passed, {1 if failed else 0} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
