#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_metal.py
# Patch mapped onto placed spare cells, metal only
# ----------------------------------------------------------------

import argparse
import fnmatch
import json
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Instance, Library, Netlist, Patterns, endpoints, read_placement, simulate  # noqa: E402

# Spare-kind gates that join the present value of an input with a net x.
# A join marked inverted takes the complement of x from the net.
JOINS = {
    "xor": (False, [("XOR2x1", {"A": "old", "B": "x", "Y": "out"})]),
    "or": (False, [("NOR2x1", {"A": "old", "B": "x", "Y": "mid"}), ("INVx2", {"A": "mid", "Y": "out"})]),
    "or_inverted": (True, [("INVx2", {"A": "old", "Y": "mid"}), ("NAND2x1", {"A": "mid", "B": "x", "Y": "out"})]),
    "and": (False, [("NAND2x1", {"A": "old", "B": "x", "Y": "mid"}), ("INVx2", {"A": "mid", "Y": "out"})]),
    "and_inverted": (True, [("INVx2", {"A": "old", "Y": "mid"}), ("NOR2x1", {"A": "mid", "B": "x", "Y": "out"})]),
}

# Routed nets with more pins than this say little about where a new cell
# should stand, since they reach across the block.
LOCAL_PINS = 12


def fail(message):
    raise SystemExit(f"eco_metal: {message}")


# ----------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------


class BusPatterns(Patterns):
    """Random words in which the bits of one bus take small values, or
    their complements, in a quarter of the patterns each.

    Control logic decodes buses to single values (an address, a full
    count), which uniform patterns almost never meet, so that distinct
    decodes would read alike."""

    BIT = re.compile(r"^(.*)\\?\[(\d+)\\?\]([^\[\]]*)$")

    def __init__(self, width, seed):
        super().__init__(width, seed)
        self.groups = {}

    def group(self, name):
        if name not in self.groups:
            draw = random.Random(f"{self.seed}:bus:{name}")
            first, second = draw.getrandbits(self.width), draw.getrandbits(self.width)
            small = [draw.getrandbits(self.width) for _ in range(4)]
            self.groups[name] = (first, ~first & second & self.mask, ~first & ~second & self.mask, small)
        return self.groups[name]

    def leaf(self, key):
        if key in self.words:
            return self.words[key]
        word = super().leaf(key)
        name, pin = key
        bus = self.BIT.match(pin if name == "port" else name)
        if bus:
            base = re.sub(r"\$.*", "", bus.group(1)) + "|" + re.sub(r"\$.*", "", bus.group(3))
            uniform, low, high, small = self.group(base)
            bit = int(bus.group(2))
            level = small[bit] if bit < len(small) else 0
            word = (uniform & word) | (low & level) | (high & ~level & self.mask)
            self.words[key] = word
        return word


# ----------------------------------------------------------------
# Spares
# ----------------------------------------------------------------


class Spare:
    __slots__ = ("name", "kind", "cluster", "x", "y", "ties", "used")

    def __init__(self, name, kind, cluster, place, ties):
        self.name = name
        self.kind = kind
        self.cluster = cluster
        self.x, self.y = place
        self.ties = ties
        self.used = False


def read_spares(path, routed, places, prefix):
    with open(path) as handle:
        report = json.load(handle)
    spares = []
    for cluster in report["clusters"]:
        name = cluster["name"]
        ties = {"high": f"{prefix}_{name}_tie_high", "low": f"{prefix}_{name}_tie_low"}
        for cell in cluster["cells"]:
            kind = re.sub(r"_\d+$", "", cell[len(f"{prefix}_{name}_"):])
            if kind.startswith("TIE"):
                continue
            instance = routed.instances.get(cell)
            if instance is None or cell not in places:
                fail(f"spare {cell} of {path} is not in the routed layout")
            library = routed.library
            free = True
            for pin, net in instance.pins.items():
                direction = library.direction(instance.cell, pin)
                if direction == "input" and net not in ties.values():
                    free = False
                if direction == "output" and routed.loads.get(net):
                    free = False
            spare = Spare(cell, kind, name, places[cell], ties)
            spare.used = not free
            spares.append(spare)
    if not spares:
        fail(f"{path} lists no spare cells")
    return spares


# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------


