#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan.py
# Orders scan flops into balanced chains
# ----------------------------------------------------------------

import argparse
import csv
import json
import sys

import settings


def read_flops(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        row["x"] = float(row["x"])
        row["y"] = float(row["y"])
        row["first_stage"] = row["first_stage"] == "1"
    return rows


def snake_order(flops, bands):
    top = max(flop["y"] for flop in flops) + 1e-3
    height = top / bands
    ordered = []
    for band in range(bands):
        members = [f for f in flops if band * height <= f["y"] < (band + 1) * height]
        members.sort(key=lambda f: (f["x"], f["y"]), reverse=band % 2 == 1)
        ordered += members
    return ordered


def nearest_tour(items, start, position):
    # greedy nearest-neighbour walk from a start point
    left = list(items)
    tour = []
    x, y = start
    while left:
        index = min(range(len(left)), key=lambda i: abs(position(left[i])[0] - x) + abs(position(left[i])[1] - y))
        item = left.pop(index)
        tour.append(item)
        x, y = position(item)
    return tour


def centroid(flops):
    return (sum(f["x"] for f in flops) / len(flops), sum(f["y"] for f in flops) / len(flops))


def clock_order(flops, launch_first):
    # Flops behind one clock gate stay together, gates fed by one clock
    # net follow each other, and within a gate the flops of one leaf net
    # come together, so that a hop sees the least skew.
    groups = {}
    for flop in flops:
        key = (flop["domain"], flop["feed"])
        groups.setdefault(key, {}).setdefault(flop["gate"], {}).setdefault(flop["leaf"], []).append(flop)
    ordered = []
    position = (0.0, 0.0)
    domains = sorted({key[0] for key in groups}, key=lambda d: d != launch_first)
    for domain in domains:
        keys = [key for key in groups if key[0] == domain]
        centres = {key: centroid(members_of(groups[key])) for key in keys}
        for key in nearest_tour(sorted(keys, key=str), position, lambda k: centres[k]):
            gates = groups[key]
            gate_centres = {gate: centroid(members_of(leaves)) for gate, leaves in gates.items()}
            for gate in nearest_tour(sorted(gates), position, lambda g: gate_centres[g]):
                leaves = gates[gate]
                leaf_centres = {leaf: centroid(members) for leaf, members in leaves.items()}
                for leaf in nearest_tour(sorted(leaves), position, lambda l: leaf_centres[l]):
                    members = sorted(leaves[leaf], key=lambda f: f["name"])
                    for flop in nearest_tour(members, position, lambda f: (f["x"], f["y"])):
                        ordered.append(flop)
                        position = (flop["x"], flop["y"])
    return ordered


def members_of(tree):
    if isinstance(tree, list):
        return tree
    return [flop for branch in tree.values() for flop in members_of(branch)]


def chain_lengths(total, count):
    base, extra = divmod(total, count)
    return [base + (1 if index < extra else 0) for index in range(count)]


def order_chain(members, launch_first):
    # One pass from the launch-first domain into the rest, so a chain
    # needs at most one lock-up latch.
    first = [f for f in members if f["domain"] == launch_first]
    rest = [f for f in members if f["domain"] != launch_first]
    if len({f["domain"] for f in rest}) > 1:
        sys.exit("scan: more than two clock domains in one chain")
    chain = [f["name"] for f in first]
    if first and rest:
        chain.append("LOCKUP")
    chain += [f["name"] for f in rest]

    # never end on a synchronizer's first stage
    stages = {f["name"] for f in members if f["first_stage"]}
    if chain and chain[-1] in stages:
        for index in range(len(chain) - 2, -1, -1):
            if chain[index] != "LOCKUP" and chain[index] not in stages:
                same_side = ("LOCKUP" not in chain[index:])
                if same_side:
                    chain[index], chain[-1] = chain[-1], chain[index]
                    break
        if chain[-1] in stages:
            sys.exit("scan: a chain can only end on a synchronizer's first stage")

    # nor hand over to the lock-up latch from one, since the latch stands
    # on the other clock
    if "LOCKUP" in chain:
        at = chain.index("LOCKUP")
        if at > 0 and chain[at - 1] in stages:
            for index in range(at - 2, -1, -1):
                if chain[index] not in stages:
                    chain[index], chain[at - 1] = chain[at - 1], chain[index]
                    break
        if at > 0 and chain[at - 1] in stages:
            sys.exit("scan: a chain can only reach its lock-up latch from a synchronizer's first stage")
    return chain


def tcl_word(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clocks", help="clock gate and leaf net of each flop, after the tree")
    args = parser.parse_args()

    values = settings.read("place.tcl")
    count = values["scan_chain_count"]
    flops = read_flops(args.flops)
    if len(flops) < count:
        sys.exit(f"scan: {len(flops)} flops for {count} chains")

    if args.clocks:
        clocks = {}
        with open(args.clocks) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                clocks[row["name"]] = row
        missing = [f["name"] for f in flops if f["name"] not in clocks]
        if missing or len(clocks) != len(flops):
            sys.exit(f"scan: the clock list and the flop list differ ({len(missing)} flops without a clock)")
        for flop in flops:
            row = clocks[flop["name"]]
            if row["domain"] != flop["domain"]:
                sys.exit(f"scan: {flop['name']} moved from {flop['domain']} to {row['domain']}")
            flop.update(x=float(row["x"]), y=float(row["y"]), gate=row["gate"], feed=row["feed"], leaf=row["leaf"])
        ordered = clock_order(flops, values["scan_launch_first"])
    else:
        ordered = snake_order(flops, bands=2 * count)
    chains, start = [], 0
    for length in chain_lengths(len(ordered), count):
        chains.append(order_chain(ordered[start:start + length], values["scan_launch_first"]))
        start += length

    lengths = [sum(1 for name in chain if name != "LOCKUP") for chain in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    if spread > values["scan_length_spread"]:
        sys.exit(f"scan: chain lengths {lengths} differ by {100 * spread:.1f}%")

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by flow/scan.py, do not edit\n\n")
        handle.write("set scan_chains {\n")
        for chain in chains:
            handle.write("  {" + " ".join(tcl_word(name) for name in chain) + "}\n")
        handle.write("}\n")

    report = {"chains": [{"index": index, "flops": lengths[index],
                          "lockup_latches": chain.count("LOCKUP"),
                          "first": chain[0], "last": chain[-1]}
                         for index, chain in enumerate(chains)],
              "spread": spread}
    if args.clocks:
        by_name = {f["name"]: f for f in flops}
        hops = {"same leaf": 0, "across leaf buffers": 0, "across clock gates": 0, "across clocks": 0}
        for chain in chains:
            names = [name for name in chain if name != "LOCKUP"]
            for first, second in zip(names, names[1:]):
                a, b = by_name[first], by_name[second]
                if a["domain"] != b["domain"]:
                    hops["across clocks"] += 1
                elif a["leaf"] == b["leaf"]:
                    hops["same leaf"] += 1
                elif a["gate"] == b["gate"]:
                    hops["across leaf buffers"] += 1
                else:
                    hops["across clock gates"] += 1
        report["hops"] = hops
        print("scan hops: " + ", ".join(f"{k} {v}" for k, v in hops.items()))
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"scan: {count} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(c.count('LOCKUP') for c in chains)} lock-up latches")


if __name__ == "__main__":
    main()
