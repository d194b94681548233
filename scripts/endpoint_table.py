#!/usr/bin/env python3
# ----------------------------------------------------------------
# endpoint_table.py
# Failing setup endpoints by unit and path class
# ----------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

CLASSES = [
    ("register", "register", "register to register"),
    ("macro", "register", "macro read"),
    ("register", "macro", "macro write"),
    ("macro", "macro", "macro to macro"),
]

FIELDS = ["slack_ps", "startpoint", "endpoint", "start_kind", "end_kind",
          "depth", "lvt", "rvt", "slvt", "cells"]


def path_class(start_kind, end_kind):
    if "port" in (start_kind, end_kind):
        return "port"
    for start, end, name in CLASSES:
        if (start_kind, end_kind) == (start, end):
            return name
    raise ValueError(f"unknown path kinds {start_kind} -> {end_kind}")


# Generate indices are folded, so the eight lanes count as one unit.
def unit_of(pin):
    name = pin.split("/")[0]
    if "." not in name:
        return "(top)"
    path = name.rsplit(".", 1)[0]
    return re.sub(r"\[\d+\]", "[*]", path)


def register_of(pin):
    name = pin.split("/")[0].split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", name.rsplit(".", 1)[-1])


def read_paths(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FIELDS:
            sys.exit(f"endpoint_table: {path} has header {header}, expected {FIELDS}")
        for number, line in enumerate(handle, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(FIELDS):
                sys.exit(f"endpoint_table: {path}:{number} has {len(words)} fields")
            row = dict(zip(FIELDS, words))
            try:
                row["slack_ps"] = float(row["slack_ps"])
                for key in ("depth", "lvt", "rvt", "slvt"):
                    row[key] = int(row[key])
            except ValueError:
                sys.exit(f"endpoint_table: {path}:{number} has a field that is not a number")
            row["class"] = path_class(row["start_kind"], row["end_kind"])
            row["unit"] = unit_of(row["endpoint"] if row["end_kind"] != "port" else row["startpoint"])
            rows.append(row)
    return rows


def table(lines, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, help="setup_paths.tcl output")
    parser.add_argument("--bound", type=float, default=0.0, help="failing below this slack (ps)")
    parser.add_argument("--title", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    rows = read_paths(args.paths)
    failing = [row for row in rows if row["slack_ps"] < args.bound]

    lines = [args.title, "-" * len(args.title), ""]
    if not failing:
        lines += [f"No endpoint lies below {args.bound:g} ps.", ""]
    else:
        total = sum(row["slack_ps"] for row in failing)
        worst = min(row["slack_ps"] for row in failing)
        lines += [f"{len(failing)} endpoints lie below {args.bound:g} ps, worst {worst:.1f} ps, "
                  f"{total / 1000:.2f} ns in all.", ""]

        body = []
        for name in [entry[2] for entry in CLASSES] + ["port"]:
            members = [row for row in failing if row["class"] == name]
            worst_text = f"{min(r['slack_ps'] for r in members):.1f}" if members else "-"
            body.append([name, len(members), worst_text, f"{sum(r['slack_ps'] for r in members) / 1000:.2f}"])
        lines += ["Endpoints by path class:", ""]
        table(lines, ["Class", "Endpoints", "Worst (ps)", "Total (ns)"], body)

        groups = defaultdict(list)
        for row in failing:
            groups[(row["class"], row["unit"])].append(row)
        lines += ["Endpoints by path class and unit:", ""]
        body = []
        for (name, unit), members in sorted(groups.items(), key=lambda item: (item[0][0], -len(item[1]))):
            registers = defaultdict(int)
            for row in members:
                registers[register_of(row["endpoint"])] += 1
            top = ", ".join(f"{register} {count}" for register, count in
                            sorted(registers.items(), key=lambda item: -item[1])[:3])
            body.append([name, unit, len(members), f"{min(r['slack_ps'] for r in members):.1f}",
                         f"{sum(r['slack_ps'] for r in members) / 1000:.2f}", top])
        table(lines, ["Class", "Unit", "Endpoints", "Worst (ps)", "Total (ns)", "Registers"], body)

        lines += ["Worst path of each class, with its logic depth and threshold-voltage mix:", ""]
        body = []
        for name in sorted({row["class"] for row in failing}):
            row = min((r for r in failing if r["class"] == name), key=lambda r: r["slack_ps"])
            body.append([name, f"{row['slack_ps']:.1f}", row["startpoint"].split("/")[0],
                         row["endpoint"].split("/")[0] + "/" + row["endpoint"].split("/")[-1],
                         row["depth"], f"{row['lvt']}/{row['rvt']}/{row['slvt']}"])
        table(lines, ["Class", "Slack (ps)", "Startpoint", "Endpoint", "Cells", "LVT/RVT/SLVT"], body)

    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[:4]))


if __name__ == "__main__":
    main()
