#!/usr/bin/env python3
# ----------------------------------------------------------------
# floorplan_paths.py
# Setup slack of the floorplan's path groups side by side
# ----------------------------------------------------------------

import argparse
import fnmatch
import sys

FIELDS = ["slack_ps", "startpoint", "endpoint", "start_kind", "end_kind",
          "depth", "lvt", "rvt", "slvt", "cells"]

# Groups whose wires the floorplan sets: (name, startpoint patterns,
# endpoint patterns, endpoint patterns left out)
GROUPS = [
    ("IoU lanes", ["*"], ["u_nms.u_lane[[]*"], []),
    ("NMS loop", ["u_nms.*"], ["u_nms.*"], ["u_nms.u_lane[[]*"]),
    ("candidate to NMS", ["u_candidate.*"], ["u_nms.*"], []),
    ("NMS to proposal", ["u_nms.*"], ["u_proposal.*", "u_proposal_slice.*"], []),
    ("anchor inputs", ["anc_*"], ["*"], []),
    ("all endpoints", ["*"], ["*"], []),
]
NEAR_PS = 50.0


def read_paths(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FIELDS:
            sys.exit(f"floorplan_paths: {path} has header {header}, expected {FIELDS}")
        for number, line in enumerate(handle, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(FIELDS):
                sys.exit(f"floorplan_paths: {path}:{number} has {len(words)} fields")
            try:
                slack = float(words[0])
            except ValueError:
                sys.exit(f"floorplan_paths: {path}:{number} has a slack that is not a number")
            rows.append((slack, words[1], words[2]))
    if not rows:
        sys.exit(f"floorplan_paths: {path} holds no path")
    return rows


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", action="append", required=True, help="NAME=TSV of every endpoint")
    parser.add_argument("--title", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    sets = []
    for item in args.paths:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"floorplan_paths: {item} is not NAME=TSV")
        sets.append((name, read_paths(path)))

    header = ["group"] + [f"{name} endpoints" for name, _ in sets] + [f"{name} worst, ps" for name, _ in sets] \
        + [f"{name} under {NEAR_PS:g} ps" for name, _ in sets]
    body = []
    for group, starts, ends, left_out in GROUPS:
        counts, worst, near = [], [], []
        for _, rows in sets:
            members = [slack for slack, start, end in rows
                       if matches(start, starts) and matches(end, ends) and not matches(end, left_out)]
            if not members:
                sys.exit(f"floorplan_paths: no endpoint in group {group}")
            counts.append(str(len(members)))
            worst.append(f"{min(members):+.1f}")
            near.append(str(sum(1 for slack in members if slack < NEAR_PS)))
        body.append([group] + counts + worst + near)

    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [args.title, "=" * len(args.title), "",
             "Worst setup slack of each group, one path an endpoint.", "", rule,
             " ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in body]
    lines += [rule, ""]
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
