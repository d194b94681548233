#!/usr/bin/env python3
# ----------------------------------------------------------------
# approved_library.py
# Approved ASAP7 cell library derived from the kit
# ----------------------------------------------------------------

import argparse
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------
# Kit layout
# ----------------------------------------------------------------

FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
MACROS = ("fakeregfile_128x64", "fakeram_256x64", "fakeram7_64x256")

# ----------------------------------------------------------------
# Cell rules
# ----------------------------------------------------------------

WITHDRAWN_FUNCTIONS = {"FAx1", "HAxp5", "MAJIxp5", "MAJx2", "MAJx3"}
WITHDRAWN_COMPLEX = re.compile(r"^(AOI|OAI|AO|OA)33[23]x")
SEQUENTIAL_PREFIX = re.compile(r"^(DFF|DHL|DLL|ICG|SDF|ASYNC)")
PHYSICAL_PREFIX = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<tag>SRAM|SL|L|R)$")

# Flops without a scan twin. The scan swap turns DFFHQN into SDFH, so plain
# registers must map to DFFHQN, and no scan flop has an asynchronous set or reset.
NO_SCAN_TWIN = {"DFFHQx4", "DFFLQx4", "DFFASRHQNx1"}

# Scan flops and lock-up latches come from the scan step, never from synthesis.
SYNTHESIS_BARRED = ("SDF*", "DLL*", "DHL*")


def split_name(cell):
    match = CELL_NAME.match(cell)
    if not match:
        return None, None
    flavour = {tag: name for name, tag in FLAVOURS.items()}.get(match["tag"], "SRAM")
    return match["base"], flavour


def withdrawn_reason(cell, sequential):
    base, flavour = split_name(cell)
    if base is None:
        return ""
    if re.search(r"xp33$", base):
        return "xp33 drive"
    if base in WITHDRAWN_FUNCTIONS:
        return "adder or majority cell"
    if WITHDRAWN_COMPLEX.match(base):
        return "332 or 333 complex gate"
    if flavour == "SLVT" and sequential:
        return "SLVT sequential cell"
    return ""


def is_sequential_name(cell):
    base, _ = split_name(cell)
    return bool(base and SEQUENTIAL_PREFIX.match(base))


# ----------------------------------------------------------------
# Liberty filtering
# ----------------------------------------------------------------

CELL_HEAD = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
SEQUENTIAL_GROUP = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", re.M)


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def cell_spans(text):
    # Yields (name, start, end) of each cell group, end just past its closing brace.
    braces = re.compile(r"[{}]")
    for match in CELL_HEAD.finditer(text):
        depth = 0
        end = None
        for brace in braces.finditer(text, match.end() - 1):
            depth += 1 if brace[0] == "{" else -1
            if depth == 0:
                end = brace.end()
                break
        if end is None:
            raise ValueError(f"unbalanced braces in cell {match[1]}")
        yield match[1], match.start(), end


def filter_liberty(source, target, barred):
    text = read_text(source)
    kept = []
    removed = []
    sequential = {}
    position = 0
    for name, start, end in cell_spans(text):
        body = text[start:end]
        sequential[name] = bool(SEQUENTIAL_GROUP.search(body))
        if barred(name, sequential[name]):
            kept.append(text[position:start])
            removed.append(name)
            position = end
    kept.append(text[position:])
    if not sequential:
        raise ValueError(f"{source}: no cells found")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(kept))
    return sequential, removed


# ----------------------------------------------------------------
# Kit search
# ----------------------------------------------------------------

def find_one(folder, pattern):
    found = sorted({path.resolve() for path in folder.glob(pattern)})
    if len(found) != 1:
        raise FileNotFoundError(f"{folder}/{pattern}: expected one file, found {len(found)}")
    return found[0]


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)


# ----------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------

def write_lines(path, lines):
    path.write_text("".join(f"{line}\n" for line in lines))


