# ============================================================================
# gds.py : seal ring and density fill into the chip's GDS
# ============================================================================
# Run with python3 (KLayout's module):
#   python3 flow/top/gds.py INPUT.gds SEAL.gds OUTPUT.gds [workers]

import multiprocessing
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
ACTIV = (1, 0)
GATPOLY = (5, 0)
TRANS = (26, 0)
EDGESEAL = (39, 0)
NO_METAL_FILL = (160, 0)
FILL = 22
NOFILL = 23
SLIT = 24
PIN = 2

METALS = [8, 10, 30, 50, 67]

# ----------------------------------------------------------------------------
# Fill shapes, in um
# ----------------------------------------------------------------------------
# Squares on a regular grid, as the kit's own fill draws them. Each metal
# takes a large square where it fits, at the kit's spacing, and a small one
# in what is left. The small squares stand closer (the kit allows 0.42 um),
# so that they reach into the gaps between the cells' own Metal1. Metal2's
# large squares stand closer as well: the router keeps most of Metal2 free,
# and inside the bank ring Metal2 came to 24.4% of an 800 um window against
# the kit's 25%. Metal5's squares stand as close, since the same window held
# 24.99% of Metal5 (run m6).
METAL_FILL = {
    8:  {"large": 3.5, "small": 1.0, "space": 1.5, "small_space": 0.42},
    10: {"large": 3.5, "small": 1.0, "space": 0.8, "small_space": 0.42, "passes": 4},
    30: {"large": 4.0, "small": 1.0, "space": 2.0, "small_space": 0.42},
    50: {"large": 4.0, "small": 1.0, "space": 2.0, "small_space": 0.42},
    67: {"large": 4.0, "small": 1.0, "space": 0.8, "small_space": 0.42},
}
# Small squares go down in up to four passes on grids offset by half a pitch,
# so that they also take the narrow strips between routed wires. Metal2 needs
# them: in the window over the bank ring's north-west corner the single grid
# left Metal2 at 24.3% (run m6).
SMALL_OFFSETS = [(0.0, 0.0), (0.5, 0.0), (0.0, 0.5), (0.5, 0.5)]
METAL_SPACE = 0.42          # MFil.c, fill to drawn metal
METAL_TRANS_SPACE = 1.0     # MFil.d

# Activ and GatPoly fill share the free area outside every cell in bands:
# a row of Activ squares, then a row of GatPoly strips, each 1.2 um from the
# other (AFil.c and GFil.d ask for 1.1). The cells alone give 31.3% Activ and
# 11.2% GatPoly against the kit's global minimums of 35% and 15% (run t2), so
# the fill must bring both up. With rows of equal height the chip came to
# 35.45% Activ and 14.98% GatPoly (run m5); the GatPoly rows are now taller,
# and the Activ squares stand 0.5 um apart: run m6's layout came to 35.18%
# Activ with 0.6 um and 35.24% with 0.5 um (run f1).
ACTIV_SIZE = 4.0
ACTIV_PITCH = 4.5
POLY_LENGTH = 5.0
POLY_WIDTH = 4.4
POLY_PITCH = 5.8
BAND_GAP = 1.2
BAND_PITCH = ACTIV_SIZE + BAND_GAP + POLY_WIDTH + BAND_GAP
CELL_MARGIN = 1.1           # AFil.c, GFil.d to the cells' own layers
SRAM_MACROS = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")
KIT_PREFIXES = ("sg13g2_", "RM_IHPSG13_", "bondpad")
SEAL_MARGIN = 2.0
TILE = 200.0

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def um(layout, value):
    return int(round(value / layout.dbu))


def layer_region(layout, cell, key, box):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region()
    region = db.Region(cell.begin_shapes_rec_overlapping(index, box))
    return region & db.Region(box)


