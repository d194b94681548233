#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_breakdown.py
# Sign-off power of the workload by part
# ----------------------------------------------------------------

import argparse
import csv
import json
import re
import sys

MACRO_CELLS = ("fakeram_", "fakeram7_", "fakeregfile_")
SRAM_GATE = re.compile(r"\.u_(read_|write_)?clock_gate\.u_cell$")

PARTS = [
    ("flat", "Flat macro figure"),
    ("macro_clock", "Macro clock pins"),
    ("macro_leakage", "Macro leakage"),
    ("macro_output", "Macro outputs"),
    ("clock_buffers", "Clock buffers"),
    ("sram_gates", "SRAM clock gates"),
    ("registers", "Flip-flops and latches"),
    ("register_gates", "Register clock gates"),
    ("other", "Other standard cells"),
]


def part_of(name, cell):
    if cell.startswith(MACRO_CELLS):
        return None
    if cell.startswith("ICG"):
        return "sram_gates" if SRAM_GATE.search(name) else "register_gates"
    if name.startswith("clkbuf"):
        return "clock_buffers"
    if cell.startswith(("SDF", "DFF", "DLL", "DHL", "DFFL", "DFFH")):
        return "registers"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--macro-mw", type=float, required=True, help="flat figure added for each macro")
    parser.add_argument("--title", default="Power at the workload")
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"power_breakdown: {args.report} has no power_mw figure")

    totals = {key: 0.0 for key, _ in PARTS}
    counts = {key: 0 for key, _ in PARTS}
    rows = 0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            try:
                internal = float(row["internal_w"]) * 1e3
                switching = float(row["switching_w"]) * 1e3
                leakage = float(row["leakage_w"]) * 1e3
            except (KeyError, ValueError):
                sys.exit(f"power_breakdown: unreadable row {rows} of {args.instances}")
            name, cell = row["instance"], row["cell"]
            if cell.startswith(MACRO_CELLS):
                totals["macro_clock"] += internal
                totals["macro_output"] += switching
                totals["macro_leakage"] += leakage
                counts["macro_clock"] += 1
                counts["macro_output"] += 1
                counts["macro_leakage"] += 1
                totals["flat"] += args.macro_mw
                counts["flat"] += 1
                continue
            part = part_of(name, cell)
            totals[part] += internal + switching + leakage
            if internal + switching + leakage > 0.0 or not cell.startswith(("FILLER", "TAP", "DECAP")):
                counts[part] += 1
    if rows == 0:
        sys.exit(f"power_breakdown: {args.instances} holds no instance")

    total = sum(totals.values())
    measured = figures["power_mw"]
    if abs(total - measured) > 0.05:
        sys.exit(f"power_breakdown: parts sum to {total:.2f} mW, the run gives {measured:.2f} mW")

    lines = [args.title, "=" * len(args.title), "",
             ".. table::", "", "   ==========================  =========  ========",
             "   Part                        Instances  mW",
             "   ==========================  =========  ========"]
    for key, label in PARTS:
        lines.append(f"   {label:<26}  {counts[key]:>9}  {totals[key]:8.2f}")
    lines += ["   ==========================  =========  ========",
              f"   {'Total (power_mw)':<26}  {'':>9}  {measured:8.2f}",
              "   ==========================  =========  ========", ""]
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
