#!/usr/bin/env python3
# ----------------------------------------------------------------
# floorplan.py
# L outline, macro slots and pin places for the floorplan
# ----------------------------------------------------------------

import argparse
import fnmatch
import json
import math
import re
import sys

import settings

M5_TRACK_OFFSET = 12
M5_TRACK_PITCH = 48
MACRO_PIN_HALF_WIDTH = 12

MACRO_SIZES = {
    "fakeregfile_128x64": (8.36, 33.6),
    "fakeram_256x64": (16.72, 42.0),
    "fakeram7_64x256": (33.25, 46.8),
}


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def snap_near(value, step):
    return round(round(value / step) * step, 3)


# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------
def outline(values):
    width = values["die_width"]
    height = values["die_height"]
    notch_x = round(width - snap_near(values["notch_width_fraction"] * width, values["snap_x"]), 3)
    notch_y = round(height - snap_near(values["notch_height_fraction"] * height, values["snap_y"]), 3)
    polygon = [(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y),
               (notch_x, height), (0.0, height)]
    return width, height, notch_x, notch_y, polygon


def l_area(width, height, notch_x, notch_y):
    return width * height - (width - notch_x) * (height - notch_y)


# ----------------------------------------------------------------
# Macro slots
# ----------------------------------------------------------------
def macro_slots(values, width, height, notch_x, notch_y):
    grid_x, grid_y = 0.432, 0.048
    strip = values["min_row_strip"]
    stack_gap = values["macro_stack_gap"]
    slots = []

    def add(group, x, y, orient, master):
        w, h = MACRO_SIZES[master]
        # A west-edge pin centred on an M5 track is entered by a via on the
        # pin, whose M4 patch reaches the macro's own supply rails.
        centre = round(x * 1000) + MACRO_PIN_HALF_WIDTH
        if orient == "R0" and (centre - M5_TRACK_OFFSET) % M5_TRACK_PITCH == 0:
            x = round(x + values["macro_pin_track_offset"], 3)
        slots.append({"group": group, "x": x, "y": y, "orient": orient, "master": master,
                      "box": [x, y, round(x + w, 3), round(y + h, 3)]})

    # kept boxes stacked in the southwest corner, pins east toward the lanes
    box_w, box_h = MACRO_SIZES["fakeram7_64x256"]
    add("kept_box", 0.0, 0.0, "MY", "fakeram7_64x256")
    add("kept_box", 0.0, round(box_h + stack_gap, 3), "MY", "fakeram7_64x256")

    # kept areas on the north edge, east of the lane column, pins west
    area_x = snap_up(box_w + values["lane_column_width"], grid_x)
    area_y = snap_down(height - box_h, grid_y)
    add("kept_area", area_x, area_y, "R0", "fakeram7_64x256")

    # histogram pair in the south centre, pins facing each other
    hist_w, hist_h = MACRO_SIZES["fakeregfile_128x64"]
    bank_w, bank_h = MACRO_SIZES["fakeram_256x64"]
    prop_x = round(width - bank_w, 3)
    hist_y = snap_up(values["histogram_lift"], grid_y)

    def columns_from(centre):
        left_x = snap_down(centre - values["histogram_gap"] / 2 - hist_w, grid_x)
        right_x = snap_up(centre + values["histogram_gap"] / 2, grid_x)
        cand_left = snap_up(right_x + hist_w + strip, grid_x)
        cand_right = snap_up(cand_left + bank_w + values["candidate_gap"], grid_x)
        return left_x, right_x, cand_left, cand_right

    # The pair moves west one placement step at a time until both candidate
    # columns and a full strip fit west of the proposal column.
    centre = values["histogram_centre"] * width
    left_x, right_x, cand_left, cand_right = columns_from(centre)
    while cand_right + bank_w + strip > prop_x + 1e-6:
        centre -= grid_x
        if centre < box_w + values["lane_column_width"]:
            sys.exit("floorplan: the candidate and proposal columns do not fit east of the histogram pair")
        left_x, right_x, cand_left, cand_right = columns_from(centre)
    add("histogram", left_x, hist_y, "MY", "fakeregfile_128x64")
    add("histogram", right_x, hist_y, "R0", "fakeregfile_128x64")

    # proposal banks on the east edge under the notch, pins west
    prop_y = snap_down(notch_y - 2 * bank_h - stack_gap, grid_y)
    add("proposal", prop_x, prop_y, "R0", "fakeram_256x64")
    add("proposal", prop_x, round(prop_y + bank_h + stack_gap, 3), "R0", "fakeram_256x64")

    # candidate banks on the south edge, two facing pairs stacked
    for row in range(2):
        add("candidate", cand_left, round(row * (bank_h + stack_gap), 3), "MY", "fakeram_256x64")
        add("candidate", cand_right, round(row * (bank_h + stack_gap), 3), "R0", "fakeram_256x64")

    return slots


