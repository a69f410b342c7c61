#!/usr/bin/env python3
# Empty cells of a layout

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS or any other file KLayout reads")
    parser.add_argument("--top", required=True, help="the one top cell")
    parser.add_argument("--allow", default="^$", help="cells that may stay empty, a regular expression")
    parser.add_argument("--filled", nargs="*", default=[], help="cells that must be present and hold layout")
    arguments = parser.parse_args()
    allowed = re.compile(arguments.allow)
    faults = []

    # Read the file and find its top
    layout = db.Layout()
    try:
        layout.read(arguments.layout)
    except RuntimeError as error:
        print(f"gds_empty_cells: cannot read {arguments.layout}: {error}")
        print("gds_empty_cells: FAIL")
        sys.exit(1)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds_empty_cells: {arguments.layout}: {layout.cells()} cells, top {', '.join(tops)}")
    if tops != [arguments.top]:
        faults.append(f"top cells {tops}, expected only {arguments.top}")

    # List every empty cell, and fail on those not allowed
    for cell in layout.each_cell():
        if cell.is_empty():
            verdict = "allowed" if allowed.search(cell.name) else "NOT ALLOWED"
            print(f"gds_empty_cells: empty {cell.name} ({verdict})")
            if verdict != "allowed":
                faults.append(f"{cell.name} is empty")

    # Check that the named blocks were merged in
    for name in arguments.filled:
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"no cell {name}")
        elif not cell.is_empty():
            box = cell.dbbox()
            print(f"gds_empty_cells: {name} is {box.width():.3f} x {box.height():.3f} um "
                  f"with {cell.child_instances()} instances")

    for fault in faults:
        print(f"gds_empty_cells: missed {fault}")
    print("gds_empty_cells: " + ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
