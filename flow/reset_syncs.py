#!/usr/bin/env python3
# ===================================================================
# reset_syncs.py : every reset synchronizer keeps its own registers
# ===================================================================
"""Check that synthesis kept every reset synchronizer apart.

Two synchronizers with the same clock and the same asynchronous input
are equal logic, and synthesis merges equal registers unless they are
marked keep. A merged pair leaves one register driving both units'
resets, wherever on the die they sit (the two SDRAM channels at
opposite edges, the two gearing starts at the rx and tx sides).

SYNCS.json holds the flattened design before optimisation, selected to
the sbm_reset_sync chain registers; the sum of their widths is the
number of chain flip-flops that the netlist must hold. NETLIST.json is
the synthesized netlist, whose TRELLIS_FF cells name their source; a
unit kept as a module of its own counts once for each instance.
Usage:
    reset_syncs.py SYNCS.json NETLIST.json

Exit status 0 when the counts agree, 1 when they differ or either file
holds no synchronizer at all.
"""
import json
import sys

SOURCE = "rtl/common/sbm_reset_sync.v"


def expected_bits(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    bits = 0
    for module in modules.values():
        for cell in module.get("cells", {}).values():
            if cell["type"] != "$adff":
                raise SystemExit(f"reset_syncs: unexpected cell type {cell['type']} in {path}")
            bits += int(cell["parameters"]["WIDTH"], 2)
    return bits


def instances(modules):
    """Times each module of the netlist is instantiated under the top."""
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit(f"reset_syncs: expected one top module, found {len(tops)}")
    count = {name: 0 for name in modules}

    def walk(name, times):
        count[name] += times
        for cell in modules[name].get("cells", {}).values():
            if cell["type"] in modules:
                walk(cell["type"], times)

    walk(tops[0], 1)
    return count


def netlist_flops(path):
    """Chain flip-flops of the netlist, each counted once per instance of its module."""
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    times = instances(modules)
    names = []
    for module_name, module in modules.items():
        for name, cell in module.get("cells", {}).items():
            if cell["type"] == "TRELLIS_FF" and cell.get("attributes", {}).get("src", "").startswith(SOURCE):
                names += [f"{module_name}/{name}"] * times[module_name]
    return names


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    expect = expected_bits(sys.argv[1])
    found = netlist_flops(sys.argv[2])
    print(f"reset_syncs: {len(found)} synchronizer flip-flops in the netlist, {expect} in the design")
    if expect == 0 or len(found) != expect:
        for name in sorted(set(found))[:60]:
            print(f"    {name}")
        print("reset_syncs: FAIL, synchronizers were merged or lost")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
