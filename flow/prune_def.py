#!/usr/bin/env python3
# ----------------------------------------------------------------
# prune_def.py
# Dead branches of lost pins cut from routed nets
# ----------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import defaultdict

STATUS_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SKIPPED_WORDS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY", "FREQUENCY",
                 "XTALK", "FIXEDBUMP", "SHIELDNET", "NONDEFAULTRULE"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW", "R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}


class DefError(Exception):
    pass


def fail(message):
    sys.exit(f"prune_def: {message}")


# ----------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------
def overlaps(a, b):
    """Closed test, so that abutting shapes count as joined."""
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def orient_rect(rect, orient):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "R0": lambda x, y: (x, y),
        "W": lambda x, y: (-y, x), "R90": lambda x, y: (-y, x),
        "S": lambda x, y: (-x, -y), "R180": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "R270": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "MY": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y), "MX": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x), "MXR90": lambda x, y: (-y, -x),
        "FE": lambda x, y: (y, x), "MYR90": lambda x, y: (y, x),
    }[orient]
    (ax, ay), (bx, by) = [turn(x, y) for x, y in corners]
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# ----------------------------------------------------------------
# Technology and pins from the edit stage
# ----------------------------------------------------------------
class Technology:
    def __init__(self, data):
        self.units = data["units"]
        self.width = {}
        order = [name for name, _, _ in data["layers"]]
        for name, kind, width in data["layers"]:
            if kind == "ROUTING":
                self.width[name] = width
        self.level = {name: index for index, name in enumerate(order)}
        self.vias = {}
        for name, via in data["vias"].items():
            shapes = defaultdict(list)
            for layer, x0, y0, x1, y1 in via["shapes"]:
                shapes[layer].append((x0, y0, x1, y1))
            self.vias[name] = (via["bottom"], via["cut"], via["top"], dict(shapes))


def pin_label(pin):
    return f"PIN {pin['port']}" if "port" in pin else f"{pin['inst']}/{pin['pin']}"


def pin_shapes(pin):
    shapes = defaultdict(list)
    for layer, x0, y0, x1, y1 in pin["shapes"]:
        shapes[layer].append((x0, y0, x1, y1))
    return shapes


# ----------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------
TOKEN = re.compile(r'"[^"]*"|\S+')


def tokens_until_end(text, start):
    """Tokens with their spans from start up to the closing ';'."""
    found = []
    for match in TOKEN.finditer(text, start):
        found.append((match.group(), match.start(), match.end()))
        if match.group() == ";":
            return found
    raise DefError("a net entry has no closing ';'")


def nondefault_rules(text):
    """Wire width of each layer of each non-default rule."""
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if not match:
        return rules
    for entry in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
        words = entry.split()
        layers = {}
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                position = index + 2
                while position < len(words) and words[position] not in {"+", ";"}:
                    if words[position] == "WIDTH":
                        layers[layer] = int(words[position + 1])
                    position += 1
        rules[words[0]] = layers
    return rules


class Element:
    """One wire segment, via or patch of a net's wiring."""

    def __init__(self, kind, layer, statement, **fields):
        self.kind = kind
        self.layer = layer
        self.statement = statement
        self.mask = fields.get("mask")
        self.points = fields.get("points")
        self.via = fields.get("via")
        self.orient = fields.get("orient")
        self.rect = fields.get("rect")
        self.taper = fields.get("taper", "")
        self.width = fields.get("width")
        self.shapes = {}


class Statement:
    def __init__(self, first, last):
        self.first = first
        self.last = last
        self.elements = []


