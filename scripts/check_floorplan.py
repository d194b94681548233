#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_floorplan.py
# Holds the placed design to the floorplan and scan targets
# ----------------------------------------------------------------

import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import settings  # noqa: E402
import floorplan  # noqa: E402

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# ----------------------------------------------------------------
# Readers
# ----------------------------------------------------------------
def lef_sizes(lib_dir):
    sizes, macro = {}, None
    for path in [line.strip() for line in open(os.path.join(lib_dir, "lef.txt")) if line.strip()]:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and words == ["END", macro]:
                    macro = None
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [tuple(int(v) / units for v in point)
           for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                   re.search(r"DIEAREA(.*?);", text, re.S).group(1))]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [item.strip() for item in match.group(1).split(";")] if match else []

    components = {}
    for item in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None}

    pins = {}
    for item in section("PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", match.group(3))
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          match.group(3))
        pins[match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "special": "+ SPECIAL" in match.group(3) or "USE POWER" in match.group(3)
                       or "USE GROUND" in match.group(3)}

    nets = {}
    for item in section("NETS"):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if match:
            body = match.group(2).split("+")[0]
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+"
                             r"\s+STEP\s+(\d+)\s+\d+", text, re.M):
        site, x, y, count, step = match.groups()
        rows.append({"site": site, "x": int(x) / units, "y": int(y) / units,
                     "width": int(count) * int(step) / units})

    special_layers = {}
    for item in section("SPECIALNETS"):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if match:
            special_layers[match.group(1)] = set(
                re.findall(r"(?:ROUTED|NEW)\s+(M\d)", match.group(2)))
    return die, components, pins, nets, special_layers, rows


# ----------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------
def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def l_shape(die):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    width, height = xs[-1], ys[-1]
    notch_x, notch_y = xs[1], ys[1]
    corners = {(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y),
               (notch_x, height), (0.0, height)}
    if set(die) != corners:
        return None
    return width, height, notch_x, notch_y


# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
def check(args):
    values = settings.read()
    plan = json.load(open(args.plan))
    chains_report = json.load(open(args.chains))
    sizes = lef_sizes(args.lib_dir)
    die, components, pins, nets, special_layers, rows = def_sections(args.def_file)
    faults, notes = [], []

    # outline
    shape = l_shape(die)
    if shape is None:
        faults.append(f"die is not an L with its notch at the northeast: {die}")
        return faults, notes
    width, height, notch_x, notch_y = shape
    if abs(width / height - values["aspect_ratio"]) > 0.02:
        faults.append(f"box {width} x {height} is not {values['aspect_ratio']} wide")
    if abs((width - notch_x) / width - values["notch_width_fraction"]) > 0.02 or \
            abs((height - notch_y) / height - values["notch_height_fraction"]) > 0.02:
        faults.append(f"notch {width - notch_x:.2f} x {height - notch_y:.2f} is off its fractions")
    if abs(width - values["die_width"]) > 1e-3 or abs(height - values["die_height"]) > 1e-3:
        faults.append(f"die {width} x {height} differs from the frozen outline "
                      f"{values['die_width']} x {values['die_height']}")
    l_area = width * height - (width - notch_x) * (height - notch_y)
    notch = [notch_x, notch_y, width, height]

    # components, macros and keep-outs
    missing = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if missing:
        faults.append(f"no LEF size for {', '.join(missing[:5])}")
        return faults, notes
    macro_masters = set(values["macro_masters"])
    channel = plan["corner_channel"]
    halo = values["tap_halo"]
    used_area = 0.0
    macros = []
    for name, component in components.items():
        if component["status"] == "UNPLACED":
            faults.append(f"{name} is not placed")
            continue
        box = component_box(component, sizes)
        if box[0] < -1e-6 or box[1] < -1e-6 or box[2] > width + 1e-6 or box[3] > height + 1e-6 \
                or overlaps(box, notch):
            faults.append(f"{name} lies outside the L")
        if component["master"] in macro_masters:
            macros.append((name, box))
            orient = ORIENT_NAMES.get(component["orient"], component["orient"])
            if orient not in values["macro_orientations"]:
                faults.append(f"macro {name} is {orient}, not one of {values['macro_orientations']}")
            if overlaps(box, channel):
                faults.append(f"macro {name} lies in the corner channel")
        if not NOT_COUNTED.match(component["master"]):
            used_area += (box[2] - box[0]) * (box[3] - box[1])
    if len(macros) != 11:
        faults.append(f"{len(macros)} macros placed, 11 expected")
    for name, component in components.items():
        if component["master"] in macro_masters or component["status"] == "UNPLACED":
            continue
        box = component_box(component, sizes)
        for macro, macro_box in macros:
            keepout = [macro_box[0] - halo + 1e-3, macro_box[1] - halo + 1e-3,
                       macro_box[2] + halo - 1e-3, macro_box[3] + halo - 1e-3]
            if overlaps(box, keepout):
                faults.append(f"{name} lies in the halo of {macro}")
                break

    # row strips beside the macros and the corner channel's reach
    slots = [{"group": floorplan.group_of(values, name, components[name]["master"]),
              "x": box[0], "y": box[1], "box": box} for name, box in macros]
    strays = [name for (name, _), slot in zip(macros, slots) if slot["group"] is None]
    if strays:
        faults.append(f"macro {strays[0]} belongs to no macro group")
        return faults, notes
    for fault in floorplan.strip_faults(slots, width, height, notch_x, notch_y, values["min_row_strip"],
                                        values["macro_stack_gap"]):
        faults.append(fault)
    reach = floorplan.corner_channel_size(values, notch_y)
    wanted = [notch_x - reach, notch_y - reach, notch_x + reach, notch_y + reach]
    if any(abs(a - b) > 1e-3 for a, b in zip(channel, wanted)):
        faults.append(f"corner channel {channel} is not the {reach} um channel {wanted} of this outline")

    utilization = used_area / l_area
    low = values["target_utilization"] - values["utilization_tolerance"]
    high = values["target_utilization"] + values["utilization_tolerance"]
    notes.append(f"utilization over the L {100 * utilization:.1f}% "
                 f"(cells and macros {used_area:.0f} um2, L {l_area:.0f} um2)")
    if not low <= utilization <= high:
        faults.append(f"utilization {100 * utilization:.1f}% outside {100 * low:.0f} to {100 * high:.0f}%")

    # pin sides and layers
    top_signal = values["signal_layers"].split("-")[-1]
    for pin in plan["pins"]:
        placed = pins.get(pin["port"])
        if placed is None or placed["x"] is None:
            faults.append(f"pin {pin['port']} is not placed")
            continue
        x, y = placed["x"], placed["y"]
        side = {"south": abs(y) < 0.5, "west": abs(x) < 0.5,
                "notch": abs(y - notch_y) < 0.5 and notch_x <= x <= width}[pin["side"]]
        if not side:
            faults.append(f"pin {pin['port']} at {x},{y} is not on the {pin['side']} edge")
        if LAYER_ORDER.index(placed["layer"]) > LAYER_ORDER.index(top_signal):
            faults.append(f"pin {pin['port']} is on {placed['layer']}, above {top_signal}")

    # pin spans along each edge, derived from the placed macros and the outline,
    # with each group's middle pins in its middle third
    counts = {}
    for pin in plan["pins"]:
        counts[pin["group"]] = counts.get(pin["group"], 0) + 1
    spans = floorplan.pin_spans(values, width, height, notch_x, notch_y, slots, counts)
    along = {}
    for pin in plan["pins"]:
        placed = pins.get(pin["port"])
        if placed is None or placed["x"] is None:
            continue
        position = placed["y"] if pin["side"] == "west" else placed["x"]
        along.setdefault(pin["group"], []).append((position, pin["port"]))
    for group, members in sorted(along.items()):
        span = spans.get(group)
        if span is None:
            faults.append(f"pin group {group} has no span on this outline")
            continue
        low, high = (float(v) for v in span)
        outside = [port for position, port in members if not low - 1e-3 <= position <= high + 1e-3]
        if outside:
            faults.append(f"pin group {group} leaves its span {low} to {high} um "
                          f"at {len(outside)} pins, such as {outside[0]}")
        positions = sorted(position for position, port in members)
        first, last = positions[0], positions[-1]
        notes.append(f"pin group {group}: {len(members)} pins from {first:.2f} to {last:.2f} um")
        middle = values.get(f"pins_middle_{group}", [])
        third = (last - first) / 3
        astray = [port for position, port in members
                  if any(fnmatch.fnmatchcase(port, pattern) for pattern in middle)
                  and not first + third - 1e-3 <= position <= last - third + 1e-3]
        if astray:
            faults.append(f"{len(astray)} pins of group {group} are not in the middle third "
                          f"of its group, such as {astray[0]}")

    # routing layers and grid
    signal_low, signal_high = values["signal_layers"].split("-")
    if LAYER_ORDER.index(signal_high) > LAYER_ORDER.index("M7") or signal_low not in ("M1", "M2"):
        faults.append(f"signal layers {values['signal_layers']} leave M1 to M7")
    for net in ("VDD", "VSS"):
        layers = special_layers.get(net, set())
        if not {"M8", "M9"} <= layers:
            faults.append(f"{net} grid lacks M8 or M9 (has {sorted(layers)})")
        supply_pins = [p for p in pins.values() if p["net"] == net]
        if not supply_pins or any(p["layer"] not in (None, values["supply_pin_layer"])
                                  for p in supply_pins):
            faults.append(f"{net} pins are not on {values['supply_pin_layer']}")

    # scan chains
    pin_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            pin_of[(inst, pin)] = net
    loads = {}
    for net, members in nets.items():
        loads[net] = members
    spare_prefix = values["spare_prefix"] + "_"
    scan_flops = {n for n, c in components.items()
                  if c["master"].startswith("SDF") and not n.startswith(spare_prefix)}
    seen, lengths = set(), []
    count = values["scan_chain_count"]
    out_port = values["scan_out_port"]

    def next_stops(net):
        # Repair buffers and inverters on a chain are looked through.
        stops, frontier = [], [net]
        for _ in range(8):
            following = []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        if pin.startswith(out_port):
                            stops.append(("PIN", pin))
                        continue
                    master = components.get(inst, {}).get("master", "")
                    if pin == "SI" or (pin == "D" and master.startswith("DLL")):
                        stops.append((inst, pin))
                    elif pin == "A" and re.match(r"^(BUF|INV|HB)", master):
                        output = pin_of.get((inst, "Y"))
                        if output:
                            following.append(output)
            if not following:
                break
            frontier = following
        return stops

    for index in range(count):
        net = pin_of.get(("PIN", f"{values['scan_in_port']}[{index}]"))
        length, end = 0, None
        for _ in range(len(components) + 10):
            if net is None:
                break
            stops = next_stops(net)
            if len(stops) != 1:
                break
            inst, pin = stops[0]
            if inst == "PIN":
                end = pin
                break
            if pin == "SI":
                length += 1
                seen.add(inst)
                net = pin_of.get((inst, "QN"))
            else:
                net = pin_of.get((inst, "Q"))
        if end != f"{out_port}[{index}]":
            faults.append(f"chain {index} does not run from scan_in[{index}] to {out_port}[{index}]")
        lengths.append(length)
    chained_spares = sorted(n for n in seen if n.startswith(spare_prefix))
    if chained_spares:
        faults.append(f"{len(chained_spares)} spare flops in a scan chain, first {chained_spares[0]}")
    unchained = scan_flops - seen
    if unchained:
        faults.append(f"{len(unchained)} scan flops in no chain, first {sorted(unchained)[0]}")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        notes.append(f"chains {lengths}, spread {100 * spread:.1f}%")
        if spread > values["scan_length_spread"]:
            faults.append(f"chain lengths differ by {100 * spread:.1f}%")
    if [c["flops"] for c in chains_report["chains"]] != lengths:
        faults.append("traced chain lengths differ from the stitch report")

    check_spares(values, components, sizes, rows, macros, channel, width, height, faults, notes)
    return faults, notes


