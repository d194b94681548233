#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_trace.py
# Traces scan chains through a netlist for the shift test
# ----------------------------------------------------------------

import argparse
import json
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"scan_trace: FAIL {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"module {top} not found in {path}")
    end = text.find("\nendmodule", start.end())
    body = text[start.end():end]

    cells, drivers = {}, {}
    for match in INSTANCE.finditer(body):
        master, name, ports = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(ports)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers.setdefault(net, []).append((name, pin))

    # A plain assignment acts as a buffer
    for number, match in enumerate(ASSIGN.finditer(body)):
        name = f"assign {number}"
        cells[name] = ("assign", {"A": plain(match.group(2)), "Y": plain(match.group(1))})
        drivers.setdefault(plain(match.group(1)), []).append((name, "Y"))
    return cells, drivers


def kind_of(master):
    for prefix, kind in (("SDFH", "flop"), ("SDFL", "flop"), ("DLL", "latch"), ("DHL", "latch"),
                         ("BUF", "buffer"), ("HB", "buffer"), ("assign", "buffer"),
                         ("INV", "inverter")):
        if master.startswith(prefix):
            return kind
    return "other"


def trace(index, cells, drivers, scan_in, scan_out):
    flops, latches, inverters, seen = [], [], 0, set()
    net = f"{scan_out}[{index}]"
    while True:
        source = re.fullmatch(rf"{re.escape(scan_in)}\[(\d+)\]", net)
        if source:
            if int(source.group(1)) != index:
                fail(f"{scan_out}[{index}] traces back to {net}, not to {scan_in}[{index}]")
            break
        found = drivers.get(net, [])
        if len(found) != 1:
            what = "no driver" if not found else f"{len(found)} drivers"
            fail(f"chain {index}: net {net} has {what} after {len(flops)} flops")
        name, pin = found[0]
        if name in seen:
            fail(f"chain {index}: loop at {name} after {len(flops)} flops")
        seen.add(name)
        master, pins = cells[name]
        kind = kind_of(master)
        if kind == "flop" and pin == "QN":
            flops.append(name)
            net = pins.get("SI", "")
        elif kind == "latch" and pin == "Q":
            latches.append(name)
            net = pins.get("D", "")
        elif kind in ("buffer", "inverter"):
            inverters += kind == "inverter"
            net = pins.get("A", "")
        else:
            fail(f"chain {index}: {name} ({master}, pin {pin}) on the chain after {len(flops)} flops")
        if not net:
            fail(f"chain {index}: {name} has its chain input unconnected")
    flops.reverse()
    latches.reverse()
    return {"flops": flops, "latches": latches, "inverters": inverters,
            "invert": (len(flops) + inverters) % 2 == 1}


def tcl_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_chain_file(path):
    if not os.path.isfile(path):
        fail(f"chain file {path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    order = None
    listing = os.path.splitext(path)[0] + ".tcl"
    if os.path.isfile(listing):
        with open(listing) as handle:
            text = handle.read()
        body = text[text.index("set scan_chains {") + len("set scan_chains {"):]
        order = []
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("{"):
                order.append([tcl_name(word) for word in re.findall(r"\{([^{}]*)\}", line)])
    return report["chains"], order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.json of the layout")
    parser.add_argument("--top", default="zouk_rpn")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--spread", type=float, default=0.05)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spares-on-chains", action="store_true",
                        help="a metal-only change may link spare flops into the chains")
    parser.add_argument("--plusargs", required=True, help="expected lengths for the testbench")
    args = parser.parse_args()

    planned, order = read_chain_file(args.chains)
    cells, drivers = read_netlist(args.netlist, args.top)
    count = len(planned)
    if count == 0:
        fail(f"{args.chains} lists no chain")

    chains = [trace(index, cells, drivers, args.scan_in, args.scan_out) for index in range(count)]

    # Chain file against the netlist
    problems = []
    for index, (chain, plan) in enumerate(zip(chains, planned)):
        if len(chain["flops"]) != plan["flops"]:
            problems.append(f"chain {index} has {len(chain['flops'])} flops, the chain file {plan['flops']}")
        if len(chain["latches"]) != plan["lockup_latches"]:
            problems.append(f"chain {index} has {len(chain['latches'])} lock-up latches, "
                            f"the chain file {plan['lockup_latches']}")
        if order is not None:
            listed = [name for name in order[index] if name != "LOCKUP"]
            if listed != chain["flops"]:
                at = next((i for i, (a, b) in enumerate(zip(listed, chain["flops"])) if a != b),
                          min(len(listed), len(chain["flops"])))
                problems.append(f"chain {index} leaves the chain file's order at flop {at}")
    flops_on_chains = {name for chain in chains for name in chain["flops"]}
    # Spare flip-flops stand off the chains until a metal-only change links one in.
    spares = {name for name, (master, _) in cells.items()
              if kind_of(master) == "flop" and name.startswith(args.spare_prefix)}
    scan_flops = {name for name, (master, _) in cells.items() if kind_of(master) == "flop"} - spares
    chained_spares = sorted(spares & flops_on_chains)
    if chained_spares and not args.spares_on_chains:
        problems.append(f"{len(chained_spares)} spare flops on a chain, first {chained_spares[0]}")
    stray = sorted(scan_flops - flops_on_chains)
    if stray:
        problems.append(f"{len(stray)} scan flops on no chain, first {stray[0]}")
    lengths = [len(chain["flops"]) for chain in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    if spread > args.spread:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%, "
                        f"limit {100 * args.spread:.0f}%")

    print(f"{'chain':>5}  {'flops':>6}  {'lock-up':>7}  {'inverters':>9}  {'polarity':>9}")
    for index, chain in enumerate(chains):
        print(f"{index:>5}  {len(chain['flops']):>6}  {len(chain['latches']):>7}  "
              f"{chain['inverters']:>9}  {'inverted' if chain['invert'] else 'true':>9}")
    print(f"{len(scan_flops)} scan flops, {sum(lengths)} on chains, spread {100 * spread:.2f}%")
    for problem in problems:
        print(f"scan_trace: FAIL {problem}")
    if problems:
        sys.exit(1)

    os.makedirs(os.path.dirname(os.path.abspath(args.plusargs)), exist_ok=True)
    with open(args.plusargs, "w") as handle:
        handle.write(f"+chains={count}\n")
        for index, chain in enumerate(chains):
            handle.write(f"+length{index}={len(chain['flops'])} +invert{index}={int(chain['invert'])}\n")
    print("scan_trace: PASS")


if __name__ == "__main__":
    main()