class NetWiring:
    """Pins, rule and wiring statements of one net entry."""

    def __init__(self, name, text, start, technology, rules):
        self.name = name
        self.text = text
        self.pins = set()
        self.rule = None
        self.blocks = []
        tokens = tokens_until_end(text, start)
        self.end = tokens[-1][2]
        if tokens[0][0] != "-" or tokens[1][0] != name:
            raise DefError(f"net {name}: entry does not start with its name")
        self.parse(tokens, technology, rules)

    def parse(self, tokens, technology, rules):
        position = 2
        while tokens[position][0] == "(":
            close = position + 1
            while tokens[close][0] != ")":
                close += 1
            words = [token for token, _, _ in tokens[position + 1:close] if token not in {"+", "SYNTHESIZED"}]
            self.pins.add(("PIN", words[1]) if words[0] == "PIN" else tuple(words[:2]))
            position = close + 1
        # The rule is read first, as it may follow the wiring.
        for index, (token, _, _) in enumerate(tokens):
            if token == "NONDEFAULTRULE" and tokens[index - 1][0] == "+":
                self.rule = tokens[index + 1][0]
                if self.rule not in rules:
                    raise DefError(f"net {self.name}: rule {self.rule} is not in NONDEFAULTRULES")
        while tokens[position][0] != ";":
            if tokens[position][0] != "+":
                raise DefError(f"net {self.name}: unexpected '{tokens[position][0]}'")
            word = tokens[position + 1][0]
            if word in STATUS_WORDS:
                position = self.parse_block(tokens, position, technology, rules)
            elif word in SKIPPED_WORDS:
                position += 2
                while tokens[position][0] not in {"+", ";"}:
                    position += 1
            else:
                raise DefError(f"net {self.name}: '+ {word}' is not handled")

    def parse_block(self, tokens, position, technology, rules):
        status = tokens[position + 1][0]
        block = {"status": status, "first": position, "statements": []}
        position += 2
        while True:
            position = self.parse_statement(tokens, position, block, technology, rules)
            if tokens[position][0] == "NEW":
                position += 1
                continue
            block["last"] = position - 1
            self.blocks.append(block)
            return position

    def parse_statement(self, tokens, position, block, technology, rules):
        layer = tokens[position][0]
        if layer not in technology.width:
            raise DefError(f"net {self.name}: '{layer}' is no routing layer")
        statement = Statement(position, None)
        position += 1
        taper = ""
        if tokens[position][0] == "TAPER":
            taper = "TAPER"
            position += 1
        elif tokens[position][0] == "TAPERRULE":
            taper = f"TAPERRULE {tokens[position + 1][0]}"
            position += 2
        if tokens[position][0] == "STYLE":
            raise DefError(f"net {self.name}: wiring with STYLE is not handled")
        last = None
        mask = None
        while True:
            token = tokens[position][0]
            if token == "(":
                close = position + 1
                while tokens[close][0] != ")":
                    close += 1
                words = [word for word, _, _ in tokens[position + 1:close]]
                if len(words) not in (2, 3):
                    raise DefError(f"net {self.name}: point ( {' '.join(words)} ) is not understood")
                try:
                    x = last[0] if words[0] == "*" else int(words[0])
                    y = last[1] if words[1] == "*" else int(words[1])
                    ext = int(words[2]) if len(words) == 3 else None
                except (TypeError, ValueError):
                    raise DefError(f"net {self.name}: point ( {' '.join(words)} ) is not understood") from None
                point = (x, y, ext)
                if last is not None:
                    width = self.wire_width(layer, taper, technology, rules)
                    statement.elements.append(Element("segment", layer, statement, points=(last, point), mask=mask,
                                                      taper=taper, width=width))
                last = point
                mask = None
                position = close + 1
            elif token == "MASK":
                mask = tokens[position + 1][0]
                position += 2
            elif token == "RECT":
                if last is None or tokens[position + 1][0] != "(" or tokens[position + 6][0] != ")":
                    raise DefError(f"net {self.name}: RECT is not understood")
                try:
                    rect = tuple(int(word) for word, _, _ in tokens[position + 2:position + 6])
                except ValueError:
                    raise DefError(f"net {self.name}: RECT is not understood") from None
                statement.elements.append(Element("patch", layer, statement, points=(last,), rect=rect, mask=mask,
                                                  taper=taper))
                mask = None
                position += 7
            elif token == "VIRTUAL":
                if tokens[position + 1][0] != "(" or tokens[position + 4][0] != ")":
                    raise DefError(f"net {self.name}: VIRTUAL is not understood")
                words = [word for word, _, _ in tokens[position + 2:position + 4]]
                last = (last[0] if words[0] == "*" else int(words[0]), last[1] if words[1] == "*" else int(words[1]),
                        None)
                position += 5
            elif token in {"NEW", "+", ";"}:
                break
            else:
                if token not in technology.vias:
                    raise DefError(f"net {self.name}: '{token}' is no via nor wiring keyword")
                if last is None:
                    raise DefError(f"net {self.name}: via {token} has no point")
                orient = tokens[position + 1][0] if tokens[position + 1][0] in ORIENTS else None
                bottom, _, top, _ = technology.vias[token]
                if layer not in (bottom, top):
                    raise DefError(f"net {self.name}: via {token} does not reach {layer}")
                statement.elements.append(Element("via", layer, statement, points=(last,), via=token,
                                                  orient=orient, mask=mask, taper=taper))
                layer = top if layer == bottom else bottom
                mask = None
                position += 2 if orient else 1
        statement.last = position - 1
        if not statement.elements:
            raise DefError(f"net {self.name}: a wiring statement holds no wire, via or patch")
        block["statements"].append(statement)
        return position

    def wire_width(self, layer, taper, technology, rules):
        if taper.startswith("TAPERRULE"):
            return rules.get(taper.split()[1], {}).get(layer, technology.width[layer])
        if not taper and self.rule:
            return rules[self.rule].get(layer, technology.width[layer])
        return technology.width[layer]

    def elements(self):
        return [element for block in self.blocks for statement in block["statements"] for element in statement.elements]


