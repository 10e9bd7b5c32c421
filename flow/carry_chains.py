#!/usr/bin/env python3
# ===================================================================
# carry_chains.py : carry chain ends without packer cells
# ===================================================================
"""Rewrite CCU2C chains so that nextpnr adds no cells at their ends.

nextpnr-ecp5 puts a feed-in CCU2C in front of every chain whose first
carry input has a net, a constant included, and a pass-out CCU2C after
every chain whose last carry output has a net. Each costs two logic
cells. synth_ecp5 gives every chain a constant carry input and leaves
the last carry output on a wire even when nothing reads it. Usage:
    carry_chains.py IN.json OUT.json

Two rewrites are made, each only where the logic stays the same:

* A carry output that no cell input and no module output reads is
  disconnected.
* A chain with a constant carry input whose last half is unused (its
  sum and carry outputs unread) moves every half up by one. The first
  half then makes the constant carry itself: its LUT4 reads 0, so it
  ignores the carry arriving from the chain below, and its LUT2 gives
  the constant. The first cell's carry input is disconnected.

The script fails on a netlist without carry cells and on a carry cell
whose ports or parameters it cannot read.
"""
import json
import sys

HALF_PORTS = ("A", "B", "C", "D", "S")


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


def bit(cell, port):
    value = cell["connections"].get(port)
    if value is None or len(value) != 1:
        sys.exit(f"carry_chains: a CCU2C without a one-bit {port}")
    return value[0]


def half(cell, index):
    params = cell["parameters"]
    init = params.get(f"INIT{index}")
    inject = params.get(f"INJECT1_{index}")
    if init is None or inject not in ("YES", "NO"):
        sys.exit("carry_chains: a CCU2C with parameters it cannot read")
    ports = {name: bit(cell, f"{name}{index}") for name in HALF_PORTS}
    return {"init": init, "inject": inject, "ports": ports}


def put_half(cell, index, content):
    cell["parameters"][f"INIT{index}"] = content["init"]
    cell["parameters"][f"INJECT1_{index}"] = content["inject"]
    for name in HALF_PORTS:
        cell["connections"][f"{name}{index}"] = [content["ports"][name]]


def constant_half(value):
    # LUT4 reads entry 8 (D high), which is 0; LUT2 reads entry 0
    init = format(1 if value == "1" else 0, "016b")
    return {"init": init, "inject": "NO",
            "ports": {"A": "0", "B": "0", "C": "0", "D": "1", "S": "x"}}


def chains_of(cells):
    by_cin = {}
    for name, cell in cells.items():
        carry_in = bit(cell, "CIN")
        if isinstance(carry_in, int):
            by_cin[carry_in] = name
    driven = {bit(cell, "COUT") for cell in cells.values()}
    chains = []
    for name, cell in cells.items():
        carry_in = bit(cell, "CIN")
        if isinstance(carry_in, int) and carry_in in driven:
            continue
        chain = [name]
        while True:
            carry_out = bit(cells[chain[-1]], "COUT")
            if not isinstance(carry_out, int) or carry_out not in by_cin:
                break
            chain.append(by_cin[carry_out])
        chains.append(chain)
    return chains


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        netlist = json.load(handle)
    carries = outs = heads = total_chains = 0
    for module in netlist["modules"].values():
        if module.get("attributes", {}).get("blackbox"):
            continue
        cells = {n: c for n, c in module["cells"].items() if c["type"] == "CCU2C"}
        if not cells:
            continue
        carries += len(cells)
        read = read_bits(module)

        # unread carry outputs
        for cell in cells.values():
            carry_out = bit(cell, "COUT")
            if isinstance(carry_out, int) and carry_out not in read:
                cell["connections"]["COUT"] = ["x"]
                outs += 1

        # constant carry inputs made in the chain's own first half
        for chain in chains_of(cells):
            total_chains += 1
            first, last = cells[chain[0]], cells[chain[-1]]
            carry_in = bit(first, "CIN")
            if carry_in not in ("0", "1"):
                continue
            top = half(last, 1)
            if (isinstance(top["ports"]["S"], int) and top["ports"]["S"] in read) or bit(last, "COUT") != "x":
                continue
            halves = [constant_half(carry_in)]
            for name in chain:
                halves += [half(cells[name], 0), half(cells[name], 1)]
            halves = halves[:-1]
            for position, name in enumerate(chain):
                put_half(cells[name], 0, halves[2 * position])
                put_half(cells[name], 1, halves[2 * position + 1])
            first["connections"]["CIN"] = ["x"]
            heads += 1
    if carries == 0:
        sys.exit("carry_chains: no CCU2C cells in the netlist")
    with open(target, "w") as out:
        json.dump(netlist, out)
    print(f"carry_chains: {carries} CCU2C in {total_chains} chains, "
          f"{outs} unread carry outputs dropped, {heads} constant carry inputs made in the chain")


if __name__ == "__main__":
    main()
