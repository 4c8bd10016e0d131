"""Write a GDS view without the writer's dates, so that a rebuild gives the same bytes.

Usage: gds_no_dates.py IN.gds OUT.gds

The stream writer stamps the library and every cell with the time of writing, so two
builds of the same layout differ in those fields only. This copy writes them as zero;
shapes, cells, layers and the library name are read and written unchanged.
"""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_no_dates.py IN.gds OUT.gds")
    source, target = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(source)
    if layout.top_cell() is None:
        sys.exit(f"gds_no_dates: FAIL no top cell in {source}")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = layout.meta_info_value("libname") or "LIB"
    layout.write(target, options)
    check = db.Layout()
    check.read(target)
    if check.top_cell().name != layout.top_cell().name or check.cells() != layout.cells():
        sys.exit(f"gds_no_dates: FAIL {target} does not hold the cells of {source}")
    print(f"gds_no_dates: wrote {target}, {layout.cells()} cells, top {layout.top_cell().name}")


if __name__ == "__main__":
    main()
