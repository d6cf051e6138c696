#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py : signal pins by edge and layer from a DEF
# ----------------------------------------------------------------------------
"""Count the signal pins of a final DEF by edge, layer and port group.

Prints an RST table. A pin that stands on no edge of the die, or a PINS
section that does not parse, fails the script.
"""

import argparse
import re
import sys
from collections import defaultdict

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def port_group(name):
    """Bus and channel indices dropped: phy3_wdata[7] -> phyN_wdata."""
    base = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"^phy\d+_", "phyN_", base)


def read_pins(path):
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if die is None:
                match = DIEAREA.match(line)
                if match:
                    die = tuple(int(value) for value in match.groups())
            if line.startswith("PINS"):
                in_pins = True
                continue
            if not in_pins:
                continue
            if line.startswith("END PINS"):
                break
            match = PIN_START.match(line)
            if match:
                current = {"name": match.group(1), "special": "SPECIAL" in match.group(3),
                           "layer": None, "box": None, "at": None}
                pins.append(current)
                rest = match.group(3)
            else:
                rest = line
            if current is None:
                raise ValueError(f"unparsed line in PINS: {line.strip()}")
            if "SPECIAL" in rest or "USE POWER" in rest or "USE GROUND" in rest:
                current["special"] = True
            layer = LAYER.search(rest)
            if layer and current["layer"] is None:
                current["layer"] = layer.group(1)
                current["box"] = tuple(int(value) for value in layer.groups()[1:])
            placed = PLACED.search(rest)
            if placed:
                current["at"] = (int(placed.group(1)), int(placed.group(2)))
    if die is None:
        raise ValueError("no DIEAREA")
    if not in_pins:
        raise ValueError("no PINS section")
    return die, pins


def pin_edge(die, pin):
    x0, y0, x1, y1 = die
    px, py = pin["at"]
    bx0, by0, bx1, by1 = pin["box"]
    left, right = px + min(bx0, bx1), px + max(bx0, bx1)
    bottom, top = py + min(by0, by1), py + max(by0, by1)
    if bottom <= y0:
        return "south"
    if top >= y1:
        return "north"
    if left <= x0:
        return "west"
    if right >= x1:
        return "east"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        die, pins = read_pins(args.def_file)
    except (OSError, ValueError) as error:
        print(f"pin_table: FAIL (cannot run: {error})")
        return 1

    table = defaultdict(lambda: defaultdict(int))
    failures = []
    for pin in pins:
        if pin["special"]:
            continue
        if pin["layer"] is None or pin["at"] is None:
            failures.append(f"{pin['name']} has no shape or place")
            continue
        edge = pin_edge(die, pin)
        if edge is None:
            failures.append(f"{pin['name']} stands on no edge")
            continue
        table[(edge, pin["layer"])][port_group(pin["name"])] += 1
    if failures:
        for failure in failures[:20]:
            print(f"pin_table: {failure}")
        print(f"pin_table: FAIL ({len(failures)} pins)")
        return 1

    rows = []
    for (edge, layer), groups in sorted(table.items()):
        total = sum(groups.values())
        names = ", ".join(f"``{name}`` {count}" for name, count in sorted(groups.items()))
        rows.append((args.level, edge, layer, str(total), names))
    widths = [max(len(row[column]) for row in rows + [("Level", "Edge", "Layer", "Pins", "")])
              for column in range(4)]
    rule = "  ".join("=" * width for width in widths) + "  " + "=" * 60
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(("Level", "Edge", "Layer", "Pins"), widths))
          + "  Port groups and their pin counts")
    print(rule)
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row[:4], widths)) + "  " + row[4])
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
