"""Checks that no wire or via of a routed tile DEF lies on a reserved M6 track.

The top owns every third M6 track over the tile (tile_grid.tcl). A
horizontal M6 wire whose centre line is within a track width of a reserved
track, an M6 wire that crosses one, and a via with an M6 landing on one all
count as misses. Supply wires are checked as well as signal wires.
"""

import argparse
import re
import sys


def tile_grid(path):
    values = {}
    for line in open(path):
        match = re.match(r"set tile_grid\((\w+)\)\s+(\S+)", line)
        if match:
            values[match.group(1)] = match.group(2)
    return float(values["m6_offset"]), float(values["m6_pitch"]), int(values["reserved_every"])


def statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.MULTILINE)
    if not start:
        return []
    end = text.index(f"END {section}", start.end())
    return text[start.end():end].split(";")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--grid", default="flow/tile_grid.tcl")
    arguments = parser.parse_args()

    offset, pitch, every = tile_grid(arguments.grid)
    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    reserved_pitch = round(pitch * every * units)
    first = round(offset * units)
    band = round(pitch * units / 2)

    def reserved_near(y_low, y_high):
        index = max(0, -(-(y_low - band - first) // reserved_pitch))
        track = first + index * reserved_pitch
        return track if track < y_high + band and track <= die[3] else None

    m6_vias = set(re.findall(r"^\s*-\s+(\S+)[^;]*?\+\s*(?:RECT\s+M6\b|LAYERS\s+(?:M5 V5 M6|M6 V6 M7)\b)", text,
                             re.MULTILINE | re.DOTALL))
    m6_vias |= {name for name in re.findall(r"\b(VIA56\S*|VIA67\S*|M5_M6\S*|M6_M7\S*)", text)}

    checked = 0
    misses = []
    for section in ("NETS", "SPECIALNETS"):
        for statement in statements(text, section):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
                tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = []
                via = None
                previous = None
                position = 1
                patches = []
                while position < len(tokens):
                    if tokens[position] == "RECT" and previous:
                        low, high = int(tokens[position + 3]), int(tokens[position + 5])
                        patches.append((previous[0], previous[1] + low, previous[1] + high))
                        position += 7
                        continue
                    if tokens[position] == "(":
                        x, y = tokens[position + 1], tokens[position + 2]
                        x = int(x) if x != "*" else previous[0]
                        y = int(y) if y != "*" else previous[1]
                        previous = (x, y)
                        points.append(previous)
                        position += 4 if tokens[position + 3] == ")" else 5
                        continue
                    if tokens[position] in m6_vias:
                        via = tokens[position]
                    position += 1
                if layer == "M6" and len(points) >= 2:
                    checked += 1
                    (x1, y1), (x2, y2) = points[0], points[-1]
                    track = reserved_near(min(y1, y2), max(y1, y2)) if y1 != y2 else reserved_near(y1, y1)
                    if track is not None and (y1 != y2 or abs(y1 - track) < band):
                        misses.append(f"{section} {net}: M6 wire ({x1} {y1}) ({x2} {y2}) on reserved track y={track / units:.3f}")
                for x, y_low, y_high in patches if layer == "M6" else []:
                    checked += 1
                    track = reserved_near(y_low, y_high)
                    if track is not None and y_low < track + band and track - band < y_high:
                        misses.append(f"{section} {net}: M6 patch at x={x} y={y_low}..{y_high} on reserved track y={track / units:.3f}")
                if via and points:
                    checked += 1
                    x, y = points[-1]
                    track = reserved_near(y, y)
                    if track is not None and abs(y - track) < band:
                        misses.append(f"{section} {net}: via {via} at ({x} {y}) on reserved track y={track / units:.3f}")

    for miss in misses[:50]:
        print("M6 RESERVATION MISS: " + miss)
    print(f"m6 reservation: {checked} M6 wires and vias checked, {len(misses)} on reserved tracks")
    if checked == 0:
        sys.exit("m6 reservation: no M6 wire or via found, nothing was checked")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
