#!/usr/bin/env python3
# ============================================================================
# mark_spares.py : ring the used spare groups on a layout picture
# ============================================================================
"""Usage: python3 scripts/mark_spares.py SPARES.txt DEF PICTURE OUTPUT"""

import re
import subprocess
import sys


def die_size(def_file):
    unit = None
    with open(def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and unit:
                x0, y0, x1, y1 = (int(value) / unit for value in match.groups())
                return x1 - x0, y1 - y0
    sys.exit("mark_spares: no DIEAREA in %s" % def_file)


def used_cells(spares_file):
    cells = []
    with open(spares_file) as source:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "used":
                cells.append((fields[1], float(fields[3]), float(fields[4])))
    if not cells:
        sys.exit("mark_spares: no used spare cell in %s" % spares_file)
    return cells


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    spares_file, def_file, picture, output = sys.argv[1:]
    width, height = die_size(def_file)
    size = subprocess.run(["identify", "-format", "%w %h", picture], check=True,
                          capture_output=True, text=True).stdout.split()
    pixels_x, pixels_y = int(size[0]), int(size[1])

    # One ring around each used group, from its cells' mean place
    groups = {}
    for name, x, y in used_cells(spares_file):
        groups.setdefault(name.rsplit("_", 2)[0], []).append((x, y))
    draw = []
    for group, points in sorted(groups.items()):
        x = sum(px for px, _ in points) / len(points) / width * pixels_x
        y = (1.0 - sum(py for _, py in points) / len(points) / height) * pixels_y
        draw += ["-draw", "circle %.0f,%.0f %.0f,%.0f" % (x, y, x + 12, y)]
        print("mark_spares: %s at pixel %.0f, %.0f" % (group, x, y))
    # A white ring on a black one stands out over wires of every colour
    subprocess.run(["convert", picture, "-fill", "none", "-stroke", "black", "-strokewidth", "7"] + draw
                   + ["-stroke", "white", "-strokewidth", "3"] + draw + [output], check=True)


if __name__ == "__main__":
    main()
