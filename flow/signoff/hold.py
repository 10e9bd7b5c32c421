#!/usr/bin/env python3
# ===================================================================
# hold.py : hold check of a routed design per clock
# ===================================================================
import argparse
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed import (Design, SignoffError, capture_points, clock_pin_lookup, launch_groups, min_arrivals,
                    unchecked_inputs)


def hold_edge(launch_time, capture_offset, period):
    # last capture edge at or before launch
    return capture_offset + math.floor((launch_time - capture_offset) / period + 1e-9) * period


def path_text(design, previous, node):
    steps = []
    while node is not None:
        steps.append(f"{node[0]}/{node[1]}")
        node = previous.get(node)
    return " <- ".join(steps[:6]) + (" ..." if len(steps) > 6 else "")


def analyse(design, show):
    pins_of = clock_pin_lookup(design)
    groups = launch_groups(design, late=False)
    endpoints = capture_points(design, late=False)

    unchecked = unchecked_inputs(design)
    results = {name: {"endpoints": 0, "worst": None, "violations": [], "unchecked": []} for name in design.clocks}
    for (clock_name, launch_inverted), sources in sorted(groups.items()):
        clock = design.clocks[clock_name]
        arrival, previous = min_arrivals(design, sources, pins_of)
        launch_edge = clock.period / 2 if launch_inverted else 0.0
        result = results[clock_name]
        for cell_name, pin, capture_high, falling, hold in endpoints.get(clock_name, []):
            node = (cell_name, pin)
            if node not in arrival:
                continue
            offset = clock.period / 2 if falling else 0.0
            required = hold_edge(launch_edge, offset, clock.period) + capture_high + hold
            slack = arrival[node] - required
            result["endpoints"] += 1
            if show and re.search(show, cell_name):
                result.setdefault("shown", []).append((cell_name, pin, slack))
            if result["worst"] is None or slack < result["worst"][0]:
                result["worst"] = (slack, path_text(design, previous, node))
            if slack < 0:
                result["violations"].append((slack, path_text(design, previous, node)))
        for cell_name, pin in unchecked:
            if (cell_name, pin) in arrival:
                result["unchecked"].append(f"{cell_name}/{pin}")
    return results


def main():
    parser = argparse.ArgumentParser(description="hold check of a routed ECP5 design")
    parser.add_argument("--json", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--sdf", required=True, help="routed delays written by nextpnr --sdf")
    parser.add_argument("--lpf", required=True, help="constraints with the FREQUENCY of every clock")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--report", required=True)
    parser.add_argument("--show", help="also list the slack of endpoints whose cell matches this pattern")
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        design = Design(args.json, args.sdf, args.lpf, args.speed)
        results = analyse(design, args.show)
    except (SignoffError, OSError, ValueError, KeyError) as error:
        lines.append(f"ERROR: {error}")
        results = {}
        failed = True

    if results:
        spread = {}
        for clock, low, high, _inverted in design.clock_of_pin.values():
            old = spread.get(clock.name, (low, high))
            spread[clock.name] = (min(old[0], low), max(old[1], high))
        lines.append(f"{'clock':18} {'period':>7} {'insertion':>13} {'endpoints':>9} {'worst slack':>11} {'violations':>10}")
        for name in sorted(results):
            result = results[name]
            clock = design.clocks[name]
            worst = f"{result['worst'][0]:8.3f} ns" if result["worst"] else "        --"
            insertion = f"{spread[name][0]:5.3f}-{spread[name][1]:5.3f}"
            lines.append(f"{name:18} {clock.period:7.3f} {insertion:>13} {result['endpoints']:9d} {worst:>11} "
                         f"{len(result['violations']):10d}")
        lines.append("")
        for name in sorted(results):
            for cell_name, pin, slack in sorted(results[name].get("shown", [])):
                lines.append(f"endpoint {name}: {cell_name}/{pin} {slack:.3f} ns")
        for name in sorted(results):
            if results[name]["worst"]:
                lines.append(f"worst {name}: {results[name]['worst'][0]:.3f} ns, {results[name]['worst'][1]}")
        for name in sorted(results):
            for pin in results[name]["unchecked"][:20]:
                lines.append(f"ERROR {name}: {pin} is reached by the clock's data but has no hold check in the SDF")
                failed = True
            for slack, path in sorted(results[name]["violations"])[:20]:
                lines.append(f"VIOLATION {name}: {slack:.3f} ns, {path}")
                failed = True
        if design.database_arcs_used:
            lines.append("arcs from the Trellis timing database: " + ", ".join(sorted(design.database_arcs_used)))
        if design.zero_delay_buffers:
            lines.append("clock buffers without an SDF arc, taken as zero delay: " + ", ".join(sorted(design.zero_delay_buffers)))
        if not any(result["endpoints"] for result in results.values()):
            lines.append("ERROR: no register-to-register path found")
            failed = True

    lines.append("verdict: " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
