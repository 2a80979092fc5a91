# ============================================================================
# two_tops.py : partition GDS with a stray second top cell
# ============================================================================
# Run in KLayout's batch mode with -rd out. The partition's cell holds one
# box and no cell of its netlist's masters.

import pya

layout = pya.Layout()
layout.dbu = 0.001
layer = layout.layer(8, 0)
for name in ("walk_pipe", "walk_pipe_old"):
    layout.create_cell(name).shapes(layer).insert(pya.DBox(0, 0, 815.52, 294.84))
layout.write(out)
