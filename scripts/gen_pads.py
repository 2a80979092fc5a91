#!/usr/bin/env python3
# ============================================================================
# gen_pads.py : pad list with bond order and supply domains
# ============================================================================
import argparse
import os
import re
import sys
from collections import Counter

SIDES = ["West", "South", "East", "North"]
PER_SIDE = 22
DOMAINS = {"vdd": "core", "vss": "core", "iovdd": "I/O", "iovss": "I/O"}
SUPPLY_OF = {"core": "vdd", "I/O": "iovdd"}
DEFAULT_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"


class Mismatch(Exception):
    pass


# ----------------------------------------------------------------------------
# Interface pad table
# ----------------------------------------------------------------------------
def read_pad_table(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "1.1  Bond order")
    except StopIteration:
        raise Mismatch("%s has no section '1.1  Bond order'" % path)
    rules = [i for i in range(start, len(lines)) if re.match(r"^\s*=====\s+=====", lines[i])]
    if len(rules) < 3:
        raise Mismatch("%s: no pad table under 'Bond order'" % path)
    header, body_start, body_end = rules[0], rules[1], rules[2]
    edges = [match.span() for match in re.finditer(r"=+", lines[header])]
    columns = [lines[header + 1][a:b if n + 1 < len(edges) else None].strip()
               for n, (a, b) in enumerate(edges)]
    if columns != ["Pin", "Side", "Name", "Pad cell", "Type", "Function"]:
        raise Mismatch("%s: pad table columns are %s" % (path, columns))
    rows = []
    for line in lines[body_start + 1:body_end]:
        if not line.strip():
            continue
        cells = [line[a:edges[n + 1][0] if n + 1 < len(edges) else None].strip()
                 for n, (a, _) in enumerate(edges)]
        rows.append(dict(zip(["pin", "side", "name", "cell", "type", "function"], cells)))
    return rows


