#!/usr/bin/env python3
# ===================================================================
# wire_demand.py : wire-demand estimate of a placement (RUDY)
# ===================================================================
"""Estimate where a placement asks the most of the routing.

Reads a netlist that nextpnr wrote with --write after placement (or
after routing: only the cells' tiles are used). Each net of two to 2,000
tile pins spreads its half-perimeter wire length evenly over its bounding
box (rectangular uniform wire density). Global clock nets and the
packer's constant nets are left out, because they use their own wires.
The map is averaged over 5 x 5 tiles.

Prints the total half-perimeter length, the peak and percentiles of the
map, the net groups (cell name to its fifth level, bit indices removed)
that add the most demand to the hottest 2 % of tiles, and the longest
nets. With --png, also writes the map as a picture (blue low, red high,
scaled to its own peak).
"""
import argparse
import collections
import json
import re
import sys

from placement_png import BEL, write_png

SKIP = ("$glbnet", "$PACKER")


def load(path):
    with open(path) as handle:
        netlist = json.load(handle)
    module = next(iter(netlist["modules"].values()))
    tiles = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        bel = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not bel:
            continue
        tile = (int(bel.group(1)), int(bel.group(2)))
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    tiles[bit].append(tile)
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    if not tiles:
        sys.exit(f"wire_demand: {path} holds no placed cells (NEXTPNR_BEL)")
    return tiles, names


def group_of(name):
    return ".".join(re.sub(r"\[\d+\]", "", name).split(".")[:5])


def write_map(path, grid, scale=4):
    peak = max(max(row) for row in grid) or 1.0
    pixels = []
    for row in grid:
        line = []
        for v in row:
            red = int(255 * v / peak)
            line += [(red, 0, 255 - red)] * scale
        pixels += [line] * scale
    write_png(path, len(grid[0]) * scale, len(grid) * scale, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--png")
    parser.add_argument("--groups", type=int, default=12)
    args = parser.parse_args()

    tiles, names = load(args.netlist)
    width = max(x for pins in tiles.values() for x, _ in pins) + 2
    height = max(y for pins in tiles.values() for _, y in pins) + 2
    demand = [[0.0] * width for _ in range(height)]
    by_group = collections.defaultdict(list)
    nets = []
    for bit, pins in tiles.items():
        name = names.get(bit, f"bit {bit}")
        if len(pins) < 2 or len(pins) > 2000 or name.startswith(SKIP):
            continue
        x0, x1 = min(x for x, _ in pins), max(x for x, _ in pins)
        y0, y1 = min(y for _, y in pins), max(y for _, y in pins)
        length = (x1 - x0) + (y1 - y0)
        if length == 0:
            continue
        share = (length + 1) / ((x1 - x0 + 1) * (y1 - y0 + 1))
        for y in range(y0, y1 + 1):
            row = demand[y]
            for x in range(x0, x1 + 1):
                row[x] += share
        by_group[group_of(name)].append((x0, y0, x1, y1, share))
        nets.append((length, len(pins), name))

    # 5 x 5 mean, edges repeated
    def at(x, y):
        return demand[min(max(y, 0), height - 1)][min(max(x, 0), width - 1)]
    smooth = [[sum(at(x + i, y + j) for i in range(-2, 3) for j in range(-2, 3)) / 25.0
               for x in range(width)] for y in range(height)]

    values = sorted(v for row in smooth for v in row)
    def pct(p):
        return values[min(len(values) - 1, int(p / 100.0 * len(values)))]
    peak_y, peak_x = max(((y, x) for y in range(height) for x in range(width)), key=lambda t: smooth[t[0]][t[1]])
    print(f"nets {len(nets)}, total half-perimeter {sum(n[0] for n in nets)}")
    print(f"demand (5x5 mean): median {pct(50):.1f}, 90th {pct(90):.1f}, 99th {pct(99):.1f}, "
          f"peak {smooth[peak_y][peak_x]:.1f} at X{peak_x}/Y{peak_y}")

    threshold = pct(98)
    hot = [[smooth[y][x] >= threshold for x in range(width)] for y in range(height)]
    totals = []
    for group, boxes in by_group.items():
        total = 0.0
        for x0, y0, x1, y1, share in boxes:
            for y in range(y0, y1 + 1):
                total += share * sum(hot[y][x0:x1 + 1])
        totals.append((total, group))
    totals.sort(reverse=True)
    print(f"net groups in the hottest 2 % of tiles (demand >= {threshold:.1f}):")
    for total, group in totals[:args.groups]:
        print(f"  {total:9.1f}  {group}")
    nets.sort(reverse=True)
    print("longest nets (half-perimeter, pins):")
    for length, pins, name in nets[:8]:
        print(f"  {length:4d} {pins:5d}  {name}")
    if args.png:
        write_map(args.png, smooth)


if __name__ == "__main__":
    main()