# ----------------------------------------------------------------
# Spare grid
# ----------------------------------------------------------------
# Each square of the grid that holds enough free row has a complete
# cluster, on the fine pitch where the control units fill a coarse
# square, and no spare lies in the corner channel.
def check_spares(values, components, sizes, rows, macros, channel, width, height, faults, notes):
    prefix = values["spare_prefix"] + "_"
    flavour = values["spare_flavour"]
    halo = values["tap_halo"]
    blocked = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for _, b in macros] + [channel]
    pieces = []
    for row in rows:
        row_height = sizes[row["site"]][1]
        spans = [(row["x"], row["x"] + row["width"])]
        for box in blocked:
            if box[1] < row["y"] + row_height and row["y"] < box[3]:
                spans = [part for low, high in spans
                         for part in ((low, min(high, box[0])), (max(low, box[2]), high)) if part[1] > part[0]]
        pieces += [(low, high, row["y"], row["y"] + row_height) for low, high in spans]

    def holds_rows(box):
        area = sum(max(0.0, min(p[1], box[2]) - max(p[0], box[0])) * max(0.0, min(p[3], box[3]) - max(p[2], box[1]))
                   for p in pieces)
        return area >= values["spare_row_share"] * (box[2] - box[0]) ** 2

    def is_control(name):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in values["spare_control_exclude"]):
            return False
        return any(name.startswith(unit + ".") for unit in values["spare_control_units"])

    coarse = values["spare_pitch"]
    fine = values["spare_fine_pitch"]
    counts = {}
    clusters = {}
    for name, component in components.items():
        master = component["master"]
        if component["status"] == "UNPLACED" or master in values["macro_masters"]:
            continue
        if name.startswith(prefix):
            cluster = re.match(rf"{re.escape(prefix)}([gf]\d+_\d+)_", name)
            if cluster is None:
                faults.append(f"spare {name} belongs to no cluster")
                continue
            box = component_box(component, sizes)
            if overlaps(box, channel):
                faults.append(f"spare {name} lies in the corner channel")
            clusters.setdefault(cluster.group(1), []).append((master, box))
            continue
        if NOT_COUNTED.match(master):
            continue
        key = (int(component["x"] // coarse), int(component["y"] // coarse))
        entry = counts.setdefault(key, [0, 0])
        entry[0] += 1
        entry[1] += is_control(name)

    wanted = {kind + flavour: int(count) for kind, count in zip(values["spare_kinds"], values["spare_counts"])}
    gate = values["spare_clock_gate"] + flavour

    def complete_in(box):
        for members in clusters.values():
            inside = all(b[0] >= box[0] - 1e-6 and b[2] <= box[2] + 1e-6 and b[1] >= box[1] - 1e-6
                         and b[3] <= box[3] + 1e-6 for _, b in members)
            found = {}
            for master, _ in members:
                found[master] = found.get(master, 0) + 1
            if inside and all(found.get(master, 0) >= count for master, count in wanted.items()):
                return members
        return None

    # Manhattan leg from points of free row to the nearest cluster's middle,
    # sampled about every micron
    middles = [(sum((b[0] + b[2]) / 2 for _, b in members) / len(members),
                sum((b[1] + b[3]) / 2 for _, b in members) / len(members)) for members in clusters.values()]

    def legs_in(box):
        found = []
        for low, high, bottom, top in pieces:
            low, high = max(low, box[0]), min(high, box[2])
            if high <= low or not box[1] <= (bottom + top) / 2 < box[3] or int(bottom / 0.27 + 0.5) % 4:
                continue
            y = (bottom + top) / 2
            steps = max(1, int(high - low))
            for step in range(steps + 1):
                x = low + (high - low) * step / steps
                found.append(min(abs(x - mx) + abs(y - my) for mx, my in middles))
        return found

    squares, missing, legs = 0, [], {}
    for column in range(int(-(-width // coarse))):
        for line in range(int(-(-height // coarse))):
            box = [column * coarse, line * coarse, (column + 1) * coarse, (line + 1) * coarse]
            if not holds_rows(box):
                continue
            parts = [box]
            total, control = counts.get((column, line), [0, 0])
            if control >= values["spare_control_cells"] and control >= values["spare_control_share"] * total:
                parts = [[x, y, x + fine, y + fine] for x in (box[0], box[0] + fine)
                         for y in (box[1], box[1] + fine)]
                parts = [part for part in parts if holds_rows(part)] or [box]
            for part in parts:
                squares += 1
                members = complete_in(part)
                if members is None:
                    missing.append(f"{part[0]:.0f},{part[1]:.0f} ({part[2] - part[0]:.0f} um)")
                    continue
                legs.setdefault(part[2] - part[0], []).extend(legs_in(part))
    gates = sum(1 for members in clusters.values() for master, _ in members if master == gate)
    total = sum(len(members) for members in clusters.values())
    notes.append(f"spares: {len(clusters)} clusters for {squares} squares at a pitch of {coarse:g} um, "
                 f"{total} cells, {gates} clock gates")
    if total < values["spare_cell_minimum"]:
        faults.append(f"{total} spare cells, fewer than {values['spare_cell_minimum']}")
    for side, found in sorted(legs.items()):
        found.sort()
        over = sum(1 for leg in found if leg > side + 1e-6)
        notes.append(f"spares: legs to the nearest cluster in squares of {side:g} um: median "
                     f"{found[len(found) // 2]:.1f} um, 99th percentile {found[int(0.99 * (len(found) - 1))]:.1f} um, "
                     f"longest {found[-1]:.1f} um, {100.0 * over / len(found):.1f}% over {side:g} um")
    if missing:
        faults.append(f"{len(missing)} squares of the spare grid have no complete cluster, "
                      f"first at {missing[0]}")
    if gates < len(clusters) // 2:
        faults.append(f"{gates} spare clock gates for {len(clusters)} clusters, fewer than one in two")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lib-dir", default=os.environ.get("LIB_DIR", "build/lib"))
    args = parser.parse_args()

    for path in (args.def_file, args.plan, args.chains):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: {path} is missing")
    faults, notes = check(args)
    for note in notes:
        print(f"check_floorplan: {note}")
    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
