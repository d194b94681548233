#!/usr/bin/env python3
# ----------------------------------------------------------------
# mask_compare.py
# Routed wiring of two DEFs compared layer by layer
# ----------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import prune_def  # noqa: E402


def net_shapes(path, technology):
    """Every wire rectangle and via cut of each signal net."""
    with open(path) as handle:
        text = handle.read()
    rules = prune_def.nondefault_rules(text)
    found = re.search(r"^NETS \d+ ;\n", text, re.M)
    if not found:
        sys.exit(f"mask_compare: {path} has no NETS section")
    start, end = found.end(), text.find("\nEND NETS\n")
    nets = {}
    for match in re.compile(r"^ *- (\S+)", re.M).finditer(text, start, end):
        wiring = prune_def.NetWiring(match.group(1), text, match.start(1) - 2, technology, rules)
        shapes = Counter()
        for element in wiring.elements():
            for layer, rects in prune_def.element_shapes(element, technology).items():
                for rect in rects:
                    shapes[(layer, tuple(int(v) for v in rect), element.mask if element.kind != "via" else None)] += 1
            if element.kind == "via":
                cut = technology.vias[element.via][1]
                x, y, _ = element.points[0]
                shapes[(cut, (x, y, element.via, element.orient), element.mask)] += 1
        nets[prune_def.plain(match.group(1))] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser(description="Shapes removed and added on each layer between two DEFs")
    parser.add_argument("--technology", required=True, help="eco_metal_lost.json of the edit, for the layers")
    parser.add_argument("--base", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    with open(args.technology) as handle:
        technology = prune_def.Technology(json.load(handle))
    base, change = net_shapes(args.base, technology), net_shapes(args.change, technology)
    removed, added, nets = Counter(), Counter(), defaultdict(set)
    for name in set(base) | set(change):
        before, after = base.get(name, Counter()), change.get(name, Counter())
        for key, count in (before - after).items():
            removed[key[0]] += count
            nets[key[0]].add(name)
        for key, count in (after - before).items():
            added[key[0]] += count
            nets[key[0]].add(name)
    layers = sorted(technology.level, key=lambda layer: technology.level[layer])
    header = ["Layer", "Removed", "Added", "Nets"]
    rows = [[layer, str(removed[layer]), str(added[layer]), str(len(nets[layer]))] for layer in layers]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    changed = [layer for layer in layers if nets[layer]]
    lines = [f"Layers changed: {' '.join(changed) or 'none'}. Unchanged: "
             f"{' '.join(layer for layer in layers if not nets[layer]) or 'none'}.", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
