#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

LAYOUT_TOP = "eru"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="layout's GDS, top cell eru")
    parser.add_argument("output")
    parser.add_argument("--cell", required=True, help="new name of the top cell")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"gds rename: {error}", file=sys.stderr)
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [LAYOUT_TOP]:
        print(f"gds rename: {args.gds} has the top cells {tops}, expected {LAYOUT_TOP} alone", file=sys.stderr)
        return 1
    if layout.cell(args.cell) is not None:
        print(f"gds rename: {args.gds} already holds a cell {args.cell}", file=sys.stderr)
        return 1

    layout.cell(LAYOUT_TOP).name = args.cell
    layout.write(args.output)
    print(f"gds rename: top cell {LAYOUT_TOP} of {args.gds} written as {args.cell} to {args.output}, "
          f"{layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
