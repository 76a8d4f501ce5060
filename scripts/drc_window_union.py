#!/usr/bin/env python3
# DRC window union
"""Count the distinct windows that sign-off's DRC runs drew, by the centre of their cells."""

import argparse
import glob
import os
import sys

import klayout.db as db

# front-end and cell layers of the kit's GDS, which only placed cells draw
CELL_LAYERS = {1, 2, 7, 10, 11, 12, 13, 16, 17, 18, 88, 98, 100}


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in CELL_LAYERS:
            box = box + top.dbbox_per_layer(index)
    if box.empty():
        raise ValueError(f"{path}: no cell shapes, so the window cannot be identified")
    centre = box.center()
    return round(centre.x, 1), round(centre.y, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--windows", type=int, required=True, help="windows on the die")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    union = set()
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"drc_window_union: FAIL, no window GDS in {folder}")
            return 1
        keys = set()
        for path in files:
            try:
                keys.add(window_key(path))
            except (ValueError, RuntimeError) as error:
                print(f"drc_window_union: FAIL, {error}")
                return 1
        if len(keys) != len(files):
            print(f"drc_window_union: FAIL, {folder}: {len(files)} windows gave {len(keys)} keys")
            return 1
        new = len(keys - union)
        union |= keys
        print(f"drc_window_union: {folder}: {len(files)} windows, {new} new, {len(union)} so far")

    if len(union) > args.windows:
        print(f"drc_window_union: FAIL, {len(union)} windows found but the die has {args.windows}")
        return 1
    print(f"drc_window_union: {len(union)} of {args.windows} windows ({100.0 * len(union) / args.windows:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
