#!/usr/bin/env python3
# ----------------------------------------------------------------
# cell_audit.py
# Cell list audit of a gate netlist
# ----------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 32.0

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
    "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam", "genvar", "generate",
    "endgenerate", "always", "initial", "function", "endfunction", "task", "endtask", "specify",
    "endspecify", "timeunit", "timeprecision",
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(\[[^\]]*\]\s*)?\(", re.S)
MODULE = re.compile(rf"^module\s+({IDENTIFIER})", re.S)


class NetlistError(Exception):
    pass


def load_cells(path):
    cells = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read the cell list {path}: {error}")
    header = lines[0].split("\t") if lines else []
    if header[:4] != ["cell", "flavour", "kind", "state"]:
        raise NetlistError(f"{path} is not a cell list of approved_library.py")
    for line in lines[1:]:
        name, flavour, kind, state, reason = (line.split("\t") + [""] * 5)[:5]
        cells[name] = {"flavour": flavour, "kind": kind, "state": state, "reason": reason}
    if not cells:
        raise NetlistError(f"{path} lists no cells")
    return cells


def strip_text(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text


def statements(text):
    # Splits on semicolons outside escaped identifiers. An escaped name ends at white space.
    parts = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    tail = "".join(current).strip()
    if tail:
        parts.append(tail)
    return parts


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    modules = {}
    current = None
    for statement in statements(strip_text(text)):
        while statement.startswith("endmodule"):
            if current is None:
                raise NetlistError(f"{path}: endmodule without module")
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        match = MODULE.match(statement)
        if match:
            if current is not None:
                raise NetlistError(f"{path}: module {match[1]} starts inside {current}")
            current = match[1]
            modules[current] = []
            continue
        if current is None:
            if statement.startswith("`"):
                continue
            raise NetlistError(f"{path}: text outside a module: {statement[:60]!r}")
        word = statement.split(None, 1)[0]
        if word in KEYWORDS or word.startswith("`"):
            continue
        match = INSTANCE.match(statement)
        if not match or statement.count("(") != statement.count(")"):
            raise NetlistError(f"{path}: cannot read the statement {statement[:80]!r} in {current}")
        modules[current].append((match[1], match[2], statement))
    if current is not None:
        raise NetlistError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def flatten(modules, top, spare_prefix):
    # Counts leaf instances under the top, through any hierarchy the netlist
    # keeps, and apart from them the spare cells that the top holds.
    counts = Counter()
    spares = Counter()
    used = Counter()

    def walk(module, depth):
        if depth > 64:
            raise NetlistError(f"hierarchy under {top} is too deep or recursive")
        for cell, name, statement in modules[module]:
            if cell in modules:
                walk(cell, depth + 1)
            else:
                counts[cell] += 1
                if depth == 0 and spare_prefix and name.lstrip("\\").startswith(spare_prefix):
                    spares[cell] += 1
                    # A free spare has every pin on its cluster's ties or open.
                    nets = re.findall(r"\.\w+\s*\(\s*([^()\s]*)\s*\)", statement)
                    if any(net and not re.search(r"_tie_(high|low)$", net) for net in nets):
                        used[cell] += 1

    walk(top, 0)
    return counts, spares, used


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            raise NetlistError(f"top module {requested} is not in the netlist")
        return requested
    used = {cell for instances in modules.values() for cell, *_ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(sorted(tops)) or 'none'}; give --top")
    return tops[0]


def audit(counts, cells):
    withdrawn = Counter()
    slvt_sequential = Counter()
    unknown = Counter()
    logic = 0
    slvt = 0
    for cell, count in counts.items():
        entry = cells.get(cell)
        if entry is None:
            unknown[cell] += count
            continue
        if entry["kind"] in ("physical", "macro"):
            continue
        logic += count
        if entry["flavour"] == "SLVT":
            slvt += count
            if entry["kind"] == "sequential":
                slvt_sequential[cell] += count
        if entry["state"] == "withdrawn":
            withdrawn[cell] += count
    return withdrawn, slvt_sequential, unknown, logic, slvt


def main():
    parser = argparse.ArgumentParser(description="Audit a gate netlist against the approved cell list.")
    parser.add_argument("netlist")
    parser.add_argument("--cells", default="build/lib/cells.tsv", help="cell list written by approved_library.py")
    parser.add_argument("--top")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--spare-prefix", default="spare_", help="instance name prefix of the spare cells")
    args = parser.parse_args()

    try:
        cells = load_cells(args.cells)
        modules = read_netlist(args.netlist)
        top = find_top(modules, args.top)
        counts, spares, used = flatten(modules, top, args.spare_prefix)
    except NetlistError as error:
        print(f"cell_audit: ERROR {error}", file=sys.stderr)
        return 2
    if not counts:
        print(f"cell_audit: ERROR {args.netlist}: {top} holds no cell instance", file=sys.stderr)
        return 2

    withdrawn, slvt_sequential, unknown, logic, slvt = audit(counts, cells)
    share = 100.0 * slvt / logic if logic else 0.0
    failures = []
    if withdrawn:
        failures.append(f"{sum(withdrawn.values())} withdrawn instances")
    if slvt_sequential:
        failures.append(f"{sum(slvt_sequential.values())} SLVT sequential instances")
    if share > SLVT_LIMIT_PCT:
        failures.append(f"SLVT share {share:.2f}% over {SLVT_LIMIT_PCT:.0f}%")
    if unknown:
        failures.append(f"{sum(unknown.values())} instances of cells outside the kit")
    if logic == 0:
        failures.append("no standard cell instance")

    lines = [
        f"netlist                  {args.netlist}",
        f"top                      {top}",
        f"instances                {sum(counts.values())}",
        f"standard cell instances  {logic}",
        f"SLVT instances           {slvt}",
        f"SLVT share               {share:.2f}% (limit {SLVT_LIMIT_PCT:.0f}%)",
        f"withdrawn instances      {sum(withdrawn.values())}",
        f"SLVT sequential          {sum(slvt_sequential.values())}",
        f"cells outside the kit    {sum(unknown.values())}",
    ]
    for title, found in (("withdrawn", withdrawn), ("SLVT sequential", slvt_sequential), ("outside the kit", unknown)):
        for cell, count in sorted(found.items()):
            lines.append(f"  {title:<22} {cell:<32} {count}")

    # Spares count in the instance total and the SLVT share.
    lines.append(f"spare instances          {sum(spares.values())}")
    lines.append(f"logic without spares     {logic - sum(spares.values())}")
    lines.append(f"spare instances in use   {sum(used.values())}")
    for cell, count in sorted(spares.items()):
        lines.append(f"  {'spare':<22} {cell:<32} {count:<6} {used[cell]} in use, {count - used[cell]} free")
    lines.append(f"AUDIT {'FAIL: ' + '; '.join(failures) if failures else 'PASS'}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        Path(args.report).write_text(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
