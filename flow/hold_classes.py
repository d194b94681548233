#!/usr/bin/env python3
# ----------------------------------------------------------------
# hold_classes.py
# Classifies the endpoints behind hold repair cells
# ----------------------------------------------------------------

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)

CLASSES = [
    "scan hop, same leaf",
    "scan hop, across leaf buffers",
    "scan hop, across clock gates",
    "scan hop, clk to pclk",
    "scan hop, from lock-up latch",
    "scan input port",
    "functional, one clock",
    "functional, clk and pclk (shift only)",
    "SRAM input",
    "clock gate enable",
    "port input",
    "port output",
    "other",
]


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path, directions):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    ports = {}
    for kind, high, low, name in PORT.findall(body):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.strip().lstrip("\\")
        connections = {}
        for pin, net in PIN.findall(pins):
            net = net.strip().lstrip("\\")
            connections[pin] = net
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit(f"hold_classes: no direction for {master}/{pin}")
            if direction == "OUTPUT":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        cells[name] = (master, connections)
    for port, kind in ports.items():
        if kind == "input":
            driver[port] = ("<port>", port)
        else:
            loads[port].append(("<port>", port))
    return cells, driver, loads, ports


class Design:
    def __init__(self, cells, driver, loads, hold_prefix):
        self.cells = cells
        self.driver = driver
        self.loads = loads
        self.hold = {name for name in cells if re.fullmatch(hold_prefix + r"\d+", name)}
        self.clock_cache = {}

    def master(self, name):
        return self.cells[name][0]

    def is_register(self, name):
        return name in self.cells and re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", self.master(name))

    def is_macro(self, name):
        return name in self.cells and self.master(name).startswith("fake")

    def output_net(self, name):
        master, pins = self.cells[name]
        for pin in ("Y", "Q", "QN", "GCLK"):
            if pin in pins:
                return pins[pin]
        return None

    def clock_of(self, name):
        # (domain, gate, leaf net) of a register's clock pin
        if name in self.clock_cache:
            return self.clock_cache[name]
        pins = self.cells[name][1]
        leaf = pins.get("CLK")
        gate = None
        net = leaf
        for _ in range(64):
            source, pin = self.driver.get(net, (None, None))
            if source is None:
                break
            if source == "<port>":
                result = (pin, gate, leaf)
                break
            if self.master(source).startswith("ICG") and gate is None:
                gate = source
            net = self.cells[source][1].get("CLK") or self.cells[source][1].get("A")
        else:
            result = ("?", gate, leaf)
        if source is None:
            result = ("?", gate, leaf)
        self.clock_cache[name] = result
        return result


def instance_of(pin):
    return pin.rsplit("/", 1) if "/" in pin else ("<port>", pin)


def classify(design, start, end):
    start_cell, start_pin = instance_of(start)
    end_cell, end_pin = instance_of(end)
    if end_cell == "<port>":
        return "port output"
    if start_cell == "<port>":
        return "scan input port" if start_pin.startswith("scan_in") else "port input"
    if design.is_macro(end_cell):
        return "SRAM input"
    if design.master(end_cell).startswith("ICG"):
        return "clock gate enable"
    if not design.is_register(end_cell):
        return "other"
    start_clock = design.clock_of(start_cell) if design.is_register(start_cell) else ("macro", None, None)
    end_clock = design.clock_of(end_cell)
    if end_pin == "SI":
        if design.master(start_cell).startswith("DLL"):
            return "scan hop, from lock-up latch"
        if start_clock[0] != end_clock[0]:
            return "scan hop, clk to pclk"
        if start_clock[2] == end_clock[2]:
            return "scan hop, same leaf"
        if start_clock[1] == end_clock[1]:
            return "scan hop, across leaf buffers"
        return "scan hop, across clock gates"
    if start_clock[0] not in (end_clock[0], "macro"):
        return "functional, clk and pclk (shift only)"
    return "functional, one clock"


def sram_key(start, end):
    """Macro, pin bus and the launching register group of an SRAM input."""
    macro, pin = instance_of(end)
    group = re.sub(r"\[\d+\]", "[]", instance_of(start)[0])
    return macro, re.sub(r"\[\d+\]$", "", pin), re.sub(r"\$_\w+$", "", group)


def read_paths(path):
    paths = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            cell, master, start, end, slack = line.rstrip("\n").split("\t")
            if start != "-":
                paths[cell] = (master, start, end)
            else:
                paths.setdefault(cell, (master, None, None))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--paths", nargs="+", required=True,
                        help="worst hold path of each cell, functional mode first")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    cells, driver, loads, ports = read_netlist(args.netlist, read_directions(args.lef))
    design = Design(cells, driver, loads, "hold")
    modes = [read_paths(path) for path in args.paths]
    missing = design.hold - set().union(*[set(mode) for mode in modes])
    if missing:
        sys.exit(f"hold_classes: {len(missing)} hold cells have no row, such as {sorted(missing)[0]}")

    endpoints = collections.defaultdict(set)
    hold_cells = collections.Counter()
    sram = collections.Counter()
    masters = collections.Counter(design.master(name) for name in design.hold)
    for name in sorted(design.hold):
        found = None
        for mode in modes:
            master, start, end = mode.get(name, (None, None, None))
            if start:
                found = (start, end)
                break
        if found is None:
            label = "no hold path"
        else:
            label = classify(design, *found)
            endpoints[label].add(found[1])
            if label == "SRAM input":
                sram[sram_key(*found)] += 1
        hold_cells[label] += 1

    lines = [f"{'class':40s} {'endpoints':>10s} {'hold cells':>11s}"]
    for label in CLASSES + ["no hold path"]:
        lines.append(f"{label:40s} {len(endpoints[label]):10d} {hold_cells[label]:11d}")
    lines.append(f"{'total':40s} {sum(len(v) for v in endpoints.values()):10d} {len(design.hold):11d}")
    lines.append("")
    lines.append("hold cells by master: " + ", ".join(f"{m} {n}" for m, n in sorted(masters.items())))
    lines.append("")
    lines.append(f"{'SRAM input hold cells':76s} {'pin':8s} {'cells':>6s}  launched by")
    for (macro, pin, start), count in sorted(sram.items()):
        lines.append(f"{macro:76s} {pin:8s} {count:6d}  {start}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
