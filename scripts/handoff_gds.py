#!/usr/bin/env python3
"""Merged layout of the top and its tiles."""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_gds.py TOP.gds TILE.gds OUT.gds")
    top_file, tile_file, out_file = sys.argv[1:]

    # Read the top, then the tile over it
    # The flow's merge adds the tile's cells to the same-named cells already in
    # the top's file (standard cells, vias and eq_tile), which doubles their
    # shapes. Each of those cells is replaced by the tile's copy instead.
    layout = db.Layout()
    layout.read(top_file)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "mothwort_eq":
        sys.exit(f"{top_file}: top cells {[cell.name for cell in tops]}, expected mothwort_eq")
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(tile_file, options)

    # Check the tile instances
    tile = layout.cell("eq_tile")
    if tile is None or tile.bbox().empty():
        sys.exit(f"{tile_file}: no eq_tile layout")
    top = layout.cell("mothwort_eq")
    count = sum(1 for instance in top.each_inst() if instance.cell.name == "eq_tile")
    if count != 16:
        sys.exit(f"{top_file}: {count} eq_tile instances, expected 16")

    layout.write(out_file)
    print(f"Wrote {out_file}: mothwort_eq with {count} eq_tile instances, "
          f"{layout.cells()} cells, top {top.dbbox()} um")


if __name__ == "__main__":
    main()
