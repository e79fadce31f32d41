"""Streams a routed DEF to GDS with KLayout and merges the cells' layouts.

The layer map and reader settings are the platform's KLayout technology.
Every instance stays a cell of its own, each filled from the GDS files given
(standard cells, hardened blocks). A cell left empty stops the stream, unless
its name matches --allow-empty.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="")
    arguments = parser.parse_args()

    for path in arguments.lef + arguments.gds + [arguments.def_file, arguments.tech]:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: {path} does not exist")

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {arguments.top} in {arguments.def_file}")

    # Cells drawn from their LEF abstracts are emptied and marked as ghosts,
    # so the first GDS that holds one fills it. A cell that is already filled
    # (a via, or a standard cell met again inside a block's GDS) keeps its
    # first layout rather than getting every shape twice.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            cell.ghost_cell = True
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in arguments.gds:
        layout.read(path, merge)
        print(f"stream_gds: merged {path}")

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(arguments.top).copy_tree(top)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    errors = 0
    for cell in output.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"stream_gds: {cell.name} has no layout and stays empty")
            else:
                print(f"stream_gds: {cell.name} has no layout in any GDS file")
                errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} cells without layout")

    output.write(arguments.output)
    print(f"stream_gds: wrote {arguments.output}, {output.cells()} cells")


if __name__ == "__main__":
    main()
