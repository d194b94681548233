#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_netlist.py
# Changed cones between two syntheses, as a layout edit
# ----------------------------------------------------------------

import argparse
import fnmatch
import json
import random
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------
# Library
# ----------------------------------------------------------------


class Library:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.kinds = {}
        self.compiled = {}

    def read_liberty(self, path):
        cell = None
        group = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                text = line.split("//")[0]
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    self.directions.setdefault(cell, {})
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text)
                    if match and depth == cell_depth + 1:
                        group = match.group(2)
                    match = re.match(r"\s*direction\s*:\s*(\w+)", text)
                    if match and group is not None:
                        self.directions[cell].setdefault(group, match.group(1))
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', text)
                    if match and group is not None:
                        self.functions.setdefault(cell, {}).setdefault(group, match.group(1))
                depth += text.count("{") - text.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                    group = None
                elif cell is not None and depth <= cell_depth + 1:
                    group = None

    def read_kinds(self, path):
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            for line in handle:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                self.kinds[row["cell"]] = row["kind"]

    def direction(self, cell, pin):
        pins = self.directions.get(cell)
        if pins is None:
            raise SystemExit(f"eco_netlist: no Liberty view of {cell}")
        base = pin.split("[")[0]
        if base not in pins:
            raise SystemExit(f"eco_netlist: {cell} has no pin {pin}")
        return pins[base]

    def kind(self, cell):
        if cell not in self.kinds:
            raise SystemExit(f"eco_netlist: {cell} is not in the cell list")
        return self.kinds[cell]

    def function(self, cell, pin):
        """The output's Boolean function over words of simulation patterns."""
        key = (cell, pin)
        if key not in self.compiled:
            text = self.functions.get(cell, {}).get(pin)
            if text is None:
                raise SystemExit(f"eco_netlist: {cell}/{pin} has no function")
            code = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: f"values['{m.group(0)}']", text)
            if "!(" in code.replace(" ", ""):
                raise SystemExit(f"eco_netlist: {cell}/{pin}: negated group in '{text}'")
            code = re.sub(r"!\s*(values\['\w+'\])", r"(mask ^ \1)", code)
            code = code.replace("*", "&").replace("+", "|")
            code = re.sub(r"\b1\b", "mask", code)
            self.compiled[key] = eval(f"lambda values, mask: {code}")
        return self.compiled[key]

    def is_buffer(self, cell):
        return self.kind(cell) == "combinational" and re.match(r"(BUF|HB)", cell) is not None


