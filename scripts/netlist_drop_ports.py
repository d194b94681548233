#!/usr/bin/env python3
# ----------------------------------------------------------------
# netlist_drop_ports.py
# Copy of a gate netlist without some top ports
# ----------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def drop_ports(text, top, ports):
    head = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not head:
        raise ValueError(f"module {top} with a port list not found")
    end = text.find("endmodule", head.end())
    if end < 0:
        raise ValueError(f"module {top} has no endmodule")

    names = [name.strip() for name in head[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"{top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = text[head.start():head.start(1)] + ", ".join(kept) + text[head.end(1):head.end()]

    body = text[head.end():end]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body)
        if count != 1:
            raise ValueError(f"output declaration of {port} not found once in {top}")
    return text[:head.start()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with top outputs turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], required=True)
    args = parser.parse_args()
    try:
        text = drop_ports(Path(args.netlist).read_text(), args.top, args.port)
    except (OSError, ValueError) as error:
        sys.exit(f"netlist_drop_ports: {args.netlist}: {error}")
    Path(args.copy).write_text(text)


if __name__ == "__main__":
    main()
