#!/usr/bin/env python3
# ----------------------------------------------------------------
# compare_releases.py
# Abstract and timing model differences between two releases
# ----------------------------------------------------------------

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
SUPPLY_USES = ("POWER", "GROUND")
BBOX_EDGES = ("south", "east", "north", "west")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance")
TIME_UNITS = {"fs": Decimal("0.001"), "ps": Decimal(1), "ns": Decimal(1000),
              "us": Decimal(1000000), "ms": Decimal(10) ** 9, "s": Decimal(10) ** 12}
CAP_UNITS = {"ff": Decimal(1), "pf": Decimal(1000), "nf": Decimal(10) ** 6}
SHOWN_PER_CORNER = 20
INTERPOLATED = Decimal("0.0001")


class InputError(Exception):
    pass


def number(word):
    if NUMBER.match(word):
        return Decimal(word)
    return word


def plural(count, word):
    return f"{count} {word}{'s' if count != 1 else ''}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def text(value):
    if isinstance(value, Decimal):
        if value == 0:
            return "0"
        return format(value.normalize(), "f")
    return str(value)


# ----------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------
class Tokens:
    def __init__(self, words, path):
        self.words, self.path, self.position = words, path, 0

    def done(self):
        return self.position >= len(self.words)

    def next(self):
        if self.done():
            raise InputError(f"{self.path}: ends inside a statement or block")
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        return None if self.done() else self.words[self.position]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name):
        while True:
            if self.next() == "END" and self.peek() == name:
                self.next()
                return


def lef_tokens(path):
    words = []
    try:
        with open(path) as handle:
            for line in handle:
                words.extend(re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0]))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    return Tokens(words, path)


def shape_of(words, path):
    kind, rest = words[0], words[1:]
    mask = None
    if rest[:1] == ["MASK"]:
        mask, rest = rest[1], rest[2:]
    values = [number(word) for word in rest]
    if kind == "RECT" and len(values) == 4 and all(isinstance(v, Decimal) for v in values):
        x0, y0, x1, y1 = values
        values = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
    elif kind == "POLYGON":
        if len(values) < 6 or len(values) % 2 or not all(isinstance(v, Decimal) for v in values):
            raise InputError(f"{path}: malformed POLYGON {' '.join(rest)}")
        points = list(zip(values[0::2], values[1::2]))
        # A polygon may start at any vertex and run either way, so both
        # are fixed before shapes are compared.
        if points[0] == points[-1]:
            points.pop()
        start = points.index(min(points))
        points = points[start:] + points[:start]
        backward = [points[0]] + points[:0:-1]
        points = min(points, backward)
        values = [coordinate for point in points for coordinate in point]
    return (kind, mask, tuple(values))


def read_geometry(tokens):
    shapes = []
    layer = width = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = [word] + tokens.statement()
        if word == "LAYER":
            layer, width = " ".join(words[1:]), None
        elif word == "WIDTH":
            width = number(words[1])
        elif word in ("RECT", "POLYGON"):
            shapes.append((layer, shape_of(words, tokens.path)))
        elif word == "PATH":
            kind, mask, values = shape_of(words, tokens.path)
            shapes.append((layer, (kind, mask, (width,) + values)))
        else:
            shapes.append((layer, (word, None, tuple(number(w) for w in words[1:]))))


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "ports": [], "other": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise InputError(f"{tokens.path}: PIN {name} is not closed by END {name}")
            return pin
        if word == "PORT":
            pin["ports"].append(read_geometry(tokens))
            continue
        words = [word] + tokens.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif word == "USE":
            pin["use"] = " ".join(words[1:])
        else:
            pin["other"].append(" ".join(text(number(w)) for w in words))


