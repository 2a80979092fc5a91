#!/usr/bin/env python3
# ============================================================================
# handoff_corners.py : clock-to-output delays of a level's corner views
# ============================================================================
import argparse
import re
import sys

GROUP = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")


def parse(text):
    """Liberty groups as (kind, name, own text, children), comments removed."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    root = ("library_file", "", [], [])
    stack = [root]
    position = 0
    while position < len(text):
        match = GROUP.search(text, position)
        close = text.find("}", position)
        if match and (close < 0 or match.start() < close):
            stack[-1][2].append(text[position:match.start()])
            group = (match.group(1), match.group(2).strip().strip('"'), [], [])
            stack[-1][3].append(group)
            stack.append(group)
            position = match.end()
        elif close >= 0:
            stack[-1][2].append(text[position:close])
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
            position = close + 1
        else:
            stack[-1][2].append(text[position:])
            break
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def groups(node, kind):
    return [child for child in node[3] if child[0] == kind]


def clock_to_output(path, cell_name):
    """Largest delay of each output pin's clock edge arcs, by pin name."""
    with open(path) as source:
        root = parse(source.read())
    cells = [cell for library in groups(root, "library") for cell in groups(library, "cell") if cell[1] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {cell_name}")
    pins = groups(cells[0], "pin") + [pin for bus in groups(cells[0], "bus") for pin in groups(bus, "pin")]
    delays = {}
    for pin in pins:
        for arc in groups(pin, "timing"):
            own = "".join(arc[2])
            if not re.search(r"timing_type\s*:\s*\"?(rising_edge|falling_edge)", own):
                continue
            for table in groups(arc, "cell_rise") + groups(arc, "cell_fall"):
                values = re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", "".join(re.findall(r"values\s*\(([^)]*)\)", "".join(table[2]))))
                if values:
                    delays[pin[1]] = max(delays.get(pin[1], float("-inf")), max(float(value) for value in values))
    return delays


def main():
    parser = argparse.ArgumentParser(description="Check that each corner view holds its own corner's delays")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typ", required=True)
    parser.add_argument("--fast", required=True)
    args = parser.parse_args()

    try:
        views = {corner: clock_to_output(getattr(args, corner), args.cell) for corner in ("slow", "typ", "fast")}
    except (OSError, ValueError) as error:
        print(f"HANDOFF problem views cannot be read: {error}")
        return 1

    # A view written with other corners loaded carries the slow corner's
    # clock-to-output, so each pin must be slower at slow than at typical and
    # slower at typical than at fast
    problems = []
    if not views["slow"]:
        problems.append(f"no clock-to-output arc in {args.slow}")
    for pin in sorted(views["slow"]):
        slow, typ, fast = (views[corner].get(pin) for corner in ("slow", "typ", "fast"))
        if typ is None or fast is None:
            problems.append(f"{pin} has a clock-to-output arc at slow only")
        elif not slow > typ > fast:
            problems.append(f"{pin} clock-to-output slow {slow:.3f}, typical {typ:.3f}, fast {fast:.3f} ns")
    for problem in problems[:8]:
        print(f"HANDOFF problem {problem}")
    ratio = max((views["fast"][pin] / views["slow"][pin] for pin in views["slow"] if views["fast"].get(pin)), default=0.0)
    print(f"HANDOFF result pins {len(views['slow'])} fast_over_slow_at_most {ratio:.2f} problems {len(problems)}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
