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
    scan inputs of the new flops."""
    spare_of = {entry["cell"]: entry["spare"] for entry in plan["spares"]}
    found = []
    for end in plan["attach"]:
        name, pin = end["end"].rsplit("/", 1)
        found.append((f"{spare_of.get(name, name)}/{pin}", end["end"], end["cells"], end["depth"],
                      end["allowed_depth"]))
    for link in plan["links"]:
        found.append((f"{link['spare']}/SI", f"{link['flop']} scan input", 0, 0, 0))
    return found


def read_slack(path):
    slack = {}
    with open(path) as handle:
        for line in handle:
            name, corner, kind, value = line.rstrip("\n").split("\t")
            slack[(name, corner, kind)] = value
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
            handle.write("\n".join(name for name, *_ in ends) + "\n")
        return 0

    tables = {}
    for item in args.slack:
        label, path = item.split("=", 1)
        tables[label] = read_slack(path)
    labels = sorted({label.split(":")[0] for label in tables})
    rows = []
    missing = 0
    for name, end, cells, depth, allowed in ends:
        row = [name.replace("\\", ""), str(cells), f"{depth}/{allowed}" if allowed else "-"]
        for label in labels:
            for corner, kind in (("slow", "max"), ("fast", "min")):
                before = tables.get(f"{label}:base", {}).get((name, corner, kind))
                after = tables.get(f"{label}:change", {}).get((name, corner, kind))
                if after is None:
                    missing += 1
                row.append(f"{after or '?'} ({before or '?'})")
        rows.append(row)
    header = ["Endpoint", "Cells", "Depth"] + [f"{label} {name}" for label in labels for name in ("setup", "hold")]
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
