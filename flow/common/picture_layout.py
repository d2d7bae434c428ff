#!/usr/bin/env python3
"""Picture of a layout from its DEF: cells and macros over faint signal wires."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Fill of the hardened blocks, and of the other macros one colour a master,
# from the largest down
BLOCK_COLOUR = 0xc6d8ee
MACRO_COLOURS = [0x7fb07f, 0xb48ed6, 0xe0b860, 0x70b8c0]

# Size of the viewer's default font, in pixels
CHARACTER_WIDTH = 8
LINE_HEIGHT = 16


def lef_classes(paths):
    classes = {}
    macro = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and macro not in classes:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return classes


def paths(variable):
    # The reader takes a relative LEF path from the DEF's folder
    return [os.path.abspath(path) for path in os.environ.get(variable, "").split()]


def main():
    cell_lefs = paths("CELL_LEFS")
    macro_lefs = paths("MACRO_LEFS")
    block_lefs = paths("PICTURE_BLOCK_LEFS")
    width = int(os.environ.get("PICTURE_WIDTH", "1600"))

    # Cell outlines and signal wires only
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = paths("TECH_LEF") + cell_lefs + macro_lefs + block_lefs
    config.read_lef_with_def = False
    # The kit's macros name a FOREIGN cell, and the reader would otherwise
    # leave them empty, waiting for a layout
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = "name"
    for shapes in ("special_routing", "via_geometry", "pins", "lef_pins", "obstructions", "blockages",
                   "placement_blockages", "labels", "lef_labels", "fills", "regions"):
        setattr(config, f"produce_{shapes}", False)
    options.lefdef_config = config
    options.warn_level = 0

    layout = db.Layout()
    layout.read(os.environ["PICTURE_DEF"], options)
    top = layout.top_cell()
    outline = layout.find_layer("OUTLINE")
    if outline is None:
        print("error: the reader gave no cell outlines")
        return 1
    die = top.bbox(outline)
    print(f"read {os.environ['PICTURE_DEF']}: {top.name}, {die.width() * layout.dbu:.3f} x {die.height() * layout.dbu:.3f} um")

    # Instances by the LEF class of their master
    classes = lef_classes(cell_lefs + macro_lefs + block_lefs)
    rows = db.Region()
    logic = db.Region()
    macros = {}
    unknown = set()
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith("VIA_"):
            continue
        kind = classes.get(master)
        if kind is None or instance.cell.is_ghost_cell():
            unknown.add(master)
        elif kind.startswith("BLOCK"):
            macros.setdefault(master, []).append((instance.property("name"), instance.bbox(outline)))
        elif kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
            rows.insert(instance.bbox(outline))
        else:
            logic.insert(instance.bbox(outline))
    if unknown:
        print(f"error: no LEF macro for {' '.join(sorted(unknown))}")
        return 1
    hardened = set(lef_classes(block_lefs))
    masters = sorted(macros, key=lambda master: -macros[master][0][1].area())
    others = [master for master in masters if master not in hardened]
    if len(others) > len(MACRO_COLOURS):
        print(f"error: {len(others)} macro masters, colours for {len(MACRO_COLOURS)}")
        return 1
    colours = dict(zip(others, MACRO_COLOURS))
    rows.merge()
    logic.merge()
    print(f"standard cells cover {logic.area() * layout.dbu ** 2:.0f} um2; "
          + ", ".join(f"{len(places)} {master}" for master, places in sorted(macros.items())))

    margin = die.width() // 100
    area = die.enlarged(margin, margin)
    pixel = area.width() / width

    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    styles = []

    def layer(fill, frame, pattern, legend=None, line=1):
        index = picture.layer(db.LayerInfo(len(styles) + 1, 0))
        styles.append((index, fill, frame, pattern, legend, line))
        return canvas.shapes(index)

    # Stacked from the bottom up
    layer(0xe6e6e6, 0xe6e6e6, 0, "fill and tap cells").insert(rows)

    labels = []

    def label(string, point, align):
        text = db.Text(string, db.Trans(point))
        text.halign = align
        text.valign = db.Text.VAlignCenter
        labels.append(text)

    for master in masters:
        colour = colours.get(master, BLOCK_COLOUR)
        shapes = layer(colour, colour, 0, master)
        for name, box in macros[master]:
            shapes.insert(box)
            if len(name) * CHARACTER_WIDTH < box.width() / pixel and LINE_HEIGHT < box.height() / pixel:
                label(name, box.center(), db.Text.HAlignCenter)

    # M7 has a colour of its own, because it is the only layer of the top
    # over the slices
    metals = {}
    for info in layout.layer_infos():
        match = re.fullmatch(r"M(\d+)", info.name or "")
        if match and not top.shapes(layout.layer(info)).is_empty():
            metals[int(match.group(1))] = layout.layer(info)
    lower = [metal for metal in sorted(metals) if metal < 7]
    upper = [metal for metal in sorted(metals) if metal >= 7]
    for group, colour in ((lower, 0xc8c8c8), (upper, 0xb2c6e4)):
        if group:
            name = f"M{group[0]}" if len(group) == 1 else f"M{group[0]} to M{group[-1]}"
            shapes = layer(colour, colour, 0, name)
            for metal in group:
                shapes.insert(top.shapes(metals[metal]))

    # Outlines over the wires
    shapes = layer(0x000000, 0x2f4f7f, 1, line=2)
    for places in macros.values():
        for _, box in places:
            shapes.insert(box)
    layer(0xd2691e, 0xd2691e, 0, "standard cells").insert(logic)
    layer(0x000000, 0x404040, 1).insert(die)

    # Legend under the die, laid out in pixels of the font
    def pixels(count):
        return round(count * pixel)

    legend = [style for style in styles if style[4]]
    legend.sort(key=lambda style: style[4] != "standard cells")
    x = area.left + margin
    y = area.bottom - pixels(LINE_HEIGHT)
    for index, _, _, _, text, _ in legend:
        entry = pixels(0.75 * LINE_HEIGHT + len(text) * CHARACTER_WIDTH)
        if x + entry > area.right and x > area.left + margin:
            x = area.left + margin
            y -= pixels(LINE_HEIGHT)
        key = db.Box(x, y, x + pixels(LINE_HEIGHT / 2), y + pixels(LINE_HEIGHT / 2))
        canvas.shapes(index).insert(key)
        label(text, db.Point(x + pixels(0.75 * LINE_HEIGHT), key.center().y), db.Text.HAlignLeft)
        x += entry + pixels(LINE_HEIGHT)
    area = db.Box(area.left, y - pixels(LINE_HEIGHT / 2), area.right, area.top)

    shapes = layer(0x000000, 0x000000, 1)
    for text in labels:
        shapes.insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for index, fill, frame, pattern, _, line in styles:
        properties = lay.LayerProperties()
        properties.source = f"{picture.get_info(index).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = line
        view.insert_layer(view.end_layers(), properties)

    height = round(width * area.height() / area.width())
    view.save_image_with_options(os.environ["PICTURE_FILE"], width, height, 1, 3, 0, area.to_dtype(layout.dbu), False)
    print(f"wrote {os.environ['PICTURE_FILE']}: {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