def make_list(name, values):
    if not values:
        return f"{name} :=\n"
    return f"{name} := \\\n" + " \\\n".join(f"  {value}" for value in values) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Derive the approved library from the installed ASAP7 kit.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/lib")
    parser.add_argument("--flavours", default="LVT RVT SLVT",
                        help="flavours for mapping, first one gives every sequential cell")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    flavours = args.flavours.split()
    for flavour in flavours:
        if flavour not in FLAVOURS:
            sys.exit(f"approved_library: unknown flavour {flavour}")
    primary = flavours[0]
    if primary == "SLVT":
        sys.exit("approved_library: SLVT cannot give the sequential cells")

    lib_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"
    cells = {}
    liberty = {corner: [] for corner in CORNERS}

    # Standard cells, every flavour and corner
    for flavour in FLAVOURS:
        for corner in CORNERS:
            for group in GROUPS:
                source = find_one(lib_dir, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*")
                target = out / "liberty" / corner / source.name.removesuffix(".gz")
                sequential, removed = filter_liberty(source, target, lambda name, seq: bool(withdrawn_reason(name, seq)))
                for name, is_seq in sequential.items():
                    cells[name] = (flavour, "sequential" if is_seq else "combinational")
                if flavour in flavours:
                    liberty[corner].append(target)

    # Physical cells and macros, known by LEF alone
    tech_lef = find_one(lef_dir, "asap7_tech_1x_*.lef")
    cell_lefs = [find_one(lef_dir, f"asap7sc7p5t_28_{FLAVOURS[flavour]}_1x_*.lef") for flavour in flavours]
    for flavour in FLAVOURS:
        for name in lef_macros(find_one(lef_dir, f"asap7sc7p5t_28_{FLAVOURS[flavour]}_1x_*.lef")):
            if name not in cells and PHYSICAL_PREFIX.match(split_name(name)[0] or ""):
                cells[name] = (flavour, "physical")
    macro_lefs = [find_one(lef_dir, f"{name}.lef") for name in MACROS]
    macro_libs = [find_one(lib_dir, f"{name}.lib") for name in MACROS]
    for name in MACROS:
        cells[name] = ("-", "macro")

    # Cell states
    withdrawn = []
    dont_use = []
    rows = []
    for name in sorted(cells):
        flavour, kind = cells[name]
        reason = withdrawn_reason(name, kind == "sequential")
        base, _ = split_name(name)
        state = "approved"
        if reason:
            state = "withdrawn"
            withdrawn.append(name)
        elif kind == "sequential" and (base in NO_SCAN_TWIN or flavour != primary):
            state = "dont_use"
            reason = "no scan twin" if base in NO_SCAN_TWIN else f"sequential cells are {primary}"
        elif flavour != "-" and flavour not in flavours:
            state = "dont_use"
            reason = "flavour not approved for mapping"
        if state != "approved":
            dont_use.append(name)
        rows.append((name, flavour, kind, state, reason))

    synthesis_dont_use = sorted(set(dont_use) | {
        name for name in cells
        if cells[name][1] == "sequential" and any(fnmatch.fnmatch(name, pattern) for pattern in SYNTHESIS_BARRED)})

    # Files for the flow
    out.mkdir(parents=True, exist_ok=True)
    write_lines(out / "cells.tsv", ["cell\tflavour\tkind\tstate\treason"] + ["\t".join(row) for row in rows])
    write_lines(out / "withdrawn.txt", withdrawn)
    write_lines(out / "dont_use.txt", dont_use)
    write_lines(out / "synthesis_dont_use.txt", synthesis_dont_use)
    for corner in CORNERS:
        write_lines(out / f"liberty_{corner.lower()}.txt", [str(path) for path in liberty[corner]])
    write_lines(out / "macro_liberty.txt", [str(path) for path in macro_libs])
    write_lines(out / "lef.txt", [str(tech_lef)] + [str(path) for path in cell_lefs + macro_lefs])

    primary_tag = FLAVOURS[primary]
    fragment = [
        "# Generated by scripts/approved_library.py, do not edit\n",
        f"APPROVED_FLAVOURS := {' '.join(flavours)}\n",
        f"APPROVED_PRIMARY_TAG := {primary_tag}\n",
        make_list("APPROVED_LIB_SS", [str(path) for path in liberty["SS"]]),
        make_list("APPROVED_LIB_TT", [str(path) for path in liberty["TT"]]),
        make_list("APPROVED_LIB_FF", [str(path) for path in liberty["FF"]]),
        make_list("APPROVED_MACRO_LIB", [str(path) for path in macro_libs]),
        f"APPROVED_TECH_LEF := {tech_lef}\n",
        make_list("APPROVED_CELL_LEF", [str(path) for path in cell_lefs]),
        make_list("APPROVED_MACRO_LEF", [str(path) for path in macro_lefs]),
        f"APPROVED_DONT_USE := {' '.join(dont_use)}\n",
        f"APPROVED_TAP_CELL := TAPCELL_ASAP7_75t_{primary_tag}\n",
        f"APPROVED_TIE_HIGH := TIEHIx1_ASAP7_75t_{primary_tag} H\n",
        f"APPROVED_TIE_LOW := TIELOx1_ASAP7_75t_{primary_tag} L\n",
        f"APPROVED_CLOCK_GATE := ICGx1_ASAP7_75t_{primary_tag}\n",
        f"APPROVED_SCAN_FLOP := SDFHx1_ASAP7_75t_{primary_tag}\n",
        f"APPROVED_LOCKUP_LATCH := DLLx1_ASAP7_75t_{primary_tag}\n",
    ]
    (out / "approved.mk").write_text("".join(fragment))

    approved = sum(1 for row in rows if row[3] == "approved")
    print(f"approved_library: {approved} approved, {len(withdrawn)} withdrawn, "
          f"{len(dont_use) - len(withdrawn)} not for use, flavours {' '.join(flavours)}")


if __name__ == "__main__":
    main()