# The channel reaches down from the notch corner to the candidate stacks at
# most. Where the arm under the notch is too short for the preferred size,
# it keeps one full row strip.
def corner_channel_size(values, notch_y):
    bank_h = MACRO_SIZES["fakeram_256x64"][1]
    stack_top = 2 * bank_h + values["macro_stack_gap"]
    room = notch_y - stack_top
    for size in (values["corner_channel"], values["min_row_strip"]):
        if room >= size - 1e-6:
            return size
    sys.exit(f"floorplan: {room:.2f} um between the candidate stacks and the notch, "
             f"under one row strip of {values['min_row_strip']} um")


def corner_channel(values, notch_x, notch_y):
    size = corner_channel_size(values, notch_y)
    return [round(notch_x - size, 3), round(notch_y - size, 3),
            round(notch_x + size, 3), round(notch_y + size, 3)]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside_l(box, width, height, notch_x, notch_y):
    if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
        return False
    return not overlaps(box, [notch_x, notch_y, width, height])


def strip_faults(slots, width, height, notch_x, notch_y, strip, stack_gap):
    # gaps between a macro and an edge or another macro must be a stack gap or a full strip
    faults = []
    for slot in slots:
        x0, y0, x1, y1 = slot["box"]
        gaps = [y0, height - y1 if x0 < notch_x else notch_y - y1, x0,
                (width if y0 < notch_y else notch_x) - x1]
        for other in slots:
            if other is slot:
                continue
            ox0, oy0, ox1, oy1 = other["box"]
            if ox0 < x1 and x0 < ox1:
                if oy0 >= y1:
                    gaps.append(oy0 - y1)
                if oy1 <= y0:
                    gaps.append(y0 - oy1)
            if oy0 < y1 and y0 < oy1:
                if ox0 >= x1:
                    gaps.append(ox0 - x1)
                if ox1 <= x0:
                    gaps.append(x0 - ox1)
        for gap in gaps:
            if stack_gap + 1e-6 < gap < strip - 1e-6:
                faults.append(f"{slot['group']} at {slot['x']},{slot['y']} leaves a {gap:.2f} um strip")
    return faults


# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------
def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(rf"module\s+{top}\s*\((.*?)endmodule", text, re.S)
    if not module:
        sys.exit(f"floorplan: module {top} not found in {path}")
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+?);",
            module.group(1), re.M):
        for name in [n.strip() for n in names.split(",") if n.strip()]:
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(name)
    return ports


def free_spans(side_span, blocked):
    spans = [list(side_span)]
    for low, high in blocked:
        next_spans = []
        for a, b in spans:
            if high <= a or low >= b:
                next_spans.append([a, b])
                continue
            if low > a:
                next_spans.append([a, low])
            if high < b:
                next_spans.append([high, b])
        spans = next_spans
    return [span for span in spans if span[1] - span[0] > 1.0]


def spread(names, spans, pitch):
    total = sum(b - a for a, b in spans)
    step = total / max(len(names), 1)
    if step < pitch:
        sys.exit(f"floorplan: {len(names)} pins need {len(names) * pitch:.1f} um, edge has {total:.1f}")
    places, offset = [], step / 2
    for name in names:
        remaining = offset
        for a, b in spans:
            if remaining <= b - a:
                places.append((name, a + remaining))
                break
            remaining -= b - a
        offset += step
    return places


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def round_to(value, step, mode):
    scaled = value / step
    scaled = {"near": round(scaled), "up": math.ceil(scaled - 1e-6), "down": math.floor(scaled + 1e-6)}[mode]
    return round(scaled * step, 3)


