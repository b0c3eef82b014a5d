#!/usr/bin/env python3
"""Final GDS for hand-off, with the SRAM layouts in it.

The flow's merge normally holds them already, and the file is then copied.
A macro cell that the layout places but that is empty is filled from the
macro's own GDS.
With --cell, the top cell takes the hand-off name and the macros keep theirs.
"""
import argparse
import shutil
import sys

import klayout.db as db


def empty(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return True
    return cell.is_empty() or cell.bbox().empty()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="final GDS of the flow")
    parser.add_argument("--top", required=True, help="top cell of the flow's GDS, the design's name")
    parser.add_argument("--cell", help="top cell name of the hand-off copy; default --top")
    parser.add_argument("--macro-gds", nargs="+", required=True, help="GDS of each macro, named after its cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    cell = args.cell or args.top

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"FAIL {args.gds}: top cells {tops}, expected {args.top}")

    # Only the macros that the layout places; the banked grade lists the
    # 512x64 SRAM, whose wrapper is in its sources but not in its layout
    macros = {path.rsplit("/", 1)[-1].removesuffix(".gds"): path for path in args.macro_gds}
    macros = {name: path for name, path in macros.items() if layout.cell(name) is not None}
    missing = [name for name in macros if empty(layout, name)]
    if not missing and cell == args.top:
        shutil.copyfile(args.gds, args.out)
        print(f"copied {args.gds}: {len(macros)} macro layouts present")
        return

    # Cells of a macro's GDS replace the empty ones of the same name
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for name in missing:
        layout.read(macros[name], options)
        if empty(layout, name):
            sys.exit(f"FAIL {macros[name]} holds no layout for {name}")
    if missing:
        print(f"merged {', '.join(missing)}")

    # Hand-off name of the top cell
    if cell != args.top:
        if layout.cell(cell) is not None:
            sys.exit(f"FAIL {args.gds} already holds a cell {cell}")
        layout.rename_cell(layout.cell(args.top).cell_index(), cell)
        tops = [top.name for top in layout.top_cells()]
        if tops != [cell]:
            sys.exit(f"FAIL top cells {tops} after the rename, expected {cell}")
        print(f"top cell {args.top} renamed {cell}")
    layout.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
