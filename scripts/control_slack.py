#!/usr/bin/env python3
# ----------------------------------------------------------------
# control_slack.py
# Setup slack of the control units' endpoints
# ----------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

FIELDS = ["slack_ps", "startpoint", "endpoint", "start_kind", "end_kind",
          "depth", "lvt", "rvt", "slvt", "cells"]

# unit, instance patterns, excluded patterns
UNITS = [
    ("Configuration and status registers, interrupt", ["u_registers.*"], []),
    ("APB bridge", ["u_apb.*"], []),
    ("NMS control", ["u_nms.*"], ["u_nms.u_lane*"]),
    ("Merge control and proposal store", ["u_proposal.*", "u_proposal_slice.*"], []),
]

BANDS = [50.0, 100.0, 150.0]


def read_paths(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FIELDS:
            sys.exit(f"control_slack: {path} has header {header}, expected {FIELDS}")
        for number, line in enumerate(handle, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(FIELDS):
                sys.exit(f"control_slack: {path}:{number} has {len(words)} fields")
            try:
                slack = float(words[0])
            except ValueError:
                sys.exit(f"control_slack: {path}:{number} has a slack that is not a number")
            rows.append((slack, words[2], words[4]))
    if not rows:
        sys.exit(f"control_slack: {path} holds no endpoint")
    return rows


def unit_of(endpoint):
    name = endpoint.split("/")[0]
    for title, patterns, excluded in UNITS:
        if any(fnmatch.fnmatchcase(name, p) for p in excluded):
            continue
        if any(fnmatch.fnmatchcase(name, p) for p in patterns):
            return title
    return None


def register_group(endpoint):
    name = endpoint.split("/")[0].split("$")[0]
    return re.sub(r"\\?\[\d+\\?\]", "[*]", name)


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
    parser.add_argument("--paths", required=True, help="setup_paths.tcl output with every endpoint")
    parser.add_argument("--title", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--groups", type=int, default=12, help="register groups listed below the widest band")
    args = parser.parse_args()

    rows = read_paths(args.paths)
    members = {title: [] for title, _, _ in UNITS}
    for slack, endpoint, end_kind in rows:
        if end_kind == "port":
            continue
        unit = unit_of(endpoint)
        if unit is not None:
            members[unit].append((slack, endpoint))
    empty = [title for title, found in members.items() if not found]
    if empty:
        sys.exit(f"control_slack: no endpoint of {', '.join(empty)} in {args.paths}")

    lines = [args.title, "-" * len(args.title), ""]
    lines += ["Endpoints of each control unit by setup slack at the slow corner:", ""]
    body = []
    for title, found in members.items():
        slacks = sorted(slack for slack, _ in found)
        counts = [sum(1 for slack in slacks if slack < band) for band in BANDS]
        body.append([title, len(slacks), f"{slacks[0]:.1f}"] + counts)
    table(lines, ["Unit", "Endpoints", "Worst (ps)"] + [f"Below {band:g} ps" for band in BANDS], body)

    lines += [f"Register groups of the control units with an endpoint below {BANDS[-1]:g} ps:", ""]
    groups = {}
    for title, found in members.items():
        for slack, endpoint in found:
            if slack < BANDS[-1]:
                key = (title, register_group(endpoint))
                groups.setdefault(key, []).append(slack)
    body = [[title, f"``{group}``", len(slacks), f"{min(slacks):.1f}"]
            for (title, group), slacks in sorted(groups.items(), key=lambda item: min(item[1]))[:args.groups]]
    if body:
        table(lines, ["Unit", "Register group", "Endpoints", "Worst (ps)"], body)
    else:
        lines += [f"None lies below {BANDS[-1]:g} ps.", ""]

    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