# ----------------------------------------------------------------------------
# Kit I/O library
# ----------------------------------------------------------------------------
def group_body(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    raise Mismatch("unbalanced group in the I/O library")


# The domain of a pad is that of its bond pin: the rail of a supply pad's pg
# pin marked is_pad, or the related power pin of a signal pad's pin 'pad'.
def read_domains(path):
    with open(path) as handle:
        text = handle.read()
    volts = {name: float(value) for name, value in
             re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)", text)}
    domains = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        body = group_body(text, match.start())
        rail = None
        for pg in re.finditer(r"\bpg_pin\s*\(\s*\"?(\w+)\"?\s*\)", body):
            if re.search(r"\bis_pad\s*:\s*true", group_body(body, pg.start())):
                rail = pg.group(1)
        pad = re.search(r"\bpin\s*\(\s*\"?pad\"?\s*\)", body)
        if pad is not None:
            related = re.search(r"\brelated_power_pin\s*:\s*\"?(\w+)", group_body(body, pad.start()))
            if related is not None:
                rail = related.group(1)
        if rail is None:
            continue
        if rail not in DOMAINS:
            raise Mismatch("%s: %s bonds to rail %s of no known domain" % (path, match.group(1), rail))
        domain = DOMAINS[rail]
        if SUPPLY_OF[domain] not in volts:
            raise Mismatch("%s: no voltage for %s" % (path, SUPPLY_OF[domain]))
        domains[match.group(1)] = (rail, "%s, %g V" % (domain, volts[SUPPLY_OF[domain]]))
    return domains


# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
def wrapper_cells(rtl_dir):
    cells = {}
    for wrapper in ("pad_in", "pad_out", "pad_tri"):
        with open("%s/%s.sv" % (rtl_dir, wrapper)) as handle:
            found = re.findall(r"\b(sg13g2_IOPad\w+)\s+u_cell\b", handle.read())
        if len(found) != 1:
            raise Mismatch("%s/%s.sv holds %d pad cells" % (rtl_dir, wrapper, len(found)))
        cells[wrapper] = found[0]
    with open("%s/pad_supply.sv" % rtl_dir) as handle:
        text = handle.read()
    for kind, cell in re.findall(r'KIND == "(\w+)"\)\s*begin\s*:\s*\w+\s*\(\*\s*keep\s*\*\)\s*(\w+)', text):
        cells["supply", kind] = cell
    last = re.search(r"end\s+else\s+begin\s*:\s*\w+\s*\(\*\s*keep\s*\*\)\s*(\w+)", text)
    if last is None:
        raise Mismatch("%s/pad_supply.sv: no default supply cell" % rtl_dir)
    cells["supply", "default"] = last.group(1)
    return cells


def read_top(path, cells):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    header = re.search(r"module\s+rcc_top\s*\((.*?)\);", text, re.S)
    if header is None:
        raise Mismatch("%s: no module rcc_top" % path)
    ports = {}
    for direction, msb, name in re.findall(r"(input|output)\s+wire\s+(?:\[(\d+):0\]\s+)?(\w+)", header.group(1)):
        width = int(msb) + 1 if msb else 1
        for bit in range(width):
            ports["%s[%d]" % (name, bit) if msb else name] = direction

    pads = {}
    loops = {}
    for match in re.finditer(r"for\s*\(genvar\s+\w+\s*=\s*0;\s*\w+\s*<\s*(\d+);[^)]*\)\s*begin\s*:\s*(\w+)(.*?)\bend\b",
                             text, re.S):
        loops[match.group(2)] = (int(match.group(1)), match.group(3))
    for label, (count, body) in loops.items():
        found = re.search(r"\b(pad_in|pad_out|pad_tri)\s+(\w+)\s*\(.*?\.pad\s*\((\w+)\[\w+\]\)", body, re.S)
        if found is None:
            continue
        wrapper, instance, port = found.groups()
        for bit in range(count):
            pads["%s[%d]" % (port, bit)] = ("%s[%d].%s" % (label, bit, instance), cells[wrapper])
    outside = text
    for match in re.finditer(r"for\s*\(genvar.*?\bend\b", text, re.S):
        outside = outside.replace(match.group(0), "")
    for wrapper, instance, body in re.findall(r"\b(pad_in|pad_out|pad_tri)\s+(\w+)\s*\((.*?)\);", outside, re.S):
        port = re.search(r"\.pad\s*\((\w+)\)", body)
        if port is None:
            raise Mismatch("%s: pad %s has no pad connection" % (path, instance))
        pads[port.group(1)] = (instance, cells[wrapper])
    supplies = {}
    supply_pattern = r'pad_supply\s*#\(\s*\.KIND\("(\w+)"\)\s*\)\s*(u_pad_\w+?_(\d+))\s*\(\s*\)'
    for kind, instance, pin in re.findall(supply_pattern, text):
        cell = cells.get(("supply", kind), cells["supply", "default"])
        supplies[int(pin)] = (kind, instance, cell)
    return ports, pads, supplies


# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------
def build_rows(table, ports, pads, supplies, domains):
    rows = []
    seen = Counter()
    for number, entry in enumerate(table, start=1):
        if entry["pin"] != str(number):
            raise Mismatch("pad table row %d gives pin %s" % (number, entry["pin"]))
        side = SIDES[(number - 1) // PER_SIDE]
        if entry["side"] != side:
            raise Mismatch("pin %d is on the %s side in the table, %s by the numbering" % (number, entry["side"], side))
        name = entry["name"]
        if entry["type"] == "supply":
            if number not in supplies:
                raise Mismatch("pin %d %s has no supply pad in the RTL" % (number, name))
            kind, instance, cell = supplies[number]
            if kind != name:
                raise Mismatch("pin %d is %s in the table and %s in the RTL" % (number, name, kind))
            direction = "supply"
        else:
            if name not in ports:
                raise Mismatch("pin %d %s is not a port of rcc_top" % (number, name))
            if name not in pads:
                raise Mismatch("port %s has no pad in the RTL" % name)
            expected = {"input": "in", "output": "out"}[ports[name]]
            if entry["type"] != expected:
                raise Mismatch("pin %d %s is %s in the table and an %s in the RTL"
                               % (number, name, entry["type"], ports[name]))
            instance, cell = pads[name]
            direction = expected
        if cell != entry["cell"]:
            raise Mismatch("pin %d %s uses %s in the RTL, %s in the table" % (number, name, cell, entry["cell"]))
        if cell not in domains:
            raise Mismatch("pin %d %s: the I/O library gives no bond pin for %s" % (number, name, cell))
        rail, domain = domains[cell]
        if direction == "supply" and rail != name.lower():
            raise Mismatch("pin %d %s bonds to %s in the I/O library" % (number, name, rail))
        seen[instance] += 1
        rows.append((str(number), side, name, cell, direction, domain, instance, entry["function"]))
    if len(rows) != len(SIDES) * PER_SIDE:
        raise Mismatch("the pad table lists %d pads, %d expected" % (len(rows), len(SIDES) * PER_SIDE))
    missing = sorted(set(ports) - {row[2] for row in rows})
    if missing:
        raise Mismatch("ports without a pin: %s" % ", ".join(missing))
    twice = [instance for instance, count in seen.items() if count > 1]
    if twice:
        raise Mismatch("pads bonded twice: %s" % ", ".join(twice))
    extra = sorted(set(supplies) - {int(row[0]) for row in rows if row[4] == "supply"})
    if extra:
        raise Mismatch("supply pads in the RTL at pins without a supply: %s" % extra)
    return rows


def grid_table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = ["   " + rule,
             "   " + "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(),
             "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return lines


def render(rows):
    counts = Counter((row[1], row[4]) for row in rows)
    summary = [(side,) + tuple(counts[side, kind] for kind in ("in", "out", "supply")) for side in SIDES]
    summary.append(("All",) + tuple(sum(counts[side, kind] for side in SIDES) for kind in ("in", "out", "supply")))
    lines = [
        "=====================",
        "Emerson-RCC Pad List",
        "=====================",
        "",
        ".. This file is generated by scripts/gen_pads.py from the RTL of rcc_top,",
        "   the pad table of the Emerson-RCC Interface and the kit's I/O library.",
        "   Edit the first two, then run make pads.",
        "",
        "Emerson-RCC is bonded into an 88-lead QFN, one pad to one lead. Pin 1 is the",
        "top pad of the west side, and the numbering runs counterclockwise with 22",
        "pads on each side. This list is generated from the RTL of ``rcc_top`` and the",
        "Emerson-RCC Interface, section 1.1, and the generator stops on any",
        "difference between the two in name, direction or pad cell. The supply",
        "domains are read from the kit's I/O library, and a supply pad whose bond pin",
        "there is another rail also stops the generator.",
        "",
        "",
        "1  Bond order",
        "=============",
        "",
        "Each pad is listed below with its lead, its cell of the kit's I/O library, its",
        "supply domain and its instance in the chip's RTL. Every pad cell takes both",
        "supplies from the ring, and the domain given is that of its bond pin in the",
        "kit's typical Liberty view, with the nominal supply. The core domain is",
        "supplied on VDD and VSS, and the I/O domain on IOVDD and IOVSS.",
        "",
    ]
    lines += grid_table(["Pin", "Side", "Name", "Pad cell", "Type", "Supply domain", "Instance", "Function"], rows)
    lines += [
        "",
        "",
        "2  Pads by side",
        "===============",
        "",
        "The pads of each side are counted below by type.",
        "",
    ]
    lines += grid_table(["Side", "Inputs", "Outputs", "Supplies"], summary)
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="pad list with bond order")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", ""), DEFAULT_LIBERTY),
                        help="typical Liberty view of the kit's I/O library")
    parser.add_argument("--out", default="doc/pads.rst")
    parser.add_argument("--check", action="store_true", help="fail when the list differs from a fresh one")
    options = parser.parse_args()

    try:
        table = read_pad_table(options.interface)
        ports, pads, supplies = read_top("%s/rcc_top.sv" % options.rtl, wrapper_cells(options.rtl))
        domains = read_domains(options.liberty)
        text = render(build_rows(table, ports, pads, supplies, domains))
    except (Mismatch, OSError, KeyError) as error:
        print("FAIL pads: %s" % error)
        return 1

    if options.check:
        try:
            with open(options.out) as handle:
                current = handle.read()
        except OSError as error:
            print("FAIL pads: %s" % error)
            return 1
        if current != text:
            print("FAIL pads: %s is out of date, run make pads" % options.out)
            return 1
        print("PASS pads: %s matches the RTL, the interface and the I/O library" % options.out)
        return 0

    with open(options.out, "w") as handle:
        handle.write(text)
    print("wrote %s, %d pads" % (options.out, len(table)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
