# ============================================================================
# move_one_cell.py : GDS copy with one cell instance moved
# ============================================================================
# Run with python3 (KLayout's module):
#   python3 scripts/move_one_cell.py INPUT.gds OUTPUT.gds [--cell NAME] [--step UM]

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a GDS copy with one cell instance moved along x.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", default="sg13g2_inv_1")
    parser.add_argument("--step", type=float, default=0.48, help="um, one placement site by default")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit("move: no cell %s in %s" % (args.cell, args.source))

    # First placement of the cell in the top, in the file's order
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            before = instance.dcplx_trans
            instance.transform(db.DTrans(args.step, 0.0))
            break
    else:
        sys.exit("move: %s is not placed in %s" % (args.cell, top.name))

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.target, options)
    print("move: %s at %s moved by %g um to %s, written to %s"
          % (args.cell, before.disp, args.step, instance.dcplx_trans.disp, args.target))


if __name__ == "__main__":
    main()
