#!/usr/bin/env python3
# ----------------------------------------------------------------
# netlist_view.py
# Routed netlist with clock gate copies joined for comparison
# ----------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\s+|/\*.*?\*/|//[^\n]*|.", re.S)
SIMPLE = re.compile(r"[A-Za-z_][\w$]*$")
COPY = re.compile(r"clone_\d+_(\w+)$")


def bare(token):
    return token[1:] if token.startswith("\\") else token


def written(name):
    return name if SIMPLE.match(name) else f"\\{name} "


class Netlist:
    def __init__(self, text, top):
        self.tokens = TOKEN.findall(text)
        if "".join(self.tokens) != text:
            raise ValueError("the text does not split into tokens")
        self.statements = self.split(top)
        self.instances = {}
        for statement in self.statements:
            instance = self.instance(statement)
            if instance:
                if instance["name"] in self.instances:
                    raise ValueError(f"two instances named {instance['name']}")
                self.instances[instance["name"]] = instance

    def split(self, top):
        words = [index for index, token in enumerate(self.tokens) if not token.isspace()
                 and not token.startswith(("//", "/*"))]
        start = next((position for position, index in enumerate(words[:-1])
                      if self.tokens[index] == "module" and bare(self.tokens[words[position + 1]]) == top), None)
        if start is None:
            raise ValueError(f"module {top} not found")
        statements = []
        current = []
        for index in words[start:]:
            current.append(index)
            if self.tokens[index] == ";":
                statements.append(current)
                current = []
            elif self.tokens[index] == "endmodule":
                return statements
        raise ValueError(f"module {top} has no endmodule")

    def instance(self, statement):
        words = [self.tokens[index] for index in statement]
        if len(words) < 4 or words[2] != "(" or words[0] in ("module", "input", "output", "inout", "wire", "assign"):
            return None
        pins = {}
        position = 3
        while words[position] == ".":
            pin = words[position + 1]
            close = position + 3
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(words[close], 0)
                close += 1
            pins[pin] = statement[position + 3:close - 1]
            position = close + (words[close] == ",")
        return {"cell": words[0], "name": bare(words[1]), "name_token": statement[1], "pins": pins,
                "statement": statement}

    def net(self, instance, pin):
        indexes = instance["pins"].get(pin, [])
        text = "".join(self.tokens[index] for index in indexes)
        return text + " " if text.startswith("\\") else text

    def drop(self, statement):
        for index in range(statement[0], statement[-1] + 1):
            self.tokens[index] = ""
        after = statement[-1] + 1
        if after < len(self.tokens) and self.tokens[after].isspace():
            self.tokens[after] = self.tokens[after].partition("\n")[2]

    def text(self):
        return "".join(self.tokens)


# The tree builder names a copy clone_N_ and the gate's name with dots and
# brackets turned into underscores. A copy goes, and what it drove moves to
# the output of its gate.
def join_copies(netlist, gate_pin):
    gates = {name: instance for name, instance in netlist.instances.items() if gate_pin in instance["pins"]}
    flat = {}
    for name in gates:
        if not COPY.match(name):
            flat.setdefault(re.sub(r"\W", "_", name), []).append(name)
    moved = {}
    dropped = []
    for name, instance in gates.items():
        match = COPY.match(name)
        if not match or match[1] not in flat:
            continue
        if len(flat[match[1]]) > 1:
            raise ValueError(f"{name} copies one of {', '.join(flat[match[1]])}")
        source = netlist.net(gates[flat[match[1]][0]], gate_pin)
        output = netlist.net(instance, gate_pin)
        if not source or not output or not SIMPLE.match(output):
            raise ValueError(f"{name} and its gate drive no plain nets")
        moved[output] = source
        dropped.append(instance)

    for instance in dropped:
        netlist.drop(instance["statement"])
    for statement in netlist.statements:
        words = [netlist.tokens[index] for index in statement]
        if words[:1] == ["wire"] and len(words) == 3 and words[1] in moved:
            netlist.drop(statement)
            continue
        for index in statement:
            if netlist.tokens[index] in moved:
                netlist.tokens[index] = moved[netlist.tokens[index]]
    return len(dropped)


# Spare registers and clock gates that a change took are named after the
# cells of the edit report, so that the checker pairs them with the RTL. The
# report writes brackets behind a backslash, as the layout's Tcl does.
def rename_spares(netlist, plan, clock_pin):
    names = set(netlist.instances)
    count = 0
    for spare in plan.get("spares", []):
        instance = netlist.instances.get(spare["spare"])
        if instance is None:
            raise ValueError(f"spare {spare['spare']} of the plan is not in the netlist")
        if clock_pin not in instance["pins"]:
            continue
        name = re.sub(r"\\(.)", r"\1", spare["cell"])
        if name in names:
            raise ValueError(f"{name} stands in the netlist already")
        netlist.tokens[instance["name_token"]] = written(name)
        names.add(name)
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Write a routed netlist with clock gate copies joined, "
                                                 "and a view with the spares of a change renamed.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--plan", help="report of the metal-only edit, whose spares are renamed in the view")
    parser.add_argument("--joined", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--gate-pin", default="GCLK")
    parser.add_argument("--clock-pin", default="CLK")
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
        netlist = Netlist(text, args.top)
        copies = join_copies(netlist, args.gate_pin)
        joined = netlist.text()
        renamed = 0
        if args.plan:
            netlist = Netlist(joined, args.top)
            renamed = rename_spares(netlist, json.loads(Path(args.plan).read_text()), args.clock_pin)
    except (OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"netlist_view: {args.netlist}: {error}")

    Path(args.joined).write_text(joined)
    Path(args.view).write_text(netlist.text())
    print(f"netlist_view: {copies} clock gate copies joined, {renamed} spares renamed")


if __name__ == "__main__":
    main()
