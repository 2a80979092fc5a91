#!/usr/bin/env python3
# ============================================================================
# drop_net.py : copy of a SPEF without one cell-driven net that has loads
# ============================================================================
# Usage: drop_net.py IN.spef OUT.spef
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drop_net.py IN.spef OUT.spef")
    lines = open(sys.argv[1]).read().split("\n")
    for start, line in enumerate(lines):
        if not line.startswith("*D_NET"):
            continue
        end = start + 1
        while end < len(lines) and not lines[end].startswith("*END"):
            end += 1
        pins = [entry.split() for entry in lines[start:end] if entry.startswith("*I ")]
        drivers = [pin for pin in pins if pin[2] == "O"]
        loads = [pin for pin in pins if pin[2] == "I"]
        if drivers and loads:
            open(sys.argv[2], "w").write("\n".join(lines[:start] + lines[end + 1:]))
            print("dropped net", line.split()[1], "driven by", drivers[0][1])
            return
    sys.exit("no cell-driven net with a load in " + sys.argv[1])


if __name__ == "__main__":
    main()
