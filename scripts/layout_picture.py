# Layout picture for the README

import re
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layers in the platform's layer map
SIGNAL_LAYERS = (20, 30, 40, 50, 60, 70)
CELL_BOUNDARY = (100, 0)
DIE_AREA = (235, 0)

MACRO_CELL = "fakeregfile_128x64"
SPARE_NAME = re.compile(r"spare_(\d+)_")
SPARE_MARK_UM = 3.0
INSTANCE_NAME_PROPERTY = 1

# Overlay layers, clear of the platform's numbers
DIE_FILL, CELL_AREA, NOTCH, TAG_FILL, STAT_FILL, DEDUPE_FILL, MACRO_FRAME, DIE_FRAME, LABELS, SPARES = \
    range(1001, 1011)

IMAGE_WIDTH = 1100
MARGIN_UM = 4.0
LABEL_UM = 5.0
NOTCH_LABEL_UM = 12.0


def macro_size(lef_path):
    with open(lef_path) as lef:
        text = lef.read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % MACRO_CELL, text, re.S)
    if not match:
        sys.exit(f"layout_picture: no SIZE for {MACRO_CELL} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def macro_label(name):
    stream = re.match(r"u_stream\.g_way\[(\d+)\]\.u_(tag|stat)\.", name)
    if stream:
        fill = TAG_FILL if stream.group(2) == "tag" else STAT_FILL
        return f"S{stream.group(1)} {stream.group(2)}", fill
    dedupe = re.match(r"u_dedupe\.g_way\[(\d+)\]\.u_ram\.", name)
    if dedupe:
        return f"D{dedupe.group(1)}", DEDUPE_FILL
    sys.exit(f"layout_picture: no label for macro {name}")


def region_on(layout, cell, layer_datatype):
    index = layout.find_layer(*layer_datatype)
    if index is None:
        sys.exit("layout_picture: no shapes on layer %d/%d" % layer_datatype)
    region = db.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


def add_text(shapes, string, centre, height, pixel, vertical=False):
    # Strike each label over a 2 x 2 pixel square, because KLayout draws text one pixel wide.
    rotation = db.Trans.R90 if vertical else db.Trans.R0
    for dx, dy in ((0, 0), (pixel, 0), (0, pixel), (pixel, pixel)):
        text = db.Text(string, db.Trans(rotation, centre + db.Vector(dx, dy)))
        text.size = height
        text.halign = db.Text.HAlignCenter
        text.valign = db.Text.VAlignCenter
        shapes.insert(text)


def add_layer(view, layer, colour, pattern=0, width=0):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: layout_picture.py GDS MACRO_LEF PNG")
    gds, lef, png = sys.argv[1:]
    macro_width, macro_height = macro_size(lef)

    print(f"layout_picture: reading {gds}")
    view = lay.LayoutView()
    view.set_config("drawing-workers", "2")
    view.load_layout(gds, True)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    um = 1.0 / layout.dbu

    # Outline, notch and cell area
    die = region_on(layout, top, DIE_AREA)
    notch = db.Region(die.bbox()) - die
    if notch.is_empty():
        sys.exit("layout_picture: the die has no notch")
    cell_area = region_on(layout, top, CELL_BOUNDARY)

    # Macros by instance name
    macros = []
    for instance in top.each_inst():
        if instance.cell.name != MACRO_CELL:
            continue
        name = instance.property(INSTANCE_NAME_PROPERTY)
        if not name:
            sys.exit(f"layout_picture: a {MACRO_CELL} instance has no name")
        outline = db.Box(0, 0, round(macro_width * um), round(macro_height * um))
        label, fill = macro_label(name)
        macros.append((label, fill, outline.transformed(instance.trans)))
    if not macros:
        sys.exit(f"layout_picture: no {MACRO_CELL} instance in {gds}")
    print(f"layout_picture: {len(macros)} macros, notch {notch.bbox()}")

    # Spare groups by instance name
    spare_groups = {}
    for instance in top.each_inst():
        name = instance.property(INSTANCE_NAME_PROPERTY)
        match = SPARE_NAME.match(name or "")
        if match:
            box = instance.bbox()
            spare_groups[match.group(1)] = spare_groups.get(match.group(1), db.Box()) + box
    print(f"layout_picture: {len(spare_groups)} spare groups")

    # Keep the signal routing only
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in SIGNAL_LAYERS or info.datatype != 0:
            layout.clear_layer(index)

    # Frame the picture
    frame = die.bbox().enlarged(round(MARGIN_UM * um), round(MARGIN_UM * um))
    image_height = round(IMAGE_WIDTH * frame.height() / frame.width())
    pixel = round(frame.width() / IMAGE_WIDTH)

    # Draw the overlays
    def shapes(layer):
        return top.shapes(layout.layer(layer, 0))

    shapes(DIE_FILL).insert(die)
    shapes(CELL_AREA).insert(cell_area)
    shapes(NOTCH).insert(notch)
    shapes(DIE_FRAME).insert(die)
    for label, fill, box in macros:
        shapes(fill).insert(box)
        shapes(MACRO_FRAME).insert(box)
        add_text(shapes(LABELS), label, box.center(), round(LABEL_UM * um), pixel, vertical=True)
    add_text(shapes(LABELS), "notch", notch.bbox().center(), round(NOTCH_LABEL_UM * um), pixel)
    half = round(SPARE_MARK_UM * um / 2)
    for box in spare_groups.values():
        centre = box.center()
        shapes(SPARES).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # Set colours, bottom layer first
    # Routing is drawn in a 50% stipple of a pale grey, so the shading below shows through it.
    view.clear_layers()
    add_layer(view, DIE_FILL, 0xf6f6f6)
    add_layer(view, CELL_AREA, 0xf2ecdf)
    for layer in SIGNAL_LAYERS:
        add_layer(view, layer, 0xcad2dc, pattern=2)
    add_layer(view, NOTCH, 0xc8c8c8, pattern=5)
    add_layer(view, TAG_FILL, 0xd3e2f1)
    add_layer(view, STAT_FILL, 0xd9ecd2)
    add_layer(view, DEDUPE_FILL, 0xf7e0c6)
    add_layer(view, MACRO_FRAME, 0x2b3a4a, pattern=1, width=2)
    add_layer(view, DIE_FRAME, 0x222222, pattern=1, width=2)
    add_layer(view, SPARES, 0xc0392b)
    add_layer(view, LABELS, 0x111111)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-visible", "true")

    # Scale text to its size in a stroke font
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.max_hier()

    # Render
    target = db.DBox(frame.left, frame.bottom, frame.right, frame.top) * layout.dbu
    print(f"layout_picture: writing {png} ({IMAGE_WIDTH} x {image_height})")
    view.save_image_with_options(png, IMAGE_WIDTH, image_height, 0, 1, 0, target, False)


if __name__ == "__main__":
    main()