def read_macro(tokens, name):
    macro = {"name": name, "CLASS": None, "FOREIGN": None, "ORIGIN": None, "SIZE": None,
             "SYMMETRY": None, "SITE": None, "pins": {}, "obstructions": [], "other": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise InputError(f"{tokens.path}: MACRO {name} is not closed by END {name}")
            break
        if word == "PIN":
            pin_name = tokens.next()
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif word == "OBS":
            macro["obstructions"].extend(read_geometry(tokens))
        elif word == "DENSITY":
            while tokens.next() != "END":
                pass
        else:
            words = [word] + tokens.statement()
            values = tuple(number(w) for w in words[1:])
            if word == "SYMMETRY":
                macro[word] = tuple(sorted(words[1:]))
            elif word == "SIZE":
                if len(values) != 3 or values[1] != "BY" or not all(
                        isinstance(v, Decimal) for v in (values[0], values[2])):
                    raise InputError(f"{tokens.path}: malformed SIZE in MACRO {name}")
                macro[word] = (values[0], values[2])
            elif word in ("CLASS", "FOREIGN", "ORIGIN", "SITE"):
                macro[word] = values
            else:
                macro["other"].append(" ".join(text(v) for v in (word,) + values))
    if macro["SIZE"] is None:
        raise InputError(f"{tokens.path}: MACRO {name} has no SIZE")
    return macro


def read_lef(path, wanted):
    tokens = lef_tokens(path)
    macros, units = {}, []
    while not tokens.done():
        word = tokens.next()
        if word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name)
        elif word == "UNITS":
            while tokens.peek() != "END":
                units.append(" ".join(tokens.statement()))
            tokens.next()
            tokens.next()
        elif word in ("PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_to_end(word)
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            tokens.skip_to_end(tokens.next())
        elif word == "BEGINEXT":
            while tokens.next() != "ENDEXT":
                pass
        elif word == "END" and tokens.peek() == "LIBRARY":
            break
        else:
            tokens.statement()
    if wanted:
        if wanted not in macros:
            raise InputError(f"{path}: no MACRO {wanted}")
        macro = macros[wanted]
    elif len(macros) == 1:
        macro = next(iter(macros.values()))
    else:
        raise InputError(f"{path}: {len(macros)} macros, name one with --macro")
    macro["units"] = tuple(units)
    return macro


# ----------------------------------------------------------------
# Abstract comparison
# ----------------------------------------------------------------
def shape_text(shape):
    kind, mask, values = shape
    words = [kind] + (["MASK", mask] if mask else []) + [text(v) for v in values]
    return " ".join(words)


def shapes_by_layer(shapes):
    layers = defaultdict(Counter)
    for layer, shape in shapes:
        layers[layer or "(no layer)"][shape_text(shape)] += 1
    return layers


def listed(shapes, limit=4):
    shapes = sorted(shapes.elements())
    if not shapes:
        return "none"
    more = f" and {len(shapes) - limit} more" if len(shapes) > limit else ""
    return ", ".join(shapes[:limit]) + more


def shape_count(shapes):
    return plural(sum(shapes.values()), "shape")


def shape_box(shape):
    kind, _, values = shape
    if kind == "RECT" and len(values) == 4:
        return values
    if kind == "POLYGON":
        return (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
    if kind == "PATH" and isinstance(values[0], Decimal):
        half = values[0] / 2
        xs, ys = values[1::2], values[2::2]
        return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
    return None


def outline_box(macro):
    origin_x, origin_y = (macro["ORIGIN"] or (Decimal(0), Decimal(0)))[:2]
    width, height = macro["SIZE"]
    return (-origin_x, -origin_y, width - origin_x, height - origin_y)


def edges_of(box, outline):
    left, bottom, right, top = box
    west, south, east, north = outline
    centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
    tall = top - bottom >= right - left
    found = []
    if tall:
        found += [("south", centre_x)] if bottom == south else []
        found += [("north", centre_x)] if top == north else []
    else:
        found += [("west", centre_y)] if left == west else []
        found += [("east", centre_y)] if right == east else []
    if not found:
        found = [(edge, centre) for edge, touches, centre in (
            ("south", bottom == south, centre_x), ("east", right == east, centre_y),
            ("north", top == north, centre_x), ("west", left == west, centre_y)) if touches]
    # A pin off the bounding box (the notch of an L, say) is grouped
    # with the pins that span the same band across its edge.
    if not found:
        if tall:
            found = [(f"inner edge at y {text(bottom)} to {text(top)}", centre_x)]
        else:
            found = [(f"inner edge at x {text(left)} to {text(right)}", centre_y)]
    return found


def pin_order(macro):
    outline = outline_box(macro)
    edges = defaultdict(dict)
    for name, pin in macro["pins"].items():
        # Supply stripes cross the whole core, so they stay out of the
        # edge order and are compared as shapes only.
        if (pin["use"] or "SIGNAL") in SUPPLY_USES:
            continue
        for port in pin["ports"]:
            for _, shape in port:
                box = shape_box(shape)
                if box is None:
                    continue
                for edge, along in edges_of(box, outline):
                    edges[edge][name] = min(along, edges[edge].get(name, along))
    return {edge: [name for name, _ in sorted(places.items(), key=lambda item: (item[1], item[0]))]
            for edge, places in edges.items()}


def edge_phrase(edge):
    return f"{edge} edge" if edge in BBOX_EDGES else edge


def edge_sort_key(edge):
    return (BBOX_EDGES.index(edge) if edge in BBOX_EDGES else len(BBOX_EDGES), edge)


def compare_pin(name, base, new, faults):
    for field in ("direction", "use"):
        if base[field] != new[field]:
            faults.append(("pins", f"pin {name}: {field.upper()} {base[field]} in base, {new[field]} in new"))
    if Counter(base["other"]) != Counter(new["other"]):
        faults.append(("pins", f"pin {name}: statements differ, base {'; '.join(base['other']) or 'none'}, "
                               f"new {'; '.join(new['other']) or 'none'}"))

    base_layers = shapes_by_layer(shape for port in base["ports"] for shape in port)
    new_layers = shapes_by_layer(shape for port in new["ports"] for shape in port)
    for layer in sorted(set(base_layers) | set(new_layers)):
        only_base = base_layers[layer] - new_layers[layer]
        only_new = new_layers[layer] - base_layers[layer]
        if not only_base and not only_new:
            continue
        if not base_layers[layer] or not new_layers[layer]:
            side = "base" if base_layers[layer] else "new"
            faults.append(("pins", f"pin {name}: layer {layer} only in {side}, "
                                   f"{listed(base_layers[layer] + new_layers[layer])}"))
        else:
            faults.append(("pins", f"pin {name}: {layer} shapes changed, base {listed(only_base)}, "
                                   f"new {listed(only_new)}"))
    if base_layers == new_layers:
        def grouping(pin):
            return sorted(sorted(f"{layer} {shape_text(shape)}" for layer, shape in port)
                          for port in pin["ports"])
        if grouping(base) != grouping(new):
            faults.append(("pins", f"pin {name}: the same shapes are grouped into ports differently "
                                   f"({len(base['ports'])} ports in base, {len(new['ports'])} in new)"))


def compare_order(base, new, faults, derivative=False):
    base_order, new_order = pin_order(base), pin_order(new)
    # On another outline an inner edge keeps its kind, not its place.
    if derivative:
        base_order, new_order = ({(edge if edge in BBOX_EDGES else "inner edge"): names
                                  for edge, names in order.items()} for order in (base_order, new_order))
    base_edges, new_edges = defaultdict(set), defaultdict(set)
    for order, edges in ((base_order, base_edges), (new_order, new_edges)):
        for edge, names in order.items():
            for name in names:
                edges[name].add(edge)
    for name in sorted(set(base_edges) & set(new_edges), key=natural):
        if base_edges[name] != new_edges[name]:
            faults.append(("pin order", f"pin {name} moved from the "
                                        f"{', '.join(map(edge_phrase, sorted(base_edges[name])))} to the "
                                        f"{', '.join(map(edge_phrase, sorted(new_edges[name])))}"))

    for edge in sorted(set(base_order) | set(new_order), key=edge_sort_key):
        base_names, new_names = base_order.get(edge, []), new_order.get(edge, [])
        common = set(base_names) & set(new_names)
        base_names = [name for name in base_names if name in common]
        new_names = [name for name in new_names if name in common]
        if base_names == new_names:
            continue
        first = next(index for index, pair in enumerate(zip(base_names, new_names)) if pair[0] != pair[1])
        last = len(base_names) - next(index for index, pair in
                                      enumerate(zip(reversed(base_names), reversed(new_names)))
                                      if pair[0] != pair[1])
        window = last - first
        shown = min(window, 6)
        more = f" and {window - shown} more" if window > shown else ""
        faults.append(("pin order", f"pin order on {edge_phrase(edge)} changed at position {first + 1}: "
                                    f"base {' '.join(base_names[first:first + shown])}{more}, "
                                    f"new {' '.join(new_names[first:first + shown])}{more}"))


def field_text(values, joiner=" "):
    return joiner.join(map(text, values or ())) or "none"


def compare_abstracts(base, new, derivative=False):
    faults = []

    # Macro and outline
    if base["units"] != new["units"]:
        faults.append(("outline", f"UNITS {'; '.join(base['units'])} in base, "
                                  f"{'; '.join(new['units'])} in new"))
    for field in ("SIZE", "ORIGIN"):
        joiner = " BY " if field == "SIZE" else " "
        if (base[field] or ()) != (new[field] or ()):
            faults.append(("outline", f"outline {field} {field_text(base[field], joiner)} in base, "
                                      f"{field_text(new[field], joiner)} in new"))
    for field in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
        if (base[field] or ()) != (new[field] or ()):
            faults.append(("macro", f"macro {field} {field_text(base[field])} in base, "
                                    f"{field_text(new[field])} in new"))
    if base["name"] != new["name"]:
        faults.append(("macro", f"macro is {base['name']} in base, {new['name']} in new"))
    if Counter(base["other"]) != Counter(new["other"]):
        faults.append(("macro", f"macro statements differ, base {'; '.join(base['other']) or 'none'}, "
                                f"new {'; '.join(new['other']) or 'none'}"))

    # Pins
    for name in sorted(set(base["pins"]) - set(new["pins"]), key=natural):
        faults.append(("pins", f"pin {name} removed, it is only in the base abstract"))
    for name in sorted(set(new["pins"]) - set(base["pins"]), key=natural):
        faults.append(("pins", f"pin {name} added, it is only in the new abstract"))
    for name in sorted(set(base["pins"]) & set(new["pins"]), key=natural):
        compare_pin(name, base["pins"][name], new["pins"][name], faults)
    compare_order(base, new, faults, derivative)

    # Obstructions
    base_layers = shapes_by_layer(base["obstructions"])
    new_layers = shapes_by_layer(new["obstructions"])
    for layer in sorted(set(base_layers) | set(new_layers)):
        only_base = base_layers[layer] - new_layers[layer]
        only_new = new_layers[layer] - base_layers[layer]
        if not base_layers[layer] or not new_layers[layer]:
            side = "base" if base_layers[layer] else "new"
            faults.append(("obstructions", f"obstruction layer {layer} is only in the {side} abstract"))
        elif only_base or only_new:
            faults.append(("obstructions", f"obstruction on {layer} changed: {shape_count(only_base)} "
                                           f"only in base ({listed(only_base, 3)}), "
                                           f"{shape_count(only_new)} only in new ({listed(only_new, 3)})"))
    return faults


# ----------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.complex, self.groups = {}, defaultdict(list), []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


PUNCTUATION = set("(){}:;,")


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def liberty_tokens(path):
    try:
        with open(path) as handle:
            content = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    content = re.sub(r"/\*.*?\*/", " ", content, flags=re.S)
    content = re.sub(r"\\[ \t]*\r?\n", " ", content)
    words = re.findall(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', content)
    return Tokens(words, path)


def read_group_body(tokens, group):
    while True:
        name = tokens.next()
        if name == "}":
            return
        if name in PUNCTUATION or name.startswith('"'):
            raise InputError(f"{tokens.path}: unexpected '{name}' in {group.kind}({', '.join(group.args)})")
        separator = tokens.next()
        if separator == ":":
            value = tokens.next()
            if value in PUNCTUATION:
                raise InputError(f"{tokens.path}: attribute {name} has no value")
            words = [value]
            # An attribute without its semicolon ends at the next
            # statement, so extra words are taken only up to a ';'.
            look = tokens.position
            while look < len(tokens.words) and tokens.words[look] not in PUNCTUATION:
                look += 1
            if look < len(tokens.words) and tokens.words[look] == ";":
                words += tokens.words[tokens.position:look]
                tokens.position = look + 1
            group.attributes[name] = " ".join(unquote(word) for word in words)
        elif separator == "(":
            args = []
            while True:
                word = tokens.next()
                if word == ")":
                    break
                if word in ("{", "}", ";", ":"):
                    raise InputError(f"{tokens.path}: unclosed argument list of {name}")
                if word != ",":
                    args.append(unquote(word))
            if tokens.peek() == "{":
                tokens.next()
                child = Group(name, args)
                read_group_body(tokens, child)
                group.groups.append(child)
            else:
                if tokens.peek() == ";":
                    tokens.next()
                group.complex[name].append(args)
        else:
            raise InputError(f"{tokens.path}: '{name}' is followed by '{separator}'")


def scale_of(unit, table, default, path, what):
    if unit is None:
        if default is None:
            raise InputError(f"{path}: no {what}")
        unit = default
    match = re.fullmatch(r"\s*(\d*\.?\d+)\s*([a-zA-Z]+)\s*", unit)
    if not match or match.group(2).lower() not in table:
        raise InputError(f"{path}: {what} '{unit}' is not understood")
    return Decimal(match.group(1)) * table[match.group(2).lower()], unit.strip()


def decimal_of(value, path, what):
    try:
        return Decimal(value.strip())
    except (InvalidOperation, AttributeError):
        raise InputError(f"{path}: {what} '{value}' is not a number")


def axis_scale(variable, units):
    if "transition" in variable or "time" in variable or "delay" in variable:
        return units["time"]
    if "capacitance" in variable:
        return units["capacitance"]
    return Decimal(1)


def read_table(group, templates, units, path, where):
    template = templates.get(group.args[0] if group.args else "", {})
    variables = [template.get(f"variable_{axis}") for axis in (1, 2, 3)]
    indices = []
    for axis in (1, 2, 3):
        rows = group.complex.get(f"index_{axis}") or template.get(f"index_{axis}")
        if rows is None:
            break
        scale = axis_scale(variables[axis - 1] or "", units)
        indices.append(tuple(decimal_of(word, path, f"index_{axis} of {where}") * scale
                             for word in ",".join(rows[-1]).split(",")))
    if "values" not in group.complex:
        raise InputError(f"{path}: {where} has no values")
    values = [decimal_of(word, path, f"value of {where}") * units["time"]
              for row in group.complex["values"][-1] for word in row.split(",")]
    expected = 1
    for index in indices:
        expected *= len(index)
    if len(values) != expected:
        raise InputError(f"{path}: {where} has {len(values)} values, its indices call for {expected}")
    return {"variables": tuple(v for v in variables[:len(indices)]), "indices": tuple(indices),
            "values": values}


def arc_label(group):
    attributes = group.attributes
    words = [" ".join(attributes.get("related_pin", "").split()) or "(no related_pin)",
             attributes.get("timing_type", "combinational")]
    if attributes.get("timing_sense"):
        words.append(attributes["timing_sense"])
    for name in ("when", "sdf_cond", "related_bus_pins"):
        if attributes.get(name):
            words.append(f"{name} {attributes[name]}")
    for args in group.complex.get("mode", []):
        words.append(f"mode {' '.join(args)}")
    return " ".join(words)


def read_port(group, name, inherited, templates, units, path):
    attributes = dict(inherited)
    attributes.update(group.attributes)
    port = {"direction": attributes.get("direction"), "values": {}, "arcs": {}}
    for field in CAPACITANCES:
        if field in attributes:
            value = decimal_of(attributes[field], path, f"{field} of {name}")
            port["values"][field] = value * units["capacitance"]
    if "max_transition" in attributes:
        port["values"]["max_transition"] = (decimal_of(attributes["max_transition"], path,
                                                       f"max_transition of {name}") * units["time"])
    for timing in group.children("timing"):
        label = arc_label(timing)
        repeat = 1
        while (f"{label} #{repeat}" if repeat > 1 else label) in port["arcs"]:
            repeat += 1
        label = f"{label} #{repeat}" if repeat > 1 else label
        port["arcs"][label] = {table.kind: read_table(table, templates, units, path,
                                                      f"{table.kind} of {name} {label}")
                               for table in timing.groups if table.kind in TABLES}
    return port


def read_liberty(path, wanted):
    tokens = liberty_tokens(path)
    if tokens.done():
        raise InputError(f"{path}: is empty")
    kind = tokens.next()
    if kind != "library" or tokens.next() != "(":
        raise InputError(f"{path}: does not start with a library group")
    args = []
    while (word := tokens.next()) != ")":
        args.append(unquote(word))
    if tokens.next() != "{":
        raise InputError(f"{path}: library group is not opened with '{{'")
    library = Group(kind, args)
    read_group_body(tokens, library)
    if not tokens.done():
        raise InputError(f"{path}: text after the end of the library group")

    # A library without time_unit is in ns, the Liberty default.
    time_scale, time_unit = scale_of(library.attributes.get("time_unit"), TIME_UNITS, "1ns", path, "time_unit")
    load = library.complex.get("capacitive_load_unit")
    if not load or len(load[-1]) != 2:
        raise InputError(f"{path}: no capacitive_load_unit")
    cap_scale, cap_unit = scale_of(f"{load[-1][0]}{load[-1][1]}", CAP_UNITS, None, path, "capacitive_load_unit")
    units = {"time": time_scale, "capacitance": cap_scale}
    templates = {}
    for template in library.children("lu_table_template"):
        entry = dict(template.attributes)
        for axis in (1, 2, 3):
            if f"index_{axis}" in template.complex:
                entry[f"index_{axis}"] = template.complex[f"index_{axis}"]
        templates[template.args[0] if template.args else ""] = entry

    cells = {cell.args[0]: cell for cell in library.children("cell") if cell.args}
    if wanted:
        if wanted not in cells:
            raise InputError(f"{path}: no cell {wanted}")
        cell = cells[wanted]
    elif len(cells) == 1:
        cell = next(iter(cells.values()))
    else:
        raise InputError(f"{path}: {len(cells)} cells, name one with --macro")

    ports = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                ports[name] = read_port(group, name, {}, templates, units, path)
        elif group.kind in ("bus", "bundle"):
            bus_name = group.args[0] if group.args else "(unnamed bus)"
            ports[bus_name] = read_port(group, bus_name, {}, templates, units, path)
            inherited = {key: value for key, value in group.attributes.items() if key == "direction"}
            for member in group.children("pin"):
                for name in member.args:
                    ports[name] = read_port(member, name, inherited, templates, units, path)
    if not ports:
        raise InputError(f"{path}: cell {cell.args[0]} has no pins")
    return {"path": path, "cell": cell.args[0], "time_unit": time_unit, "cap_unit": cap_unit, "ports": ports}


# ----------------------------------------------------------------
# Model comparison
# ----------------------------------------------------------------
def interpolate(values, indices, point):
    if not indices:
        return values[0]
    axis, rest = indices[0], indices[1:]
    stride = len(values) // len(axis)
    rows = [values[position * stride:(position + 1) * stride] for position in range(len(axis))]
    if len(axis) == 1:
        return interpolate(rows[0], rest, point[1:])
    segment = 0
    while segment < len(axis) - 2 and point[0] > axis[segment + 1]:
        segment += 1
    low = interpolate(rows[segment], rest, point[1:])
    high = interpolate(rows[segment + 1], rest, point[1:])
    span = axis[segment + 1] - axis[segment]
    return low + (high - low) * (point[0] - axis[segment]) / span if span else low


def grid_points(indices):
    points = [()]
    for axis in indices:
        points = [point + (value,) for point in points for value in axis]
    return points


def table_difference(base, new):
    if base["variables"] != new["variables"] or len(base["indices"]) != len(new["indices"]):
        return None, "variables"
    if base["indices"] == new["indices"]:
        return max(abs(a - b) for a, b in zip(base["values"], new["values"])), ""
    # Differing indices are bridged by reading the new table at the base
    # table's points, so the figure includes the interpolation error.
    points = grid_points(base["indices"])
    difference = max(abs(value - interpolate(new["values"], new["indices"], point))
                     for value, point in zip(base["values"], points))
    return difference.quantize(INTERPOLATED), "indices"


def arc_difference(base, new):
    worst, worst_table = None, ""
    notes = defaultdict(list)
    for table in TABLES:
        if table not in base and table not in new:
            continue
        if table not in base or table not in new:
            notes["only in base" if table in base else "only in new"].append(table)
            continue
        difference, note = table_difference(base[table], new[table])
        if note:
            notes[note].append(table)
        if difference is not None and (worst is None or difference > worst):
            worst, worst_table = difference, table
    changed = bool(worst) or any(key != "indices" for key in notes)
    text_notes = [f"largest in {worst_table}"] if worst else []
    for key, phrase in (("indices", "indices differ in {}, new read at the base points"),
                        ("variables", "table variables differ in {}"),
                        ("only in base", "{} only in base"), ("only in new", "{} only in new")):
        if notes[key]:
            text_notes.append(phrase.format(" ".join(notes[key])))
    return worst, text_notes, changed


def compare_models(corner, base, new):
    rows = []
    names = list(base["ports"]) + [name for name in new["ports"] if name not in base["ports"]]
    for name in names:
        if name not in new["ports"] or name not in base["ports"]:
            side = "base" if name in base["ports"] else "new"
            rows.append({"kind": "port", "corner": corner, "port": name, "item": "port", "base": "", "new": "",
                         "difference": "", "unit": "", "status": f"{side} only", "note": ""})
            continue
        base_port, new_port = base["ports"][name], new["ports"][name]
        rows.append({"kind": "direction", "corner": corner, "port": name, "item": "direction",
                     "base": base_port["direction"] or "", "new": new_port["direction"] or "",
                     "difference": "", "unit": "",
                     "status": "equal" if base_port["direction"] == new_port["direction"] else "differs",
                     "note": ""})
        for field in CAPACITANCES + ("max_transition",):
            unit = "ps" if field == "max_transition" else "fF"
            base_value, new_value = base_port["values"].get(field), new_port["values"].get(field)
            if base_value is None and new_value is None:
                continue
            row = {"kind": "value", "corner": corner, "port": name, "item": field, "unit": unit, "note": "",
                   "base": text(base_value) if base_value is not None else "",
                   "new": text(new_value) if new_value is not None else ""}
            if base_value is None or new_value is None:
                row.update(difference="", status=f"{'base' if new_value is None else 'new'} only")
            else:
                difference = abs(base_value - new_value)
                row.update(difference=text(difference), status="differs" if difference else "equal")
            rows.append(row)
        labels = list(base_port["arcs"])
        labels += [label for label in new_port["arcs"] if label not in base_port["arcs"]]
        for label in labels:
            row = {"kind": "arc", "corner": corner, "port": name, "item": label, "unit": "ps",
                   "base": plural(len(base_port["arcs"][label]), "table") if label in base_port["arcs"] else "",
                   "new": plural(len(new_port["arcs"][label]), "table") if label in new_port["arcs"] else ""}
            if label not in new_port["arcs"] or label not in base_port["arcs"]:
                side = "base" if label in base_port["arcs"] else "new"
                row.update(difference="", status=f"{side} only", note="")
            else:
                worst, notes, changed = arc_difference(base_port["arcs"][label], new_port["arcs"][label])
                row.update(difference="" if worst is None else text(worst),
                           status="differs" if changed else "equal", note="; ".join(notes))
            rows.append(row)
    return rows


def corner_summary(corner, base, new, rows):
    arcs = [row for row in rows if row["kind"] == "arc"]
    changed = [row for row in rows if row["status"] != "equal"]
    worst = max((row for row in arcs if row["difference"] and Decimal(row["difference"])),
                key=lambda row: Decimal(row["difference"]), default=None)
    return {"corner": corner, "base_unit": base["time_unit"], "new_unit": new["time_unit"],
            "ports": len(set(base["ports"]) | set(new["ports"])), "arcs": len(arcs),
            "arcs_changed": sum(1 for row in arcs if row["status"] != "equal"),
            "capacitance_changed": sum(1 for row in rows if row["item"] in CAPACITANCES
                                       and row["status"] != "equal"),
            "one_side": sum(1 for row in rows if row["status"].endswith(" only")),
            "changed": len(changed),
            "worst": worst}


# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------
def rst_table(header, rows):
    rows = [[str(cell) if str(cell) else "\\-" for cell in row] for row in rows]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


def port_overview(rows):
    ports = {}
    for row in rows:
        entry = ports.setdefault(row["port"], {"direction": "", "capacitance": "", "arcs": 0,
                                               "worst": None, "arc": "", "status": ""})
        if row["item"] == "port":
            entry["status"] = row["status"]
        elif row["item"] == "direction":
            entry["direction"] = row["new"] or row["base"]
        elif row["item"] == "capacitance":
            entry["capacitance"] = row["difference"] or row["status"]
        elif row["kind"] == "arc":
            entry["arcs"] += 1
            value = Decimal(row["difference"]) if row["difference"] else None
            if row["status"] != "equal" and entry["worst"] is None:
                entry["arc"] = row["item"]
            if value is not None and (entry["worst"] is None or value > entry["worst"]):
                entry["worst"], entry["arc"] = value, row["item"]
    table = []
    for name, entry in ports.items():
        table.append([name, entry["status"] or entry["direction"], entry["capacitance"], entry["arcs"],
                      text(entry["worst"]) if entry["worst"] is not None else "", entry["arc"]])
    return table


def write_rst(path, args, faults, summaries, rows_by_corner, base_lef, new_lef):
    lines = [f".. Generated by scripts/compare_releases.py from {args.base_lef} and {args.new_lef}.", "",
             "Release comparison", "==================", "",
             f"The abstract and timing models of the new release ({args.new_lef}) are compared with those "
             f"of the base release ({args.base_lef}) for macro {base_lef['name']}. A difference in the "
             f"abstract fails the comparison, and model differences are listed.", "",
             "1. Inputs", "---------", "", "The views compared are listed below.", ""]
    inputs = [["Abstract", args.base_lef, args.new_lef]]
    for corner in summaries:
        inputs.append([f"Model, {corner}", args.base_liberty[corner], args.new_liberty[corner]])
    lines += [rst_table(["View", "Base", "New"], inputs), ""]

    lines += ["2. Abstract", "-----------", ""]
    base_order = pin_order(base_lef)
    lines += [f"The base abstract has {len(base_lef['pins'])} pins and the new one {len(new_lef['pins'])}. "
              "Pin order is taken along each edge from the pin shapes, and the edges are listed below.", ""]
    new_order = pin_order(new_lef)
    order_rows = [[edge, len(base_order.get(edge, [])), len(new_order.get(edge, []))]
                  for edge in sorted(set(base_order) | set(new_order), key=edge_sort_key)]
    lines += [rst_table(["Edge", "Base pins", "New pins"], order_rows), ""]
    if faults:
        lines += [f"The abstracts differ in {len(faults)} places, which are listed below.", "",
                  rst_table(["Area", "Difference"], faults), ""]
    else:
        lines += ["The abstracts are equal in pins, pin order, outline and obstructions.", ""]

    lines += ["3. Timing models", "----------------", "",
              "Each corner is summarized below. Times are in ps and capacitances in fF, converted from "
              "each library's own units. An arc's difference is the largest absolute difference over "
              "its tables.", ""]
    summary_rows = []
    for corner, summary in summaries.items():
        worst = summary["worst"]
        summary_rows.append([corner, f"{summary['base_unit']} / {summary['new_unit']}", summary["ports"],
                             summary["arcs"], summary["arcs_changed"], summary["capacitance_changed"],
                             summary["one_side"],
                             f"{worst['difference']} ({worst['port']})" if worst else "0"])
    lines += [rst_table(["Corner", "Time unit", "Ports", "Arcs", "Arcs changed", "Capacitances changed",
                         "In one only", "Largest arc difference (ps)"], summary_rows), ""]

    for section, (corner, rows) in enumerate(rows_by_corner.items(), start=1):
        title = f"3.{section} {corner.capitalize()} corner"
        lines += [title, "~" * len(title), ""]
        changed = [row for row in rows if row["status"] != "equal"]
        if changed:
            lines += [f"The {corner} models differ in {plural(len(changed), 'item')}, "
                      "which are listed below.", "",
                      rst_table(["Port", "Item", "Base", "New", "Difference", "Unit", "Status", "Note"],
                                [[row[key] for key in ("port", "item", "base", "new", "difference", "unit",
                                                       "status", "note")] for row in changed]), ""]
        else:
            lines += [f"The {corner} models are equal at every port.", ""]
        lines += [f"Every port of the {corner} models is listed below with its capacitance difference "
                  "and its largest arc difference.", "",
                  rst_table(["Port", "Direction", "Capacitance (fF)", "Arcs", "Largest arc (ps)", "Arc"],
                            port_overview(rows)), ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_csv(path, rows_by_corner):
    fields = ["corner", "port", "item", "base", "new", "difference", "unit", "status", "note"]
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        for rows in rows_by_corner.values():
            writer.writerows(rows)


# ----------------------------------------------------------------
# Command line
# ----------------------------------------------------------------
def corner_paths(values, side):
    paths = {}
    for value in values or []:
        corner, separator, path = value.partition("=")
        if not separator or not corner or not path:
            raise InputError(f"--{side}-liberty {value} is not CORNER=FILE")
        if corner in paths:
            raise InputError(f"--{side}-liberty names corner {corner} twice")
        paths[corner] = path
    return paths


def run(args):
    for path in (args.rst, args.csv):
        if path and os.path.exists(path):
            os.remove(path)
    args.base_liberty = corner_paths(args.base_liberty, "base")
    args.new_liberty = corner_paths(args.new_liberty, "new")
    if not args.base_liberty or not args.new_liberty:
        raise InputError("no timing models given for one of the releases")
    for corner in sorted(set(args.base_liberty) ^ set(args.new_liberty)):
        side = "new" if corner in args.base_liberty else "base"
        raise InputError(f"the {corner} model is missing from the {side} release")

    base_lef = read_lef(args.base_lef, args.macro)
    new_lef = read_lef(args.new_lef, args.macro or base_lef["name"])
    faults = compare_abstracts(base_lef, new_lef, args.derivative)

    summaries, rows_by_corner = {}, {}
    for corner in args.base_liberty:
        base = read_liberty(args.base_liberty[corner], args.macro or base_lef["name"])
        new = read_liberty(args.new_liberty[corner], args.macro or base_lef["name"])
        rows = compare_models(corner, base, new)
        rows_by_corner[corner] = rows
        summaries[corner] = corner_summary(corner, base, new, rows)

    if args.rst:
        write_rst(args.rst, args, faults, summaries, rows_by_corner, base_lef, new_lef)
    if args.csv:
        write_csv(args.csv, rows_by_corner)

    # A derivative on another outline moves its pins along their edges and
    # changes the outline and obstructions. Edges, pin order, layers and
    # the pins' other statements must still hold.
    moved = []
    if args.derivative:
        moved = [(kind, message) for kind, message in faults
                 if kind in ("outline", "obstructions") or (kind == "pins" and " shapes changed, " in message)]
        faults = [fault for fault in faults if fault not in moved]
        print(f"compare_releases: the derivative moves {plural(len(moved), 'item')} of the abstract "
              "(outline, obstructions, pin places)", file=sys.stderr)
    for _, message in faults:
        print(f"compare_releases: FAIL {message}", file=sys.stderr)
    for corner, rows in rows_by_corner.items():
        changed = [row for row in rows if row["status"] != "equal"]
        for row in changed[:SHOWN_PER_CORNER]:
            if row["difference"]:
                detail = f"differs by {row['difference']} {row['unit']}"
            elif row["status"].endswith(" only"):
                detail = f"is only in the {row['status'].split()[0]} model"
            else:
                detail = f"differs, {row['base'] or 'none'} in base, {row['new'] or 'none'} in new"
            note = f" ({row['note']})" if row["note"] else ""
            print(f"compare_releases: {corner}: {row['port']} {row['item']} {detail}{note}", file=sys.stderr)
        if len(changed) > SHOWN_PER_CORNER:
            print(f"compare_releases: {corner}: {len(changed) - SHOWN_PER_CORNER} more differences "
                  "in the CSV", file=sys.stderr)

    models = ", ".join(f"{corner} {plural(summary['changed'], 'difference')}"
                       for corner, summary in summaries.items())
    if faults:
        print(f"abstract: {plural(len(faults), 'difference')}; models: {models}")
        return 1
    if args.derivative:
        print(f"abstract: same pins, edges and pin order, {plural(len(moved), 'item')} moved; models: {models}")
        return 0
    print(f"abstract: equal in pins, pin order, outline and obstructions; models: {models}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract and timing models of two releases.")
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--new-lef", required=True)
    parser.add_argument("--base-liberty", action="append", metavar="CORNER=FILE", required=True)
    parser.add_argument("--new-liberty", action="append", metavar="CORNER=FILE", required=True)
    parser.add_argument("--macro", help="macro and cell name, needed when a file holds several")
    parser.add_argument("--derivative", action="store_true",
                        help="the new abstract is a derivative on another outline")
    parser.add_argument("--rst")
    parser.add_argument("--csv")
    args = parser.parse_args()
    try:
        return run(args)
    except InputError as error:
        print(f"compare_releases: ERROR {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
