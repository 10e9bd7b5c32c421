#!/usr/bin/env python3
# ===================================================================
# carry_outs.py : drop the unread carry outputs of chain ends
# ===================================================================
"""Disconnect every CCU2C carry output that nothing reads.

synth_ecp5 leaves the last COUT of an adder's carry chain on a wire of
its own even when no cell reads it. nextpnr-ecp5 then ends the chain
with a pass-out CCU2C, two logic cells, for the unread net. Usage:
    carry_outs.py IN.json OUT.json

A COUT is disconnected only when no cell input and no module output of
its module reads its bit, so the logic is unchanged. The script fails
on a netlist without carry cells and on a carry cell it cannot read.
"""
import json
import sys


def read_bits(module):
    bits = set()
    for cell in module["cells"].values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                bits.update(b for b in cell["connections"][port] if isinstance(b, int))
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            bits.update(b for b in port["bits"] if isinstance(b, int))
    return bits


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        netlist = json.load(handle)
    carries = dropped = 0
    for module in netlist["modules"].values():
        if module.get("attributes", {}).get("blackbox"):
            continue
        read = read_bits(module)
        for cell in module["cells"].values():
            if cell["type"] != "CCU2C":
                continue
            carries += 1
            carry = cell["connections"].get("COUT")
            if carry is None or len(carry) != 1:
                sys.exit("carry_outs: a CCU2C without a one-bit COUT")
            if isinstance(carry[0], int) and carry[0] not in read:
                cell["connections"]["COUT"] = ["x"]
                dropped += 1
    if carries == 0:
        sys.exit("carry_outs: no CCU2C cells in the netlist")
    with open(target, "w") as out:
        json.dump(netlist, out)
    print(f"carry_outs: {dropped} of {carries} CCU2C carry outputs had no reader and were dropped")


if __name__ == "__main__":
    main()
