# ============================================================================
# handoff_gds.py : hand-off GDS against its abstract and netlist
# ============================================================================
# Run in KLayout's batch mode, with -rd for each of: gds, top (the level's
# name), lef (its abstract) and netlist.

import re
import sys

import pya

problems = []

# ----------------------------------------------------------------------------
# Layout and its top cell
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    problems.append(f"top cells {' '.join(tops) or 'none'}, where {top} alone was expected")

# ----------------------------------------------------------------------------
# A cell with shapes for each master of the netlist
# ----------------------------------------------------------------------------
# Instances are written as one line each: master, name, then the connections
instance_line = re.compile(r"^ ([A-Za-z_][A-Za-z0-9_$]*) (\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\(")
masters = set()
with open(netlist) as source:
    for line in source:
        match = instance_line.match(line)
        if match:
            masters.add(match.group(1))
if not masters:
    problems.append(f"no instance read from {netlist}")
for name in sorted(masters):
    cell = layout.cell(name)
    if cell is None:
        problems.append(f"master {name} has no cell in the GDS")
    elif cell.is_ghost_cell() or cell.is_empty():
        problems.append(f"cell {name} is empty")

# ----------------------------------------------------------------------------
# Outline against the abstract
# ----------------------------------------------------------------------------
# The layout may lie inside the abstract's box, never beyond it
with open(lef) as source:
    text = source.read()
macro = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$(.*?)^END\s+" + re.escape(top), text, re.M | re.S)
size = macro and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
origin = macro and re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", macro.group(1), re.M)
if not size:
    problems.append(f"no MACRO {top} with a SIZE in {lef}")
    outline = None
else:
    x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    outline = pya.DBox(x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2)))

box = layout.cell(top).dbbox() if layout.cell(top) else pya.DBox()
inside = outline is not None and not box.empty() and outline.enlarged(layout.dbu, layout.dbu)
if inside and not (inside.contains(box.p1) and inside.contains(box.p2)):
    problems.append(f"layout {box} reaches beyond the abstract's {outline}")

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
for problem in problems:
    print(f"HANDOFF problem {problem}")
print(f"HANDOFF result top {' '.join(tops)} cells {layout.cells()} masters {len(masters)} "
      f"layout {box} abstract {outline} problems {len(problems)}")
sys.exit(1 if problems else 0)
