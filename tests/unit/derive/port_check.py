#!/usr/bin/env python3
# ===================================================================
# port_check.py : port register rule on a mapped netlist
# ===================================================================
"""Check that every output port of the top module is driven by a
TRELLIS_FF and that every input port reaches flip-flops through at most
a given number of LUT levels, with no carry chain, multiplier or RAM
on the way. PFUMX and L6MUX21 widen a LUT and add no level.
"""
import argparse
import json
import sys

LUT = {"LUT4"}
WIDEN = {"PFUMX", "L6MUX21"}
STOP = {"CCU2C", "MULT18X18D", "ALU54B", "DP16KD", "TRELLIS_DPR16X4"}
FLOP = {"TRELLIS_FF"}
OUTPUTS = {"LUT4": ["Z"], "PFUMX": ["Z"], "L6MUX21": ["Z"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--levels", type=int, default=2)
    parser.add_argument("--skip", nargs="*", default=["clk", "rst"])
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        sys.exit(f"FAIL port check: module {args.top} not in {args.netlist}")
    module = modules[args.top]

    # sinks and driver of every net bit
    sinks = {}
    driver = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = (name, cell["type"], port)
                else:
                    sinks.setdefault(bit, []).append((name, cell["type"], port))

    faults = []
    checked = 0
    for port, info in module["ports"].items():
        if port in args.skip:
            continue
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, str):
                continue
            label = f"{port}[{index}]"
            checked += 1
            if info["direction"] == "output":
                source = driver.get(bit)
                if source is None or source[1] not in FLOP or source[2] != "Q":
                    faults.append(f"{label} is driven by {source[1] + '.' + source[2] if source else 'no cell'}")
                continue

            # deepest LUT level before a flip-flop, from this input bit
            seen = {}
            frontier = [(bit, 0)]
            while frontier:
                net, levels = frontier.pop()
                for name, kind, pin in sinks.get(net, []):
                    if kind in FLOP:
                        continue
                    if kind in STOP:
                        faults.append(f"{label} reaches {kind} {name}.{pin}")
                        continue
                    if kind not in LUT and kind not in WIDEN:
                        faults.append(f"{label} reaches an unknown cell {kind} {name}")
                        continue
                    depth = levels + (1 if kind in LUT else 0)
                    if depth > args.levels:
                        faults.append(f"{label} passes {depth} LUT levels at {name}")
                        continue
                    if seen.get(name, -1) >= depth:
                        continue
                    seen[name] = depth
                    for out in OUTPUTS[kind]:
                        for out_bit in module["cells"][name]["connections"].get(out, []):
                            frontier.append((out_bit, depth))

    if checked == 0:
        sys.exit("FAIL port check: no port bit was checked")
    # one line per port, with its first fault
    unique = sorted(set(faults))
    by_port = {}
    for line in unique:
        by_port.setdefault(line.split("[")[0], []).append(line)
    for port, lines in by_port.items():
        print(f"{port}: {len(lines)} faults, first {lines[0]}")
    if unique:
        print(f"FAIL port check: {len(unique)} faults on {checked} port bits of {args.top}")
        sys.exit(1)
    print(f"PASS port check: {checked} port bits of {args.top}")


if __name__ == "__main__":
    main()
