#!/usr/bin/env python3
# ============================================================================
# design_json.py : design description of a patched source copy
# ============================================================================
"""Usage: python3 eco/design_json.py SOURCE_DIR [BASE_JSON] > SOURCE_DIR/design.json"""

import json
import os
import sys

COPIED = ("rtl/", "tb/", "model/", "tests/cases/top")
CASES = "tests/cases/top"


def moved(source, path):
    if not path.startswith(COPIED):
        return path
    copy = os.path.join(source, path)
    if not os.path.exists(copy):
        sys.exit("design_json: %s is not in the copy %s" % (path, source))
    return copy


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    source = sys.argv[1].rstrip("/")
    base = sys.argv[2] if len(sys.argv) == 3 else "design.json"
    design = json.load(open(base))
    bench = design["bench"]

    # File lists
    for table, key in ((design, "files"), (design, "inc"), (bench, "files"), (bench, "inc"),
                       (bench, "data")):
        table[key] = [moved(source, path) for path in table.get(key) or []]
    design["model"] = moved(source, design["model"])

    # The bench runs from the project's root, so each run names the copy's cases
    cases = moved(source, CASES)
    bench["plusargs"] = ["%s +cases=%s" % (entry, cases) for entry in bench["plusargs"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
