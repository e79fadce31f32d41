"""Picture of a placed block from its DEF, about 800 pixels wide.

OpenROAD's save_image writes nothing on this machine, so KLayout draws a flat
copy: every cell and SRAM as its box, the M5 and M6 supply wires, and pins.
"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# layer in the picture: (colour, dither pattern; 0 solid, 1 hollow)
STYLES = {
    "cells": (0xb8b8b8, 0),
    "macros": (0x7090c0, 0),
    "M5": (0xd04040, 0),
    "M6": (0x30a030, 0),
    "pins": (0x202020, 0),
}
WIRES = {"M5": "M5", "M6": "M6", "M6.PIN": "M6", "M3.PIN": "pins", "M5.PIN": "pins"}


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    placed = []
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        cell, x, y, orient = match.groups()
        placed.append((cell, int(x) / units, int(y) / units, orient))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lefs]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    picture = db.Layout()
    picture.dbu = layout.dbu
    tile = picture.create_cell(top.name)
    layers = {name: picture.layer(index + 1, 0, name) for index, name in enumerate(STYLES)}

    sizes = macro_sizes(arguments.lefs)
    for cell, x, y, orient in components(arguments.def_file):
        width, height = sizes[cell]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        kind = "macros" if cell.startswith(("fakeram", "fge_tile")) else "cells"
        tile.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name in WIRES:
            tile.shapes(layers[WIRES[name]]).insert(top.shapes(index))

    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        name = properties.source_name
        if name in STYLES:
            colour, dither = STYLES[name]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = dither
        view.set_layer_properties(iterator, properties)
        iterator.next()

    view.zoom_fit()
    box = tile.dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.save_image(arguments.output, arguments.width, height)
    if not os.path.exists(arguments.output):
        sys.exit("image: nothing written")
    print(f"image: {arguments.output} {arguments.width} x {height}")


if __name__ == "__main__":
    main()
