#!/usr/bin/env python3
# ===================================================================
# srst_select.py : sync-reset flip-flops whose reset is logic
# ===================================================================
"""Write a Yosys selection of the sync-reset flip-flops to unmap.

Reads the netlist that synth_ecp5 has mapped up to its map_ffs step
(fine-grained $_SDFF*_ cells) and selects every $_SDFFCE*_ cell, whose
reset the ECP5 can only take through logic in front of LSR, and every
$_SDFF*_ and $_SDFFE*_ cell whose reset is driven by anything but a
flip-flop, a port or a constant. Their resets then go into the data
logic instead of a logic-driven LSR. Usage:
    srst_select.py NETLIST.json SELECTION.ys

Every module of the netlist is read, so units that keep their own
hierarchy are covered. Cell names of this stage are unique across the
design, so the selection names cells without their module.
"""
import json
import sys

FLOPS = ("$_DFF", "$_DFFE", "$_SDFF", "$_SDFFE", "$_SDFFCE", "$_ALDFF", "$_DFFSR")


def main():
    netlist, selection = sys.argv[1:3]
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    picked, total = [], 0
    for module in modules.values():
        if module.get("attributes", {}).get("blackbox"):
            continue
        cells = module["cells"]
        driver = {}
        for cell in cells.values():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        if isinstance(bit, int):
                            driver[bit] = cell["type"]
        for name, cell in cells.items():
            kind = cell["type"]
            if not kind.startswith("$_SDFF"):
                continue
            total += 1
            reset = cell["connections"]["R"][0]
            if kind.startswith("$_SDFFCE"):
                picked.append(name)
            elif not isinstance(reset, str) and reset in driver and not driver[reset].startswith(FLOPS):
                picked.append(name)
    if len(set(picked)) != len(picked):
        sys.exit("srst_select: a cell name repeats across modules")
    if total == 0:
        sys.exit("srst_select: no sync-reset flip-flops in the netlist")
    with open(selection, "w") as out:
        out.write("select -none\n")
        for name in picked:
            out.write("select -add c:%s\n" % name)
    print(f"srst_select: {len(picked)} of {total} sync-reset flip-flops get their reset in logic")


if __name__ == "__main__":
    main()
