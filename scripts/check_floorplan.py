#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
import argparse
import fnmatch
import re
import subprocess
import sys

# DEF orientation to the transform of a master point (x, y) in a w x h box
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}
TURNED = {"W", "E", "FW", "FE"}
DEF_NAME = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MXR90": "FW", "MX": "FS", "MYR90": "FE"}
SUPPLY_KINDS = ("VDD", "VSS", "IOVDD", "IOVSS")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """Masters: class, size and the bounding box of their signal pins."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        pin_use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": None, "pin_layers": set(),
                                     "inputs": set(), "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    pin_use = "SIGNAL"
                elif words[0] == "USE" and pin is not None:
                    pin_use = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] in ("INPUT", "OUTPUT"):
                    masters[name]["inputs" if words[1] == "INPUT" else "outputs"].add(pin)
                elif words[0] == "LAYER" and pin is not None and pin_use not in ("POWER", "GROUND"):
                    masters[name]["pin_layers"].add(words[1])
                elif words[0] == "RECT" and pin is not None and pin_use not in ("POWER", "GROUND"):
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    box = masters[name]["pins"]
                    masters[name]["pins"] = (x0, y0, x1, y1) if box is None else (
                        min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_statements(text, section):
    """The statements of one DEF section, each as a list of words."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "blockages": [], "wire_layers": {}}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if die:
        design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale,
                               (y + max(count_y, 1) * max(step_y, 1)) / scale))
    for words in def_statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "at": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and index + 4 < len(words):
                component["status"] = word
                component["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component
    for words in def_statements(text, "PINS"):
        if words[0] != "-":
            continue
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        design["pins"][words[1]] = {"layers": layers, "use": use}
    for words in def_statements(text, "SPECIALNETS") + def_statements(text, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"].setdefault(words[1], []).extend(connections)
    for words in def_statements(text, "NETS"):
        if words[0] != "-":
            continue
        layers = {words[index + 1] for index, word in enumerate(words[:-1])
                  if word in ("ROUTED", "FIXED", "COVER", "NEW")}
        if layers:
            design["wire_layers"][words[1]] = layers
    for words in def_statements(text, "BLOCKAGES"):
        if len(words) > 1 and words[1] == "PLACEMENT":
            design["blockages"].append(words)
    return design


def read_settings(paths, names):
    """Values of the settings that the checks need, read by Tcl itself; a
    later file overrides an earlier one."""
    script = "".join("source {%s}\n" % path for path in paths)
    script += ("foreach name {%s} {\n  if {[info exists $name]} {\n"
               "    puts \"$name\\t[string map {\\n { }} [set $name]]\"\n  }\n}\n") % " ".join(names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.strip()
    return values


def tcl_list(text):
    """Words of a Tcl list written in the settings."""
    return re.findall(r"[^\s{}]+", text)


def plain(name):
    return name.replace("\\", "")


def matches(pattern, name):
    return fnmatch.fnmatchcase(plain(name), pattern.replace("[", "[[]"))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def pin_side(component, masters):
    """Edge of the placed box that holds the master's signal pins."""
    master = masters[component["master"]]
    width, height = master["size"]
    x0, y0, x1, y1 = master["pins"]
    centre = ORIENT[component["orient"]]((x0 + x1) / 2.0, (y0 + y1) / 2.0, width, height)
    box = placed_box(component, masters)
    placed_width = box[2] - box[0]
    placed_height = box[3] - box[1]
    distances = {"south": centre[1], "north": placed_height - centre[1],
                 "west": centre[0], "east": placed_width - centre[0]}
    return min(distances, key=distances.get)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print("%s %-12s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def is_spare(name, settings):
    return plain(name).startswith(settings.get("spare_prefix", "spare_"))


def check_utilization(report, design, masters, settings, record):
    target = float(settings["utilization"]) * 100.0
    if record is None:
        report.result("utilization", False, "no floorplan record given")
        return
    x0, y0, x1, y1 = record["core_um"]
    core_area = (x1 - x0) * (y1 - y0)
    counted = record["top_cells_um2"] + record["pipes"] * record["pipe_cells_um2"] + record["sram_um2"]
    planned = 100.0 * counted / core_area
    placed_cells = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                       for name, c in design["components"].items()
                       if masters.get(c["master"], {}).get("class", "").startswith("CORE")
                       and not is_spare(name, settings))
    placed = 100.0 * (placed_cells + record["pipes"] * record["pipe_cells_um2"] + record["sram_um2"]) / core_area
    report.result("utilization", abs(planned - target) <= 0.5,
                  "%.2f%% of a %.1f x %.1f um core as planned (target %.0f%%), %.1f%% with the placed top cells "
                  "and no spares%s"
                  % (planned, x1 - x0, y1 - y0, target, placed,
                     ", core fixed at RTL freeze" if record["core_fixed"] else ""))


def check_keepouts(report, design, masters, halo, channels):
    macros = [placed_box(c, masters) for c in design["components"].values()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK") and c["at"]]
    zones = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macros]
    intruders = []
    for name, component in design["components"].items():
        if not masters.get(component["master"], {}).get("class", "").startswith("CORE") or not component["at"]:
            continue
        box = placed_box(component, masters)
        if any(overlaps(box, zone) for zone in zones):
            intruders.append(plain(name))
    partial = [words for words in design["blockages"] if "PARTIAL" in words]
    passed = not intruders and len(partial) >= channels
    detail = "%d macros with %.2f um halos, %d cells inside, %d partial blockages (%d needed)" % (
        len(macros), halo, len(intruders), len(partial), channels)
    if intruders:
        detail += ", such as " + intruders[0]
    report.result("keep-outs", passed, detail)


def pad_of_port(design, port):
    for inst, pin in design["nets"].get(port, []):
        if inst != "PIN" and pin == "pad":
            return inst
    for net, connections in design["nets"].items():
        if ("PIN", port) in connections:
            for inst, pin in connections:
                if inst != "PIN" and pin == "pad":
                    return inst
    return None


def check_pads(report, design, masters, settings):
    bond = tcl_list(settings["bond_order"])
    per_side = int(settings["pads_per_side"])
    x0, y0, x1, y1 = design["die"]
    names = []
    missing = []
    for number, entry in enumerate(bond, start=1):
        if entry in SUPPLY_KINDS:
            pattern = "u_pad_%s_%d.*" % (entry.lower(), number)
            found = [name for name in design["components"] if matches(pattern, name)]
            names.append(found[0] if found else None)
        else:
            names.append(pad_of_port(design, entry))
        if names[-1] is None:
            missing.append("%d %s" % (number, entry))
    if missing:
        report.result("pin-sides", False, "no pad found for bond pins " + ", ".join(missing[:5]))
        return
    sides = ("west", "south", "east", "north")
    faults = []
    for side_index, side in enumerate(sides):
        expected = names[side_index * per_side:(side_index + 1) * per_side]
        placed = []
        for name in expected:
            box = placed_box(design["components"][name], masters)
            centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
            distances = {"west": centre[0] - x0, "east": x1 - centre[0],
                         "south": centre[1] - y0, "north": y1 - centre[1]}
            if min(distances, key=distances.get) != side:
                faults.append("%s not on the %s side" % (plain(name), side))
            placed.append((box, name))
        # Bond order runs counterclockwise: west down, south right, east up, north left
        key = {"west": lambda item: -item[0][1], "south": lambda item: item[0][0],
               "east": lambda item: item[0][1], "north": lambda item: -item[0][0]}[side]
        if [name for box, name in sorted(placed, key=key)] != expected:
            faults.append("the %s side is out of bond order" % side)
        ordered = sorted(placed, key=key)
        for (box_a, name_a), (box_b, name_b) in zip(ordered, ordered[1:]):
            gap = (abs(box_b[1] - box_a[3]) if side in ("west", "east") else abs(box_b[0] - box_a[2]))
            gap = min(gap, abs(box_a[1] - box_b[3]) if side in ("west", "east") else abs(box_a[0] - box_b[2]))
            supply_a = masters[design["components"][name_a]["master"]]["class"] == "PAD POWER"
            supply_b = masters[design["components"][name_b]["master"]]["class"] == "PAD POWER"
            if gap < 0.5 and supply_a and supply_b:
                faults.append("supply pads %s and %s abut" % (plain(name_a), plain(name_b)))
    corners = [c for c in design["components"].values() if c["master"] == settings["pad_corner"]]
    if len(corners) != 4:
        faults.append("%d corner cells" % len(corners))
    report.result("pin-sides", not faults, "%d pads in bond order on their sides, 4 corners" % len(names)
                  if not faults else "; ".join(faults[:4]))


def check_banks(report, design, masters, settings):
    banks = {name: c for name, c in design["components"].items()
             if c["master"] == settings["bank_master"] and matches(settings["bank_pattern"], name)}
    if len(banks) != 8:
        report.result("orientation", False, "%d event banks found, 8 expected" % len(banks))
        return
    boxes = {name: placed_box(c, masters) for name, c in banks.items()}
    ring_x = sum((b[0] + b[2]) / 2.0 for b in boxes.values()) / 8.0
    ring_y = sum((b[1] + b[3]) / 2.0 for b in boxes.values()) / 8.0
    wanted = {"north": "N", "south": "FS", "west": "W", "east": "E"}
    faults = []
    for name, component in sorted(banks.items()):
        box = boxes[name]
        dx = (box[0] + box[2]) / 2.0 - ring_x
        dy = (box[1] + box[3]) / 2.0 - ring_y
        if box[2] - box[0] > box[3] - box[1]:
            position = "north" if dy > 0 else "south"
        else:
            position = "east" if dx > 0 else "west"
        facing = {"north": "south", "south": "north", "east": "west", "west": "east"}[position]
        side = pin_side(component, masters)
        if component["orient"] != wanted[position] or side != facing:
            faults.append("%s on the %s of the ring is %s with pins %s, wanted %s with pins %s" % (
                plain(name), position, component["orient"], side, wanted[position], facing))
    pipes = {name: c for name, c in design["components"].items() if c["master"] == settings["pipe_master"]}
    for name, component in pipes.items():
        if component["orient"] not in ("N", "FN"):
            faults.append("%s is %s, wanted R0 or MY" % (plain(name), component["orient"]))
    report.result("orientation", not faults,
                  "8 banks face the ring centre (%.1f, %.1f), %d walk_pipe copies flat" % (ring_x, ring_y, len(pipes))
                  if not faults else "; ".join(faults[:3]))


def check_pipe_sram(report, design, masters, settings):
    srams = [(name, c) for name, c in design["components"].items()
             if re.match(settings["sram_pattern"], c["master"])]
    if len(srams) != 1:
        report.result("orientation", False, "%d calibration SRAMs, 1 expected" % len(srams))
        return
    name, component = srams[0]
    box = placed_box(component, masters)
    die = design["die"]
    side = pin_side(component, masters)
    band_above = (die[3] - box[3]) > (box[1] - die[1])
    passed = component["orient"] == DEF_NAME[settings["sram_orientation"]] and side == ("north" if band_above else "south")
    report.result("orientation", passed, "%s is %s with its pins to the %s, toward the logic band" % (
        plain(name), component["orient"], side))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def scan_load(self, net, end_test):
        """The elements whose scan input sits on this net, also behind the
        buffers and inverter pairs that placement put into the chain."""
        loads = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design["nets"].get(current, []):
                if end_test(inst, pin):
                    loads.append((None, None, None, inversions % 2))
                    continue
                if inst == "PIN":
                    continue
                master = self.design["components"].get(inst, {}).get("master", "")
                if pin == "SCD" or pin == "scan_in" or (pin == "D" and plain(inst).endswith("_lockup")):
                    out = {"SCD": "Q", "scan_in": "scan_out", "D": "Q"}[pin]
                    loads.append((inst, out, master, inversions % 2))
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", master):
                    driven = self.net_of.get((inst, "Y" if "_inv_" in master else "X"))
                    if driven:
                        pending.append((driven, inversions + ("_inv_" in master)))
        return loads

    def trace(self, start_net, end_test, segment_length, limit=200000):
        net = start_net
        length = 0
        lockups = 0
        last = None
        for _ in range(limit):
            loads = self.scan_load(net, end_test)
            if len(loads) != 1:
                return length, lockups, last, "%d scan loads on net %s" % (len(loads), plain(net))
            inst, out, master, inverted = loads[0]
            if inverted:
                return length, lockups, last, "scan data inverted after %s" % plain(last or net)
            if inst is None:
                return length, lockups, last, None
            if plain(inst).endswith("_lockup"):
                lockups += 1
            elif out == "scan_out":
                length += segment_length
                last = inst
            else:
                length += 1
                last = inst
            net = self.net_of.get((inst, out))
            if net is None:
                return length, lockups, last, "%s has no output net" % plain(inst)
        return length, lockups, last, "chain does not end"


def check_top_chains(report, design, settings, segment_length):
    netlist = Netlist(design)
    chains = int(settings["scan_chains"])
    results = []
    faults = []
    for chain in range(1, chains + 1):
        pad = pad_of_port(design, "link%d_frame" % chain)
        start = netlist.net_of.get((pad, "p2c")) if pad else None
        if start is None:
            faults.append("no entry net for chain %d" % chain)
            continue
        end_name = "u_core.g_chain_out[%d].u_scan_out.u_select" % (chain - 1)
        length, lockups, last, fault = netlist.trace(
            start, lambda inst, pin: plain(inst) == end_name and pin == "A1", segment_length)
        if fault:
            faults.append("chain %d: %s" % (chain, fault))
            continue
        if last and matches(settings["sync_first_stage"], last):
            faults.append("chain %d ends on %s" % (chain, plain(last)))
        results.append((chain, length, lockups))
    if results:
        lengths = [length for _, length, _ in results]
        mean = sum(lengths) / float(len(lengths))
        if max(lengths) - min(lengths) > 0.1 * mean:
            faults.append("lengths %d to %d" % (min(lengths), max(lengths)))
    if len(results) != chains:
        faults.append("%d of %d chains traced" % (len(results), chains))
    detail = ", ".join("%d:%d/%d" % result for result in results)
    report.result("scan-chains", not faults, ("chain:registers/lockups " + detail) if not faults
                  else "; ".join(faults[:3]))


def check_pipe_chain(report, design):
    netlist = Netlist(design)
    start = None
    for net, connections in design["nets"].items():
        if ("PIN", "scan_in") in connections:
            start = net
    if start is None:
        report.result("scan-chains", False, "no scan_in net")
        return
    length, lockups, last, fault = netlist.trace(start, lambda inst, pin: inst == "PIN" and pin == "scan_out", 0)
    flops = sum(1 for c in design["components"].values() if c["master"].startswith("sg13g2_sdf"))
    passed = fault is None and length == flops and lockups == 0
    report.result("scan-chains", passed, fault if fault else
                  "one segment from scan_in to scan_out through %d of %d scan flops" % (length, flops))


def check_layers(report, design, masters, settings, top_supply):
    top_signal = settings["routing_layers"].split("-")[-1]
    faults = []
    if LAYER_ORDER.index(top_signal) > LAYER_ORDER.index("Metal5"):
        faults.append("signals routed up to %s" % top_signal)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if any(layer != top_supply for layer in pin["layers"]):
                faults.append("supply pin %s on %s" % (name, pin["layers"]))
            continue
        pad = pad_of_port(design, name)
        if pad is None and any(LAYER_ORDER.index(layer) > LAYER_ORDER.index("Metal5") for layer in pin["layers"]):
            faults.append("pin %s on %s" % (name, pin["layers"]))
    high_wires = [name for name, layers in design["wire_layers"].items()
                  if any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_signal)
                         for layer in layers if layer in LAYER_ORDER)]
    if high_wires:
        faults.append("%d signal nets wired above %s, such as %s" % (len(high_wires), top_signal, high_wires[0]))
    for master in {c["master"] for c in design["components"].values()}:
        layers = masters.get(master, {}).get("pin_layers", set())
        if masters.get(master, {}).get("class") == "BLOCK" and any(
                LAYER_ORDER.index(layer) > LAYER_ORDER.index("Metal5") for layer in layers if layer in LAYER_ORDER):
            faults.append("block %s has signal pins on %s" % (master, sorted(layers)))
    wired = len(design["wire_layers"])
    report.result("layers", not faults, ("signals on Metal1 to %s" % top_signal
                                         + (", %d nets wired" % wired if wired else "")) if not faults
                  else "; ".join(faults[:3]))

# ----------------------------------------------------------------------------
# Spare groups and placement overflow
# ----------------------------------------------------------------------------
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")


def centre(component, masters):
    box = placed_box(component, masters)
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


def check_spares(report, design, masters, settings, used_expected=0):
    unset = [name for name in ("spare_prefix", "spare_mix", "spare_ties", "spare_groups", "spare_reach")
             if name not in settings]
    if unset:
        report.result("spares", False, "settings lack %s" % ", ".join(unset))
        return
    prefix = settings["spare_prefix"]
    expected = int(settings["spare_groups"])
    reach = float(settings["spare_reach"])
    mix = tcl_list(settings["spare_mix"])
    ties = tcl_list(settings["spare_ties"])
    wanted = {}
    for master, count in zip(mix[1::3], mix[2::3]):
        wanted[master] = wanted.get(master, 0) + int(count)
    for master in ties[1::3]:
        wanted[master] = wanted.get(master, 0) + 1

    groups = {}
    for name, component in design["components"].items():
        match = re.match(r"(%s\d+)_" % re.escape(prefix), plain(name))
        if match:
            groups.setdefault(match.group(1), []).append(name)
    faults = []
    if len(groups) != expected:
        faults.append("%d spare groups, %d expected" % (len(groups), expected))

    netlist = Netlist(design)
    centres = {}
    used = []
    used_wiring = []
    for group, names in sorted(groups.items()):
        held = {}
        for name in names:
            master = design["components"][name]["master"]
            held[master] = held.get(master, 0) + 1
        if held != wanted:
            missing = sorted(set(wanted.items()) - set(held.items()))
            faults.append("%s holds %d cells, lacking %s" % (group, len(names), missing[:2]))
        unplaced = [plain(name) for name in names if design["components"][name]["at"] is None]
        if unplaced:
            faults.append("%s is not placed (%s)" % (group, unplaced[0]))
            continue
        points = [centre(design["components"][name], masters) for name in names]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        # Every input on a tie of its own group, every output open; a group
        # that a metal change took is used and no longer counts as complete
        wiring = []
        for name in names:
            master = masters[design["components"][name]["master"]]
            for pin in sorted(master["inputs"]):
                net = netlist.net_of.get((name, pin))
                members = design["nets"].get(net, [])
                drivers = [inst for inst, _ in members
                           if design["components"].get(inst, {}).get("master", "").startswith("sg13g2_tie")]
                strangers = [inst for inst, _ in members if inst not in names]
                if net is None or len(drivers) != 1 or strangers:
                    wiring.append("%s/%s is not tied within %s" % (plain(name), pin, group))
            if not design["components"][name]["master"].startswith("sg13g2_tie"):
                for pin in sorted(master["outputs"]):
                    net = netlist.net_of.get((name, pin))
                    if net is not None and len(design["nets"][net]) > 1:
                        wiring.append("%s/%s drives %s" % (plain(name), pin, plain(net)))
        if wiring:
            used.append(group)
            used_wiring.extend(wiring)
            del centres[group]
    if len(used) != used_expected:
        faults.append("%d spare groups used, %d expected%s" % (len(used), used_expected,
                      ": " + "; ".join(used_wiring[:2]) if used_wiring else ""))

    registers = [(name, centre(c, masters)) for name, c in design["components"].items()
                 if REGISTER.match(c["master"]) and c["at"] and not is_spare(name, settings)]
    farthest = (0.0, None, None)
    for name, (x, y) in registers:
        if not centres:
            break
        distance, group = min((((x - gx) ** 2 + (y - gy) ** 2) ** 0.5, group)
                              for group, (gx, gy) in centres.items())
        if distance > farthest[0]:
            farthest = (distance, name, group)
    if not registers:
        faults.append("no registers found")
    elif farthest[0] > reach:
        faults.append("%s is %.1f um from %s, over %.0f um" % (plain(farthest[1]), farthest[0], farthest[2], reach))
    if registers and not centres:
        faults.append("no complete spare group is left")

    def area(names):
        total = 0.0
        for name in names:
            width, height = masters[design["components"][name]["master"]]["size"]
            total += width * height
        return total
    cells = [name for name, c in design["components"].items()
             if masters.get(c["master"], {}).get("class", "").startswith("CORE")
             and "SPACER" not in masters[c["master"]]["class"]]
    spare_cells = [name for name in cells if is_spare(name, settings)]
    function_area = area(cells) - area(spare_cells)
    detail = ("%d groups%s, %d cells, %.0f um2 (%.2f%% of the function's %d cells, %.0f um2); "
              "%d registers, the farthest %.1f um from a complete group (reach %.0f um)"
              % (len(groups), " (%d complete, used: %s)" % (len(centres), ", ".join(used)) if used else "",
                 len(spare_cells), area(spare_cells),
                 100.0 * area(spare_cells) / function_area if function_area else 0.0,
                 len(cells) - len(spare_cells), function_area, len(registers), farthest[0], reach))
    report.result("spares", not faults, detail if not faults else "; ".join(faults[:3]))


def check_overflow(report, path, target):
    """Final density overflow of each global placement of the stage, as
    recorded beside its database, one 'overflow VALUE' line each."""
    if target is None:
        report.result("overflow", False, "settings lack place_overflow")
        return
    target = float(target)
    if path is None:
        report.result("overflow", False, "no overflow record given")
        return
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        report.result("overflow", False, str(error))
        return
    values = []
    for words in lines:
        if len(words) != 2 or words[0] != "overflow" or not re.match(r"^\d+(\.\d+)?$", words[1]):
            report.result("overflow", False, "unparsed line in %s: %s" % (path, " ".join(words)))
            return
        values.append(float(words[1]))
    if not values:
        report.result("overflow", False, "no global placement recorded in %s" % path)
        return
    report.result("overflow", max(values) <= target,
                  "final overflow %s over %d global placements, target %.2f"
                  % (", ".join("%.4f" % value for value in values), len(values), target))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def read_record(path):
    record = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                values = [float(value) for value in words[1:]]
                record[words[0]] = values if len(values) > 1 else values[0]
    return record


def main():
    parser = argparse.ArgumentParser(description="Placed design against the floorplan and scan targets")
    parser.add_argument("--level", choices=("rcc_top", "walk_pipe"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="settings files, later ones overriding earlier ones")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--record", help="floorplan figures of the top level")
    parser.add_argument("--segment", help="scan segment length of walk_pipe")
    parser.add_argument("--overflow", help="final overflows of the placement stage's global placements")
    parser.add_argument("--only", help="comma-separated checks to run")
    parser.add_argument("--used-spares", type=int, default=0,
                        help="spare groups that a metal change is expected to have used")
    args = parser.parse_args()

    report = Report()
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    names = ["utilization", "bond_order", "pads_per_side", "pad_corner", "bank_master", "bank_pattern",
             "pipe_master", "macro_halo", "scan_chains", "sync_first_stage", "routing_layers",
             "sram_pattern", "sram_orientation", "sram_halo", "spare_prefix", "spare_mix", "spare_ties",
             "spare_groups", "spare_reach", "place_overflow"]
    settings = read_settings(args.settings, names)
    only = set(args.only.split(",")) if args.only else None

    def wanted(name):
        return only is None or name in only

    unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if unknown:
        report.result("views", False, "no LEF for %s" % ", ".join(unknown[:4]))
        return 1

    if args.level == "rcc_top":
        try:
            record = read_record(args.record) if args.record else None
        except OSError as error:
            record = None
            print("note: %s" % error)
        if wanted("utilization"):
            check_utilization(report, design, masters, settings, record)
        if wanted("keep-outs"):
            check_keepouts(report, design, masters, float(settings["macro_halo"]), 4)
        if wanted("pin-sides"):
            check_pads(report, design, masters, settings)
        if wanted("orientation"):
            check_banks(report, design, masters, settings)
        if wanted("scan-chains"):
            segment = int(open(args.segment).read().split()[0]) if args.segment else 0
            check_top_chains(report, design, settings, segment)
        if wanted("layers"):
            check_layers(report, design, masters, settings, "TopMetal2")
        if wanted("spares"):
            check_spares(report, design, masters, settings, args.used_spares)
        if wanted("overflow"):
            check_overflow(report, args.overflow, settings.get("place_overflow"))
    else:
        if wanted("keep-outs"):
            check_keepouts(report, design, masters, float(settings["sram_halo"]), 0)
        if wanted("orientation"):
            check_pipe_sram(report, design, masters, settings)
        if wanted("scan-chains"):
            check_pipe_chain(report, design)
        if wanted("layers"):
            check_layers(report, design, masters, settings, "TopMetal1")
        if wanted("spares"):
            check_spares(report, design, masters, settings, args.used_spares)
        if wanted("overflow"):
            check_overflow(report, args.overflow, settings.get("place_overflow"))

    print("floorplan check: %s" % ("FAIL" if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
