#!/usr/bin/env python3
# ----------------------------------------------------------------
# vt_share.py
# SLVT share of the logic cells at each layout stage
# ----------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_audit import audit, load_cells  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_components(path):
    counts = Counter()
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    counts[match[2]] += 1
    if declared is None:
        sys.exit(f"vt_share: {path} has no COMPONENTS section")
    if sum(counts.values()) != declared:
        sys.exit(f"vt_share: {path} declares {declared} components and lists {sum(counts.values())}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("defs", nargs="+", help="stage DEF files in flow order")
    args = parser.parse_args()

    cells = load_cells(args.cells)
    lines = ["stage\tlogic\tslvt\tshare_pct\tslvt_sequential"]
    for path in args.defs:
        _, slvt_sequential, unknown, logic, slvt = audit(read_components(path), cells)
        if unknown:
            sys.exit(f"vt_share: {path} holds cells outside the list: {', '.join(sorted(unknown))}")
        stage = os.path.basename(path).rsplit(".", 1)[0]
        lines.append(f"{stage}\t{logic}\t{slvt}\t{100.0 * slvt / logic:.2f}\t{sum(slvt_sequential.values())}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
