# ============================================================================
# two_lines.py : two parallel TopMetal2 lines
# ============================================================================
# Run in KLayout's batch mode with -rd out, space, width and length (um).

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("two_lines")
topmetal2 = layout.layer(134, 0)
gap = float(space)
line_width = float(width)
run = float(length)
top.shapes(topmetal2).insert(pya.DBox(0, 0, run, line_width))
top.shapes(topmetal2).insert(pya.DBox(0, line_width + gap, run, 2 * line_width + gap))
layout.write(out)
