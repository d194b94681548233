#!/usr/bin/env python3
# ----------------------------------------------------------------
# sram_duty.py
# SRAM clock enable and access duty table
# ----------------------------------------------------------------

import argparse
import re
import sys

# Energy of one macro clock edge in the kit's Liberty, two edges a cycle
EDGE_PJ = 1.345
CLOCK_MHZ = 950.0
PIN_MW = 2 * EDGE_PJ * CLOCK_MHZ / 1000.0

PORTS = 13
BUDGET_MW = 1.0

LINE = re.compile(r"SRAM DUTY (\S+)\.u_duty (\w+) cycles (\d+) enable (\d+) access (\d+)")

# Gate enable source of each macro clock pin, by instance path
SOURCES = [
    (r"u_histogram(\d)\.u_memory$", "rclk",
     lambda match: f"u_decoder{match.group(1)}.update_valid | u_select.reading"),
    (r"u_histogram(\d)\.u_memory$", "wclk",
     lambda match: "own_write_q | u_select.rewrite_valid"),
    (r"u_candidate\.g_bank_side\[(\d)\]\.g_bank_lane\[(\d)\]\..*", "clk",
     lambda match: f"g_bank_side[{match.group(1)}].g_bank_lane[{match.group(2)}].clock_enable_q"),
    (r"u_nms\.u_(box|area)_memory\d?$", "clk",
     lambda match: "memory_enable_q"),
    (r"u_proposal\.g_bank\[(\d)\]\..*", "clk",
     lambda match: f"keep_valid & g_bank[{match.group(1)}].write_bank_q | g_bank[{match.group(1)}].read_enable_q"),
]


def source_of(path, pin):
    for pattern, source_pin, name in SOURCES:
        match = re.search(pattern, path)
        if match and pin == source_pin:
            return name(match)
    return "unknown"


def short_name(path):
    parts = path.split(".")
    unit = next((index for index, part in enumerate(parts) if part.startswith("u_")), 0)
    return f"{parts[unit]}.{parts[-1]}" if parts[-1] != parts[unit] else parts[unit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="simulation log with the monitor's SRAM DUTY lines")
    parser.add_argument("--rst", help="table to write")
    args = parser.parse_args()

    rows = []
    with open(args.log) as handle:
        for line in handle:
            match = LINE.search(line)
            if match:
                path, pin, cycles, enabled, accessed = match.groups()
                rows.append((path, pin, int(cycles), int(enabled), int(accessed)))

    failures = []
    if len(rows) != PORTS:
        failures.append(f"{len(rows)} macro clock pins reported, {PORTS} expected")

    # Table
    header = ("Macro", "Pin", "Gate enable source", "Access (%)", "Enable (%)", "Extra (mW)")
    lines = []
    extra_total = 0.0
    for path, pin, cycles, enabled, accessed in sorted(rows):
        if cycles == 0:
            failures.append(f"{path} {pin}: no clk cycles counted")
            continue
        if enabled < accessed:
            failures.append(f"{path} {pin}: enabled in {enabled} cycles, accessed in {accessed}")
        extra = PIN_MW * (enabled - accessed) / cycles
        extra_total += extra
        lines.append((short_name(path), pin, source_of(path, pin), f"{100.0 * accessed / cycles:.2f}",
                      f"{100.0 * enabled / cycles:.2f}", f"{extra:.3f}"))

    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    for row in lines:
        text.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    text.append(rule)
    cycles = rows[0][2] if rows else 0
    text.append("")
    text.append(f"{cycles} clk cycles, gate-open power above the accesses {extra_total:.3f} mW "
                f"at {CLOCK_MHZ:.0f} MHz ({PIN_MW:.3f} mW a pin), budget {BUDGET_MW:.1f} mW")

    if extra_total >= BUDGET_MW:
        failures.append(f"extra power {extra_total:.3f} mW reaches the budget of {BUDGET_MW:.1f} mW")

    print("\n".join(text))
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write("\n".join(text) + "\n")

    for failure in failures:
        print(f"sram-duty: FAIL, {failure}")
    if failures:
        return 1
    print(f"sram-duty: PASS, {len(rows)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
