# ===================================================================
# routed.py : routed netlist, SDF delays and clock tracing
# ===================================================================
import heapq
import json
import os
import re

TRELLIS_TIMING = "/usr/local/share/trellis/database/ECP5/timing"


class SignoffError(Exception):
    pass


# ---- SDF reader ---------------------------------------------------
def sdf_tokens(text):
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char.isspace():
            position += 1
        elif char in "()":
            yield char
            position += 1
        elif char == '"':
            end = text.index('"', position + 1)
            yield text[position:end + 1]
            position = end + 1
        else:
            start = position
            while position < length:
                char = text[position]
                if char == "\\":
                    position += 2
                    continue
                if char.isspace() or char in "()":
                    break
                position += 1
            yield text[start:position]


def sdf_tree(text):
    stack = [[]]
    for token in sdf_tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise SignoffError("SDF: unbalanced ')'")
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise SignoffError("SDF: unbalanced parentheses")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    # The divider is the last unescaped '/'
    for index in range(len(path) - 1, -1, -1):
        if path[index] == "/" and (index == 0 or path[index - 1] != "\\"):
            return unescape(path[:index]), unescape(path[index + 1:])
    raise SignoffError(f"SDF: port path {path} has no pin")


def triple(node, scale):
    if not isinstance(node, list) or len(node) != 1:
        raise SignoffError(f"SDF: expected one (min:typ:max) value, got {node}")
    parts = node[0].split(":")
    if len(parts) != 3:
        raise SignoffError(f"SDF: value {node[0]} is not min:typ:max")
    return tuple(float(part) * scale for part in parts)


def edge_pin(node):
    if isinstance(node, list):
        if len(node) != 2 or node[0] not in ("posedge", "negedge"):
            raise SignoffError(f"SDF: edge {node} not understood")
        return node[0], unescape(node[1])
    return None, unescape(node)


class Sdf:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise SignoffError(f"{path} missing")
        with open(path) as handle:
            tree = sdf_tree(handle.read())
        if not tree or tree[0] != "DELAYFILE":
            raise SignoffError("SDF: no DELAYFILE")
        self.scale = None
        self.interconnect = {}
        self.iopath = {}
        self.checks = {}
        self.celltype = {}
        for item in tree[1:]:
            keyword = item[0]
            if keyword in ("SDFVERSION", "DESIGN", "VENDOR", "PROGRAM", "DATE", "VERSION"):
                continue
            if keyword == "DIVIDER":
                if item[1:] != ["/"]:
                    raise SignoffError(f"SDF: divider {item[1:]} not supported")
            elif keyword == "TIMESCALE":
                match = re.fullmatch(r"(1|10|100)\s*(ps|ns)", " ".join(item[1:]))
                if not match:
                    raise SignoffError(f"SDF: timescale {item[1:]} not understood")
                self.scale = int(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
            elif keyword == "CELL":
                if self.scale is None:
                    raise SignoffError("SDF: CELL before TIMESCALE")
                self.read_cell(item)
            else:
                raise SignoffError(f"SDF: construct {keyword} not understood")

    def read_cell(self, cell):
        celltype = None
        instance = None
        for item in cell[1:]:
            keyword = item[0]
            if keyword == "CELLTYPE":
                celltype = item[1].strip('"')
            elif keyword == "INSTANCE":
                instance = unescape(item[1]) if len(item) > 1 else ""
                self.celltype[instance] = celltype
            elif keyword == "DELAY":
                for block in item[1:]:
                    if block[0] != "ABSOLUTE":
                        raise SignoffError(f"SDF: delay block {block[0]} not supported")
                    for entry in block[1:]:
                        self.read_delay(instance, entry)
            elif keyword == "TIMINGCHECK":
                for entry in item[1:]:
                    self.read_check(instance, entry)
            else:
                raise SignoffError(f"SDF: cell construct {keyword} not understood")

    def read_delay(self, instance, entry):
        keyword = entry[0]
        if keyword == "INTERCONNECT":
            if len(entry) != 5:
                raise SignoffError(f"SDF: INTERCONNECT with {len(entry) - 3} values")
            source = split_pin(entry[1])
            sink = split_pin(entry[2])
            self.interconnect[source + sink] = self.combine(entry[3:])
        elif keyword == "IOPATH":
            if len(entry) != 5:
                raise SignoffError(f"SDF: IOPATH with {len(entry) - 3} values")
            _, source = edge_pin(entry[1])
            _, sink = edge_pin(entry[2])
            self.iopath.setdefault(instance, {})[(source, sink)] = self.combine(entry[3:])
        else:
            raise SignoffError(f"SDF: delay construct {keyword} not understood")

    def read_check(self, instance, entry):
        keyword = entry[0]
        if keyword not in ("SETUPHOLD", "SETUP", "HOLD"):
            raise SignoffError(f"SDF: timing check {keyword} not understood")
        _, pin = edge_pin(entry[1])
        edge, clock = edge_pin(entry[2])
        if edge is None:
            raise SignoffError(f"SDF: {keyword} on {instance}/{pin} has no clock edge")
        values = [triple(value, self.scale) for value in entry[3:]]
        if keyword == "SETUPHOLD":
            setup, hold = values
        elif keyword == "SETUP":
            setup, hold = values[0], None
        else:
            setup, hold = None, values[0]
        key = (pin, clock)
        record = self.checks.setdefault(instance, {}).setdefault(key, {"edge": edge, "setup": 0.0, "hold": 0.0})
        if record["edge"] != edge:
            raise SignoffError(f"SDF: {instance}/{pin} checked on both clock edges")
        if setup is not None:
            record["setup"] = max(record["setup"], setup[2])
        if hold is not None:
            record["hold"] = max(record["hold"], hold[2])

    def combine(self, values):
        rise = triple(values[0], self.scale)
        fall = triple(values[1], self.scale)
        return (min(rise[0], fall[0]), max(rise[2], fall[2]))


# ---- Trellis cell timing, for arcs the SDF leaves out -------------
def trellis_launch_arcs(speed):
    path = os.path.join(TRELLIS_TIMING, f"speed_{speed}", "cells.json")
    if not os.path.isfile(path):
        raise SignoffError(f"{path} missing")
    with open(path) as handle:
        cells = json.load(handle)
    arcs = {}
    for key, entries in cells.items():
        for entry in entries:
            if entry.get("type") == "IOPath":
                low = min(entry["rising"][0], entry["falling"][0]) / 1000.0
                high = max(entry["rising"][2], entry["falling"][2]) / 1000.0
                arcs.setdefault(key, {})[(entry["from_pin"], entry["to_pin"])] = (low, high)
    return arcs


# ---- routed netlist -----------------------------------------------
CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "ECLK", "SCLK"}
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "DCC": ("CLKI", "CLKO"),
                 "ECLKBRIDGECS": ("CLK0", "ECSOUT")}