def group_of(values, name, master):
    for group in ("histogram", "candidate", "proposal", "kept_box", "kept_area"):
        pattern_master, pattern_name = values[f"macro_group_{group}"]
        if master == pattern_master and fnmatch.fnmatchcase(name, pattern_name):
            return group
    return None


# Spans along each edge, from the macro slots and the outline. The anchor
# group is centred on the histogram pair. The proposal group runs from the
# middle of the corner channel to the proposal column. The west edge above
# the kept-box stack is shared between the APB and test groups by pin
# count, so both get one pitch.
def pin_spans(values, width, height, notch_x, notch_y, slots, counts):
    margin = values["pin_edge_margin"]
    step = values["pin_span_step"]
    histogram = sorted((slot["box"] for slot in slots if slot["group"] == "histogram"), key=lambda box: box[0])
    proposal_x = min(slot["box"][0] for slot in slots if slot["group"] == "proposal")
    stack_top = max(slot["box"][3] for slot in slots if slot["group"] == "kept_box" and slot["box"][0] < 1e-6)
    if len(histogram) != 2:
        sys.exit("floorplan: pin spans need the two histogram macros")
    centre = (histogram[0][2] + histogram[1][0]) / 2
    half = values["pin_length_anchor"] / 2
    anchor = [round_to(centre - half, step, "near"), round_to(centre + half, step, "near")]
    channel = corner_channel_size(values, notch_y)
    proposal = [round_to(notch_x + channel / 2, step, "up"), round_to(proposal_x - margin, step, "down")]
    west_end = round(height - margin, 3)
    free_start = stack_top + margin
    shared = counts.get("apb", 0) + counts.get("test", 0)
    share = counts.get("apb", 0) / shared if shared else 0.5
    split = round_to(free_start + (west_end - free_start) * share, step, "near")
    return {"anchor": anchor, "clock": list(anchor), "proposal": proposal,
            "apb": [round(stack_top, 3), split], "test": [split, west_end]}


def pin_members(values, ports):
    groups = ["clock", "anchor", "proposal", "apb", "test"]
    chosen, members = set(), {}
    for group in groups:
        names = [p for p in ports if p not in chosen
                 and any(fnmatch.fnmatchcase(p, pat) for pat in values[f"pins_{group}"])]
        chosen.update(names)
        members[group] = sorted(names, key=bit_order)
    missing = [p for p in ports if p not in chosen]
    if missing:
        sys.exit(f"floorplan: ports without a side: {' '.join(missing[:10])}")
    return groups, members


