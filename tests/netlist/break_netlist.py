#!/usr/bin/env python3
# ----------------------------------------------------------------
# break_netlist.py
# Netlist copies with one planted scan or X fault
# ----------------------------------------------------------------

import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_trace  # noqa: E402

FAULTS = {
    "swap":   "scan inputs of the first flops of chains 2 and 6 exchanged",
    "short":  "last flop of chain 1 takes its scan input from two flops back",
    "gate":   "test enable of one clock gate tied low",
    "enable": "scan enable of one clk flop in the middle of chain 4 tied low",
    "float":  "data input of the register behind irq left open",
}


def verilog_name(name):
    if re.fullmatch(r"\d+'b[01]+", name):
        return name
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def set_pin(text, instance, pin, net):
    head = re.search(r"^\s*\w+\s+" + re.escape(verilog_name(instance).strip()) + r"\s*\(", text, re.M)
    if not head:
        sys.exit(f"break_netlist: instance {instance} not found")
    end = text.index(");", head.end())
    block = text[head.end():end]
    changed, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, f".{pin}({verilog_name(net) if net else ''})", block)
    if count != 1:
        sys.exit(f"break_netlist: {instance} has no pin {pin}")
    return text[:head.end()] + changed + text[end:]


def clock_port(name, cells, drivers):
    net = cells[name][1].get("CLK")
    for _ in range(64):
        if net not in drivers:
            break
        source, _ = drivers[net][0]
        pins = cells[source][1]
        net = pins.get("CLK") or pins.get("A")
    return net


def back_to_register(net, cells, drivers):
    while True:
        name, pin = drivers[net][0]
        master, pins = cells[name]
        if scan_trace.kind_of(master) in ("buffer", "inverter"):
            net = pins["A"]
        else:
            return name, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--top", default="zouk_rpn")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    cells, drivers = scan_trace.read_netlist(args.netlist, args.top)

    if args.fault == "swap":
        first = [scan_trace.tcl_name(chains[index]["first"]) for index in (2, 6)]
        inputs = [cells[name][1]["SI"] for name in first]
        text = set_pin(text, first[0], "SI", inputs[1])
        text = set_pin(text, first[1], "SI", inputs[0])
        detail = f"{first[0]} and {first[1]}"

    elif args.fault == "short":
        last = scan_trace.tcl_name(chains[1]["last"])
        previous, pins = back_to_register(cells[last][1]["SI"], cells, drivers)
        text = set_pin(text, last, "SI", pins["SI"])
        detail = f"{previous} skipped"

    elif args.fault == "gate":
        tie = next(pins["L"] for name, (master, pins) in sorted(cells.items())
                   if master.startswith("TIELO"))
        gate = next(name for name, (master, _) in sorted(cells.items()) if master.startswith("ICG"))
        text = set_pin(text, gate, "SE", tie)
        detail = f"{gate} SE on {tie}"

    elif args.fault == "enable":
        flops = scan_trace.trace(4, cells, drivers, "scan_in", "scan_out")["flops"]
        middle = len(flops) // 2
        # Nearest clk flop to the middle, searching outwards
        order = sorted(range(len(flops)), key=lambda index: (abs(index - middle), index))
        index = next(index for index in order if clock_port(flops[index], cells, drivers) == "clk")
        text = set_pin(text, flops[index], "SE", "1'b0")
        detail = f"{flops[index]}, flop {index} of {len(flops)}"

    else:
        register, _ = back_to_register("irq", cells, drivers)
        text = set_pin(text, register, "D", "")
        detail = f"{register} D open"

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"// Copy of {args.netlist} broken by tests/netlist/break_netlist.py: "
                     f"{FAULTS[args.fault]}\n")
        handle.write(text)
    print(f"break_netlist: {args.fault}: {FAULTS[args.fault]} ({detail})")


if __name__ == "__main__":
    main()
