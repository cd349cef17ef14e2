#!/usr/bin/env python3
import argparse
import collections
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Checks that a GDS holds its blocks' layouts, not empty cells.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=COUNT",
                        help="a block cell and the number of its instances in the top cell")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"GDS BLOCK CHECK FAIL: can't read {arguments.gds}: {error}")
        return 1
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        failures.append(f"the top cells are {tops}, not {arguments.top}")
    top = layout.cell(arguments.top)
    placed = collections.Counter()
    if top is not None:
        for instance in top.each_inst():
            placed[layout.cell(instance.cell_index).name] += 1

    for entry in arguments.block:
        name, count = entry.split("=")
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        instances = cell.child_instances()
        if cell.bbox().empty() or instances == 0:
            failures.append(f"{name} is empty ({instances} instances), so its layout was not merged")
        if placed[name] != int(count):
            failures.append(f"{arguments.top} places {placed[name]} copies of {name}, not {count}")
        print(f"{name}: {placed[name]} copies, {instances} instances inside, {cell.dbbox().width():.2f} x "
              f"{cell.dbbox().height():.2f} um")
    for failure in failures:
        print(failure)
    print("GDS BLOCK CHECK FAIL" if failures else "GDS BLOCK CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