def element_shapes(element, technology):
    """Shapes of an element by metal layer."""
    if element.kind == "segment":
        (x1, y1, e1), (x2, y2, e2) = element.points
        half = element.width / 2
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if x1 == x2:
            (low, low_ext), (high, high_ext) = sorted([(y1, e1), (y2, e2)])
            return {element.layer: [(x1 - half, low - low_ext, x1 + half, high + high_ext)]}
        if y1 == y2:
            (low, low_ext), (high, high_ext) = sorted([(x1, e1), (x2, e2)])
            return {element.layer: [(low - low_ext, y1 - half, high + high_ext, y1 + half)]}
        raise DefError(f"segment ({x1} {y1}) ({x2} {y2}) on {element.layer} is not rectilinear")
    x, y, _ = element.points[0]
    if element.kind == "patch":
        dx1, dy1, dx2, dy2 = element.rect
        return {element.layer: [(x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2))]}
    _, _, _, shapes = technology.vias[element.via]
    placed = {}
    for layer, rects in shapes.items():
        placed[layer] = []
        for rect in rects:
            if element.orient:
                rect = orient_rect(rect, element.orient)
            placed[layer].append((x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
    return placed


# ----------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------
class Graph:
    """Nodes are points on a layer, links are pieces of segments and vias.

    A segment is cut into pieces at every node that lies on it, so that a
    T-junction, a via or a pin contact inside it becomes a node of its own.
    Shapes that touch without sharing a point are joined through the
    point nearest to their overlap.
    """

    def __init__(self, elements, technology):
        self.elements = elements
        self.technology = technology
        self.parent = {}
        self.splits = defaultdict(set)
        for element in elements:
            element.shapes = element_shapes(element, technology)

    def find(self, node):
        self.parent.setdefault(node, node)
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def element_nodes(self, element):
        if element.kind == "segment":
            (x1, y1, _), (x2, y2, _) = element.points
            nodes = {(element.layer, x1, y1), (element.layer, x2, y2)}
            nodes.update((element.layer, x, y) for x, y in self.splits[id(element)])
            return nodes
        x, y, _ = element.points[0]
        if element.kind == "patch":
            return {(element.layer, x, y)}
        bottom, _, top, _ = self.technology.vias[element.via]
        return {(bottom, x, y), (top, x, y)}

    def node_on(self, element, layer, rect):
        """The node of an element nearest the centre of a region it touches."""
        cx, cy = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        if element.kind != "segment":
            x, y, _ = element.points[0]
            return (layer, x, y)
        (x1, y1, _), (x2, y2, _) = element.points
        if x1 == x2:
            y = min(max(round(cy), min(y1, y2)), max(y1, y2))
            point = (x1, y)
        else:
            x = min(max(round(cx), min(x1, x2)), max(x1, x2))
            point = (x, y1)
        if point not in {(x1, y1), (x2, y2)}:
            self.splits[id(element)].add(point)
        return (layer, point[0], point[1])

    def build(self, pins):
        by_layer = defaultdict(list)
        for element in self.elements:
            for layer in element.shapes:
                by_layer[layer].append(element)

        # Points lying on a segment's centre line
        points = defaultdict(set)
        for element in self.elements:
            for layer, x, y in self.element_nodes(element):
                points[layer].add((x, y))
        for element in self.elements:
            if element.kind != "segment":
                continue
            (x1, y1, _), (x2, y2, _) = element.points
            for x, y in points[element.layer]:
                if (x1 == x2 == x and min(y1, y2) < y < max(y1, y2)) or \
                        (y1 == y2 == y and min(x1, x2) < x < max(x1, x2)):
                    self.splits[id(element)].add((x, y))

        # Shapes that touch without a shared node
        for layer, members in by_layer.items():
            members.sort(key=lambda element: min(rect[0] for rect in element.shapes[layer]))
            for index, first in enumerate(members):
                first_nodes = self.element_nodes(first)
                right = max(rect[2] for rect in first.shapes[layer])
                for second in members[index + 1:]:
                    if min(rect[0] for rect in second.shapes[layer]) > right:
                        break
                    touch = [overlap_region(a, b) for a in first.shapes[layer] for b in second.shapes[layer]
                             if overlaps(a, b)]
                    if not touch or first_nodes & self.element_nodes(second):
                        continue
                    self.union(self.node_on(first, layer, touch[0]), self.node_on(second, layer, touch[0]))

        # Pin contacts
        contacts = []
        for pin in pins:
            found = set()
            for layer, rects in pin_shapes(pin).items():
                for element in by_layer.get(layer, []):
                    for rect in rects:
                        touch = [overlap_region(shape, rect) for shape in element.shapes[layer] if overlaps(shape, rect)]
                        if not touch:
                            continue
                        inner = [node for node in self.element_nodes(element)
                                 if node[0] == layer and inside(node[1:], rect)]
                        found.update(inner or [self.node_on(element, layer, touch[0])])
            contacts.append(found)

        # Pieces
        self.links = []
        for element in self.elements:
            if element.kind == "segment":
                (x1, y1, _), (x2, y2, _) = element.points
                along = sorted({(x1, y1), (x2, y2)} | self.splits[id(element)])
                if len(along) == 1:
                    along = along * 2
                for a, b in zip(along, along[1:]):
                    self.links.append([element, (element.layer,) + a, (element.layer,) + b, a, b])
            elif element.kind == "via":
                nodes = sorted(self.element_nodes(element))
                self.links.append([element, nodes[0], nodes[1], None, None])
        return [{self.find(node) for node in found} for found in contacts]


def overlap_region(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


# ----------------------------------------------------------------
# Pruning of one net
# ----------------------------------------------------------------
def held(element, technology, keep_above):
    """Wiring on a layer above keep_above, or a via with its cut there."""
    layer = technology.vias[element.via][1] if element.kind == "via" else element.layer
    return keep_above is not None and technology.level[layer] > keep_above


def prune_net(wiring, record, technology, keep_above, cut_stubs=False, min_area=None):
    elements = wiring.elements()
    if not elements:
        raise DefError(f"net {wiring.name} has no wiring to prune")
    graph = Graph(elements, technology)
    lost = record["lost"]
    kept = record["pins"]
    contacts = graph.build(lost + kept)
    lost_contacts, kept_contacts = contacts[:len(lost)], contacts[len(lost):]
    for pin, found in zip(lost, lost_contacts):
        if not found:
            raise DefError(f"net {wiring.name}: no wire touches lost pin {pin_label(pin)}")
    anchors = set().union(*kept_contacts) if kept_contacts else set()

    # A net left with its driver alone needs no wire, and a stub on it
    # would break the minimum area, unless the wire reaches held layers.
    if len(kept) < 2 and not any(held(element, technology, keep_above) for element in elements):
        return {id(element) for element in elements}, {}, 0

    adjacent = defaultdict(list)
    for link in graph.links:
        a, b = graph.find(link[1]), graph.find(link[2])
        if a != b:
            adjacent[a].append((b, link))
            adjacent[b].append((a, link))
    removed_links = set()
    dead_nodes = set()

    def live(node, skip=()):
        return [(other, link) for other, link in adjacent[node] if id(link) not in removed_links and id(link) not in skip]

    def touches_lost(link):
        shapes = piece_shapes(link[0], link)
        return any(overlaps(shape, rect) for pin in lost for rect in pin_shapes(pin).get(link[0].layer, [])
                   for shape in shapes)

    if min_area is not None:
        removed_links, dead_nodes = cut_pin_ends(graph, adjacent, record, lost_contacts, anchors, technology,
                                                 keep_above, min_area)

    # A branch that climbs onto held layers keeps its wire there as a
    # stub, and the free segment that lands on it stays too, because a
    # lone via enclosure breaks the minimum area.
    stub_limit = None if cut_stubs else keep_above
    stubs = set()
    work = [] if min_area is not None else [node for found in lost_contacts for node in found]
    while work:
        node = work.pop()
        if node in anchors:
            continue
        links = live(node)
        if len({other for other, _ in links}) > 1:
            continue
        if links:
            other = links[0][0]
            if any(held(link[0], technology, stub_limit) for _, link in links):
                stubs.add(node)
                continue
            beyond = live(other, {id(link) for _, link in links})
            if beyond and other not in anchors and all(held(link[0], technology, stub_limit) for _, link in beyond) and \
                    all(link[0].kind == "segment" and not touches_lost(link) for _, link in links):
                stubs.add(node)
                continue
        dead_nodes.add(node)
        for other, link in links:
            removed_links.add(id(link))
            work.append(other)

    gone, shortened = settle(elements, graph, removed_links, dead_nodes)

    # Checks of the result
    remaining = [element for element in elements if id(element) not in gone]
    for pin in lost:
        for layer, rects in pin_shapes(pin).items():
            for element in remaining:
                shapes = element.shapes.get(layer, [])
                if id(element) in shortened:
                    shapes = [rect for link in shortened[id(element)] for rect in piece_shapes(element, link)]
                if any(overlaps(shape, rect) for shape in shapes for rect in rects):
                    # A wire that runs on over the pin, as a tie's trunk
                    # does, is routed again whole where it keeps to the
                    # free layers.
                    if not any(held(item, technology, keep_above) for item in elements):
                        return {id(item) for item in elements}, {}, 0
                    if min_area is not None:
                        raise CutRefused(f"a kept {element.kind} on {layer} still touches lost pin {pin_label(pin)}")
                    raise DefError(f"net {wiring.name}: a kept {element.kind} on {layer} still touches lost pin "
                                   f"{pin_label(pin)}, its branch closes a loop or passes on")
    return gone, shortened, len(stubs)


def settle(elements, graph, removed_links, dead_nodes):
    """Elements gone, and kept pieces of those shortened, after a cut."""
    removed_links = set(removed_links)
    # Pieces of segments whose ends both died go with them.
    for link in graph.links:
        if graph.find(link[1]) == graph.find(link[2]) and graph.find(link[1]) in dead_nodes:
            removed_links.add(id(link))

    pieces = defaultdict(list)
    for link in graph.links:
        pieces[id(link[0])].append(link)
    gone = set()
    shortened = {}
    for element in elements:
        if element.kind == "patch":
            x, y, _ = element.points[0]
            if graph.find((element.layer, x, y)) in dead_nodes:
                gone.add(id(element))
            continue
        own = pieces[id(element)]
        left = [link for link in own if id(link) not in removed_links]
        if not left:
            gone.add(id(element))
        elif len(left) < len(own):
            shortened[id(element)] = left
    return gone, shortened


# ----------------------------------------------------------------
# Cut at the pin end
# ----------------------------------------------------------------
class CutRefused(Exception):
    pass


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def small_landings(elements, gone, shortened, min_area):
    """Kept metal next to a cut whose area falls under the layer's minimum."""
    kept = defaultdict(list)
    cut = defaultdict(list)
    for element in elements:
        if id(element) in shortened:
            kept[element.layer] += [rect for link in shortened[id(element)] for rect in piece_shapes(element, link)]
            cut[element.layer] += element.shapes[element.layer]
            continue
        for layer, rects in element.shapes.items():
            (cut if id(element) in gone else kept)[layer] += rects
    faults = []
    for layer, removed in cut.items():
        rects = kept.get(layer, [])
        groups = list(range(len(rects)))

        def find(index):
            while groups[index] != index:
                groups[index] = groups[groups[index]]
                index = groups[index]
            return index

        for first in range(len(rects)):
            for second in range(first + 1, len(rects)):
                if overlaps(rects[first], rects[second]):
                    groups[find(first)] = find(second)
        members = defaultdict(list)
        for index, rect in enumerate(rects):
            members[find(index)].append(rect)
        for shapes in members.values():
            touching = [rect for rect in removed if any(overlaps(shape, rect) for shape in shapes)]
            if not touching:
                continue
            area = union_area(shapes)
            if area < min_area.get(layer, 0) and area < union_area(shapes + touching):
                faults.append((layer, area))
    return faults


def cut_pin_ends(graph, adjacent, record, lost_contacts, anchors, technology, keep_above, min_area):
    """Links and nodes of the pin access of each lost pin.

    The via at the pin goes, then the wire of the lowest layer up to a
    junction or up to a via to a higher layer, and that via with any
    stacked on it, so that no bare enclosure stays behind. Where this
    leaves a landing under the minimum area, only the vias at the pin and
    wire over the pin go, and where a stack on the pin still leaves one,
    only the lowest via of the stack.
    """
    lost = record["lost"]
    removed_links = set()
    dead_nodes = set()

    def touches_lost(links):
        return any(overlaps(shape, rect) for _, link in links for shape in piece_shapes(link[0], link)
                   for pin in lost for rect in pin_shapes(pin).get(link[0].layer, []))

    def walk(starts, take_wire, climb=True):
        taken = set()
        dead = set()
        work = [(node, "pin") for node in starts]
        while work:
            node, mode = work.pop()
            if node in anchors or node in dead:
                continue
            links = [(other, link) for other, link in adjacent[node]
                     if id(link) not in removed_links and id(link) not in taken]
            if len({other for other, _ in links}) != 1:
                continue
            other = links[0][0]
            if any(held(link[0], technology, keep_above) for _, link in links):
                continue
            if all(link[0].kind == "via" for _, link in links):
                if technology.level[other[0]] < technology.level[node[0]]:
                    continue
                if not climb and mode != "pin":
                    continue
                following = "stack" if mode in ("wire", "stack") else "top"
            else:
                if mode == "stack" or (not take_wire and not touches_lost(links)):
                    continue
                following = "wire"
            taken.update(id(link) for _, link in links)
            dead.add(node)
            work.append((other, following))
        return taken, dead

    elements = graph.elements
    for pin, found in zip(lost, lost_contacts):
        faults = []
        for take_wire, climb in ((True, True), (False, True), (False, False)):
            taken, dead = walk(found, take_wire, climb)
            gone, shortened = settle(elements, graph, removed_links | taken, dead_nodes | dead)
            faults = small_landings(elements, gone, shortened, min_area)
            if not faults:
                removed_links |= taken
                dead_nodes |= dead
                break
        if faults:
            layer, area = faults[0]
            raise CutRefused(f"at lost pin {pin_label(pin)} the cut leaves {area / technology.units ** 2:.6f} um2 "
                             f"on {layer}, under the minimum area of {min_area[layer] / technology.units ** 2:.6f}")
    return removed_links, dead_nodes


def piece_shapes(element, link):
    (x1, y1, e1), (x2, y2, e2) = element.points
    a, b = link[3], link[4]
    ends = {(x1, y1): e1, (x2, y2): e2}
    points = ((a[0], a[1], ends.get(a)), (b[0], b[1], ends.get(b)))
    piece = Element("segment", element.layer, element.statement, points=points, width=element.width)
    return element_shapes(piece, None)[element.layer]


# ----------------------------------------------------------------
# DEF writing
# ----------------------------------------------------------------
def point_text(point, previous):
    x, y, ext = point
    words = ["*" if previous is not None and x == previous[0] else str(x),
             "*" if previous is not None and y == previous[1] else str(y)]
    if ext is not None:
        words.append(str(ext))
    return f"( {' '.join(words)} )"


def element_text(element, points=None):
    mask = f"MASK {element.mask} " if element.mask else ""
    layer = f"{element.layer} {element.taper}" if element.taper else element.layer
    if element.kind == "segment":
        first, second = points or element.points
        return f"{layer} {point_text(first, None)} {mask}{point_text(second, first)}"
    x, y, _ = element.points[0]
    if element.kind == "patch":
        return f"{layer} ( {x} {y} ) {mask}RECT ( {' '.join(str(value) for value in element.rect)} )"
    orient = f" {element.orient}" if element.orient else ""
    return f"{layer} ( {x} {y} ) {mask}{element.via}{orient}"


def shortened_points(element, links):
    """Runs of kept pieces, each with the extensions of the ends it keeps."""
    (x1, y1, e1), (x2, y2, e2) = element.points
    ends = {(x1, y1): e1, (x2, y2): e2}
    spans = sorted((min(link[3], link[4]), max(link[3], link[4])) for link in links)
    runs = []
    for a, b in spans:
        if runs and runs[-1][1] == a:
            runs[-1][1] = b
        else:
            runs.append([a, b])
    return [((a[0], a[1], ends.get(a)), (b[0], b[1], ends.get(b))) for a, b in runs]


def rewrite(wiring, tokens, gone, shortened, fixed):
    """Wiring less what is gone, with the fixed elements in blocks of their own."""
    text = wiring.text
    pieces = []
    cursor = tokens[0][1]
    for block in wiring.blocks:
        lines = []
        fixed_lines = []
        for statement in block["statements"]:
            ids = {id(element) for element in statement.elements}
            if not ids & (gone | set(shortened) | fixed):
                lines.append(text[tokens[statement.first][1]:tokens[statement.last][2]])
                continue
            if ids <= fixed:
                fixed_lines.append(text[tokens[statement.first][1]:tokens[statement.last][2]])
                continue
            for element in statement.elements:
                if id(element) in gone:
                    continue
                if id(element) in shortened:
                    lines.extend(element_text(element, run) for run in shortened_points(element, shortened[id(element)]))
                elif id(element) in fixed:
                    fixed_lines.append(element_text(element))
                else:
                    lines.append(element_text(element))
        block_start = tokens[block["first"]][1]
        block_end = tokens[block["last"]][2]
        if fixed_lines and block["status"] == "FIXED":
            lines, fixed_lines = lines + fixed_lines, []
        blocks = []
        if lines:
            blocks.append(f"+ {block['status']} " + "\n      NEW ".join(lines))
        if fixed_lines:
            blocks.append("+ FIXED " + "\n      NEW ".join(fixed_lines))
        if blocks:
            pieces.append(text[cursor:block_start])
            pieces.append("\n      ".join(blocks))
        else:
            # The whole block goes, with the line break before it.
            pieces.append(text[cursor:block_start].rstrip(" "))
            if pieces[-1].endswith("\n"):
                pieces[-1] = pieces[-1][:-1]
        cursor = block_end
    pieces.append(text[cursor:wiring.end])
    return "".join(pieces)


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------
def layer_counts(elements, technology):
    counts = defaultdict(lambda: [0, 0, 0, 0])
    for element, how in elements:
        if element.kind == "via":
            layer = technology.vias[element.via][1] or element.via
            counts[layer][1] += 1
        elif element.kind == "patch":
            counts[element.layer][2] += 1
        elif how == "shortened":
            counts[element.layer][3] += 1
        else:
            counts[element.layer][0] += 1
    return counts


def count_text(counts, level):
    parts = []
    for layer in sorted(counts, key=lambda name: level.get(name, 99)):
        segments, vias, patches, shortened = counts[layer]
        words = []
        if segments:
            words.append(f"{segments} segments")
        if shortened:
            words.append(f"{shortened} shortened")
        if vias:
            words.append(f"{vias} vias")
        if patches:
            words.append(f"{patches} patches")
        parts.append(f"{layer} {', '.join(words)}")
    return "; ".join(parts) if parts else "nothing"


def minimum_areas(paths, technology):
    """Minimum area of each routing layer in database units squared."""
    areas = {}
    for path in paths:
        try:
            with open(path) as handle:
                lef = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", lef, re.M | re.S):
            area = re.search(r"^\s*AREA ([\d.]+) ;", match.group(2), re.M)
            if match.group(1) in technology.width and area:
                areas.setdefault(match.group(1), float(area.group(1)) * technology.units ** 2)
    return areas


def check_stubs(text, records, technology, rules):
    """No wire of a net may touch a pin that the net has lost."""
    nets_start = re.search(r"^NETS \d+ ;\n", text, re.M).end()
    nets_end = text.find("\nEND NETS\n")
    starts = {plain(match.group(1)): (match.group(1), match.start(1) - 2)
              for match in re.compile(r"^ *- (\S+)", re.M).finditer(text, nets_start, nets_end)}
    for net, record in records.items():
        if not record["lost"]:
            continue
        name, start = starts[net]
        for element in NetWiring(name, text, start, technology, rules).elements():
            for layer, shapes in element_shapes(element, technology).items():
                for pin in record["lost"]:
                    for rect in pin_shapes(pin).get(layer, []):
                        if any(overlaps(shape, rect) for shape in shapes):
                            raise DefError(f"net {name}: its {element.kind} on {layer} at {element.points[0][:2]} "
                                           f"touches lost pin {pin_label(pin)}, which is on {pin['now']} now")


def plain(name):
    """Net name without the DEF escapes, which the edit may leave out."""
    return name.replace("\\", "")


def changed_nets(path):
    with open(path) as handle:
        listing = re.search(r"^set metal_rerouted \{\n(.*?)^\}", handle.read(), re.M | re.S)
    if not listing:
        fail(f"{path} lists no changed nets")
    return re.findall(r"^\s*\{(.*)\}\s*$", listing.group(1), re.M)


def main():
    parser = argparse.ArgumentParser(description="Cut the dead branches of lost pins from routed nets")
    parser.add_argument("--edited", required=True, help="DEF of the edit, cut nets with their old wires")
    parser.add_argument("--lost", required=True, help="lost pins, kept pins and technology from the edit")
    parser.add_argument("--edit", required=True, help="edit of the layout stage, for its list of changed nets")
    parser.add_argument("--out", required=True, help="pruned DEF")
    parser.add_argument("--report", required=True)
    parser.add_argument("--keep-above", help="routing layer above which the changed nets' wiring is held")
    parser.add_argument("--cut-stubs", action="store_true",
                        help="cut dead branches whole, also where they reach above --keep-above")
    parser.add_argument("--cut-at-pin", action="store_true",
                        help="cut dead branches at the lost pin and keep the rest as a stub on the driver")
    parser.add_argument("--lef", nargs="+", default=[], help="technology LEF, for the minimum areas of --cut-at-pin")
    args = parser.parse_args()
    if args.cut_at_pin and (args.cut_stubs or not args.keep_above or not args.lef):
        fail("--cut-at-pin takes --keep-above and --lef, and not --cut-stubs")

    try:
        with open(args.lost) as handle:
            data = json.load(handle)
        technology = Technology(data)
        with open(args.edited) as handle:
            text = handle.read()
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the inputs: {error}")
    changed = changed_nets(args.edit)

    keep_above = None
    if args.keep_above:
        if args.keep_above not in technology.width:
            fail(f"{args.keep_above} is no routing layer")
        keep_above = technology.level[args.keep_above]

    min_area = None
    if args.cut_at_pin:
        min_area = minimum_areas(args.lef, technology)
        missing = [layer for layer in technology.width
                   if technology.level[layer] <= keep_above and layer not in min_area]
        if missing:
            fail(f"the LEF gives no minimum area for {', '.join(missing)}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or int(units.group(1)) != technology.units:
        fail(f"{args.edited} is not in {technology.units} units per micron")
    nets_start = re.search(r"^NETS \d+ ;\n", text, re.M)
    nets_end = text.find("\nEND NETS\n")
    if not nets_start or nets_end < 0:
        fail(f"{args.edited} has no NETS section")

    # Held wiring is marked FIXED, so that the router neither moves it nor
    # trims a dead stub. The splice turns it back into routed wiring.
    rules = nondefault_rules(text)
    replaced = []
    report = []
    removed_all = []
    pruned = 0
    fixed_all = 0
    refused = []
    current = None
    try:
        records = {plain(name): record for name, record in data["nets"].items()}
        for name in sorted(records):
            if name not in {plain(net) for net in changed}:
                raise DefError(f"net {name} loses a pin but is not among the changed nets")
        starts = {plain(match.group(1)): (match.group(1), match.start(1) - 2)
                  for match in re.compile(r"^ *- (\S+)", re.M).finditer(text, nets_start.end(), nets_end)}
        for net in changed:
            current = net
            if plain(net) not in starts:
                raise DefError(f"net {net} is not in {args.edited}")
            name, start = starts[plain(net)]
            wiring = NetWiring(name, text, start, technology, rules)
            elements = wiring.elements()
            gone, shortened = set(), {}
            record = records.get(plain(name))
            if record:
                expected = {("PIN", pin["port"]) if "port" in pin else (pin["inst"], pin["pin"])
                            for pin in record["pins"]}
                if wiring.pins != expected:
                    raise DefError(f"net {name} has other pins in the DEF than the edit lists")
                for pin in record["lost"]:
                    if (pin["inst"], pin["pin"]) in wiring.pins:
                        raise DefError(f"net {name} still holds lost pin {pin_label(pin)}")
            if record and record["lost"]:
                cut_whole = args.cut_stubs or args.cut_at_pin
                gone, shortened, stubs = prune_net(wiring, record, technology, keep_above, cut_whole)
                # A dead branch on the free layers alone still goes whole, as a stub
                # there would only load its driver.
                if args.cut_at_pin and any(held(element, technology, keep_above) for element in elements
                                           if id(element) in gone or id(element) in shortened):
                    try:
                        gone, shortened, stubs = prune_net(wiring, record, technology, keep_above, False, min_area)
                    except CutRefused as reason:
                        report.append(f"{name}: not cut at its pin end, {reason}; its dead branch goes whole")
                        refused.append(name)
                    else:
                        if any(held(element, technology, keep_above) for element in elements
                               if id(element) in gone or id(element) in shortened):
                            raise DefError(f"net {name}: the cut at its pin end reaches above {args.keep_above}")
                        report.append(f"{name}: cut at its pin end, the rest held as a dead stub")
                removed = [(element, "gone") for element in elements if id(element) in gone]
                removed += [(element, "shortened") for element in elements if id(element) in shortened]
                removed_all += removed
                pruned += 1
                lost_text = ", ".join(pin_label(pin) for pin in record["lost"])
                counts = count_text(layer_counts(removed, technology), technology.level)
                stub_text = f", {stubs} dead stubs held" if stubs else ""
                report.append(f"{name}: lost {lost_text}; removed {counts}; kept {len(elements) - len(gone)} of "
                              f"{len(elements)}{stub_text}")
            fixed = {id(element) for element in elements
                     if held(element, technology, keep_above) and id(element) not in gone}
            if fixed:
                report.append(f"{name}: {len(fixed)} elements above {args.keep_above} held")
                fixed_all += len(fixed)
            if gone or shortened or fixed:
                tokens = tokens_until_end(text, start)
                replaced.append((start, wiring.end, rewrite(wiring, tokens, gone, shortened, fixed)))
    except DefError as error:
        fail(str(error))
    except (IndexError, TypeError, ValueError):
        fail(f"net {current}: wiring is not understood")

    pieces = []
    cursor = 0
    for start, end, entry in sorted(replaced):
        pieces.append(text[cursor:start])
        pieces.append(entry)
        cursor = end
    pieces.append(text[cursor:])
    pruned_text = "".join(pieces)
    try:
        check_stubs(pruned_text, records, technology, rules)
    except DefError as error:
        fail(str(error))
    with open(args.out, "w") as handle:
        handle.write(pruned_text)

    summary = count_text(layer_counts(removed_all, technology), technology.level)
    total = f"{pruned} nets pruned, removed {summary}; {fixed_all} elements held"
    if args.cut_at_pin:
        total += f"; {len(refused)} nets not cut at their pin ends"
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
        handle.write(f"total: {total}\n")
    print(f"prune_def: {total}")


if __name__ == "__main__":
    main()