def read_chains(path):
    """The chain report and the order of its flops from the listing beside it."""
    with open(path) as handle:
        report = json.load(handle)
    listing = os.path.splitext(path)[0] + ".tcl"
    with open(listing) as handle:
        lines = handle.read().split("\n")
    order = []
    for number, line in enumerate(lines):
        if line.strip().startswith("{{"):
            order.append((number, re.findall(r"\{([^{}]*)\}", line)))
    if len(order) != len(report["chains"]):
        fail(f"{listing} lists {len(order)} chains, {path} {len(report['chains'])}")
    return report, lines, order


def write_chains(path, report, lines, order, links):
    """Chain files with each new flop linked in after its neighbour."""
    for chain, after, name in links:
        number, flops = order[chain]
        flops.insert(flops.index(after) + 1, name)
        lines[number] = "  {" + " ".join("{" + flop + "}" for flop in flops) + "}"
        report["chains"][chain]["flops"] += 1
    with open(path, "w") as handle:
        json.dump(report, handle, indent=1)
    with open(os.path.splitext(path)[0] + ".tcl", "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------
# Plan
# ----------------------------------------------------------------


def copy_netlist(routed, label):
    copy = object.__new__(Netlist)
    for field in ("path", "library", "inputs", "outputs", "buses", "alias", "top"):
        setattr(copy, field, getattr(routed, field))
    copy.path = f"{routed.path} {label}"
    copy.instances = {}
    for name, instance in routed.instances.items():
        twin = Instance(name, instance.cell)
        twin.pins = dict(instance.pins)
        copy.instances[name] = twin
    return copy


def fits(kind, old, wanted, value, mask):
    if kind.startswith("or"):
        return (wanted & ~old & ~value) & mask == 0 and (value & ~wanted) & mask == 0
    if kind.startswith("and"):
        return (wanted & ~value) & mask == 0 and (value & old & ~wanted) & mask == 0
    return value == old ^ wanted


class Plan:
    def __init__(self, new, routed, places, spares, args):
        self.new = new
        self.routed = routed
        self.library = routed.library
        self.places = places
        self.spares = spares
        self.args = args
        self.prefix = args.prefix
        self.flavour = args.flavour
        self.flop_kinds = dict(item.split(":") for item in args.flop_kind)

    # Kind of spare that takes a cell of the synthesis
    def spare_kind(self, master):
        kind = master[:-len(self.flavour)] if master.endswith(self.flavour) else master
        kind = self.flop_kinds.get(kind, kind)
        if not any(spare.kind == kind for spare in self.spares):
            fail(f"{master} has no spare kind: synthesize the patch with the spare kinds only")
        return kind

    def net_name(self, net):
        return f"{self.prefix}_net_{re.sub(r'[^A-Za-z0-9_]+', '_', net).strip('_')}"

    def pin_points(self, netlist, net):
        """Origins of the placed cells on a routed net, none for a wide one."""
        names = [name for name, _ in netlist.loads.get(net, [])]
        source = netlist.driver.get(net)
        if source and source[0] != "port":
            names.append(source[0])
        return [self.places[name] for name in names if name in self.places]

    def nearest_spare(self, kind, x, y):
        free = [spare for spare in self.spares if spare.kind == kind and not spare.used]
        if not free:
            fail(f"no free spare {kind} is left")
        best = min(free, key=lambda spare: (abs(spare.x - x) + abs(spare.y - y), spare.name))
        best.used = True
        return best

    def run(self, patterns):
        new, routed, library = self.new, self.routed, self.library
        mask = patterns.mask
        routed_value = simulate(routed, patterns)
        new_value = simulate(new, patterns)

        # ------------------------------------------------------------
        # New registers and clock gates
        # ------------------------------------------------------------
        added = sorted(name for name, instance in new.instances.items()
                       if name not in routed.instances and library.kind(instance.cell) != "combinational")
        for name in added:
            if library.kind(new.instances[name].cell) != "sequential":
                fail(f"{name} ({new.instances[name].cell}) is new and not a register or clock gate")
        gates = [name for name in added if new.instances[name].cell.startswith("ICG")]
        flops = [name for name in added if name not in gates]
        if not flops and not gates:
            print("eco_metal: the patch adds no register")

        # A new gate whose enable an existing gate already has shares that
        # gate's clock net; otherwise a spare clock gate stands on the
        # domain's leaf net.
        routed_gates = [name for name, instance in routed.instances.items()
                        if instance.cell.startswith("ICG") and not name.startswith(self.prefix_spare())]
        self.gate_plan = {}
        for gate in gates:
            pins = new.instances[gate].pins
            key = tuple(new_value.get(pins.get(pin), 0) for pin in ("CLK", "ENA", "SE"))
            same = [name for name in routed_gates
                    if tuple(routed_value.get(routed.instances[name].pins.get(pin), 0)
                             for pin in ("CLK", "ENA", "SE")) == key
                    and routed.instances[name].pins.get("GCLK")]
            self.gate_plan[gate] = {"shared": same}

        # ------------------------------------------------------------
        # Routed netlist with the new cells, before their inputs are made
        # ------------------------------------------------------------
        grown = copy_netlist(routed, "with the new registers")
        opened = {}
        spare_master = {spare.kind: routed.instances[spare.name].cell for spare in self.spares}

        def placeholder(name, pin):
            net = f"{self.prefix}_open_{len(opened)}"
            opened[net] = (name, pin)
            return net

        for gate in gates:
            if self.gate_plan[gate]["shared"]:
                continue
            instance = Instance(gate, spare_master["ICGx1"])
            gclk = new.instances[gate].pins["GCLK"]
            instance.pins = {"CLK": placeholder(gate, "CLK"), "ENA": placeholder(gate, "ENA"),
                             "SE": placeholder(gate, "SE"), "GCLK": self.net_name(gclk)}
            grown.instances[gate] = instance
        for flop in flops:
            source = new.instances[flop]
            kind = self.spare_kind(source.cell)
            instance = Instance(flop, spare_master[kind])
            outputs = [pin for pin in source.pins if library.direction(source.cell, pin) == "output"]
            if outputs != ["QN"]:
                fail(f"{flop} ({source.cell}) must have QN as its only output, as {kind} has")
            instance.pins = {"D": placeholder(flop, "D"), "CLK": placeholder(flop, "CLK"),
                             "QN": self.net_name(source.pins["QN"])}
            grown.instances[flop] = instance
        grown.connect()
        grown_value = dict(routed_value)
        for flop in flops:
            grown_value[self.net_name(new.instances[flop].pins["QN"])] = patterns.leaf((flop, "QN"))
        for net in opened:
            grown_value[net] = 0

        # ------------------------------------------------------------
        # Changed inputs
        # ------------------------------------------------------------
        grown_ends = endpoints(grown, grown_value)
        new_ends = endpoints(new, new_value)
        clocked = {(name, "CLK") for name in flops + gates}
        missing = sorted(end for end in new_ends if end not in grown_ends and end[0] not in self.gate_plan)
        if missing:
            fail(f"inputs of the patched synthesis missing in the layout: {missing[:5]}")
        changed = sorted(end for end in new_ends
                         if end not in clocked and end in grown_ends and new_ends[end] != grown_ends[end]
                         and not (end[0] in self.gate_plan and self.gate_plan[end[0]]["shared"])
                         and not (end[0] == "port" and any(fnmatch.fnmatchcase(end[1], p)
                                                           for p in self.args.inserted)))
        self.changed = changed

        by_value = defaultdict(list)
        for net, value in grown_value.items():
            if net.startswith("1'b") or net not in grown.driver or net in opened:
                continue
            by_value[value].append(net)
        new_by_value = defaultdict(list)
        for net, value in new_value.items():
            if not net.startswith("1'b") and net in new.driver:
                new_by_value[value].append(net)

        def cone(root):
            cells, reused, seen, stack = {}, {}, set(), [root]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                value = new_value[net]
                if value in by_value or value in (0, mask):
                    reused[net] = value
                    continue
                name, pin = new.driver[net]
                if name == "port" or new.is_sequential(name):
                    fail(f"{net} has a new value but is driven by {name}")
                cells[name] = new.instances[name]
                for input_pin, input_net in new.instances[name].pins.items():
                    if library.direction(new.instances[name].cell, input_pin) == "input":
                        stack.append(input_net)
            return cells, reused

        # An input of a routed register takes its new value ahead of the
        # buffers in front of it, which keeps their hold repair.
        def attach_point(name, pin):
            while name in routed.instances:
                net = routed.instances[name].pins[pin]
                source = routed.driver.get(net)
                if source is None or source[0] == "port":
                    break
                driver = routed.instances[source[0]]
                if not library.is_buffer(driver.cell) or len(routed.loads[net]) != 1:
                    break
                name, pin = source[0], "A"
            return name, pin

        choices = []
        for name, pin in changed:
            if name == "port":
                fail(f"output port {pin} changed; the edit covers cells only")
            root = new.instances[name].pins[pin]
            cells, reused = cone(root)
            best = {"end": (name, pin), "kind": "cone", "root": root, "cells": cells, "reused": reused,
                    "cost": len(cells)}
            at_name, at_pin = attach_point(name, pin)
            old_net = grown.instances[at_name].pins[at_pin]
            if old_net not in opened:
                old = grown_value[old_net]
                wanted = new_value[root]
                for kind, (inverted, gates_used) in JOINS.items():
                    found = []
                    for value, nets in by_value.items():
                        effective = (~value & mask) if inverted else value
                        if fits(kind, old, wanted, effective, mask):
                            found.append((0, min(nets), {}, {min(nets): value}, "layout"))
                    if not found:
                        for value, nets in new_by_value.items():
                            effective = (~value & mask) if inverted else value
                            if fits(kind, old, wanted, effective, mask):
                                x_cells, x_reused = cone(min(nets))
                                found.append((len(x_cells), min(nets), x_cells, x_reused, "synthesis"))
                    if found:
                        cost, net, x_cells, x_reused, source = min(found, key=lambda item: (item[0], item[1]))
                        if len(gates_used) + cost < best["cost"]:
                            best = {"end": (name, pin), "kind": kind, "root": net, "source": source,
                                    "cells": x_cells, "reused": x_reused, "cost": len(gates_used) + cost,
                                    "old_net": old_net}
            best["attach"] = (at_name, at_pin, old_net)
            choices.append(best)
        self.choices = choices

        # ------------------------------------------------------------
        # Cells of the patch, in spare kinds
        # ------------------------------------------------------------
        # Each cell is a dict of its spare kind and its pins' nets. Nets of
        # the synthesis are named "s:NET", routed nets "r:NET", values
        # found by simulation "v:NET" and new nets of the edit "n:NAME".
        cells = {}
        reused_values = {}
        for choice in choices:
            for name, instance in choice["cells"].items():
                cells[name] = {"kind": self.spare_kind(instance.cell), "from": name,
                               "pins": {pin: f"s:{net}" for pin, net in instance.pins.items()}}
            reused_values.update(choice["reused"])

        ends = []
        for index, choice in enumerate(choices):
            name, pin = choice["end"]
            at_name, at_pin, old_net = choice["attach"]
            if choice["kind"] == "cone" or choice.get("source") == "synthesis":
                target = f"s:{choice['root']}"
            else:
                target = f"r:{choice['root']}"
            if choice["kind"] != "cone":
                inverted, gates_used = JOINS[choice["kind"]]
                local = {"old": f"r:{old_net}", "x": target}
                for step, (kind, pins) in enumerate(gates_used):
                    label = f"{choice['kind']}_{index}_{step}"
                    for role in pins.values():
                        if role not in local:
                            local[role] = f"n:{label}"
                    cells[label] = {"kind": kind, "from": f"{choice['kind']} join of {name}/{pin}",
                                    "pins": {p: local[role] for p, role in pins.items()}}
                target = local["out"]
            ends.append({"end": f"{name}/{pin}", "inst": at_name, "pin": at_pin, "old_net": old_net,
                         "net": target, "patch": choice["kind"], "cells": choice["cost"]})
        for flop in flops:
            cells[flop] = {"kind": self.spare_kind(new.instances[flop].cell), "from": flop,
                           "pins": {pin: f"s:{net}" for pin, net in new.instances[flop].pins.items()}}
        for gate in gates:
            if not self.gate_plan[gate]["shared"]:
                cells[gate] = {"kind": "ICGx1", "from": gate,
                               "pins": {pin: f"s:{net}" for pin, net in new.instances[gate].pins.items()}}
        self.cells = cells
        self.ends = ends
        self.reused_values = reused_values
        self.by_value = by_value
        self.grown_value = grown_value
        self.flops = flops
        self.gates = gates
        self.new_value = new_value
        self.mask = mask

    def prefix_spare(self):
        return self.args.spare_prefix + "_"

    # ----------------------------------------------------------------
    # Spares for the cells, clocks and chains
    # ----------------------------------------------------------------
    def place(self, chains):
        new, routed, cells = self.new, self.routed, self.cells

        # Where each net of the patch is met: routed cells and new cells,
        # and apart from them the pins of wide nets, which count only where
        # nothing else is left.
        def points(name):
            found = []
            wide = []
            for pin, net in cells[name]["pins"].items():
                others = [other for other, cell in cells.items() if other != name and net in cell["pins"].values()]
                found.extend((self.assigned[other].x, self.assigned[other].y) for other in others
                             if other in self.assigned)
                if net.startswith("r:"):
                    pins = self.pin_points(routed, net[2:])
                    (found if len(pins) <= LOCAL_PINS else wide).extend(pins)
                elif net.startswith("s:") and net[2:] in self.reused_values:
                    candidates = self.by_value.get(self.reused_values[net[2:]], [])
                    if len(candidates) == 1:
                        pins = self.pin_points(routed, candidates[0])
                        (found if len(pins) <= LOCAL_PINS else wide).extend(pins)
                    elif candidates:
                        wide.extend(self.pin_points(routed, min(candidates)))
            for end in self.ends:
                if end["net"] in cells[name]["pins"].values() and end["inst"] in self.places:
                    found.append(self.places[end["inst"]])
            return found, wide

        self.assigned = {}
        waiting = sorted(cells)
        while waiting:
            ready = []
            for name in waiting:
                if name in self.gates and any(flop not in self.assigned for flop in self.flops
                                              if cells[flop]["pins"].get("CLK") in cells[name]["pins"].values()):
                    continue
                found, _ = points(name)
                if found:
                    ready.append((-len(found), name, found))
            if not ready:
                ready = [(0, name, points(name)[1]) for name in waiting if points(name)[1]
                         and (name not in self.gates or all(flop in self.assigned for flop in self.flops))]
            if not ready:
                # Nothing placed meets the rest, so they go beside the
                # cells of the patch placed so far, the inputs it changes or
                # else the middle of the cells.
                anchor = [(spare.x, spare.y) for spare in self.assigned.values()] \
                    or [self.places[end["inst"]] for end in self.ends if end["inst"] in self.places]
                if not anchor:
                    count = len(self.places)
                    anchor = [(sum(x for x, _ in self.places.values()) // count,
                               sum(y for _, y in self.places.values()) // count)]
                ready = [(0, name, anchor) for name in waiting if name not in self.gates
                         or all(flop in self.assigned for flop in self.flops)]
            _, name, found = min(ready)
            x = sum(point[0] for point in found) // len(found)
            y = sum(point[1] for point in found) // len(found)
            spare = self.nearest_spare(cells[name]["kind"], x, y)
            self.assigned[name] = spare
            cells[name]["target"] = (x, y)
            waiting.remove(name)

        # Clock of each new register and gate
        clock_value = {}
        for gate in self.gates:
            clock_value[gate] = self.new_value[new.instances[gate].pins["CLK"]]
        self.clocks = {}
        self.links = []
        for flop in self.flops:
            clock_net = new.instances[flop].pins["CLK"]
            source = new.driver.get(clock_net)
            gate = source[0] if source and source[0] in self.gate_plan else None
            spare = self.assigned[flop]
            if source and source[0] in routed.instances and routed.instances[source[0]].cell.startswith("ICG"):
                enable = routed.instances[source[0]].pins.get("ENA")
                shared = [name for name, instance in routed.instances.items()
                          if instance.cell.startswith("ICG") and instance.pins.get("ENA") == enable
                          and instance.pins.get("GCLK")]
                chosen = min(shared, key=lambda name: self.distance(spare, self.places.get(name, (0, 0))))
                net = routed.instances[chosen].pins["GCLK"]
                self.clocks[flop] = {"case": "existing gate", "gate": chosen, "net": f"r:{net}"}
                link_net = net
            elif gate is not None and self.gate_plan[gate]["shared"]:
                shared = self.gate_plan[gate]["shared"]
                chosen = min(shared, key=lambda name: self.distance(spare, self.places.get(name, (0, 0))))
                net = routed.instances[chosen].pins["GCLK"]
                self.clocks[flop] = {"case": "shared gate", "gate": chosen, "net": f"r:{net}"}
                link_net = net
            elif gate is not None:
                gate_spare = self.assigned[gate]
                leaf = self.leaf_net(clock_value[gate], gate_spare)
                self.clocks[flop] = {"case": "spare gate", "gate": gate_spare.name, "leaf": leaf,
                                     "net": f"s:{clock_net}"}
                self.clocks[gate] = {"leaf": leaf}
                link_net = leaf
            else:
                leaf = self.leaf_net(self.new_value[clock_net], spare)
                self.clocks[flop] = {"case": "leaf", "net": f"r:{leaf}", "leaf": leaf}
                link_net = leaf
            self.links.append(self.link(flop, link_net, chains))

    def distance(self, spare, point):
        return abs(spare.x - point[0]) + abs(spare.y - point[1])

    def leaf_net(self, value, spare):
        """The routed net of the clock's value that clocks registers nearest the spare."""
        routed = self.routed
        best = None
        for net in self.by_value.get(value, []):
            registers = [name for name, pin in routed.loads.get(net, [])
                         if pin == "CLK" and name != "port" and routed.is_sequential(name)
                         and not routed.instances[name].cell.startswith("ICG")
                         and not name.startswith(self.prefix_spare())]
            if not registers or len(routed.loads[net]) >= self.args.max_fanout:
                continue
            distance = min(self.distance(spare, self.places[name]) for name in registers if name in self.places)
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            fail("no leaf clock net of the new register's domain")
        return best[1]

    def link(self, flop, clock_net, chains):
        """Links a new flop into a chain after the nearest flop on its clock net."""
        routed = self.routed
        report, lines, order = chains
        spare = self.assigned[flop]
        best = None
        for index, (_, names) in enumerate(order):
            for position, name in enumerate(names[:-1]):
                after = names[position + 1]
                if name == "LOCKUP" or after == "LOCKUP" or name not in routed.instances:
                    continue
                if routed.instances[name].pins.get("CLK") != clock_net:
                    continue
                distance = self.distance(spare, self.places[name])
                if best is None or distance < best[0]:
                    best = (distance, index, name, after)
        if best is None:
            fail(f"no chain flop on {clock_net} to link {flop} after")
        _, index, before, after = best
        return {"flop": flop, "spare": spare.name, "chain": index, "after": before, "before": after,
                "in_net": routed.instances[after].pins["SI"], "enable_net": routed.instances[before].pins["SE"]}

    # ----------------------------------------------------------------
    # Edit
    # ----------------------------------------------------------------
    def edit(self):
        routed, cells = self.routed, self.cells
        spare_of = {name: spare.name for name, spare in self.assigned.items()}
        edit = {"connect": [], "disconnect": [], "nets": set(), "touched": set(), "lost": set()}

        added = defaultdict(int)

        def resolve(net, spare):
            """Routed net for a reference of the plan, seen from a spare."""
            kind, name = net[:2], net[2:]
            if kind == "r:":
                return name
            if kind == "n:":
                return f"{self.prefix}_net_{name}"
            if name in self.reused_values:
                value = self.reused_values[name]
                if value == 0:
                    return spare.ties["low"]
                if value == self.mask:
                    return spare.ties["high"]
                # A net at the fanout limit takes no further load.
                candidates = [candidate for candidate in self.by_value[value]
                              if len(routed.loads.get(candidate, [])) + added[candidate] < self.args.max_fanout]
                if not candidates:
                    fail(f"every routed net of the value of {name} is at the fanout limit")
                chosen = min(candidates, key=lambda candidate: (self.net_reach(candidate, spare), candidate))
                added[chosen] += 1
                return chosen
            return self.net_name(name)

        for name, cell in sorted(cells.items()):
            spare = self.assigned[name]
            instance = routed.instances[spare.name]
            pins = dict(cell["pins"])
            if name in self.flops:
                clock = self.clocks[name]
                pins["CLK"] = clock["net"] if clock["net"].startswith(("s:", "r:")) else f"r:{clock['net']}"
                link = next(item for item in self.links if item["flop"] == name)
                pins["SI"] = f"r:{link['in_net']}"
                pins["SE"] = f"r:{link['enable_net']}"
            if name in self.gates:
                pins["CLK"] = f"r:{self.clocks[name]['leaf']}"
            cell["nets"] = {}
            for pin in sorted(set(pins) | set(instance.pins)):
                direction = self.library.direction(instance.cell, pin)
                if pin not in pins:
                    fail(f"{spare.name}/{pin} gets no net from {name}")
                net = resolve(pins[pin], spare)
                cell["nets"][pin] = net
                if direction == "output":
                    edit["nets"].add(net)
                    edit["connect"].append({"inst": spare.name, "pin": pin, "net": net})
                    edit["touched"].add(net)
                    continue
                if instance.pins.get(pin) == net:
                    continue
                if pin in instance.pins:
                    edit["disconnect"].append({"inst": spare.name, "pin": pin})
                    edit["touched"].add(instance.pins[pin])
                    edit["lost"].add(instance.pins[pin])
                edit["connect"].append({"inst": spare.name, "pin": pin, "net": net})
                edit["touched"].add(net)

        for end in self.ends:
            spare = None
            if end["inst"] in self.assigned:
                spare = self.assigned[end["inst"]]
            target = end["net"]
            if target.startswith("s:") and target[2:] in self.reused_values:
                reference = spare or self.nearest_point(end["inst"])
                target = resolve(target, reference)
            elif target.startswith(("s:", "n:", "r:")):
                target = resolve(target, spare or self.nearest_point(end["inst"]))
            end["net"] = target
            if end["inst"] in self.assigned:
                continue
            edit["disconnect"].append({"inst": end["inst"], "pin": end["pin"]})
            edit["connect"].append({"inst": end["inst"], "pin": end["pin"], "net": target})
            edit["touched"].update({end["old_net"], target})
            edit["lost"].add(end["old_net"])

        for link in self.links:
            qn = self.cells[link["flop"]]["nets"]["QN"]
            edit["disconnect"].append({"inst": link["before"], "pin": "SI"})
            edit["connect"].append({"inst": link["before"], "pin": "SI", "net": qn})
            edit["touched"].update({link["in_net"], qn})
            edit["lost"].add(link["in_net"])

        # A spare's input that now takes a net of the plan is already
        # connected there, except where the plan names the spare itself.
        nets = sorted(edit["nets"])
        for net in nets:
            if net in routed.driver or net in routed.loads:
                fail(f"new net {net} exists in the layout")
        edit["nets"] = nets
        edit["rerouted"] = sorted(edit.pop("touched"))
        # A net that only gains pins keeps its wires and gets a branch; one
        # that loses a pin is routed again whole, so no stub stays on it.
        edit["cut"] = sorted(edit.pop("lost"))
        edit["grown"] = sorted(set(edit["rerouted"]) - set(edit["cut"]) - set(nets))
        self.edit_lists = edit
        self.spare_of = spare_of
        return edit

    def net_reach(self, net, spare):
        pins = self.pin_points(self.routed, net)
        if not pins:
            return 1 << 40
        return min(self.distance(spare, point) for point in pins)

    def nearest_point(self, name):
        """A stand-in spare at a routed cell, for picking nets near it."""
        point = self.places.get(name, (0, 0))
        return Spare(name, "", "", point, {"high": "", "low": ""})


def verify(plan, patterns):
    """Apply the edit to a copy of the routed netlist and compare every
    register, macro and port input with the patched synthesis."""
    routed, new = plan.routed, plan.new
    edited = copy_netlist(routed, "after the edit")
    for item in plan.edit_lists["disconnect"]:
        del edited.instances[item["inst"]].pins[item["pin"]]
    for item in plan.edit_lists["connect"]:
        edited.instances[item["inst"]].pins[item["pin"]] = item["net"]
    # New registers go by their names in the synthesis.
    for name in plan.flops + plan.gates:
        if name in plan.assigned:
            instance = edited.instances.pop(plan.assigned[name].name)
            instance.name = name
            edited.instances[name] = instance
    edited.connect()
    edited_value = simulate(edited, patterns)
    new_value = simulate(new, patterns)
    edited_ends = endpoints(edited, edited_value)
    shared = {gate for gate, item in plan.gate_plan.items() if item["shared"]}
    wrong = sorted(end for end, value in endpoints(new, new_value).items()
                   if end[0] not in shared and edited_ends.get(end) != value
                   and not (end[0] == "port" and any(fnmatch.fnmatchcase(end[1], p) for p in plan.args.inserted)))
    undriven = sorted(net for net, loads in edited.loads.items()
                      if loads and net not in edited.driver and not net.startswith("1'b"))
    return wrong, undriven


def tcl_text(plan):
    edit = plan.edit_lists
    lines = ["# Generated by eco/eco_metal.py from the patched synthesis and the routed netlist", ""]

    def word(text):
        return "{" + text + "}"

    lines.append("set metal_spares {")
    for name, spare in sorted(plan.assigned.items(), key=lambda item: item[1].name):
        lines.append(f"  {word(spare.name)}")
    lines.append("}")
    for key in ("nets", "rerouted", "cut"):
        lines.append(f"set metal_{key} {{")
        lines.extend(f"  {word(net)}" for net in edit[key])
        lines.append("}")
    lines.append("set metal_disconnect {")
    lines.extend(f"  {{{word(item['inst'])} {item['pin']}}}" for item in edit["disconnect"])
    lines.append("}")
    lines.append("set metal_connect {")
    lines.extend(f"  {{{word(item['inst'])} {item['pin']} {word(item['net'])}}}" for item in edit["connect"])
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Metal-only edit of a routed layout from a patched synthesis")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL in the spare kinds")
    parser.add_argument("--routed", required=True, help="netlist of the frozen routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--spares", required=True, help="spares.json of the routed database")
    parser.add_argument("--chains", required=True, help="scan_order.json of the routed database")
    parser.add_argument("--chains-out", required=True, help="chain files of the edited layout")
    parser.add_argument("--liberty", action="append", required=True, help="file listing Liberty views")
    parser.add_argument("--cells", required=True, help="cell list with each cell's kind")
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--check-patterns", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted", action="append", default=[])
    parser.add_argument("--max-fanout", type=int, default=24, help="fanout limit of the constraints")
    parser.add_argument("--prefix", default="eco_metal")
    parser.add_argument("--spare-prefix", default="spare")
    parser.add_argument("--flavour", default="_ASAP7_75t_L")
    parser.add_argument("--flop-kind", action="append", default=["DFFHQNx1:SDFHx1"],
                        help="spare kind of a synthesized flop, as FLOP:SPARE")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library()
    library.read_kinds(args.cells)
    for listing in args.liberty:
        with open(listing) as handle:
            for path in handle.read().split():
                library.read_liberty(path)

    new = Netlist(args.patched, library)
    routed = Netlist(args.routed, library)
    places, _ = read_placement(args.def_file)
    spares = read_spares(args.spares, routed, places, args.spare_prefix)
    chains = read_chains(args.chains)

    plan = Plan(new, routed, places, spares, args)
    plan.run(BusPatterns(args.patterns, args.seed))
    plan.place(chains)
    plan.edit()
    wrong, undriven = verify(plan, BusPatterns(args.check_patterns, args.seed + 1))

    os.makedirs(os.path.dirname(os.path.abspath(args.chains_out)), exist_ok=True)
    write_chains(args.chains_out, *chains, [(link["chain"], link["after"], link["spare"]) for link in plan.links])
    with open(args.tcl, "w") as handle:
        handle.write(tcl_text(plan))
    report = {
        "patterns": args.patterns,
        "changed_inputs": [f"{name}/{pin}" for name, pin in plan.changed],
        "attach": plan.ends,
        "spares": [{"spare": spare.name, "kind": spare.kind, "cell": name, "from": plan.cells[name]["from"],
                    "target_um": [round(value / 1000.0, 3) for value in plan.cells[name]["target"]],
                    "distance_um": round(plan.distance(spare, plan.cells[name]["target"]) / 1000.0, 3),
                    "nets": plan.cells[name]["nets"]}
                   for name, spare in sorted(plan.assigned.items(), key=lambda item: item[1].name)],
        "clocks": plan.clocks,
        "links": plan.links,
        "cells_used": len(plan.assigned),
        "nets_created": len(plan.edit_lists["nets"]),
        "nets_rerouted": len(plan.edit_lists["rerouted"]),
        "rerouted": plan.edit_lists["rerouted"],
        "grown": plan.edit_lists["grown"],
        "cut": plan.edit_lists["cut"],
        "check": {"seed": args.seed + 1, "patterns": args.check_patterns, "inputs_differing": len(wrong),
                  "undriven_nets": len(undriven)},
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=2)
        handle.write("\n")

    if wrong or undriven:
        print(f"eco_metal: the edited netlist differs from the patched synthesis at {len(wrong)} inputs "
              f"{wrong[:5]}, and leaves {len(undriven)} nets undriven {undriven[:5]}")
        return 1
    print(f"eco: {len(plan.changed)} changed inputs, {len(plan.assigned)} spares used, "
          f"{len(plan.edit_lists['rerouted'])} nets rerouted")
    for name, pin in plan.changed:
        print(f"eco: changed {name}/{pin}")
    for name, spare in sorted(plan.assigned.items(), key=lambda item: item[1].name):
        print(f"eco: {spare.name:<28} for {plan.cells[name]['from']}, "
              f"{plan.distance(spare, plan.cells[name]['target']) / 1000.0:.3f} um from its target")
    for link in plan.links:
        print(f"eco: {link['spare']} linked into chain {link['chain']} after {link['after']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
