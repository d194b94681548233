#!/usr/bin/env python3
# ----------------------------------------------------------------
# abstract_outline.py
# Abstract obstructions cut to the L on routing layers
# ----------------------------------------------------------------

import argparse
import json
import os
import re
import sys

import settings

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
ROUTER_LAYER_TYPES = ("ROUTING", "CUT")


def layer_types(path):
    # layer name to type, in the technology LEF's order
    types = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
        elif name and words[:1] == ["TYPE"]:
            types[name] = words[1].rstrip(";")
        elif name and words == ["END", name]:
            name = None
    return types


def clip(rect, width, height):
    x0, y0, x1, y1 = rect
    return (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))


def technology_lef(path):
    if path:
        return path
    lists = os.path.join(os.environ.get("LIB_DIR", ""), "lef.txt")
    if not os.path.isfile(lists):
        sys.exit("abstract_outline: give --tech-lef, or LIB_DIR with its lef.txt")
    return open(lists).readline().strip()


def subtract(rect, hole):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    middle_y0, middle_y1 = max(y0, hy0), min(y1, hy1)
    if hx0 > x0:
        pieces.append((x0, middle_y0, hx0, middle_y1))
    if hx1 < x1:
        pieces.append((hx1, middle_y0, x1, middle_y1))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--clearance", type=float, default=0.072,
                        help="wide-metal spacing kept beside a notch pin's way out")
    parser.add_argument("--tech-lef", help="technology LEF; default the first of $LIB_DIR/lef.txt")
    parser.add_argument("--top-layer", help="the block's highest metal, default the grid's top layer;"
                        " no obstruction above it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Only routing and cut layers stay obstructed. The parent's placer and
    # router place and route exactly alike without the implant, well and
    # base layer obstructions, which only burden the abstract.
    types = layer_types(technology_lef(args.tech_lef))
    if not any(kind in ROUTER_LAYER_TYPES for kind in types.values()):
        sys.exit(f"abstract_outline: no routing layer in {technology_lef(args.tech_lef)}")

    # The block draws nothing above its top metal, so the parent keeps the
    # layers above it, for bumps over the block among others.
    order = list(types)
    if args.top_layer is None:
        args.top_layer = settings.read()["grid_top_layer"]
    if args.top_layer not in order:
        sys.exit(f"abstract_outline: {args.top_layer} is not in the technology LEF")
    above = set(order[order.index(args.top_layer) + 1:])

    plan = json.load(open(args.plan))
    width, height = plan["width"], plan["height"]
    notch_x, notch_y = plan["notch_x"], plan["notch_y"]
    lines = open(args.lef).read().splitlines()

    # Pins set back from the notch edge get a way out through the
    # obstruction of their layer, or the parent's router can't reach them.
    ways_out = {}
    layer = None
    in_pin = False
    for line in lines:
        if re.match(r"^\s*PIN\s", line):
            in_pin = True
        elif re.match(r"^\s*OBS\b", line):
            in_pin = False
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if in_pin and match:
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
            if x0 >= notch_x and notch_y - 1.0 < y1 < notch_y - 1e-6:
                ways_out.setdefault(layer, []).append(
                    (x0 - args.clearance, y1, x1 + args.clearance, height + 1.0))

    # Obstructions are clipped to the outline as well. The abstract writer
    # bloats them past the south and north edges, over the pins there,
    # which the parent's router then cannot reach.
    notch = (notch_x, notch_y, width + 1.0, height + 1.0)
    output = []
    in_obs = False
    cut = 0
    clipped = 0
    dropped = set()
    for line in lines:
        if re.match(r"^\s*OBS\b", line):
            in_obs = True
        elif re.match(r"^\s*END\b", line) and in_obs:
            in_obs = False
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            if in_obs and (types.get(layer) not in ROUTER_LAYER_TYPES or layer in above):
                if layer not in types:
                    sys.exit(f"abstract_outline: obstruction layer {layer} is not in the technology LEF")
                dropped.add(layer)
                continue
        if in_obs and layer in dropped:
            continue
        match = RECT.match(line)
        if match and not in_obs:
            # The supply straps reach 9 nm past the outline, and their pin
            # shapes with them.
            rect = tuple(float(value) for value in match.groups()[1:])
            inside = clip(rect, width, height)
            if inside != rect:
                clipped += 1
                line = f"{match.group(1)}RECT  {inside[0]:.3f} {inside[1]:.3f} {inside[2]:.3f} {inside[3]:.3f} ;"
            output.append(line)
            continue
        if not (in_obs and match):
            output.append(line)
            continue
        indent = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        pieces = subtract((max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height)), notch)
        for hole in ways_out.get(layer, []):
            pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
        cut += 1
        for x0, y0, x1, y1 in pieces:
            output.append(f"{indent}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")

    if cut == 0:
        sys.exit(f"abstract_outline: no obstruction found in {args.lef}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    pins = sum(len(holes) for holes in ways_out.values())
    print(f"abstract_outline: {cut} obstructions cut to the L, {pins} notch pins given a way out, "
          f"{clipped} pin shapes clipped to the outline, "
          f"obstructions on {len(dropped)} layers dropped ({' '.join(sorted(dropped))})")


if __name__ == "__main__":
    main()
