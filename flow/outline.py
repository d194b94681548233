#!/usr/bin/env python3
# ----------------------------------------------------------------
# outline.py
# Sizes the L outline from the synthesized netlist
# ----------------------------------------------------------------

import argparse
import math
import os
import re
import sys

import settings


def lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words == ["END", macro]:
                    macro = None
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(path):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def size_outline(cell_area, macro_area, values):
    fill = values["notch_width_fraction"] * values["notch_height_fraction"]
    l_fraction = 1.0 - fill
    height = math.sqrt((cell_area + macro_area)
                       / (values["target_utilization"] * l_fraction * values["aspect_ratio"]))
    width = values["aspect_ratio"] * height
    return snap(width, values["snap_x"]), snap(height, values["snap_y"])


# ----------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------
# The arm under the notch must hold a stacked pair of candidate banks and
# one full row strip above it, which sets the height. The width keeps the
# frozen box's proportions, and the RTL-freeze areas set the utilization
# that the floorplan check holds over the smaller L.
def derive_outline(values, frozen, sizes):
    bank_h = sizes["fakeram_256x64"][1]
    arm = 2 * bank_h + values["macro_stack_gap"] + values["min_row_strip"]
    height = snap(arm / (1.0 - values["notch_height_fraction"]), values["snap_y"])
    width = snap(height * frozen["die_width"] / frozen["die_height"], values["snap_x"])
    notch_h = round(round(values["notch_height_fraction"] * height / values["snap_y"]) * values["snap_y"], 3)
    notch_w = round(round(values["notch_width_fraction"] * width / values["snap_x"]) * values["snap_x"], 3)
    if height - notch_h < arm - 1e-6:
        sys.exit(f"outline: the arm under the notch is {height - notch_h:.2f} um, under {arm:.2f} um")
    l_area = width * height - notch_w * notch_h
    used = frozen["outline_cell_area_um2"] + frozen["outline_macro_area_um2"]
    return width, height, l_area, used / l_area


def write_settings(path, fields):
    text = open(path).read()
    for name, value in fields:
        text, count = re.subn(rf"^(set {name}\s+).*$", lambda m: m.group(1) + value, text, flags=re.M)
        if count != 1:
            sys.exit(f"outline: {path} has no line for {name}")
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--write", help="settings file to rewrite")
    parser.add_argument("--derive-from", help="frozen outline that the compact derivative is sized from")
    args = parser.parse_args()

    if args.derive_from:
        values = settings.read("common.tcl", "floorplan.tcl")
        frozen = settings.read(os.path.abspath(args.derive_from))
        lefs = [line.strip() for line in open(os.path.join(args.lib_dir, "lef.txt")) if line.strip()]
        width, height, l_area, utilization = derive_outline(values, frozen, lef_sizes(lefs))
        print(f"derivative: box {width:.3f} x {height:.3f} um ({width * height:.0f} um2), L {l_area:.0f} um2, "
              f"utilization at RTL freeze {100 * utilization:.1f}%")
        if args.write:
            write_settings(args.write, (("outline_cell_area_um2", f"{frozen['outline_cell_area_um2']:.1f}"),
                                        ("outline_macro_area_um2", f"{frozen['outline_macro_area_um2']:.1f}"),
                                        ("outline_source", "{" + os.path.relpath(os.path.abspath(args.derive_from), settings.SETTINGS_DIR) + "}"),
                                        ("die_width", f"{width:.3f}"),
                                        ("die_height", f"{height:.3f}"),
                                        ("target_utilization", f"{utilization:.3f}")))
        return
    if not args.netlist:
        sys.exit("outline: --netlist or --derive-from is needed")

    values = settings.read("common.tcl", "floorplan.tcl")
    lefs = [line.strip() for line in open(os.path.join(args.lib_dir, "lef.txt")) if line.strip()]
    sizes = lef_sizes(lefs)
    masters = netlist_masters(args.netlist)

    unknown = sorted(name for name in masters if name not in sizes)
    if unknown:
        sys.exit(f"outline: no LEF size for {', '.join(unknown[:10])}")

    cell_area = macro_area = 0.0
    for name, count in masters.items():
        area = sizes[name][0] * sizes[name][1] * count
        if name in values["macro_masters"]:
            macro_area += area
        else:
            cell_area += area

    width, height = size_outline(cell_area, macro_area, values)
    print(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, box {width} x {height} um")

    if args.write:
        text = open(args.write).read()
        for name, value in (("outline_cell_area_um2", f"{cell_area:.1f}"),
                            ("outline_macro_area_um2", f"{macro_area:.1f}"),
                            ("outline_source", "{" + os.path.basename(args.netlist) + "}"),
                            ("die_width", f"{width:.3f}"),
                            ("die_height", f"{height:.3f}")):
            text = re.sub(rf"^(set {name}\s+).*$", lambda m: m.group(1) + value, text, flags=re.M)
        with open(args.write, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