# ----------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def database_name(name, escaped):
    """Name as the layout database stores it."""
    if escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.instances = {}
        self.alias = {}
        self.parse()
        self.connect()

    # Tokens with comments removed
    def tokens(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, symbol = match.groups()
            if escaped is not None:
                yield ("name", database_name(escaped, True))
            elif word is not None:
                yield ("name", word)
            elif constant is not None:
                yield ("constant", constant)
            elif number is not None:
                yield ("number", number)
            else:
                yield ("symbol", symbol)

    def parse(self):
        self.stream = list(self.tokens())
        self.position = 0
        self.expect("name", "module")
        self.top = self.take("name")
        self.skip_to(";")
        while True:
            kind, value = self.take_token()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                left = self.expression()
                self.expect("symbol", "=")
                right = self.expression()
                self.expect("symbol", ";")
                if len(left) != len(right):
                    raise SystemExit(f"eco_netlist: {self.path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif kind == "name":
                self.instance(value)
            else:
                raise SystemExit(f"eco_netlist: {self.path}: unexpected '{value}'")
        del self.stream

    def take_token(self):
        if self.position >= len(self.stream):
            raise SystemExit(f"eco_netlist: {self.path}: unexpected end of file")
        token = self.stream[self.position]
        self.position += 1
        return token

    def take(self, kind):
        token_kind, value = self.take_token()
        if token_kind != kind:
            raise SystemExit(f"eco_netlist: {self.path}: expected {kind}, found '{value}'")
        return value

    def expect(self, kind, value):
        token = self.take_token()
        if token != (kind, value):
            raise SystemExit(f"eco_netlist: {self.path}: expected '{value}', found '{token[1]}'")

    def peek(self):
        return self.stream[self.position][1]

    def skip_to(self, symbol):
        while self.take_token()[1] != symbol:
            pass

    def declaration(self, direction):
        bits = None
        if self.peek() == "[":
            self.take_token()
            msb = int(self.take("number"))
            self.expect("symbol", ":")
            lsb = int(self.take("number"))
            self.expect("symbol", "]")
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
        while True:
            name = self.take("name")
            if bits is not None:
                self.buses[name] = bits
            names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            if direction == "input":
                self.inputs.extend(names)
            elif direction == "output":
                self.outputs.extend(names)
            elif direction == "inout":
                raise SystemExit(f"eco_netlist: {self.path}: inout port {name}")
            if self.take_token()[1] == ";":
                break

    # A connection as a list of nets, most significant first
    def expression(self):
        kind, value = self.take_token()
        if value == "{":
            nets = []
            while True:
                nets.extend(self.expression())
                if self.take_token()[1] == "}":
                    return nets
        if kind == "constant":
            width, rest = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[rest[0].lower()]
            number = int(rest[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if kind != "name":
            raise SystemExit(f"eco_netlist: {self.path}: bad connection '{value}'")
        if self.peek() == "[":
            self.take_token()
            bit = self.take("number")
            self.expect("symbol", "]")
            return [f"{value}[{bit}]"]
        if value in self.buses:
            return [f"{value}[{bit}]" for bit in self.buses[value]]
        return [value]

    def instance(self, cell):
        name = self.take("name")
        instance = Instance(name, cell)
        self.expect("symbol", "(")
        if self.peek() != ")":
            while True:
                self.expect("symbol", ".")
                pin = self.take("name")
                self.expect("symbol", "(")
                nets = [] if self.peek() == ")" else self.expression()
                self.expect("symbol", ")")
                if len(nets) == 1:
                    instance.pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        instance.pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                if self.take_token()[1] == ")":
                    break
        else:
            self.take_token()
        self.expect("symbol", ";")
        if name in self.instances:
            raise SystemExit(f"eco_netlist: {self.path}: instance {name} twice")
        self.instances[name] = instance

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    # Drivers and loads of every net
    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for port in self.outputs:
            self.loads[self.resolve(port)].append(("port", port))
        for instance in self.instances.values():
            if self.library.kind(instance.cell) == "physical":
                continue
            for pin, net in list(instance.pins.items()):
                net = self.resolve(net)
                instance.pins[pin] = net
                direction = self.library.direction(instance.cell, pin)
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_netlist: {self.path}: net {net} has several drivers")
                    self.driver[net] = (instance.name, pin)
                elif direction == "input":
                    self.loads[net].append((instance.name, pin))
                else:
                    raise SystemExit(f"eco_netlist: {self.path}: {instance.cell}/{pin} is {direction}")

    def is_sequential(self, name):
        return self.library.kind(self.instances[name].cell) in ("sequential", "macro")


# ----------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------


class Patterns:
    """Random words at registers, macros and ports, shared by every netlist."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.words = {}

    def leaf(self, key):
        if key not in self.words:
            self.words[key] = random.Random(f"{self.seed}:{key}").getrandbits(self.width)
        return self.words[key]


def simulate(netlist, patterns):
    """Value of every net over the patterns, from the leaves forward."""
    value = {}
    mask = patterns.mask
    for net in list(netlist.driver) + list(netlist.loads):
        if net in value:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            if current.startswith("1'b"):
                value[current] = mask if current[3] == "1" else 0
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                value[current] = 0
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                value[current] = patterns.leaf(("port", pin))
                stack.pop()
                continue
            instance = netlist.instances[name]
            # A clock gate passes the clock where its enable or test
            # enable is high, so that the tree's copies of one gate and a
            # new gate on the same enable read alike.
            if instance.cell.startswith("ICG"):
                pending = [n for n in (instance.pins.get(p) for p in ("CLK", "ENA", "SE"))
                           if n is not None and n not in value]
                if pending:
                    stack.extend(pending)
                    continue
                level = {p: value[instance.pins[p]] if p in instance.pins else 0 for p in ("CLK", "ENA", "SE")}
                value[current] = level["CLK"] & (level["ENA"] | level["SE"]) & mask
                stack.pop()
                continue
            if netlist.is_sequential(name):
                value[current] = patterns.leaf((name, pin))
                stack.pop()
                continue
            if re.match(r"TIEHI", instance.cell):
                value[current] = mask
                stack.pop()
                continue
            if re.match(r"TIELO", instance.cell):
                value[current] = 0
                stack.pop()
                continue
            inputs = {p: n for p, n in instance.pins.items()
                      if netlist.library.direction(instance.cell, p) == "input"}
            pending = [n for n in inputs.values() if n not in value]
            if pending:
                if len(stack) > 4 * len(netlist.instances):
                    raise SystemExit(f"eco_netlist: {netlist.path}: combinational loop near {current}")
                stack.extend(pending)
                continue
            function = netlist.library.function(instance.cell, pin)
            value[current] = function({p: value[n] for p, n in inputs.items()}, mask) & mask
            stack.pop()
    return value


def endpoints(netlist, value):
    """Value at every register, macro and clock-gate input and output port."""
    result = {}
    for net, loads in netlist.loads.items():
        for name, pin in loads:
            if name == "port" or netlist.is_sequential(name):
                result[(name, pin)] = value.get(net, 0)
    return result


# ----------------------------------------------------------------
# Layout database
# ----------------------------------------------------------------


def read_placement(path):
    """Cell origins and the database unit of a DEF file."""
    places = {}
    units = None
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1)] = (int(match.group(4)), int(match.group(5)))
    if units is None or not places:
        raise SystemExit(f"eco_netlist: {path} has no units or no placed components")
    return places, units


# ----------------------------------------------------------------
# Edit
# ----------------------------------------------------------------


def pick_net(nets, routed):
    """The net to take a value from: a cell's own output ahead of a buffer's,
    a port buffer's output ahead of the port, then the lightest."""
    def rank(net):
        source = routed.driver.get(net, ("port", net))
        from_port = source[0] == "port"
        buffered = not from_port and routed.library.is_buffer(routed.instances[source[0]].cell)
        return (from_port, buffered, len(routed.loads.get(net, [])), net)
    return min(nets, key=rank)


def plan_edit(new, routed, places, patterns, inserted):
    routed_value = simulate(routed, patterns)
    new_value = simulate(new, patterns)
    routed_ends = endpoints(routed, routed_value)
    new_ends = endpoints(new, new_value)

    missing = sorted(end for end in new_ends if end not in routed_ends)
    if missing:
        raise SystemExit(f"eco_netlist: inputs of the patched synthesis missing in the layout: {missing[:5]}")
    changed = sorted(end for end in new_ends if new_ends[end] != routed_ends[end]
                     and not (end[0] == "port" and any(fnmatch.fnmatchcase(end[1], p) for p in inserted)))

    # Routed nets by value, for a cone to stop at
    by_value = defaultdict(list)
    for net, value in routed_value.items():
        if net.startswith("1'b") or net not in routed.driver:
            continue
        by_value[value].append(net)

    # Cells of a new cone, copied until a value is met that the layout has
    def cone(root):
        cells = {}
        reused = {}
        seen = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = new_value[net]
            if value in by_value:
                reused[net] = pick_net(by_value[value], routed)
                continue
            name, pin = new.driver[net]
            if name == "port" or new.is_sequential(name):
                raise SystemExit(f"eco_netlist: {net} has a new value but is driven by {name}")
            cells[name] = new.instances[name]
            for input_pin, input_net in new.instances[name].pins.items():
                if new.library.direction(new.instances[name].cell, input_pin) == "input":
                    stack.append(input_net)
        return cells, reused

    # A changed input takes its new value ahead of the buffers that the
    # layout put in front of it, which keeps their hold repair.
    def attach_point(name, pin):
        while True:
            net = routed.instances[name].pins[pin]
            source = routed.driver.get(net)
            if source is None or source[0] == "port":
                return name, pin
            driver = routed.instances[source[0]]
            if not routed.library.is_buffer(driver.cell) or len(routed.loads[net]) != 1:
                return name, pin
            name, pin = source[0], "A"

    # Each changed input gets either the whole new cone or one gate that
    # joins its present value with a net x, whichever needs fewer cells.
    mask = patterns.mask
    gate_cells = {"or": "OR2x2_ASAP7_75t_R", "and": "AND2x2_ASAP7_75t_R", "xor": "XOR2xp5_ASAP7_75t_R"}
    new_by_value = defaultdict(list)
    for net, value in new_value.items():
        if not net.startswith("1'b") and net in new.driver:
            new_by_value[value].append(net)

    def fits(kind, old, wanted, value):
        if kind == "or":
            return (wanted & ~old & ~value) & mask == 0 and (value & ~wanted) & mask == 0
        if kind == "and":
            return (wanted & ~value) & mask == 0 and (value & old & ~wanted) & mask == 0
        return value == old ^ wanted

    choices = []
    for name, pin in changed:
        if name == "port":
            raise SystemExit(f"eco_netlist: output port {pin} changed; the edit covers cells only")
        root = new.instances[name].pins[pin]
        cells, reused = cone(root)
        best = {"end": (name, pin), "kind": "cone", "root": root, "cells": cells, "reused": reused,
                "cost": len(cells)}
        at_name, at_pin = attach_point(name, pin)
        old_net = routed.instances[at_name].pins[at_pin]
        old = routed_value[old_net]
        wanted = new_value[root]
        for kind in ("or", "and", "xor"):
            if kind == "or" and old & ~wanted & mask:
                continue
            if kind == "and" and wanted & ~old & mask:
                continue
            found = [(0, ("layout", pick_net(nets, routed)), {}, {})
                     for value, nets in by_value.items() if fits(kind, old, wanted, value)]
            if not found:
                for value, nets in new_by_value.items():
                    if fits(kind, old, wanted, value):
                        net = min(nets)
                        x_cells, x_reused = cone(net)
                        found.append((len(x_cells), ("synthesis", net), x_cells, x_reused))
            if found:
                cost, net, x_cells, x_reused = min(found, key=lambda item: (item[0], item[1]))
                if 1 + cost < best["cost"]:
                    best = {"end": (name, pin), "kind": kind, "root": net, "cells": x_cells,
                            "reused": x_reused, "cost": 1 + cost, "old_net": old_net}
        best["attach"] = (at_name, at_pin, old_net)
        choices.append(best)

    new_cells = {}
    reused = {}
    for choice in choices:
        new_cells.update(choice["cells"])
        reused.update(choice["reused"])
    new_cells = [new_cells[name] for name in sorted(new_cells)]

    prefix = "eco_1_1"

    def cell_name(name):
        return f"{prefix}_{name.strip('_')}"

    def net_name(net):
        if net in reused:
            return reused[net]
        return f"{prefix}_net_{net.strip('_')}"

    edit = {"cells": [], "connect": [], "disconnect": [], "nets": [], "remove": [], "destroy_nets": []}
    new_nets = set()
    for cell in new_cells:
        edit["cells"].append({"name": cell_name(cell.name), "master": cell.cell, "from": cell.name})
        for pin, net in sorted(cell.pins.items()):
            target = net_name(net)
            if target.startswith(prefix):
                new_nets.add(target)
            edit["connect"].append({"inst": cell_name(cell.name), "pin": pin, "net": target})

    attach = []
    for index, choice in enumerate(choices):
        name, pin = choice["end"]
        at_name, at_pin, old_net = choice["attach"]
        if choice["kind"] == "cone":
            target = net_name(choice["root"])
        else:
            source, net = choice["root"]
            target = net if source == "layout" else net_name(net)
        if choice["kind"] != "cone":
            gate = f"{prefix}_{choice['kind']}_{index}"
            output = f"{prefix}_net_{choice['kind']}_{index}"
            edit["cells"].append({"name": gate, "master": gate_cells[choice["kind"]],
                                  "from": f"{choice['kind']} of the present value and {target}"})
            edit["connect"].append({"inst": gate, "pin": "A", "net": old_net})
            edit["connect"].append({"inst": gate, "pin": "B", "net": target})
            edit["connect"].append({"inst": gate, "pin": "Y", "net": output})
            new_nets.add(output)
            target = output
        attach.append({"end": f"{name}/{pin}", "inst": at_name, "pin": at_pin, "old_net": old_net,
                       "net": target, "patch": choice["kind"], "cells": choice["cost"]})
        edit["disconnect"].append({"inst": at_name, "pin": at_pin})
        edit["connect"].append({"inst": at_name, "pin": at_pin, "net": target})

    # Cells that no longer reach a register, macro or port
    loads = {net: list(items) for net, items in routed.loads.items()}
    for item in attach:
        loads[item["old_net"]].remove((item["inst"], item["pin"]))
    for item in edit["connect"]:
        if not item["net"].startswith(prefix):
            loads.setdefault(item["net"], []).append((item["inst"], item["pin"]))
    removed = set()
    queue = [item["old_net"] for item in attach]
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        source = routed.driver.get(net)
        if source is None or source[0] == "port" or source[0] in removed:
            continue
        instance = routed.instances[source[0]]
        if routed.is_sequential(source[0]):
            continue
        outputs = [n for p, n in instance.pins.items() if routed.library.direction(instance.cell, p) == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        removed.add(source[0])
        for p, n in instance.pins.items():
            if routed.library.direction(instance.cell, p) == "input":
                loads[n].remove((source[0], p))
                queue.append(n)
    edit["remove"] = sorted(removed)

    # Nets whose pins change, and nets that are left with no pin
    touched = set(new_nets)
    for item in attach:
        touched.add(item["old_net"])
    for item in edit["connect"]:
        touched.add(item["net"])
    for name in removed:
        touched.update(routed.instances[name].pins.values())
    empty = sorted(net for net in touched if not net.startswith(prefix)
                   and not loads.get(net) and routed.driver.get(net, ("",))[0] in removed)
    edit["destroy_nets"] = empty
    edit["nets"] = sorted(new_nets)
    rerouted = sorted(touched - set(empty))
    edit["rerouted"] = rerouted

    # Each new cell goes to the middle of the placed cells on its nets.
    members = defaultdict(list)
    for item in edit["connect"]:
        members[item["net"]].append(item["inst"])
    for net in list(members):
        if not net.startswith(prefix):
            members[net].extend(name for name, _ in loads.get(net, []))
            source = routed.driver.get(net)
            if source and source[0] != "port":
                members[net].append(source[0])
    # A cell that meets only other new cells follows them.
    where = dict(places)
    waiting = list(edit["cells"])
    while waiting:
        still = []
        for cell in waiting:
            points = [where[other] for item in edit["connect"] if item["inst"] == cell["name"]
                      for other in members[item["net"]] if other in where and other != cell["name"]]
            if not points:
                still.append(cell)
                continue
            cell["x"] = sum(point[0] for point in points) // len(points)
            cell["y"] = sum(point[1] for point in points) // len(points)
            where[cell["name"]] = (cell["x"], cell["y"])
        if len(still) == len(waiting):
            raise SystemExit(f"eco_netlist: {still[0]['name']} connects to no placed cell")
        waiting = still

    report = {
        "patterns": patterns.width,
        "changed_inputs": [f"{name}/{pin}" for name, pin in changed],
        "attach": attach,
        "cells_added": len(edit["cells"]),
        "cells_removed": len(edit["remove"]),
        "nets_created": len(edit["nets"]),
        "nets_destroyed": len(edit["destroy_nets"]),
        "nets_rerouted": len(rerouted),
        "rerouted": rerouted,
        "reused_nets": dict(sorted(reused.items())),
        "new_cells": [{"name": c["name"], "master": c["master"], "synthesis": c["from"]} for c in edit["cells"]],
        "removed_cells": [{"name": n, "master": routed.instances[n].cell} for n in edit["remove"]],
    }
    return edit, report


def verify_edit(routed, new, edit, patterns, inserted):
    """Apply the edit to a copy of the routed netlist and compare every
    register, macro and port input with the patched synthesis, on patterns
    that the edit was not chosen on."""
    edited = object.__new__(Netlist)
    for field in ("path", "library", "inputs", "outputs", "buses", "alias", "top"):
        setattr(edited, field, getattr(routed, field))
    edited.path = f"{routed.path} after the edit"
    removed = set(edit["remove"])
    edited.instances = {}
    for name, instance in routed.instances.items():
        if name not in removed:
            copy = Instance(name, instance.cell)
            copy.pins = dict(instance.pins)
            edited.instances[name] = copy
    for cell in edit["cells"]:
        edited.instances[cell["name"]] = Instance(cell["name"], cell["master"])
    for item in edit["disconnect"]:
        del edited.instances[item["inst"]].pins[item["pin"]]
    for item in edit["connect"]:
        edited.instances[item["inst"]].pins[item["pin"]] = item["net"]
    edited.connect()

    edited_value = simulate(edited, patterns)
    new_value = simulate(new, patterns)
    edited_ends = endpoints(edited, edited_value)
    wrong = sorted(end for end, value in endpoints(new, new_value).items()
                   if edited_ends.get(end) != value
                   and not (end[0] == "port" and any(fnmatch.fnmatchcase(end[1], p) for p in inserted)))
    undriven = sorted(net for net, loads in edited.loads.items()
                      if loads and net not in edited.driver and not net.startswith("1'b"))
    return wrong, undriven


def tcl_text(edit):
    lines = ["# Generated by eco/eco_netlist.py from the patched synthesis and the routed netlist", ""]

    def word(text):
        return "{" + text + "}"

    lines.append("set eco_cells {")
    for cell in edit["cells"]:
        lines.append(f"  {{{word(cell['name'])} {cell['master']} {cell['x']} {cell['y']}}}")
    lines.append("}")
    lines.append("set eco_nets {")
    lines.extend(f"  {word(net)}" for net in edit["nets"])
    lines.append("}")
    lines.append("set eco_disconnect {")
    lines.extend(f"  {{{word(item['inst'])} {item['pin']}}}" for item in edit["disconnect"])
    lines.append("}")
    lines.append("set eco_connect {")
    lines.extend(f"  {{{word(item['inst'])} {item['pin']} {word(item['net'])}}}" for item in edit["connect"])
    lines.append("}")
    lines.append("set eco_remove {")
    lines.extend(f"  {word(name)}" for name in edit["remove"])
    lines.append("}")
    lines.append("set eco_destroy_nets {")
    lines.extend(f"  {word(net)}" for net in edit["destroy_nets"])
    lines.append("}")
    lines.append("set eco_rerouted {")
    lines.extend(f"  {word(net)}" for net in edit["rerouted"])
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Layout edit from the changed cones of two syntheses")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the frozen routed database")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns per net")
    parser.add_argument("--check-patterns", type=int, default=16384,
                        help="random patterns of the check of the edited netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that the layout rewired, such as scan outputs")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--liberty", action="append", required=True, help="file listing Liberty views")
    parser.add_argument("--cells", required=True, help="cell list with each cell's kind")
    parser.add_argument("--tcl", required=True, help="edit for the layout stage")
    parser.add_argument("--report", required=True, help="JSON report of the edit")
    args = parser.parse_args()

    library = Library()
    library.read_kinds(args.cells)
    for listing in args.liberty:
        with open(listing) as handle:
            for path in handle.read().split():
                library.read_liberty(path)
    for cell, kind in library.kinds.items():
        if kind == "macro" and cell not in library.directions:
            raise SystemExit(f"eco_netlist: macro {cell} has no Liberty view")

    new = Netlist(args.patched, library)
    routed = Netlist(args.routed, library)
    places, _ = read_placement(args.def_file)

    edit, report = plan_edit(new, routed, places, Patterns(args.patterns, args.seed), args.inserted)
    wrong, undriven = verify_edit(routed, new, edit, Patterns(args.check_patterns, args.seed + 1),
                                   args.inserted)
    report["check"] = {"seed": args.seed + 1, "patterns": args.check_patterns, "inputs_differing": len(wrong),
                       "undriven_nets": len(undriven)}
    with open(args.tcl, "w") as handle:
        handle.write(tcl_text(edit))
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=2)
        handle.write("\n")

    if wrong or undriven:
        print(f"eco_netlist: the edited netlist differs from the patched synthesis at {len(wrong)} inputs "
              f"{wrong[:5]}, and leaves {len(undriven)} nets undriven {undriven[:5]}")
        return 1
    print(f"eco: {len(report['changed_inputs'])} changed inputs, {report['cells_added']} cells added, "
          f"{report['cells_removed']} removed, {report['nets_rerouted']} nets rerouted")
    for name in report["changed_inputs"]:
        print(f"eco: changed {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
