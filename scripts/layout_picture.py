"""Picture of a routed layout: the signal metal layers M2 to M7, one colour each.

Usage: layout_picture.py GDS PNG

Cells and fill keep only their metal on those layers, and KLayout's default palette gives each
layer its own colour, so the routing density and the macros stand out.
"""
import sys

import klayout.lay as lay

# GDS layer numbers of M2 to M7 in the platform's layer map (datatype 0, drawing)
SIGNAL_LAYERS = (20, 30, 40, 50, 60, 70)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py GDS PNG")
    gds, png = sys.argv[1:]
    view = lay.LayoutView()
    view.load_layout(gds, True)
    layout = view.cellview(0).layout()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in SIGNAL_LAYERS or info.datatype != 0:
            layout.clear_layer(index)
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 1600, 820)


if __name__ == "__main__":
    main()