def grid_boxes(layout, tile, size, pitch_x, pitch_y, offset_y=0.0, offset_x=0.0):
    """Squares of a grid at the origin whose lower left lies in the box."""
    boxes = db.Region()
    px, py, oy = um(layout, pitch_x), um(layout, pitch_y), um(layout, offset_y)
    ox = um(layout, offset_x)
    sx, sy = um(layout, size[0]), um(layout, size[1])
    x0 = -(-(tile.left - ox) // px) * px + ox
    y0 = -(-(tile.bottom - oy) // py) * py + oy
    y = y0
    while y < tile.top:
        x = x0
        while x < tile.right:
            boxes.insert(db.Box(x, y, x + sx, y + sy))
            x += px
        y += py
    return boxes


def starting_in(region, tile):
    """Squares whose lower left lies in the tile, so that each is drawn once."""
    kept = []
    for polygon in region.each():
        box = polygon.bbox()
        if tile.left <= box.left < tile.right and tile.bottom <= box.bottom < tile.top:
            kept.append((box.left, box.bottom, box.right, box.top))
    return kept


# ----------------------------------------------------------------------------
# One tile
# ----------------------------------------------------------------------------
# Each worker reads the layout once
WORKER = {}


def load_worker(path):
    layout = db.Layout()
    layout.read(path)
    WORKER["layout"] = layout


def to_text(region):
    return [polygon.to_s() for polygon in region.each()]


def from_text(texts):
    region = db.Region()
    for text in texts:
        region.insert(db.Polygon.from_s(text))
    return region


def fill_tile(job):
    window, texts = job
    layout = WORKER["layout"]
    top = layout.top_cell()
    keepouts = [from_text(text) for text in texts]
    tile = db.Box(*window)
    reach = um(layout, 10.0)
    around = tile.enlarged(reach, reach)
    allowed = keepouts[0] & db.Region(around)
    shapes = {}

    # Metals, outside the SRAMs. Large squares of the neighbouring tiles that
    # reach into this one are found too, so that no small square comes near them.
    metal_allowed = allowed - keepouts[1]
    trans = layer_region(layout, top, TRANS, around)
    no_metal = layer_region(layout, top, NO_METAL_FILL, around)
    for metal in METALS:
        rule = METAL_FILL[metal]
        drawn = layer_region(layout, top, (metal, 0), around) + layer_region(layout, top, (metal, PIN), around)
        blocked = drawn.sized(um(layout, METAL_SPACE)) + trans.sized(um(layout, METAL_TRANS_SPACE)) + no_metal
        blocked += layer_region(layout, top, (metal, NOFILL), around)
        blocked += layer_region(layout, top, (metal, SLIT), around)
        free = metal_allowed - blocked
        large = rule["large"]
        pitch = large + rule["space"]
        placed = grid_boxes(layout, around, (large, large), pitch, pitch).inside(free)
        left = free - placed.sized(um(layout, rule["small_space"]))
        pitch = rule["small"] + rule["small_space"]
        small = db.Region()
        for offset_x, offset_y in SMALL_OFFSETS[:rule.get("passes", 1)]:
            grid = grid_boxes(layout, around, (rule["small"], rule["small"]), pitch, pitch,
                              offset_y * pitch, offset_x * pitch)
            found = grid.inside(left)
            small += found
            left -= found.sized(um(layout, rule["small_space"]))
        shapes[(metal, FILL)] = starting_in(placed, tile) + starting_in(small, tile)

    # Activ and GatPoly, outside every cell
    cells = keepouts[2] & db.Region(around)
    front = allowed - cells.sized(um(layout, CELL_MARGIN))
    activ = grid_boxes(layout, tile, (ACTIV_SIZE, ACTIV_SIZE), ACTIV_PITCH, BAND_PITCH).inside(front)
    poly_offset = ACTIV_SIZE + BAND_GAP
    poly = grid_boxes(layout, tile, (POLY_LENGTH, POLY_WIDTH), POLY_PITCH, BAND_PITCH, poly_offset).inside(front)
    shapes[(ACTIV[0], FILL)] = starting_in(activ, tile)
    shapes[(GATPOLY[0], FILL)] = starting_in(poly, tile)
    return shapes


# ----------------------------------------------------------------------------
# Whole die
# ----------------------------------------------------------------------------
def main():
    source, seal_path, target = sys.argv[1:4]
    workers = int(sys.argv[4]) if len(sys.argv) > 4 else 4

    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("fill: %d top cells in %s" % (len(tops), source))
    top = tops[0]

    # Seal ring, drawn flat into the design's own top cell
    seal = db.Layout()
    seal.read(seal_path)
    seal_top = seal.top_cell()
    for index in seal.layer_indexes():
        info = seal.get_info(index)
        region = db.Region(seal_top.begin_shapes_rec(index))
        top.shapes(layout.layer(info.layer, info.datatype)).insert(region)

    # Fill stays inside the seal ring
    ring = db.Region(seal_top.begin_shapes_rec(seal.layer(*EDGESEAL)))
    ring.merge()
    inside = ring.holes().sized(-um(layout, SEAL_MARGIN))
    if inside.is_empty():
        sys.exit("fill: no inner edge found on the seal ring")

    # Keep-outs: every cell outline for the front end, the SRAMs also for the
    # metals, since their layout is the kit's and is judged as a black box
    cells = db.Region()
    blocks = db.Region()
    partitions = {}
    for instance in top.each_inst():
        cells.insert(instance.bbox())
        cell = layout.cell(instance.cell_index)
        if cell.name in SRAM_MACROS:
            blocks.insert(instance.bbox())
        elif cell.child_instances() > 0 and not cell.name.startswith(KIT_PREFIXES):
            partitions.setdefault(cell.cell_index(), []).append(instance.cplx_trans)

    # The partition's own SRAM
    for index, placements in partitions.items():
        for child in layout.cell(index).each_inst():
            if layout.cell(child.cell_index).name in SRAM_MACROS:
                for trans in placements:
                    blocks.insert(child.bbox().transformed(trans))
    cells.merge()
    blocks.merge()
    keepouts = [inside, blocks, cells]

    die = top.bbox()
    step = um(layout, TILE)
    jobs = []
    y = die.bottom
    while y < die.top:
        x = die.left
        while x < die.right:
            window = (x, y, min(x + step, die.right), min(y + step, die.top))
            around = db.Box(*window).enlarged(um(layout, 10.0), um(layout, 10.0))
            local = [to_text(region & db.Region(around)) for region in keepouts]
            jobs.append((window, local))
            x += step
        y += step

    counts = {}
    with multiprocessing.Pool(workers, load_worker, (source,)) as pool:
        for shapes in pool.imap_unordered(fill_tile, jobs):
            for key, boxes in shapes.items():
                target_shapes = top.shapes(layout.layer(key[0], key[1]))
                for box in boxes:
                    target_shapes.insert(db.Box(*box))
                counts[key] = counts.get(key, 0) + len(boxes)

    for key in sorted(counts):
        print("fill: %d shapes on %d/%d" % (counts[key], key[0], key[1]))

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(target, options)
    print("fill: wrote %s, top cell %s" % (target, top.name))


if __name__ == "__main__":
    main()
