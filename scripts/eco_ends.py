#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_ends.py
# Changed endpoints of a metal-only change and their slack
# ----------------------------------------------------------------

import argparse
import json
import sys


def pins(plan):
    """Every changed input, new flops under their spares' names, and the
    scan inputs of the new flops. A join behind an old path adds two
    rows: the worst path through its old input and through its side input."""
    spare_of = {entry["cell"]: entry["spare"] for entry in plan["spares"]}
    found = []
    for end in plan["attach"]:
        name, pin = end["end"].rsplit("/", 1)
        label = f"{spare_of.get(name, name)}/{pin}"
        joined = end.get("join_cells")
        found.append((label, "", end["end"], str(end["cells"]), f"{joined} + {end.get('side_depth')}"
                      if joined is not None else "-"))
        if joined is None:
            continue
        cells = [entry for entry in plan["spares"] if entry["from"] == f"{end['patch']} join of {end['end']}"]
        inner = {net for entry in cells for cell_pin, net in entry["nets"].items() if cell_pin == "Y"}
        for entry in cells:
            for cell_pin, net in sorted(entry["nets"].items()):
                if cell_pin == "Y" or net in inner:
                    continue
                role = "old path" if net == end["old_net"] else "side path"
                found.append((label, f"{entry['spare']}/{cell_pin}", f"  {role} through {entry['spare']}/{cell_pin}",
                              "", ""))
    for link in plan["links"]:
        found.append((f"{link['spare']}/SI", "", f"{link['flop']} scan input", "0", "-"))
    return found


def read_slack(path):
    slack = {}
    with open(path) as handle:
        for line in handle:
            *names, corner, kind, value = line.rstrip("\n").split("\t")
            slack[("\t".join(names), corner, kind)] = value
    return slack


def main():
    parser = argparse.ArgumentParser(description="Slack of a metal-only change's endpoints before and after")
    parser.add_argument("--plan", required=True, help="eco_plan.json of the change")
    parser.add_argument("--pins", help="write the endpoint list for the timer and stop")
    parser.add_argument("--slack", action="append", default=[], help="LABEL=TSV of the timer, base and change")
    parser.add_argument("--rst", help="table of the slack")
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    ends = pins(plan)
    if args.pins:
        with open(args.pins, "w") as handle:
            handle.write("\n".join(f"{name}\t{through}".rstrip("\t") for name, through, *_ in ends) + "\n")
        return 0

    tables = {}
    for item in args.slack:
        label, path = item.split("=", 1)
        tables[label] = read_slack(path)
    labels = sorted({label.split(":")[0] for label in tables})
    rows = []
    missing = 0
    for name, through, end, cells, depth in ends:
        row = [end.replace("\\", ""), cells, depth]
        key = f"{name}\t{through}".rstrip("\t")
        for label in labels:
            for corner, kind in (("slow", "max"), ("fast", "min")):
                before = tables.get(f"{label}:base", {}).get((key, corner, kind))
                after = tables.get(f"{label}:change", {}).get((key, corner, kind))
                if after is None:
                    missing += 1
                row.append(f"{after or '?'} ({before or '?'})")
        rows.append(row)
    header = ["Endpoint", "Cells", "Join + side"] + [f"{label} {name}" for label in labels for name in ("setup", "hold")]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missing:
        print(f"eco_ends: {missing} figures missing from the timer's tables")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
