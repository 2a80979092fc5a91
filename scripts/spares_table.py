#!/usr/bin/env python3
# ============================================================================
# spares_table.py : spare group table of the integration notes
# ============================================================================
"""Print the integration notes' table of spare groups from the flow's lists.

Usage: python3 scripts/spares_table.py TOP_SPARES PIPE_SPARES TOP_PLACE_LOG
"""

import re
import sys


def groups(path):
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, x, y, cells = line.split()
        rows.append((name, float(x), float(y), int(cells)))
    return rows


def regions(path):
    found = {}
    for line in open(path):
        match = re.match(r"spares: (\S+) in (\S+) at", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    top, pipe, log = sys.argv[1:]
    region_of = regions(log)
    lines = []
    for name, x, y, cells in groups(pipe):
        lines.append((name, "walk_pipe", x, y, cells))
    for name, x, y, cells in groups(top):
        if "/" in name:
            instance, group = name.split("/")
            lines.append((group, "walk_pipe in ``%s``" % instance, x, y, cells))
            continue
        if name not in region_of:
            sys.exit("spares_table: %s has no region in %s" % (name, log))
        region = {"free": "no region", "north_west": "north-west"}.get(region_of[name], region_of[name])
        lines.append((name, "rcc_top, %s" % region.replace("_", " "), x, y, cells))
    widths = (14, 33, 18, 7)
    rule = "+" + "+".join("-" * width for width in widths) + "+"
    head = "+" + "+".join("=" * width for width in widths) + "+"

    def row(cells):
        return "|" + "|".join(" %-*s" % (width - 1, cell) for width, cell in zip(widths, cells)) + "|"

    print(rule)
    print(row(("Group", "Level and region", "Centre x, y (µm)", "Cells")))
    print(head)
    for name, level, x, y, cells in lines:
        print(row(("``%s``" % name, level, "{:,.1f}, {:,.1f}".format(x, y), str(cells))))
        print(rule)


if __name__ == "__main__":
    main()
