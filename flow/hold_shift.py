#!/usr/bin/env python3
# ----------------------------------------------------------------
# hold_shift.py
# Slack lost between wire estimates and extraction
# ----------------------------------------------------------------

import argparse
import csv
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                hold, setup = float(row["hold_ps"]), float(row["setup_ps"])
            except ValueError:
                continue
            slacks[row["endpoint"]] = (hold, setup)
    if not slacks:
        sys.exit(f"hold_shift: no slack rows in {path}")
    return slacks


def quantiles(values, points):
    values = sorted(values)
    return [values[min(len(values) - 1, int(point * len(values)))] for point in points]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="slack on extracted parasitics")
    parser.add_argument("--estimate", nargs="+", required=True, help="NAME=FILE, slack on estimates")
    parser.add_argument("--near-hold", type=float, default=60.0, help="hold endpoints with less slack than this")
    parser.add_argument("--near-setup", type=float, default=150.0, help="setup endpoints with less slack than this")
    parser.add_argument("--out")
    args = parser.parse_args()

    routed = read(args.routed)
    points = [0.5, 0.9, 0.99, 0.999, 1.0]
    lines = ["Slack lost from the estimate to the extracted layout (ps), over endpoints whose",
             f"estimated slack is under {args.near_hold:.0f} ps for hold and {args.near_setup:.0f} ps"
             " for setup. Positive is lost.", "",
             f"{'estimate':10s} {'check':6s} {'endpoints':>9s} " + " ".join(f"{'p' + format(100 * p, 'g'):>7s}" for p in points)]
    for item in args.estimate:
        name, path = item.split("=", 1)
        estimate = read(path)
        for index, check, near in ((0, "hold", args.near_hold), (1, "setup", args.near_setup)):
            shifts = [estimate[key][index] - routed[key][index] for key in estimate
                      if key in routed and abs(estimate[key][index]) < 1e5 and abs(routed[key][index]) < 1e5
                      and estimate[key][index] < near]
            if not shifts and check == "hold":
                sys.exit(f"hold_shift: no hold endpoints under {near} ps in {path}")
            if not shifts:
                lines.append(f"{name:10s} {check:6s} {0:9d}   none under {near:.0f} ps")
                continue
            lines.append(f"{name:10s} {check:6s} {len(shifts):9d} "
                         + " ".join(f"{value:7.1f}" for value in quantiles(shifts, points)))
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
