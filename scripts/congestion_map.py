#!/usr/bin/env python3
"""M6 congestion map from global-route guides"""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}
DBU = 1000.0

# Bank columns over which M6 is the only east-west layer (x from and to, in um), by level
REGIONS = {
    "pcd_top": {"R1": (89.0, 122.0), "W": (124.0, 157.0), "R2": (279.0, 312.0)},
    "pcd_top_x32": {"R1": (91.6, 124.6), "W": (127.0, 160.0), "R2": (302.0, 335.0)},
}


def fail(message):
    print(f"congestion_map: FAIL: {message}", flush=True)
    sys.exit(1)


def read_guides(path):
    """Return {layer: [(x1, y1, x2, y2)]} in um, one rectangle per net and layer run."""
    shapes = defaultdict(list)
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d+)$")
    nets = 0
    inside = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if line == "(":
            inside = True
            nets += 1
        elif line == ")":
            inside = False
        elif inside:
            match = pattern.match(line)
            if not match:
                fail(f"{path}:{number}: can't read '{line}'")
            x1, y1, x2, y2 = (int(value) / DBU for value in match.groups()[:4])
            shapes[match.group(5)].append((x1, y1, x2, y2))
    if not nets:
        fail(f"{path} holds no nets")
    return nets, shapes


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def colour(usage):
    """Blue below half use, through green and yellow to red at full use."""
    level = max(0.0, min(1.0, usage))
    if level < 0.5:
        return (0, int(255 * level * 2), int(255 * (1 - level * 2)))
    return (int(255 * (level - 0.5) * 2), int(255 * (1 - (level - 0.5) * 2)), 0)


def main():
    parser = argparse.ArgumentParser(description="M6 demand against capacity over the banks, from route guides")
    parser.add_argument("guides", type=Path)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--level", default="pcd_top", choices=sorted(REGIONS))
    parser.add_argument("--png", type=Path)
    parser.add_argument("--limit", type=float, help="fail above this gcell usage in percent (default: report only)")
    args = parser.parse_args()

    if not args.guides.is_file():
        fail(f"no guide file {args.guides}")
    print(f"congestion_map: reading {args.guides}", flush=True)
    nets, shapes = read_guides(args.guides)
    if args.layer not in shapes:
        fail(f"no guides on {args.layer}")

    # The smallest guide side is the gcell size
    sizes = [min(x2 - x1, y2 - y1) for x1, y1, x2, y2 in shapes[args.layer]]
    cell = min(size for size in sizes if size > 0)
    columns = int(round(args.die[0] / cell)) + 1
    rows = int(round(args.die[1] / cell)) + 1
    capacity = cell / PITCH[args.layer]
    print(f"congestion_map: {nets} nets, gcell {cell:.3f} um, {capacity:.1f} {args.layer} tracks a gcell")

    # Count one track for each guide in each gcell that it crosses along the layer's direction
    demand = [[0] * columns for _ in range(rows)]
    for x1, y1, x2, y2 in shapes[args.layer]:
        for row in range(int(y1 / cell + 0.01), max(int(y1 / cell + 0.01) + 1, int(y2 / cell - 0.01) + 1)):
            for column in range(int(x1 / cell + 0.01), max(int(x1 / cell + 0.01) + 1, int(x2 / cell - 0.01) + 1)):
                if row < rows and column < columns:
                    demand[row][column] += 1

    # Summarize over each bank column and the whole die
    worst_all = 0.0
    for name, (left, right) in [("die", (0.0, args.die[0]))] + list(REGIONS[args.level].items()):
        cells = [demand[row][column] / capacity for row in range(rows) for column in range(columns)
                 if left <= (column + 0.5) * cell < right]
        cells.sort()
        mean = 100.0 * sum(cells) / len(cells)
        p99 = 100.0 * cells[int(0.99 * (len(cells) - 1))]
        worst = 100.0 * cells[-1]
        worst_all = max(worst_all, worst)
        print(f"congestion_map: {name:3s} x {left:6.1f} to {right:6.1f} um: {args.layer} use mean {mean:5.1f}%, "
              f"99th percentile {p99:5.1f}%, worst gcell {worst:5.1f}%")

    # Draw the map, north up
    if args.png:
        scale = 4
        width, height = columns * scale, rows * scale
        pixels = bytearray(width * height * 3)
        for row in range(rows):
            for column in range(columns):
                red, green, blue = colour(demand[row][column] / capacity)
                for dy in range(scale):
                    y = height - 1 - (row * scale + dy)
                    for dx in range(scale):
                        offset = (y * width + column * scale + dx) * 3
                        pixels[offset:offset + 3] = bytes((red, green, blue))
        write_png(args.png, pixels, width, height)
        print(f"congestion_map: wrote {args.png}")

    if args.limit is not None and worst_all > args.limit:
        fail(f"worst {args.layer} gcell at {worst_all:.1f}%, over {args.limit:.0f}%")
    print(f"congestion_map: done: worst {args.layer} gcell {worst_all:.1f}%")


if __name__ == "__main__":
    main()
