#!/usr/bin/env python3
"""Rectangles of one layer in the regular wiring of a DEF, for the supply ECO's
spine jumpers (flow/spine_jumpers.tcl): every wire segment on the layer, as wide
as the widest wire the layer takes in the design (the half width given), and
every via that lands on or leaves the layer, as a square of that width."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--half", type=int, required=True, help="half width in database units")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    layer = arguments.layer
    number = int(layer[1:])
    via_names = re.compile(rf"(VIA{number - 1}{number}|VIA{number}{number + 1}|via{number - 1}_{number}|via{number}_{number + 1}|"
                           rf"M{number - 1}M{number}|M{number}M{number + 1})", re.I)
    with open(arguments.def_path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"def_layer_shapes: no NETS section in {arguments.def_path}")
    half = arguments.half
    rectangles = []
    statement = re.compile(r"(?:ROUTED|NEW)\s+(\S+)((?:\s+\d+)?(?:\s+\+\s+\S+\s+\S+)*)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*(?:\S+\s*)?)+)")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d*]+)?\s*\)\s*([A-Za-z_]\S*)?")
    for match in statement.finditer(section.group(1)):
        on_layer = match.group(1) == layer
        x = y = None
        for px, py, via in point.findall(match.group(3)):
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if on_layer and x is not None:
                rectangles.append((min(x, nx) - half, min(y, ny) - half, max(x, nx) + half, max(y, ny) + half))
            x, y = nx, ny
            if via and via not in ("RECT", "MASK", "VIRTUAL") and via_names.search(via):
                rectangles.append((x - half, y - half, x + half, y + half))
    with open(arguments.output, "w") as output:
        for rectangle in rectangles:
            output.write(" ".join(map(str, rectangle)) + "\n")
    print(f"def_layer_shapes: {len(rectangles)} {layer} shapes")


if __name__ == "__main__":
    main()
