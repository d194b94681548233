#!/usr/bin/env python3
# ----------------------------------------------------------------
# congestion_map.py
# Picture and summary of the global route's demand per gcell
# ----------------------------------------------------------------

import argparse
import json
import struct
import sys
import zlib

# demand over capacity, and the colour from that share up
COLOURS = [(0.0, (16, 16, 48)), (0.5, (24, 96, 160)), (0.7, (40, 170, 80)),
           (0.85, (230, 210, 40)), (0.95, (240, 120, 20)), (1.0, (220, 20, 20))]
BANDS = (0.7, 0.85, 0.95, 1.0)


def colour(share):
    chosen = COLOURS[0][1]
    for low, rgb in COLOURS:
        if share >= low:
            chosen = rgb
    return chosen


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in pixels[y * width:(y + 1) * width] for v in rgb)
                   for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gcells", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    args = parser.parse_args()

    cells = []
    with open(args.gcells) as handle:
        header = handle.readline().split()
        if header != ["x0", "y0", "x1", "y1", "h_usage", "h_capacity", "v_usage", "v_capacity"]:
            sys.exit(f"congestion_map: {args.gcells} has header {header}")
        for number, line in enumerate(handle, start=2):
            try:
                cells.append([float(v) for v in line.split()])
            except ValueError:
                sys.exit(f"congestion_map: {args.gcells}:{number} is not a row of numbers")
    if not cells:
        sys.exit(f"congestion_map: {args.gcells} holds no gcell")
    plan = json.load(open(args.plan))

    width = int(plan["width"] * args.scale + 0.5)
    height = int(plan["height"] * args.scale + 0.5)
    pixels = [(0, 0, 0)] * (width * height)
    notch = (plan["notch_x"], plan["notch_y"])
    counted = {"horizontal": [], "vertical": []}
    worst = (0.0, None)
    # Gcells over a macro carry its obstructions as demand, so they are
    # drawn grey and left out of the counts.
    boxes = [macro["box"] for macro in plan["macros"]]
    for x0, y0, x1, y1, h_use, h_cap, v_use, v_cap in cells:
        if x0 >= notch[0] and y0 >= notch[1]:
            continue
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        if any(b[0] <= middle[0] <= b[2] and b[1] <= middle[1] <= b[3] for b in boxes):
            for py in range(int(y0 * args.scale), min(height, int(y1 * args.scale + 0.999))):
                row = (height - 1 - py) * width
                for px in range(int(x0 * args.scale), min(width, int(x1 * args.scale + 0.999))):
                    pixels[row + px] = (70, 70, 70)
            continue
        shares = []
        for name, use, cap in (("horizontal", h_use, h_cap), ("vertical", v_use, v_cap)):
            if cap > 0:
                share = use / cap
                counted[name].append(share)
                shares.append(share)
        share = max(shares, default=0.0)
        if share > worst[0]:
            worst = (share, (x0, y0))
        rgb = colour(share)
        for py in range(int(y0 * args.scale), min(height, int(y1 * args.scale + 0.999))):
            row = (height - 1 - py) * width
            for px in range(int(x0 * args.scale), min(width, int(x1 * args.scale + 0.999))):
                pixels[row + px] = rgb

    # macro outlines in white, the corner channel in grey
    def frame(box, rgb):
        xa, ya, xb, yb = (int(v * args.scale) for v in box)
        for px in range(max(0, xa), min(width, xb + 1)):
            for py in (ya, yb):
                if 0 <= py < height:
                    pixels[(height - 1 - py) * width + px] = rgb
        for py in range(max(0, ya), min(height, yb + 1)):
            for px in (xa, xb):
                if 0 <= px < width:
                    pixels[(height - 1 - py) * width + px] = rgb

    for macro in plan["macros"]:
        frame(macro["box"], (255, 255, 255))
    frame(plan["corner_channel"], (160, 160, 160))
    write_png(args.png, width, height, pixels)

    lines = [f"gcells inside the L and outside the macros: {len(counted['horizontal'])} horizontal, "
             f"{len(counted['vertical'])} vertical"]
    for name, shares in counted.items():
        parts = [f"{100.0 * sum(1 for s in shares if s >= band) / len(shares):.2f}% at or over {band:.0%}"
                 for band in BANDS]
        lines.append(f"{name}: " + ", ".join(parts))
    lines.append(f"fullest gcell: {100 * worst[0]:.0f}% at {worst[1][0]:.1f}, {worst[1][1]:.1f} um")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
