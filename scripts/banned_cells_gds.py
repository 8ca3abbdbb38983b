#!/usr/bin/env python3
"""Placed instances of the cells that the kit update bans, through every level of a GDS."""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as kdb


def row(what, count):
    print(f"{what:44} {count:8d}   {'FAIL' if count else 'PASS'}")
    return bool(count)


def stop(message):
    print(f"BANNED CELLS FAIL: {message}")
    return 1


# How often each cell is placed under the top, arrays counted by their members
def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + count * instance.cell_inst.size()
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--banned", required=True, help="cell name patterns, as in KIT_BANNED_CELLS")
    args = parser.parse_args()

    patterns = args.banned.split()
    if not patterns:
        return stop("no banned-cell patterns given")
    if not os.path.isfile(args.gds):
        return stop(f"GDS '{args.gds}' missing")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        return stop(f"GDS '{args.gds}' unreadable: {error}")
    top = layout.cell(args.top)
    if top is None:
        return stop(f"GDS '{args.gds}' holds no cell {args.top}")
    print(f"banned cells of {args.top} from {args.gds}, each placement counted")

    # Merging several GDS files, KLayout names a second cell of the same name NAME$1.
    counts = placements(layout, top)
    kinds = {pattern: 0 for pattern in patterns}
    cells = {}
    for index, count in counts.items():
        cell = layout.cell(index)
        name = re.sub(r"\$\d+$", "", cell.name)
        if not cell.is_leaf() and index != top.cell_index():
            print(f"    {cell.name} placed {count} times")
        for pattern in patterns:
            if fnmatch.fnmatchcase(name, pattern):
                kinds[pattern] += count
                cells[name] = cells.get(name, 0) + count
                break

    # by kind, then by cell
    failures = sum(row(f"{args.top} GDS, {pattern}", count) for pattern, count in kinds.items())
    for name in sorted(cells):
        print(f"    {name:40} {cells[name]:8d}")

    if failures:
        print(f"BANNED CELLS FAIL: {failures}")
        return 1
    print("BANNED CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
