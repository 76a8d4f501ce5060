#!/usr/bin/env python3
# DRC window union
"""Count the distinct windows that sign-off's DRC runs drew, by their column and row on the deck's grid."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

# record the die of this design, um
DIE_WIDTH = 298.08
DIE_HEIGHT = 149.04

# place windows by these via layers
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85, 95}

# bound via reach past a window, um
HALO = 1.0

# accept the deck's layers and these three
DECK_LAYERS = {1, 2, 7, 8, 10, 11, 12, 13, 16, 17, 18, 19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65,
               70, 75, 80, 85, 88, 90, 95, 96, 97, 98, 99, 110}
CELL_BOUNDARY_LAYER = 100
NOTCH_LAYER = 31
OUTLINE_LAYER = 235
KNOWN_LAYERS = DECK_LAYERS | {CELL_BOUNDARY_LAYER, NOTCH_LAYER, OUTLINE_LAYER}


class WindowError(Exception):
    pass


class NotchDraw(Exception):
    pass


class Grid:
    def __init__(self, windows):
        # derive the pitch from the die
        self.pitch = math.sqrt(DIE_WIDTH * DIE_HEIGHT / windows)
        self.columns = round(DIE_WIDTH / self.pitch)
        self.rows = round(DIE_HEIGHT / self.pitch)
        # check the windows tile the die
        if (self.columns * self.rows != windows or abs(self.columns * self.pitch - DIE_WIDTH) > 1e-6
                or abs(self.rows * self.pitch - DIE_HEIGHT) > 1e-6):
            raise WindowError(f"{windows} square windows do not tile the {DIE_WIDTH} x {DIE_HEIGHT} um die")
        self.notch = None

    def window_box(self, column, row):
        return db.DBox(column * self.pitch, row * self.pitch, (column + 1) * self.pitch, (row + 1) * self.pitch)

    def in_notch(self, column, row):
        box = self.window_box(column, row)
        return box.left >= self.notch.left - 1e-6 and box.bottom >= self.notch.bottom - 1e-6

    def straddles_notch(self, column, row):
        overlap = self.window_box(column, row) & self.notch
        return not self.in_notch(column, row) and overlap.width() > 1e-6 and overlap.height() > 1e-6


def check_outline(layout, top, grid, name):
    # read the die outline
    index = layout.find_layer(OUTLINE_LAYER, 0)
    shapes = [] if index is None else list(top.shapes(index).each())
    if len(shapes) != 1 or not (shapes[0].is_polygon() or shapes[0].is_box()):
        raise WindowError(f"{name}: layer {OUTLINE_LAYER} holds {len(shapes)} shapes, not one die outline")
    outline = shapes[0].dpolygon
    die = db.DBox(0, 0, DIE_WIDTH, DIE_HEIGHT)
    if not outline.bbox().to_itype(layout.dbu) == die.to_itype(layout.dbu):
        raise WindowError(f"{name}: die outline {outline.bbox()} is not the {DIE_WIDTH} x {DIE_HEIGHT} um die")
    # find the notch as die minus outline
    notch = db.Region(die.to_itype(layout.dbu)) - db.Region(outline.to_itype(layout.dbu))
    corner = die.to_itype(layout.dbu).p2
    if not notch.is_box() or notch.bbox().p2 != corner:
        raise WindowError(f"{name}: die outline is not an L with its notch at the upper right")
    # check every window shows one notch
    box = notch.bbox().to_dtype(layout.dbu)
    if grid.notch is None:
        grid.notch = box
    elif not grid.notch.to_itype(layout.dbu) == notch.bbox():
        raise WindowError(f"{name}: notch {box} differs from {grid.notch} of the first window")


def grid_span(low, high, pitch, count, axis, name):
    # bound the index from both edges
    first = max(0, math.ceil(round((high - HALO) / pitch - 1, 6)))
    last = min(count - 1, math.floor(round((low + HALO) / pitch, 6)))
    if first != last:
        reason = "no" if first > last else f"{last - first + 1}"
        raise WindowError(f"{name}: vias from {low:.3f} to {high:.3f} um fit {reason} {axis}s of the grid")
    return first


def place_window(path, grid):
    name = os.path.basename(path)
    # read the window layout
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise WindowError(f"{name}: not readable as GDS ({str(error).splitlines()[0]})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise WindowError(f"{name}: {len(tops)} top cells, not one")
    top = tops[0]
    # reject unknown layers
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in KNOWN_LAYERS or info.datatype != 0:
            raise WindowError(f"{name}: layer {info.layer}/{info.datatype} is not a layer of the deck")
    check_outline(layout, top, grid, name)
    # collect the via extent
    vias = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            vias = vias + top.dbbox_per_layer(index)
    # count a window without vias as a notch draw
    # A notch window holds no layout, only the tap nearest to it and the notch box on layer 31, so
    # its place in the notch cannot be told. Without that box a window with no via fails.
    if vias.empty():
        notch_index = layout.find_layer(NOTCH_LAYER, 0)
        if notch_index is None or top.shapes(notch_index).is_empty():
            shapes = sum(top.shapes(index).size() for index in layout.layer_indexes())
            raise WindowError(f"{name}: no via on V1 to V9 among its {shapes} shapes and no notch box")
        raise NotchDraw(name)
    # place the extent on the grid
    column = grid_span(vias.left, vias.right, grid.pitch, grid.columns, "column", name)
    row = grid_span(vias.bottom, vias.top, grid.pitch, grid.rows, "row", name)
    return column, row


def window_number(path):
    match = re.fullmatch(r"window(\d+)\.gds", os.path.basename(path))
    if not match:
        raise WindowError(f"{path}: name is not window<N>.gds")
    return int(match.group(1))


def describe(positions, grid):
    notch = sum(1 for column, row in positions if grid.in_notch(column, row))
    straddle = sum(1 for column, row in positions if grid.straddles_notch(column, row))
    return len(positions) - notch, notch, straddle


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--windows", type=int, required=True, help="windows on the die (450)")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    # derive the grid from the die
    try:
        grid = Grid(args.windows)
    except WindowError as error:
        print(f"drc_window_union: FAIL, {error}")
        return 1
    print(f"drc_window_union: die {DIE_WIDTH} x {DIE_HEIGHT} um, {grid.columns} columns by {grid.rows} rows "
          f"of {grid.pitch:.3f} um")

    union = set()
    failures = 0
    notch_draws = 0
    for folder in args.folders:
        # list the window files
        paths = glob.glob(os.path.join(folder, "window*.gds"))
        if not paths:
            print(f"drc_window_union: FAIL, no window GDS in {folder}")
            failures += 1
            continue
        try:
            paths.sort(key=window_number)
        except WindowError as error:
            print(f"drc_window_union: FAIL, {error}")
            failures += 1
            continue
        print(f"drc_window_union: reading {len(paths)} windows in {folder}")
        # place each window
        owners = {}
        for path in paths:
            try:
                position = place_window(path, grid)
            except NotchDraw:
                notch_draws += 1
                continue
            except WindowError as error:
                print(f"drc_window_union: FAIL, {folder}: {error}")
                failures += 1
                continue
            name = os.path.basename(path)
            if position in owners:
                print(f"drc_window_union: FAIL, {folder}: {owners[position]} and {name} both lie at "
                      f"column {position[0]}, row {position[1]}")
                failures += 1
                continue
            owners[position] = name
        # add the folder to the union
        new = len(set(owners) - union)
        union |= set(owners)
        over_l, notch, straddle = describe(owners, grid)
        print(f"drc_window_union: {folder}: {len(owners)} of {len(paths)} windows placed ({over_l} over the L, "
              f"{notch} in the notch), {new} new, {len(union)} so far")

    # count the union by area
    if grid.notch is None:
        print("drc_window_union: FAIL, no window was placed")
        return 1
    notch_windows = sum(1 for column in range(grid.columns) for row in range(grid.rows) if grid.in_notch(column, row))
    windows_over_l = args.windows - notch_windows
    over_l, notch, straddle = describe(union, grid)
    print(f"drc_window_union: notch from ({grid.notch.left:.3f}, {grid.notch.bottom:.3f}) um: "
          f"{windows_over_l} windows over the L, {notch_windows} in the notch; a window that straddles "
          f"its edge holds layout and counts over the L")
    print(f"drc_window_union: {len(union)} of {args.windows} windows ({100.0 * len(union) / args.windows:.1f}%): "
          f"{over_l} of {windows_over_l} over the L ({straddle} on the notch edge), "
          f"{notch} of {notch_windows} in the notch placed by their vias; {notch_draws} notch draws without "
          f"layout, not placed")
    if failures:
        print(f"drc_window_union: FAIL, {failures} problems, so the count is not complete")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
