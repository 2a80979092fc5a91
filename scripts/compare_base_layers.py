# ============================================================================
# compare_base_layers.py : layers below the metals of two GDS files compared
# ============================================================================
# Run with python3 (KLayout's module):
#   python3 scripts/compare_base_layers.py BASE.gds ECO.gds [--report FILE] [--jobs N]

import argparse
import sys
import time

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers a metal-only change may redraw
# ----------------------------------------------------------------------------
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
          126: "TopMetal1", 134: "TopMetal2",
          19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4", 125: "TopVia1", 133: "TopVia2"}
# Drawing, label, pin, filler, nofill, slit and text. Any other datatype on a
# metal, such as the resistor marks (29), comes from the cells and is compared.
METAL_PURPOSES = {0, 1, 2, 22, 23, 24, 25}


def is_metal(key):
    return key[0] in METALS and key[1] in METAL_PURPOSES


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError("%s has %d top cells" % (path, len(tops)))
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def layer_shapes(top, index, store):
    """Polygons of one layer, flattened, and its texts as 2 x 2 dbu boxes."""
    polygons = db.Region(top.begin_shapes_rec(index), store)
    texts = db.Texts(top.begin_shapes_rec(index), store).polygons(1)
    return polygons, texts


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(base_path, eco_path, jobs, say):
    start = time.time()
    base, base_top, base_layers = read(base_path)
    eco, eco_top, eco_layers = read(eco_path)
    if base.dbu != eco.dbu:
        raise RuntimeError("database units differ: %g and %g um" % (base.dbu, eco.dbu))
    say("base %s (%s), eco %s (%s), read in %.0f s"
        % (base_path, base_top.name, eco_path, eco_top.name, time.time() - start))

    keys = sorted(set(base_layers) | set(eco_layers))
    say("not compared: " + " ".join("%d/%d" % key for key in keys if is_metal(key)))
    keys = [key for key in keys if not is_metal(key)]
    if not keys:
        raise RuntimeError("no layer below the metals in either file")

    store = db.DeepShapeStore()
    store.threads = jobs
    dbu = base.dbu
    failed = 0
    for key in keys:
        name = "%d/%d" % key
        if key not in base_layers or key not in eco_layers:
            say("%-8s FAIL   only in %s" % (name, "eco" if key in eco_layers else "base"))
            failed += 1
            continue

        base_polygons, base_texts = layer_shapes(base_top, base_layers[key], store)
        eco_polygons, eco_texts = layer_shapes(eco_top, eco_layers[key], store)
        polygons = base_polygons ^ eco_polygons
        texts = base_texts ^ eco_texts
        if polygons.is_empty() and texts.is_empty():
            say("%-8s equal  %d shapes, %d texts" % (name, base_polygons.count(), base_texts.count()))
            continue

        failed += 1
        difference = polygons + texts
        difference.flatten()
        first = next(iter(difference.each())).bbox().to_dtype(dbu)
        say("%-8s FAIL   %d shapes, %.4f um2 and %d text positions differ, first at %s um"
            % (name, polygons.count(), polygons.area() * dbu * dbu, texts.count(), first))

    verdict = "FAIL" if failed else "PASS"
    say("base layers: %d compared, %d differ: %s in %.0f s" % (len(keys), failed, verdict, time.time() - start))
    return failed == 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare every layer below the metals of two GDS files.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--report")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    try:
        status = 0 if compare(args.base, args.eco, args.jobs, say) else 1
    except Exception as error:
        say("base layers: ERROR %s" % error)
        status = 2
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
