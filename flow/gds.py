"""Streams a routed DEF to GDS with KLayout and merges the cell layouts.

The DEF is read with the platform's technology file (.lyt) for its layer
map. Every cell that a GDS library holds takes that layout in place of its
LEF view. A cell that no library holds keeps its LEF pins, which is allowed
only for the names given with --allow-empty.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="")
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    found = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        names = {cell.name for cell in library.each_cell()} & used
        for name in names - found:
            layout.cell(name).clear()
        found |= names

    for path in arguments.gds:
        layout.read(path)

    # library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    macros = set()
    for path in arguments.lef:
        macros |= set(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.MULTILINE))
    missing = sorted((used & macros) - found)
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    refused = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    for name in missing:
        print(f"gds: no layout for {name}, its LEF pins stand in")
    if refused:
        sys.exit("gds: cells without layout: " + " ".join(refused))

    layout.write(arguments.output)
    print(f"gds: {arguments.output}, top {top.name}, {len(found)} library cells merged")


if __name__ == "__main__":
    main()
