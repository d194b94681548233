#!/usr/bin/env python3
# ----------------------------------------------------------------
# leaf_slew.py
# Clock leaf nets that a change loads, before and after
# ----------------------------------------------------------------

import argparse
import csv
import sys


def read(path):
    with open(path) as handle:
        rows = {row["net"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        sys.exit(f"leaf_slew: {path} holds no leaf net")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Leaf nets whose sinks or slew a change alters")
    parser.add_argument("--base", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="slew change listed from here (ps)")
    args = parser.parse_args()

    base, change = read(args.base), read(args.change)
    missing = sorted(set(base) ^ set(change))
    if missing:
        sys.exit(f"leaf_slew: leaf nets differ between the two databases: {missing[:5]}")
    rows = []
    for net in sorted(change):
        old, new = base[net], change[net]
        moved = float(new["slew_ps"]) - float(old["slew_ps"])
        if old["sinks"] != new["sinks"] or abs(moved) >= args.tolerance:
            rows.append([net, new["cell"], f"{old['sinks']} / {new['sinks']}", f"{float(old['slew_ps']):.1f}",
                         f"{float(new['slew_ps']):.1f}", new["worst_sink"].replace("\\", "")])
    worst = max(change.values(), key=lambda row: float(row["slew_ps"]))
    header = ["Leaf net", "Driver", "Sinks", "Base (ps)", "Change (ps)", "Worst sink"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"{len(rows)} of {len(change)} leaf nets change by {args.tolerance:g} ps or more, or gain a sink. "
             f"The worst leaf slew of the change is {float(worst['slew_ps']):.1f} ps at {worst['worst_sink']}.", "",
             rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
