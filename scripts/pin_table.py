#!/usr/bin/env python3
# ----------------------------------------------------------------
# pin_table.py
# Pin groups and outline of the abstract as RST tables
# ----------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import sys
from collections import Counter, defaultdict

EPSILON = 0.001


# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------
def read_groups(path):
    text = open(path).read()
    patterns = {name: value.split()
                for name, value in re.findall(r"^set\s+pins_(\w+)\s+\{([^}]*)\}", text, re.M)}
    sides = dict(re.findall(r"^set\s+pin_side_(\w+)\s+(\S+)", text, re.M))
    if not patterns:
        sys.exit(f"pin_table: no pins_* groups in {path}")
    return patterns, sides


def read_lef(path, top):
    size = None
    pins = {}
    name = use = layer = None
    in_macro = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", top]:
            in_macro = True
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name, use, layer = words[1], "SIGNAL", None
            pins[name] = {"use": use, "shapes": []}
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name]["shapes"].append((layer, *map(float, words[1:5])))
        elif name and words == ["END", name]:
            name = None
        elif words[0] == "OBS" or words == ["END", top]:
            in_macro = words[0] == "OBS" and in_macro
            name = None
            if words[0] == "OBS":
                break
    if size is None:
        sys.exit(f"pin_table: macro {top} not found in {path}")
    return size, pins


# ----------------------------------------------------------------
# Edges of the L
# ----------------------------------------------------------------
def edge_of(shape, width, height, notch_x, notch_y):
    _, x0, y0, x1, y1 = shape
    if y0 <= EPSILON:
        return "south"
    if x0 <= EPSILON:
        return "west"
    if x1 >= width - EPSILON:
        return "east"
    if y1 >= height - EPSILON:
        return "north"
    if x0 >= notch_x - EPSILON and notch_y - 1.0 < y1 <= notch_y + EPSILON:
        return "notch"
    if y0 >= notch_y - EPSILON and notch_x - 1.0 < x1 <= notch_x + EPSILON:
        return "notch west"
    return "inside"


def along(edge, shape):
    _, x0, y0, x1, y1 = shape
    if edge in ("west", "east", "notch west"):
        return (y0 + y1) / 2
    return (x0 + x1) / 2


def pitch_text(centres):
    steps = [round(high - low, 3) for low, high in zip(centres, centres[1:])]
    if not steps:
        return "\\-"
    low, high = min(steps), max(steps)
    if high - low < EPSILON:
        return f"{low:.3f}"
    common = Counter(steps).most_common(1)[0][0]
    return f"{common:.3f} ({low:.3f} to {high:.3f})"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


# ----------------------------------------------------------------
# Tables
# ----------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--plan", required=True, help="plan.json of the layout, for the notch")
    parser.add_argument("--floorplan", default="flow/settings/floorplan.tcl")
    parser.add_argument("--top", default="zouk_rpn")
    args = parser.parse_args()

    patterns, sides = read_groups(args.floorplan)
    (width, height), pins = read_lef(args.lef, args.top)
    plan = json.load(open(args.plan))
    if abs(plan["width"] - width) > EPSILON or abs(plan["height"] - height) > EPSILON:
        sys.exit(f"pin_table: the abstract is {width} x {height} um, the plan "
                 f"{plan['width']} x {plan['height']} um")
    notch_x, notch_y = plan["notch_x"], plan["notch_y"]

    rows = defaultdict(list)
    unmatched = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            for shape in pin["shapes"]:
                rows[("supply", name, "over the core", shape[0])].append(along("south", shape))
            continue
        group = next((group for group, names in patterns.items()
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in names)), None)
        if group is None:
            unmatched.append(name)
            continue
        shape = max(pin["shapes"], key=lambda s: (s[3] - s[1]) * (s[4] - s[2]))
        edge = edge_of(shape, width, height, notch_x, notch_y)
        rows[(group, " ".join(patterns[group]), edge, shape[0])].append(along(edge, shape))
    if unmatched:
        sys.exit(f"pin_table: pins in no group of {args.floorplan}: {' '.join(unmatched[:10])}")

    order = list(patterns) + ["supply"]
    table = []
    for (group, names, edge, layer), centres in sorted(
            rows.items(), key=lambda item: (order.index(item[0][0]) if item[0][0] in order
                                            else len(order), item[0])):
        centres.sort()
        planned = sides.get(group, "\\-")
        table.append([group, names, edge, planned, layer,
                      f"{centres[0]:.3f} to {centres[-1]:.3f}", pitch_text(centres), str(len(centres))])

    header = ["Group", "Pins", "Edge", "Planned", "Layer", "Centres (um)", "Pitch (um)", "Count"]
    print(f".. Generated by scripts/pin_table.py from {args.lef} and {args.plan}.")
    print()
    print(rst_table(header, table))
    print()
    corners = [("Southwest", 0.0, 0.0), ("Southeast", width, 0.0),
               ("Notch, east end", width, notch_y), ("Notch, inner corner", notch_x, notch_y),
               ("Notch, north end", notch_x, height), ("Northwest", 0.0, height)]
    print(rst_table(["Corner", "x (um)", "y (um)"],
                    [[name, f"{x:.3f}", f"{y:.3f}"] for name, x, y in corners]))


if __name__ == "__main__":
    main()