def pin_places(values, ports, slots, width, height, notch_x, notch_y):
    margin = values["pin_edge_margin"]
    pitch_h = 0.048 * values["pin_pitch_tracks"]
    pitch_v = 0.048 * values["pin_pitch_tracks"]
    groups, members = pin_members(values, ports)
    spans_of = pin_spans(values, width, height, notch_x, notch_y, slots,
                         {group: len(names) for group, names in members.items()})

    def blocked_along(side):
        spans = []
        for slot in slots:
            x0, y0, x1, y1 = slot["box"]
            if side == "south" and y0 < 1e-6:
                spans.append((x0 - margin, x1 + margin))
            if side == "west" and x0 < 1e-6:
                spans.append((y0 - margin, y1 + margin))
            if side == "notch" and abs(y1 - notch_y) < 1e-6 and x1 > notch_x:
                spans.append((x0 - margin, x1 + margin))
        # A pin beside an M5 strap pair cuts the pair back from the edge,
        # and the edge row's rails then lose their vias to it, so pins on
        # the M5 edges keep clear of every pair.
        if side in ("south", "notch"):
            layer, strap_width, spacing, pitch, offset = values["strap_m5"]
            strap_width, spacing, pitch, offset = (float(v) for v in (strap_width, spacing, pitch, offset))
            clear = values["strap_pin_clearance"]
            x = offset
            while x < width:
                spans.append((x - strap_width / 2 - clear, x + spacing + 1.5 * strap_width + clear))
                x += pitch
        return spans

    places = []
    sides = {"south": (margin, width - margin), "west": (margin, height - margin),
             "notch": (notch_x + corner_channel_size(values, notch_y) / 2, width - margin)}
    for group in groups:
        if group == "clock":
            continue
        side = values[f"pin_side_{group}"]
        span = tuple(spans_of[group])
        if span[0] < sides[side][0] - 1e-6 or span[1] > sides[side][1] + 1e-6:
            sys.exit(f"floorplan: the {group} span {span} leaves the {side} edge {sides[side]}")
        spans = free_spans(span, blocked_along(side))
        names = members[group]
        middle = [n for n in names
                  if any(fnmatch.fnmatchcase(n, pat) for pat in values.get(f"pins_middle_{group}", []))]
        rest = [n for n in names if n not in middle]
        names = rest[:len(rest) // 2] + middle + rest[len(rest) // 2:]
        if values["pin_side_clock"] == side and tuple(spans_of["clock"]) == span:
            half = len(names) // 2
            names = names[:half] + members["clock"] + names[half:]
        layer = values["pin_layer_horizontal"] if side == "west" else values["pin_layer_vertical"]
        pitch = pitch_h if side == "west" else pitch_v
        for name, position in spread(names, spans, pitch):
            position = snap_near(position, 0.048) + 0.012
            # pin centres sit half a pin length inside the edge
            inset = values["pin_length"] / 2
            if side == "notch":
                # The router takes the notch for a wide obstruction, which
                # wants 0.072 um of space from the pin's end.
                inset += values["notch_pin_inset"]
            if side == "south":
                xy = (position, inset)
            elif side == "west":
                xy = (inset, position)
            else:
                xy = (position, notch_y - inset)
            owner = next(g for g in groups if name in members[g])
            places.append({"port": name, "group": owner, "side": side, "layer": layer,
                           "x": round(xy[0], 3), "y": round(xy[1], 3),
                           "size": [0.024, values["pin_length"]] if side != "west"
                           else [values["pin_length"], 0.024]})
    placed = {place["port"] for place in places}
    if placed != set(ports):
        sys.exit(f"floorplan: pins without a place: {' '.join(sorted(set(ports) - placed)[:10])}")
    return places, spans_of


# ----------------------------------------------------------------
# Output
# ----------------------------------------------------------------
def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    values = settings.read("common.tcl", "floorplan.tcl", "outline.tcl", "grid.tcl")
    width, height, notch_x, notch_y, polygon = outline(values)
    slots = macro_slots(values, width, height, notch_x, notch_y)
    channel = corner_channel(values, notch_x, notch_y)

    faults = []
    for index, slot in enumerate(slots):
        if not inside_l(slot["box"], width, height, notch_x, notch_y):
            faults.append(f"{slot['group']} slot {index} lies outside the L")
        if overlaps(slot["box"], channel):
            faults.append(f"{slot['group']} slot {index} blocks the corner channel")
        for other in slots[index + 1:]:
            if overlaps(slot["box"], other["box"]):
                faults.append(f"{slot['group']} and {other['group']} slots overlap")
    faults += strip_faults(slots, width, height, notch_x, notch_y, values["min_row_strip"],
                           values["macro_stack_gap"])
    if faults:
        sys.exit("floorplan: " + "\n floorplan: ".join(faults))

    ports = netlist_ports(args.netlist, values["design_top"])
    pins, spans = pin_places(values, ports, slots, width, height, notch_x, notch_y)

    plan = {"width": width, "height": height, "notch_x": notch_x, "notch_y": notch_y,
            "polygon": polygon, "l_area": l_area(width, height, notch_x, notch_y),
            "corner_channel": channel, "macros": slots, "pins": pins}
    plan["pin_spans"] = spans
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1)

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by flow/floorplan.py, do not edit\n\n")
        handle.write(f"set die_polygon    {tcl_list(c for xy in polygon for c in xy)}\n")
        handle.write(f"set corner_box     {tcl_list(channel)}\n")
        handle.write("set macro_slots    {\n")
        for slot in slots:
            handle.write(f"  {{{slot['group']} {slot['x']} {slot['y']} {slot['orient']}}}\n")
        handle.write("}\n")
        handle.write("set pin_places     {\n")
        for pin in pins:
            handle.write(f"  {{{{{pin['port']}}} {pin['layer']} {pin['x']} {pin['y']} "
                         f"{{{pin['size'][0]} {pin['size'][1]}}}}}\n")
        handle.write("}\n")
    print(f"floorplan: {width} x {height} um, notch at {notch_x},{notch_y}, "
          f"{len(slots)} macro slots, {len(pins)} pins")


if __name__ == "__main__":
    main()
