#!/usr/bin/env python3
# Compare two GDS files by their cells, shapes and instances, leaving out the write times that GDS records.
# Exit status 0 when both hold the same layout, 1 when they differ, 2 when one cannot be read.
import sys

try:
    import klayout.db as db
except ImportError as error:
    print(f"gds compare: FAIL, the klayout module cannot be imported ({error})")
    sys.exit(2)


def main():
    if len(sys.argv) != 3:
        print("usage: gds_compare.py FIRST.gds SECOND.gds")
        return 2
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"gds compare: FAIL, {path} cannot be read ({error})")
            return 2
        layouts.append(layout)
    first, second = layouts
    names = [layout.top_cell().name if layout.top_cells() else "none" for layout in layouts]
    if db.LayoutDiff().compare(first, second, 0):
        print(f"gds compare: SAME, top cells {names[0]} and {names[1]}, {first.cells()} cells each")
        return 0
    print(f"gds compare: DIFFERENT, top cells {names[0]} and {names[1]}, {first.cells()} and {second.cells()} cells")
    return 1


if __name__ == "__main__":
    sys.exit(main())
