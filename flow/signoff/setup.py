#!/usr/bin/env python3
# ===================================================================
# setup.py : failing setup endpoints of a routed design, by unit
# ===================================================================
import argparse
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed import Design, SignoffError, capture_points, clock_pin_lookup, launch_groups


def unit_of(cell_name, depth):
    # leading instance names, without the packer's suffixes
    parts = re.split(r"\.", cell_name.split("$")[0])
    return ".".join(parts[:min(depth, max(len(parts) - 1, 1))])


def setup_edge(launch_time, capture_offset, period):
    # first capture edge after launch
    return capture_offset + (math.floor((launch_time - capture_offset) / period + 1e-9) + 1) * period


def max_arrivals(design, sources, clock_pins_of):
    # latest arrival, in topological order of the reached pins
    order = []
    state = {}
    for pin, _time in sources:
        if pin in state:
            continue
        stack = [(pin, iter(successors(design, pin, clock_pins_of)))]
        state[pin] = 1
        while stack:
            node, edges = stack[-1]
            step = next(edges, None)
            if step is None:
                stack.pop()
                state[node] = 2
                order.append(node)
                continue
            target = step[0]
            if state.get(target) == 1:
                raise SignoffError(f"combinational loop through {target[0]}/{target[1]}")
            if target not in state:
                state[target] = 1
                stack.append((target, iter(successors(design, target, clock_pins_of))))
    arrival = {}
    previous = {}
    for pin, time in sources:
        if pin not in arrival or time > arrival[pin]:
            arrival[pin] = time
            previous[pin] = None
    for node in reversed(order):
        if node not in arrival:
            continue
        base = arrival[node]
        for target, delay in successors(design, node, clock_pins_of):
            if target not in arrival or base + delay > arrival[target]:
                arrival[target] = base + delay
                previous[target] = node
    return arrival, previous


def successors(design, node, clock_pins_of):
    cell_name, pin = node
    if design.cells[cell_name].dirs.get(pin) == "output":
        return [(sink, design.wire_delay(node, sink)[1]) for sink in design.fanout(cell_name, pin)]
    return [((cell_name, output), arc[1])
            for output, arc in design.through_arcs(cell_name, pin, clock_pins_of(cell_name))]


def path_of(design, previous, node):
    steps = []
    while node is not None:
        steps.append(node)
        node = previous.get(node)
    steps.reverse()
    cells = []
    for cell_name, _pin in steps:
        if not cells or cells[-1] != cell_name:
            cells.append(cell_name)
    return cells


def analyse(design, depth):
    pins_of = clock_pin_lookup(design)
    groups = launch_groups(design, late=True)
    endpoints = capture_points(design, late=True)

    results = {name: {"endpoints": 0, "worst": None, "failing": {}} for name in design.clocks}
    for (clock_name, launch_inverted), sources in sorted(groups.items()):
        clock = design.clocks[clock_name]
        arrival, previous = max_arrivals(design, sources, pins_of)
        launch_edge = clock.period / 2 if launch_inverted else 0.0
        result = results[clock_name]
        for cell_name, pin, capture_low, falling, setup in endpoints.get(clock_name, []):
            node = (cell_name, pin)
            if node not in arrival:
                continue
            offset = clock.period / 2 if falling else 0.0
            required = setup_edge(launch_edge, offset, clock.period) + capture_low - setup
            slack = required - arrival[node]
            result["endpoints"] += 1
            path = None
            if result["worst"] is None or slack < result["worst"][0]:
                path = path_of(design, previous, node)
                result["worst"] = (slack, path)
            if slack < 0:
                path = path or path_of(design, previous, node)
                key = (unit_of(path[0], depth), unit_of(cell_name, depth))
                group = result["failing"].setdefault(key, {"count": 0, "worst": None})
                group["count"] += 1
                group.setdefault("endpoints", []).append((slack, path[0], f"{cell_name}/{pin}"))
                if group["worst"] is None or slack < group["worst"][0]:
                    group["worst"] = (slack, path)
    return results


def main():
    parser = argparse.ArgumentParser(description="setup endpoints of a routed ECP5 design, grouped by unit")
    parser.add_argument("--json", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--sdf", required=True, help="routed delays written by nextpnr --sdf")
    parser.add_argument("--lpf", required=True, help="constraints with the FREQUENCY of every clock")
    parser.add_argument("--speed", default="8")
    parser.add_argument("--depth", type=int, default=2, help="instance levels that name a unit")
    parser.add_argument("--endpoints", help="list every failing endpoint of the unit pairs that match this pattern")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        design = Design(args.json, args.sdf, args.lpf, args.speed)
        results = analyse(design, args.depth)
    except (SignoffError, OSError, ValueError, KeyError) as error:
        lines.append(f"ERROR: {error}")
        results = {}
        failed = True

    if results:
        lines.append(f"{'clock':18} {'period':>7} {'endpoints':>9} {'worst slack':>11} {'fmax':>10} {'failing':>8}")
        for name in sorted(results):
            result = results[name]
            period = design.clocks[name].period
            count = sum(group["count"] for group in result["failing"].values())
            if result["worst"]:
                slack = result["worst"][0]
                fmax = f"{1000.0 / (period - slack):6.2f} MHz"
                worst = f"{slack:8.3f} ns"
            else:
                fmax = worst = "--"
            lines.append(f"{name:18} {period:7.3f} {result['endpoints']:9d} {worst:>11} {fmax:>10} {count:8d}")
            if count:
                failed = True
        lines.append("")
        for name in sorted(results):
            failing = results[name]["failing"]
            if not failing:
                continue
            lines.append(f"failing endpoints of {name}, by launch and capture unit")
            lines.append(f"  {'count':>6} {'worst':>8}  launch -> capture")
            for key, group in sorted(failing.items(), key=lambda item: item[1]["worst"][0]):
                lines.append(f"  {group['count']:6d} {group['worst'][0]:8.3f}  {key[0]} -> {key[1]}")
            lines.append("")
            for key, group in sorted(failing.items(), key=lambda item: item[1]["worst"][0]):
                path = group["worst"][1]
                lines.append(f"worst {name} {key[0]} -> {key[1]}: {group['worst'][0]:.3f} ns, {len(path)} cells")
                shown = path if len(path) <= 8 else path[:4] + ["..."] + path[-3:]
                for cell_name in shown:
                    lines.append(f"    {cell_name}")
            lines.append("")
            for key, group in sorted(failing.items()):
                if not args.endpoints or not re.search(args.endpoints, f"{key[0]} -> {key[1]}"):
                    continue
                for slack, launch, endpoint in sorted(group["endpoints"]):
                    lines.append(f"endpoint {name} {slack:8.3f}  {launch} -> {endpoint}")
            lines.append("")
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
