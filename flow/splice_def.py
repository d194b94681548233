#!/usr/bin/env python3
# ----------------------------------------------------------------
# splice_def.py
# Routed nets of a scratch DEF spliced into the edited DEF
# ----------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    sys.exit(f"splice_def: {message}")


def section(text, name):
    """Start and end of a DEF section and its entries by name."""
    match = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    if not match:
        return None
    end = text.index(f"\nEND {name}\n", match.end()) + 1
    entries = {}
    starts = [found.start() for found in re.finditer(r"^    - ", text[match.end():end], re.M)]
    starts = [match.end() + start for start in starts] + [end]
    for begin, finish in zip(starts, starts[1:]):
        entries[text[begin:finish].split()[1]] = text[begin:finish]
    return match.start(), end, int(match.group(1)), entries


def connections(entry):
    """The pins of a net entry, whatever its wiring."""
    head = re.split(r"\n\s+\+ (ROUTED|FIXED|COVER|NOSHIELD)", entry)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0]))


def routed_wiring(entry, net):
    """Wiring held as FIXED for the route session goes back to routed wiring."""
    blocks = list(re.finditer(r"(\s)\+ (ROUTED|FIXED) ", entry))
    if not any(block.group(2) == "FIXED" for block in blocks):
        return entry
    keywords = re.findall(r"\s\+ (\S+)", entry[blocks[0].start():])
    if any(keyword not in ("ROUTED", "FIXED") for keyword in keywords):
        fail(f"net {net} has other statements between its wiring blocks")
    text = entry[:blocks[0].start()] + blocks[0].group(1) + "+ ROUTED "
    for block, following in zip(blocks, blocks[1:] + [None]):
        end = following.start() if following else len(entry)
        text += entry[block.end():end]
        if following:
            text += following.group(1) + "NEW "
    return text


def main():
    parser = argparse.ArgumentParser(description="Wiring of the changed nets into the edited DEF")
    parser.add_argument("--edited", required=True, help="DEF of the edit with the dead branches cut")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed them")
    parser.add_argument("--edit", required=True, help="edit of the layout stage, for its list of changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.edit) as handle:
        listing = re.search(r"^set metal_rerouted \{\n(.*?)^\}", handle.read(), re.M | re.S)
    if not listing:
        fail(f"{args.edit} lists no changed nets")
    nets = re.findall(r"^\s*\{(.*)\}\s*$", listing.group(1), re.M)

    with open(args.edited) as handle:
        edited = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()

    # Nets
    start, end, count, entries = section(edited, "NETS")
    _, _, _, routed_entries = section(routed, "NETS")
    for net in nets:
        name = net.replace("[", "\\[").replace("]", "\\]") if net not in entries else net
        if name not in entries or name not in routed_entries:
            fail(f"net {net} is missing in one of the DEF files")
        if connections(entries[name]) != connections(routed_entries[name]):
            fail(f"net {net} has other pins in the scratch DEF")
        entries[name] = routed_wiring(routed_entries[name], net)
    body = "".join(entries.values())
    text = edited[:start] + f"NETS {count} ;\n" + body + edited[end:]

    # Vias that the router made in the scratch session
    vias = section(text, "VIAS")
    routed_vias = section(routed, "VIAS")
    added = 0
    if routed_vias:
        if vias is None:
            fail("the edited DEF has no VIAS section to take the router's vias")
        via_start, via_end, via_count, via_entries = vias
        for name, entry in routed_vias[3].items():
            if name not in via_entries:
                via_entries[name] = entry
                added += 1
        text = text[:via_start] + f"VIAS {len(via_entries)} ;\n" + "".join(via_entries.values()) + text[via_end:]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"splice_def: {len(nets)} nets and {added} vias taken from {args.routed}")


if __name__ == "__main__":
    main()
