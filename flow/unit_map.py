#!/usr/bin/env python3
# ===================================================================
# unit_map.py : where each unit lands on the die
# ===================================================================
"""Tabulate the placed cells of a routed netlist by unit.

For each unit the table gives its logic cells, flip-flops and block
RAMs, the tile box that holds 90 % of its logic cells (5th to 95th
percentile in each axis, so a few strays do not stretch it), and its
centre. A cell that no prefix matches counts as "other", and more
than 2 % of the logic in "other" fails the run, because the table
would then hide a unit.
"""
import argparse
import json
import re
import sys

# Ordered (pattern, unit); the first match wins
UNITS = [
    (r"core\.u_costing\.cache\[(\d+)\]", "window cache {}"),
    (r"core\.u_costing\.lane\[(\d+)\]", "lane {}"),
    (r"core\.u_costing\.u_scheduler", "scheduler"),
    (r"core\.u_costing\.u_collector", "collector"),
    (r"core\.u_costing\.u_store", "CTU store"),
    (r"core\.u_costing\.", "costing glue"),
    (r"core\.u_derive\.u_engine_(\d+)", "derivation engine {}"),
    (r"core\.u_derive\.", "collocated loader"),
    (r"core\.u_store_manager", "store manager"),
    (r"sdram_a", "SDRAM channel A"),
    (r"sdram_b", "SDRAM channel B"),
    (r"core\.u_parser", "parser"),
    (r"core\.u_regfile", "register file"),
    (r"link_rx", "link receiver"),
    (r"link_tx", "link transmitter"),
    (r"clocks", "clocks and resets"),
    (r"core\.", "core glue"),
]
PATTERNS = [(re.compile(pattern), label) for pattern, label in UNITS]

BEL = re.compile(r"X(\d+)/Y(\d+)/")
LOGIC = {"TRELLIS_COMB", "TRELLIS_SLICE", "LUT4", "CCU2C", "TRELLIS_RAMW"}
FLOP = {"TRELLIS_FF"}
BRAM = {"DP16KD"}


def unit_of(name):
    for pattern, label in PATTERNS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return "other"


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed.json written by nextpnr-ecp5")
    parser.add_argument("--title", default="")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText simple table")
    args = parser.parse_args()

    with open(args.routed) as handle:
        netlist = json.load(handle)
    module = next(iter(netlist["modules"].values()))

    # Carry cells that nextpnr splits off lose their names, so they take
    # the unit of the named cells that share their nets.
    owner = {}
    for name, cell in module["cells"].items():
        if not name.startswith("$"):
            for bits in cell.get("connections", {}).values():
                for bit in bits:
                    owner.setdefault(bit, unit_of(name))

    def unit_by_nets(cell):
        votes = {}
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if bit in owner:
                    votes[owner[bit]] = votes.get(owner[bit], 0) + 1
        return max(votes, key=votes.get) if votes else "other"

    # a chain of such cells is followed one link a pass
    unnamed = {name: cell for name, cell in module["cells"].items() if name.startswith("$")}
    found = {}
    for _ in range(64):
        progress = False
        for name, cell in unnamed.items():
            if name in found:
                continue
            unit = unit_by_nets(cell)
            if unit != "other":
                found[name] = unit
                progress = True
                for bits in cell.get("connections", {}).values():
                    for bit in bits:
                        owner.setdefault(bit, unit)
        if not progress:
            break

    units = {}
    placed = 0
    for name, cell in module["cells"].items():
        bel = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not bel:
            continue
        placed += 1
        kind = cell["type"]
        unit = found.get(name, "other") if name.startswith("$") else unit_of(name)
        entry = units.setdefault(unit, {"logic": 0, "ff": 0, "bram": 0, "x": [], "y": []})
        if kind in LOGIC:
            entry["logic"] += 1
            entry["x"].append(int(bel.group(1)))
            entry["y"].append(int(bel.group(2)))
        elif kind in FLOP:
            entry["ff"] += 1
        elif kind in BRAM:
            entry["bram"] += 1
    if placed == 0:
        sys.exit(f"unit_map: no placed cell in {args.routed}")

    total_logic = sum(entry["logic"] for entry in units.values())
    stray = units.get("other", {}).get("logic", 0)

    def order(label):
        words = label.split()
        return (words[:-1], int(words[-1])) if words[-1].isdigit() else (words, -1)

    count = (lambda number: f"{number:,}") if args.rst else str
    rows = []
    for label in sorted(units, key=order):
        entry = units[label]
        if entry["x"]:
            box_x = f"{percentile(entry['x'], 0.05)}-{percentile(entry['x'], 0.95)}"
            box_y = f"{percentile(entry['y'], 0.05)}-{percentile(entry['y'], 0.95)}"
            centre = f"{sum(entry['x']) // len(entry['x'])},{sum(entry['y']) // len(entry['y'])}"
        else:
            box_x = box_y = centre = "-"
        rows.append((label, count(entry["logic"]), count(entry["ff"]), str(entry["bram"]),
                     box_x, box_y, centre))
    total_ff = sum(e["ff"] for e in units.values())
    total_bram = sum(e["bram"] for e in units.values())
    rows.append(("total", count(total_logic), count(total_ff), str(total_bram), "", "", ""))

    if args.title:
        print(args.title)
    heads = ("Unit", "Logic", "FF", "BRAM", "x box", "y box", "Centre") if args.rst else \
            ("unit", "logic", "ff", "bram", "x box", "y box", "centre")
    if args.rst:
        widths = [max(len(row[k]) for row in rows + [heads]) for k in range(7)]
        rule = "  ".join("=" * w for w in widths)
        print(rule)
        print("  ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
        print(rule)
    else:
        print(f"{heads[0]:<22} {heads[1]:>7} {heads[2]:>7} {heads[3]:>5}   {heads[4]:>9} {heads[5]:>9}   {heads[6]:>9}")
        for row in rows:
            print(f"{row[0]:<22} {row[1]:>7} {row[2]:>7} {row[3]:>5}   {row[4]:>9} {row[5]:>9}   {row[6]:>9}".rstrip())

    if stray > 0.02 * total_logic:
        sys.exit(f"unit_map: {stray} of {total_logic} logic cells match no unit")


if __name__ == "__main__":
    main()