PLL_OUTPUTS = {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"}
ZERO_DELAY_BUFFERS = {"TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO")}


class Cell:
    __slots__ = ("name", "type", "params", "attrs", "dirs", "pins")

    def __init__(self, name, body):
        self.name = name
        self.type = body["type"]
        self.params = body.get("parameters", {})
        self.attrs = body.get("attributes", {})
        self.dirs = body.get("port_directions", {})
        self.pins = {}
        for port, bits in body.get("connections", {}).items():
            if len(bits) > 1:
                raise SignoffError(f"cell {name} port {port} has {len(bits)} bits")
            if bits:
                self.pins[port] = bits[0]


class Clock:
    def __init__(self, name, period, root, phase):
        self.name = name
        self.period = period
        self.root = root
        self.phase = phase


class Design:
    def __init__(self, json_path, sdf_path, lpf_path, speed):
        for path in (json_path, lpf_path):
            if not os.path.isfile(path):
                raise SignoffError(f"{path} missing")
        with open(json_path) as handle:
            modules = json.load(handle)["modules"]
        if len(modules) != 1:
            raise SignoffError(f"{json_path}: expected one flattened module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.cells = {name: Cell(name, body) for name, body in module["cells"].items()}
        self.bit_name = {}
        for name, net in module["netnames"].items():
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    label = name if len(bits) == 1 else f"{name}[{index}]"
                    if bit not in self.bit_name or net.get("hide_name", 0) == 0:
                        self.bit_name[bit] = label
        self.driver = {}
        self.sinks = {}
        for cell in self.cells.values():
            for port, bit in cell.pins.items():
                if not isinstance(bit, int):
                    continue
                if cell.dirs.get(port) == "output":
                    if bit in self.driver:
                        raise SignoffError(f"net {self.bit_name.get(bit, bit)} has two drivers")
                    self.driver[bit] = (cell.name, port)
                else:
                    self.sinks.setdefault(bit, []).append((cell.name, port))
        self.sdf = Sdf(sdf_path)
        for instance in self.sdf.celltype:
            if instance and instance not in self.cells:
                raise SignoffError(f"SDF cell {instance} is not in the netlist")
        self.database = trellis_launch_arcs(speed)
        self.database_arcs_used = set()
        self.frequencies = read_frequencies(lpf_path)
        self.clock_of_pin = {}
        self.path_inverted = {}
        self.clocks = {}
        self.zero_delay_buffers = set()
        self.trace_clocks()

    # ---- names ----------------------------------------------------
    def net_label(self, bit):
        return self.bit_name.get(bit, str(bit))

    # ---- delays ---------------------------------------------------
    def wire_delay(self, source, sink):
        key = source + sink
        if key not in self.sdf.interconnect:
            raise SignoffError(f"no routed delay from {source[0]}/{source[1]} to {sink[0]}/{sink[1]}")
        return self.sdf.interconnect[key]

    def cell_arcs(self, cell_name):
        return self.sdf.iopath.get(cell_name, {})

    def checks(self, cell_name):
        return self.sdf.checks.get(cell_name, {})

    def launch_arc(self, cell_name, clock_pin, output):
        arc = self.cell_arcs(cell_name).get((clock_pin, output))
        if arc is not None:
            return arc
        cell = self.cells[cell_name]
        if cell.type == "TRELLIS_COMB" and cell.params.get("MODE") == "DPRAM" and clock_pin == "WCK":
            # nextpnr writes no WCK-to-F arc for LUT RAM, so the Trellis
            # figure for the slice RAM is used instead.
            arcs = self.database.get("SDPRAME", {})
            found = [arcs[key] for key in (("WCK", "F0"), ("WCK", "F1")) if key in arcs]
            if found:
                self.database_arcs_used.add("SDPRAME WCK to F")
                return (min(low for low, _ in found), max(high for _, high in found))
        raise SignoffError(f"no clock-to-output arc {clock_pin} to {output} for {cell.type} {cell_name}")

    # ---- clocks ---------------------------------------------------
    def clock_pins(self, cell):
        pins = set()
        for (_, clock) in self.checks(cell.name):
            pins.add(clock)
        for (source, _) in self.cell_arcs(cell.name):
            if source in CLOCK_PINS:
                pins.add(source)
        if cell.type == "TRELLIS_COMB" and cell.params.get("MODE") == "DPRAM":
            pins.add("WCK")
        if cell.type in ("TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "SIOLOGIC", "IOLOGIC"):
            pins |= {pin for pin in cell.pins if pin in CLOCK_PINS}
        return {pin for pin in pins if isinstance(cell.pins.get(pin), int)}

    def trace(self, cell_name, pin):
        # clock pin back to its root
        low = high = 0.0
        inverted = False
        path = []
        sink = (cell_name, pin)
        for _ in range(64):
            bit = self.cells[sink[0]].pins[sink[1]]
            path.append(bit)
            if bit not in self.driver:
                raise SignoffError(f"clock pin {cell_name}/{pin} has an undriven net {self.net_label(bit)}")
            source = self.driver[bit]
            wire = self.wire_delay(source, sink)
            low += wire[0]
            high += wire[1]
            driver = self.cells[source[0]]
            if driver.type == "EHXPLLL" and source[1] in PLL_OUTPUTS:
                return source, low, high, inverted, path
            if driver.type == "TRELLIS_IO" and source[1] == "O":
                return source, low, high, inverted, path
            if driver.type == "CLKDIVF" and source[1] == "CDIVX":
                return source, low, high, inverted, path
            if driver.type in ZERO_DELAY_BUFFERS and source[1] == ZERO_DELAY_BUFFERS[driver.type][1]:
                # nextpnr writes no arc for the edge-clock buffers
                self.zero_delay_buffers.add(driver.type)
                sink = (driver.name, ZERO_DELAY_BUFFERS[driver.type][0])
                continue
            if driver.type in CLOCK_BUFFERS and source[1] == CLOCK_BUFFERS[driver.type][1]:
                arc = self.cell_arcs(driver.name).get(CLOCK_BUFFERS[driver.type])
                if arc is None:
                    raise SignoffError(f"no arc through clock buffer {driver.name}")
                low += arc[0]
                high += arc[1]
                sink = (driver.name, CLOCK_BUFFERS[driver.type][0])
                continue
            if driver.type == "TRELLIS_COMB" and driver.params.get("MODE", "LOGIC") == "LOGIC" and source[1] == "F":
                through, invert = lut_buffer(driver)
                arc = self.cell_arcs(driver.name).get((through, "F"))
                if arc is None:
                    raise SignoffError(f"no arc {through} to F through clock LUT {driver.name}")
                low += arc[0]
                high += arc[1]
                inverted ^= invert
                sink = (driver.name, through)
                continue
            raise SignoffError(f"clock of {cell_name}/{pin} cannot be traced past {driver.type} {driver.name}/{source[1]}")
        raise SignoffError(f"clock of {cell_name}/{pin} passes more than 64 cells")

    def trace_clocks(self):
        roots = {}
        for cell in self.cells.values():
            for pin in sorted(self.clock_pins(cell)):
                root, low, high, inverted, path = self.trace(cell.name, pin)
                if root not in roots:
                    roots[root] = self.name_clock(root, path)
                clock = roots[root]
                # The SDF check edge already includes the pin's own
                # inversion, so captures take only the path inversion.
                self.clock_of_pin[(cell.name, pin)] = (clock, low, high, inverted ^ pin_inverted(cell, pin))
                self.path_inverted[(cell.name, pin)] = inverted
        for clock in roots.values():
            self.clocks[clock.name] = clock

    def name_clock(self, root, path):
        bits = [self.cells[root[0]].pins[root[1]]] + list(reversed(path))
        for bit in bits:
            label = self.net_label(bit)
            for candidate in (label, re.sub(r"^\$glbnet\$", "", label)):
                if candidate in self.frequencies:
                    period = 1000.0 / self.frequencies[candidate]
                    return Clock(candidate, period, root, self.pll_phase(root, period))
        cell = self.cells[root[0]]
        if cell.type == "TRELLIS_IO":
            for port, bit in cell.pins.items():
                label = self.net_label(bit) if isinstance(bit, int) else ""
                if label in self.frequencies:
                    return Clock(label, 1000.0 / self.frequencies[label], root, 0.0)
        raise SignoffError(f"clock from {root[0]}/{root[1]} (net {self.net_label(bits[0])}) has no FREQUENCY constraint")

    def pll_phase(self, root, period):
        # phase after CLKOP of the same PLL
        cell = self.cells[root[0]]
        if cell.type != "EHXPLLL":
            return None

        def number(name):
            value = cell.params.get(name, "0")
            return int(value, 2) if isinstance(value, str) else int(value)

        def steps(output):
            return number(f"{output}_CPHASE") - (number(f"{output}_DIV") - 1) + number(f"{output}_FPHASE") / 8.0

        vco_period = period / max(number(f"{root[1]}_DIV"), 1)
        return (steps(root[1]) - steps("CLKOP")) * vco_period

    # ---- forward graph --------------------------------------------
    def fanout(self, cell_name, port):
        bit = self.cells[cell_name].pins.get(port)
        if not isinstance(bit, int):
            return []
        return self.sinks.get(bit, [])

    def through_arcs(self, cell_name, pin, clock_pins):
        if pin in clock_pins:
            return []
        return [(sink, arc) for (source, sink), arc in self.cell_arcs(cell_name).items() if source == pin]


def pin_inverted(cell, pin):
    params = cell.params
    if cell.type in ("SIOLOGIC", "IOLOGIC"):
        return params.get("CLKOMUX", "CLK") == "INV" or params.get("CLKIMUX", "CLK") == "INV"
    return params.get(f"{pin}MUX", pin) == "INV"


def lut_buffer(cell):
    # buffer or inverter LUT on a clock
    init = cell.params.get("INITVAL", "")
    if len(init) != 16:
        raise SignoffError(f"clock LUT {cell.name} has no INITVAL")
    table = [int(init[15 - index]) for index in range(16)]
    inputs = "ABCD"
    constant = {}
    for position, pin in enumerate(inputs):
        bit = cell.pins.get(pin)
        if bit is None or bit in ("0", "1", "x"):
            constant[position] = 1 if bit == "1" else 0
    live = [position for position in range(4) if position not in constant]
    if len(live) != 1:
        raise SignoffError(f"clock passes logic in {cell.name} with {len(live)} live inputs")
    values = []
    for level in (0, 1):
        index = level << live[0]
        for position, value in constant.items():
            index |= value << position
        values.append(table[index])
    if values == [0, 1]:
        return inputs[live[0]], False
    if values == [1, 0]:
        return inputs[live[0]], True
    raise SignoffError(f"clock LUT {cell.name} is not a buffer or inverter")


def read_frequencies(path):
    frequencies = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', line, re.I)
            if match:
                frequencies[match.group(2)] = float(match.group(3))
    if not frequencies:
        raise SignoffError(f"{path} has no FREQUENCY constraint")
    return frequencies


def min_arrivals(design, sources, clock_pins_of):
    # earliest arrival from every source
    arrival = {}
    previous = {}
    heap = [(time, pin, None) for pin, time in sources]
    heapq.heapify(heap)
    while heap:
        time, node, before = heapq.heappop(heap)
        if node in arrival:
            continue
        arrival[node] = time
        previous[node] = before
        cell_name, pin = node
        if design.cells[cell_name].dirs.get(pin) == "output":
            for sink in design.fanout(cell_name, pin):
                if sink not in arrival:
                    heapq.heappush(heap, (time + design.wire_delay(node, sink)[0], sink, node))
        else:
            for output, arc in design.through_arcs(cell_name, pin, clock_pins_of(cell_name)):
                target = (cell_name, output)
                if target not in arrival:
                    heapq.heappush(heap, (time + arc[0], target, node))
    return arrival, previous


def launch_points(design):
    # clocked outputs with their launch window
    points = []
    for (cell_name, pin), (clock, low, high, inverted) in design.clock_of_pin.items():
        cell = design.cells[cell_name]
        outputs = [sink for (source, sink) in design.cell_arcs(cell_name) if source == pin]
        if cell.type == "TRELLIS_COMB" and cell.params.get("MODE") == "DPRAM" and pin == "WCK":
            outputs.append("F")
        for output in outputs:
            if not isinstance(cell.pins.get(output), int):
                continue
            arc = design.launch_arc(cell_name, pin, output)
            points.append((cell_name, output, clock.name, low + arc[0], high + arc[1], inverted, pin))
    return points


def clock_pin_lookup(design):
    # clock pins of each cell, for the arc walk to stop at
    clock_pins = {}
    for (cell_name, pin) in design.clock_of_pin:
        clock_pins.setdefault(cell_name, set()).add(pin)
    return lambda cell_name: clock_pins.get(cell_name, ())


def launch_groups(design, late):
    # launch times by clock and edge, earliest or latest
    groups = {}
    for cell_name, output, clock_name, low, high, inverted, _pin in launch_points(design):
        period = design.clocks[clock_name].period
        edge = period / 2 if inverted else 0.0
        groups.setdefault((clock_name, inverted), []).append(((cell_name, output), edge + (high if late else low)))
    return groups


def capture_points(design, late):
    # endpoints by clock: the capture clock's earliest arrival and the
    # setup time, or its latest arrival and the hold time
    endpoints = {}
    for cell_name, pin, clock_pin, edge, setup, hold in check_points(design):
        clock, low, high, _inverted = design.clock_of_pin[(cell_name, clock_pin)]
        falling = design.path_inverted[(cell_name, clock_pin)] ^ (edge == "negedge")
        record = (cell_name, pin, low, falling, setup) if late else (cell_name, pin, high, falling, hold)
        endpoints.setdefault(clock.name, []).append(record)
    return endpoints


def check_points(design):
    # timing checks on connected pins
    points = []
    for cell_name, checks in design.sdf.checks.items():
        cell = design.cells.get(cell_name)
        if cell is None:
            continue
        for (pin, clock_pin), record in checks.items():
            if not isinstance(cell.pins.get(pin), int) or not isinstance(cell.pins.get(clock_pin), int):
                continue
            if (cell_name, clock_pin) not in design.clock_of_pin:
                raise SignoffError(f"{cell_name}/{pin} is checked against an unclocked pin {clock_pin}")
            points.append((cell_name, pin, clock_pin, record["edge"], record["setup"], record["hold"]))
    return points


def unchecked_inputs(design):
    # clocked inputs without a check or an onward arc
    checked = set()
    for cell_name, checks in design.sdf.checks.items():
        for (pin, _clock) in checks:
            checked.add((cell_name, pin))
    clocked = {}
    for (cell_name, pin) in design.clock_of_pin:
        clocked.setdefault(cell_name, set()).add(pin)
    found = []
    for cell_name, pins in clocked.items():
        cell = design.cells[cell_name]
        onward = {source for (source, _sink) in design.cell_arcs(cell_name)}
        for pin, bit in cell.pins.items():
            if cell.dirs.get(pin) != "input" or pin in pins or pin in onward or not isinstance(bit, int):
                continue
            if (cell_name, pin) not in checked:
                found.append((cell_name, pin))
    return found
