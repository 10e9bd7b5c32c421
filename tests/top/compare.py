#!/usr/bin/env python3
# ===================================================================
# compare.py : top-level trace against the model's expected outputs
# ===================================================================
"""Compare one top-level trace with expect.txt and cands.txt."""

import argparse
import re
import sys

MSG_RESULT = 0x81
MSG_REG_DATA = 0x83
MSG_FLUSH = 0x84
REG_FLUSH_COUNT = 0x40
REG_FLUSH_REASON = 0x44
FLUSH_CRC_BURST = 2
FLUSH_CORE_RESET = 3
FLUSH_RX_RETRAIN = 5

# Window fill times (Specification, section 8.2), set by grade 7: F3 from
# the last word of a PICTURE_START at idle to the first CTU grant, F2 for a
# CTU in the middle of a row from the start of its fill to its grant
FILL_F3_US = 83.2
FILL_F2_US = 56.7

IDLE_CAUSES = ("in flight", "task waiting", "derivation", "CTU tail", "message arriving",
               "collocated or refetch", "RESULT pending", "grant wait", "REF_BLOCK", "other")

TRACE_INFO = {"RUN", "W", "X", "DONE", "OUTTRAIN", "RESTART", "FLUSH", "D", "RXQ", "XCHECK", "FIRST", "LINE", "RETURN",
              "ACCEPT", "RXSTATE", "RXFAILED", "TRAINED", "PROBE", "RETRY"}


class Failure:
    """Collects failures, printing the first few of each kind."""

    def __init__(self, shown=8):
        self.count = 0
        self.shown = shown
        self.kinds = {}

    def add(self, kind, text):
        self.count += 1
        seen = self.kinds.get(kind, 0)
        self.kinds[kind] = seen + 1
        if seen < self.shown:
            print(f"  FAIL {kind}: {text}")
        elif seen == self.shown:
            print(f"  FAIL {kind}: further failures of this kind not shown")


# ---- file readers -------------------------------------------------
def read_expect(path):
    messages = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "M" or len(fields) < 2:
                raise ValueError(f"{path}:{number}: unparsed line")
            messages.append((int(fields[1], 16), [int(b, 16) for b in fields[2:]]))
    return messages


def read_cands(path):
    """Groups of candidates, one group per derived CTU, in order."""
    groups = []
    previous = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "C" and len(fields) == 10:
                ctu, cu, idx = int(fields[1], 16), int(fields[2], 16), int(fields[3], 16)
                record = tuple(int(f, 16) for f in fields[4:10])
                if previous is None or ctu != previous[0] or (cu, idx) <= previous[1:]:
                    groups.append({"ctu": ctu, "cands": {}})
                groups[-1]["cands"].setdefault(cu, []).append({"idx": idx, "record": record, "tasks": []})
                previous = (ctu, cu, idx)
            elif fields[0] == "S" and len(fields) == 5 and groups:
                cu = previous[1]
                x, y, mv0, mv1 = (int(f, 16) for f in fields[1:5])
                groups[-1]["cands"][cu][-1]["tasks"].append((y, x, mv0, mv1))
            else:
                raise ValueError(f"{path}:{number}: unparsed line")
    return groups


def read_trace(path, failures):
    trace = {"messages": [], "headers": {}, "complete": [], "cands": {}, "tasks": {},
             "last_words": [], "end": None, "sdram": {}, "resets": [], "cuts": [],
             "junk": [], "outtrain": [], "lanes": None, "idle": None, "clocks": None, "refs": None,
             "grants": [], "picture_starts": []}
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 2 or not fields[0].isdigit():
                failures.add("trace", f"line {number} unparsed: {line.strip()[:80]}")
                continue
            time_ns = int(fields[0])
            kind = fields[1]
            args = fields[2:]
            try:
                if kind == "M":
                    trace["messages"].append((time_ns, int(args[0], 16), [int(b, 16) for b in args[1:]]))
                elif kind == "H":
                    trace["headers"][int(args[0])] = (int(args[1], 16), int(args[2]))
                elif kind == "K":
                    trace["complete"].append((int(args[0]), int(args[1], 16), int(args[2]), time_ns))
                elif kind == "C":
                    serial, cu, idx = int(args[0]), int(args[1], 16), int(args[2], 16)
                    record = tuple(int(f, 16) for f in args[3:9])
                    trace["cands"].setdefault(serial, {}).setdefault(cu, []).append({"idx": idx, "record": record})
                elif kind == "S":
                    serial, cu, idx = int(args[0]), int(args[1], 16), int(args[2], 16)
                    x, y, mv0, mv1 = (int(f, 16) for f in args[3:7])
                    trace["tasks"].setdefault((serial, cu, idx), []).append((y, x, mv0, mv1))
                elif kind == "L":
                    trace["last_words"].append((time_ns, int(args[0], 16)))
                elif kind == "G":
                    trace["grants"].append((time_ns, int(args[0], 16)))
                elif kind == "P":
                    trace["picture_starts"].append(time_ns)
                elif kind == "LANES":
                    trace["lanes"] = tuple(int(a) for a in args[:3])
                elif kind == "IDLE":
                    trace["idle"] = [int(a) for a in args]
                elif kind == "CLOCKS":
                    trace["clocks"] = tuple(int(a) for a in args[:3])
                elif kind == "REFS":
                    trace["refs"] = tuple(int(a) for a in args[:2])
                elif kind == "SDRAM":
                    trace["sdram"][args[0]] = int(args[1])
                elif kind == "END":
                    trace["end"] = (time_ns, args[0])
                elif kind == "X" and args[0] == "reset":
                    trace["resets"].append((time_ns, args[1]))
                elif kind == "CUT":
                    trace["cuts"].append(time_ns)
                elif kind == "JUNK":
                    trace["junk"].append(time_ns)
                elif kind == "OUTTRAIN":
                    trace["outtrain"].append(time_ns)
                elif kind == "ACCEPT":
                    print(f"  first frame {args[0]} us after the clock returned")
                elif kind in ("ERROR", "UNPARSED"):
                    failures.add("testbench", line.strip()[:120])
                elif kind not in TRACE_INFO:
                    failures.add("trace", f"line {number} of unknown kind {kind}")
            except (IndexError, ValueError):
                failures.add("trace", f"line {number} unparsed: {line.strip()[:80]}")
    return trace


# ---- messages -----------------------------------------------------
def describe_result_difference(expected, observed):
    if not observed:
        return "empty RESULT"
    head_e, head_o = expected[0], observed[0]
    where = (f"CTU {head_e >> 23 & 0xFF:02x} status {head_e >> 31 & 0xF}, "
             f"got CTU {head_o >> 23 & 0xFF:02x} status {head_o >> 31 & 0xF}")
    if len(expected) != len(observed):
        return f"{where}, {len(observed)} beats for {len(expected)}"
    for beat, (e, o) in enumerate(zip(expected, observed)):
        if e != o:
            if beat == 0:
                return f"{where}, header beat {o:016x} for {e:016x}"
            cu_beat = (beat - 1) % 4
            cu = (beat - 1) // 4
            if cu_beat == 0:
                return f"{where}, CU slot {cu} beat {o:016x} for {e:016x}"
            for half in range(2):
                ce, co = e >> (32 * half) & 0xFFFFFFFF, o >> (32 * half) & 0xFFFFFFFF
                if ce != co:
                    cand = 2 * (cu_beat - 1) + half
                    return (f"{where}, CU {expected[1 + 4 * cu] & 0x3F:02x} candidate {cand}: "
                            f"SAD {co & 0x7FFFFF} flags {co >> 23 & 0xF:x} type {co >> 27 & 7} dir {co >> 30} "
                            f"for SAD {ce & 0x7FFFFF} flags {ce >> 23 & 0xF:x} type {ce >> 27 & 7} dir {ce >> 30}")
    return where


def compare_messages(expected, observed, failures, power_up_flush):
    # The model begins after power-up. The power-up reset of the core is
    # reported with a FLUSH of reason 3 and count 1 that the model does not
    # show, so it is checked here and taken off, and the FLUSH count and
    # reason that the model gives are moved on by it until the first core
    # reset of the case.
    observed = list(observed)
    if power_up_flush:
        first = observed[0] if observed else None
        if first is None or first[1] != MSG_FLUSH or first[2] != [FLUSH_CORE_RESET | 1 << 12]:
            failures.add("power-up", "the first message is not a FLUSH of reason 3, none dropped, count 1")
        else:
            observed.pop(0)

    core_reset_seen = False
    adjusted = []
    for kind, beats in expected:
        if power_up_flush and kind == MSG_FLUSH:
            if beats and beats[0] & 0xF == FLUSH_CORE_RESET:
                core_reset_seen = True
            if not core_reset_seen:
                count = (beats[0] >> 12 & 0xFF) + 1
                beats = [beats[0] & ~(0xFF << 12) | (count & 0xFF) << 12] + beats[1:]
        adjusted.append((kind, beats))
    if power_up_flush and not core_reset_seen:
        fixed = []
        for kind, beats in adjusted:
            if kind == MSG_REG_DATA and beats:
                address, data = beats[0] & 0xFFFF, beats[0] >> 16 & 0xFFFFFFFF
                if address == REG_FLUSH_COUNT:
                    data = data & ~0xFF | (data + 1) & 0xFF
                elif address == REG_FLUSH_REASON and data == 0:
                    data = FLUSH_CORE_RESET
                beats = [beats[0] & ~(0xFFFFFFFF << 16) | data << 16] + beats[1:]
            fixed.append((kind, beats))
        adjusted = fixed

    kinds = sorted({kind for kind, _ in adjusted} | {kind for _, kind, _ in observed})
    for kind in kinds:
        want = [beats for k, beats in adjusted if k == kind]
        got = [(t, beats) for t, k, beats in observed if k == kind]
        for index in range(max(len(want), len(got))):
            if index >= len(got):
                failures.add("missing", f"message {kind:02x} number {index} never arrived ({len(want) - index} missing)")
                break
            if index >= len(want):
                failures.add("extra", f"message {kind:02x} number {index} at {got[index][0]} ns was not expected")
                continue
            if want[index] != got[index][1]:
                if kind == MSG_RESULT:
                    text = describe_result_difference(want[index], got[index][1])
                else:
                    text = " ".join(f"{b:016x}" for b in got[index][1]) + " for " + \
                           " ".join(f"{b:016x}" for b in want[index])
                failures.add("message", f"{kind:02x} number {index} at {got[index][0]} ns: {text}")
    return observed


# ---- FLUSH counts -------------------------------------------------
def check_flush_counts(messages, failures):
    """Checks the dropped count of every FLUSH in the trace against the
    RESULTs of status 4 since the FLUSH before it."""
    flushed = []
    for time_ns, kind, beats in messages:
        if not beats:
            continue
        if kind == MSG_RESULT and beats[0] >> 31 & 0xF == 4:
            flushed.append(beats[0] >> 23 & 0xFF)
        elif kind == MSG_FLUSH:
            dropped = beats[0] >> 4 & 0xFF
            if dropped != len(flushed):
                named = " (CTU " + ", ".join(f"{index:02x}" for index in flushed) + ")" if flushed else ""
                failures.add("flush count", f"FLUSH of reason {beats[0] & 0xF} at {time_ns} ns names {dropped} "
                             f"dropped after {len(flushed)} RESULTs of status 4{named}")
            flushed = []
    if flushed:
        failures.add("flush count", f"{len(flushed)} RESULTs of status 4 with no FLUSH after them")


def nothing_costed(beats):
    """True when every candidate of a RESULT carries a flag."""
    for cu in range(1, len(beats) - 3, 4):
        for number in range(beats[cu] >> 6 & 7):
            if not beats[cu + 1 + number // 2] >> (32 * (number % 2) + 23) & 0xF:
                return False
    return True


def accept_flush_race(expected, observed, failures):
    """Lets a RESULT with nothing costed that the model places directly
    before a FLUSH of reason 2 come as a RESULT of status 4 with no CU
    instead, with the FLUSH naming one more CTU dropped. Returns the
    expected messages for the outcome seen and the places, among the
    model's RESULTs of status 0 and 3, of the CTUs seen flushed."""
    results = [beats for _, kind, beats in observed if kind == MSG_RESULT]
    adjusted = list(expected)
    flushed = []
    racing = 0
    derived = 0
    ordinal = 0
    for number, (kind, beats) in enumerate(expected):
        if kind != MSG_RESULT or not beats:
            continue
        status = beats[0] >> 31 & 0xF
        following = expected[number + 1] if number + 1 < len(expected) else None
        if (status in (0, 3) and nothing_costed(beats) and following and following[0] == MSG_FLUSH
                and following[1] and following[1][0] & 0xF == FLUSH_CRC_BURST):
            racing += 1
            head = beats[0] & ~(0xF << 31 | 0x7F << 16) | 4 << 31
            if ordinal < len(results) and results[ordinal] == [head]:
                dropped = following[1][0] >> 4 & 0xFF
                adjusted[number] = (MSG_RESULT, [head])
                adjusted[number + 1] = (MSG_FLUSH, [following[1][0] & ~(0xFF << 4) | (dropped + 1 & 0xFF) << 4])
                flushed.append(derived)
        if status in (0, 3):
            derived += 1
        ordinal += 1
    print(f"  {racing} RESULTs racing a FLUSH of reason 2, {len(flushed)} of them flushed")
    if not racing:
        failures.add("race", "no RESULT with nothing costed directly before a FLUSH of reason 2 in expect.txt")
    return adjusted, flushed


# ---- receiver link errors and registers ----------------------------
def take_link_errors(observed, bounds, failures):
    """Takes out FLUSH messages of reason 5, which the model never sends,
    and gives the FLUSH counts and the FLUSH_COUNT and FLUSH_REASON reads
    after them the values they would have had without them."""
    low, high = bounds
    times = [t for t, kind, beats in observed if kind == MSG_FLUSH and beats and beats[0] & 0xF == FLUSH_RX_RETRAIN]
    print(f"  {len(times)} receiver-retrain FLUSHes (reason 5)"
          + (" at " + ", ".join(f"{t / 1000.0:.1f}" for t in times) + " us" if times else ""))
    if not low <= len(times) <= high:
        failures.add("link errors", f"{len(times)} FLUSHes of reason 5 for {low} to {high}")
    kept = []
    last_reason = None
    for time_ns, kind, beats in observed:
        before = sum(1 for t in times if t < time_ns)
        if kind == MSG_FLUSH and beats:
            reason = beats[0] & 0xF
            if reason == FLUSH_RX_RETRAIN:
                continue
            count = (beats[0] >> 12 & 0xFF) - before
            beats = [beats[0] & ~(0xFF << 12) | (count & 0xFF) << 12] + beats[1:]
            last_reason = reason
        elif kind == MSG_REG_DATA and beats:
            address, data = beats[0] & 0xFFFF, beats[0] >> 16 & 0xFFFFFFFF
            if address == REG_FLUSH_COUNT:
                data = (data - before) & 0xFFFFFFFF
            elif address == REG_FLUSH_REASON and data == FLUSH_RX_RETRAIN:
                data = last_reason if last_reason is not None else 0
            beats = [beats[0] & ~(0xFFFFFFFF << 16) | data << 16] + beats[1:]
        kept.append((time_ns, kind, beats))
    return kept


RULE = re.compile(r"^(0x[0-9a-fA-F]+)(?:\[(\d+):(\d+)\])?(==|!=|>=|<=|\|>=)(\S+)$")


def check_registers(observed, rules, failures):
    """Checks the reads of registers that the model does not hold, which
    it reads as 0, against the rules, and sets them to 0 for the message
    comparison."""
    parsed = []
    for rule in rules:
        match = RULE.match(rule)
        if not match:
            raise ValueError(f"register rule {rule} unparsed")
        address, high, low, operator, value = match.groups()
        high = int(high) if high else 31
        low = int(low) if low else 0
        parsed.append((int(address, 16), high, low, operator, int(value, 0), rule))
    read = set()
    kept = []
    for time_ns, kind, beats in observed:
        if kind == MSG_REG_DATA and beats:
            address, data = beats[0] & 0xFFFF, beats[0] >> 16 & 0xFFFFFFFF
            matching = [p for p in parsed if p[0] == address]
            if matching:
                read.add(address)
                print(f"  register {address:04x} at {time_ns / 1000.0:.1f} us: {data:08x}")
                for _, high, low, operator, value, text in matching:
                    width = high - low + 1
                    field = data >> low & ((1 << width) - 1)
                    signed = field - (1 << width) if field >> (width - 1) else field
                    holds = {"==": field == value, "!=": field != value, ">=": field >= value,
                             "<=": field <= value, "|>=": abs(signed) >= value}[operator]
                    if not holds:
                        failures.add("register", f"{address:04x} at {time_ns} ns reads {data:08x}, against {text}")
                beats = [beats[0] & 0xFFFF] + beats[1:]
        kept.append((time_ns, kind, beats))
    for address in sorted({p[0] for p in parsed} - read):
        failures.add("register", f"{address:04x} has a rule but was never read")
    return kept


# ---- candidates ---------------------------------------------------
def answered_as_flushed(messages, index, after_ns):
    for time_ns, kind, beats in messages:
        if kind == MSG_RESULT and beats and time_ns > after_ns and beats[0] >> 23 & 0xFF == index:
            return beats[0] >> 31 & 0xF == 4
    return False


def compare_candidates(groups, trace, failures):
    # A CTU flushed while it is costed completes with status 0 or 3 and
    # is answered with status 4, so its candidates are not compared.
    derived = [(serial, index) for serial, index, status, time_ns in trace["complete"]
               if status in (0, 3) and not answered_as_flushed(trace["messages"], index, time_ns)]
    ignored = set(trace["cands"]) - {serial for serial, _ in derived}
    if len(derived) != len(groups):
        failures.add("candidates", f"{len(derived)} CTUs derived for {len(groups)} expected")
    compared = tasks = 0
    for (serial, index), group in zip(derived, groups):
        if index != group["ctu"]:
            failures.add("candidates", f"derived CTU {index:02x} where CTU {group['ctu']:02x} was expected")
            continue
        got = trace["cands"].get(serial, {})
        for cu in sorted(set(group["cands"]) | set(got)):
            want_list = group["cands"].get(cu, [])
            got_list = got.get(cu, [])
            if [c["idx"] for c in got_list] != [c["idx"] for c in want_list]:
                failures.add("candidates", f"CTU {index:02x} CU {cu:02x}: candidates "
                             f"{[c['idx'] for c in got_list]} for {[c['idx'] for c in want_list]}")
                continue
            for want, have in zip(want_list, got_list):
                compared += 1
                label = f"CTU {index:02x} CU {cu:02x} candidate {want['idx']}"
                if want["record"] != have["record"]:
                    names = ("type", "dir", "ref0", "ref1", "flags", "ntask")
                    diff = ", ".join(f"{n} {h:x} for {w:x}" for n, w, h in zip(names, want["record"], have["record"])
                                     if w != h)
                    failures.add("candidates", f"{label}: {diff}")
                got_tasks = sorted(trace["tasks"].get((serial, cu, want["idx"]), []))
                want_tasks = sorted(want["tasks"])
                tasks += len(want_tasks)
                if got_tasks != want_tasks:
                    missing = len(set(want_tasks) - set(got_tasks))
                    extra = len(set(got_tasks) - set(want_tasks))
                    first = next((w, g) for w, g in zip(want_tasks + [None] * len(got_tasks),
                                                         got_tasks + [None] * len(want_tasks)) if w != g)
                    failures.add("tasks", f"{label}: {len(got_tasks)} tasks for {len(want_tasks)}, "
                                 f"{missing} missing, {extra} unexpected, first difference "
                                 f"{fmt_task(first[1])} for {fmt_task(first[0])}")
    return compared, tasks, len(ignored)


def fmt_task(task):
    if task is None:
        return "none"
    y, x, mv0, mv1 = task
    return f"({x},{y}) {mv0:09x} {mv1:09x}"


# ---- latency ------------------------------------------------------
def measure_latency(messages, last_words, bound_us, failures):
    matched = set()
    worst = None
    measured = 0
    for time_ns, kind, beats in messages:
        if kind != MSG_RESULT or not beats:
            continue
        index = beats[0] >> 23 & 0xFF
        candidates = [n for n, (t, i) in enumerate(last_words) if i == index and t < time_ns and n not in matched]
        if not candidates:
            # A CTU that reports its CUs arrived whole, so its last word was sent.
            if beats[0] >> 31 & 0xF in (0, 3):
                failures.add("latency", f"CTU {index:02x}: RESULT of status {beats[0] >> 31 & 0xF} "
                             f"with no last input word, latency not measured")
            continue
        number = candidates[-1]
        matched.add(number)
        latency_us = (time_ns - last_words[number][0]) / 1000.0
        measured += 1
        if worst is None or latency_us > worst[0]:
            worst = (latency_us, index)
        if latency_us > bound_us:
            failures.add("latency", f"CTU {index:02x}: {latency_us:.1f} us from its last input word "
                         f"to the end of its RESULT, over {bound_us:.0f} us")
    return measured, worst


# ---- window fill times --------------------------------------------
def grant_time(grants, index, after_ns):
    """Time of the first CTU grant after after_ns that covers index."""
    for time_ns, grant in grants:
        if time_ns > after_ns and (grant - index) & 0xFF in range(1, 128):
            return time_ns
    return None


def check_fill(trace, messages, failures):
    grants = trace["grants"]
    starts = trace["picture_starts"]
    if not starts:
        failures.add("fill", "no PICTURE_START in the trace, F3 not measured")
    for start in starts:
        first = next((t for t, _ in grants if t > start), None)
        if first is None:
            failures.add("fill", f"no CTU grant after the PICTURE_START at {start} ns")
            continue
        fill_us = (first - start) / 1000.0
        print(f"  first CTU grant {fill_us:.1f} us after the PICTURE_START at {start / 1000.0:.1f} us "
              f"(F3 {FILL_F3_US} us)")
        if fill_us > FILL_F3_US:
            failures.add("fill", f"first CTU grant {fill_us:.1f} us after the PICTURE_START, over F3")

    # CTU n + 2 takes the slot that CTU n frees and fills after the
    # fill of CTU n + 1, so its fill starts at the later of the two.
    results = {}
    for time_ns, kind, beats in messages:
        if kind == MSG_RESULT and beats and beats[0] >> 31 & 0xF == 0:
            head = beats[0]
            results[head >> 23 & 0xFF] = (time_ns, head & 0xFF, head >> 8 & 0xF, head >> 12 & 0xF)
    columns = {}
    for _, picture, x, _ in results.values():
        columns[picture] = max(columns.get(picture, 0), x + 1)
    measured = []
    for index, (result_ns, picture, x, y) in sorted(results.items()):
        later = results.get((index + 2) & 0xFF)
        if later is None or later[1:] != (picture, x + 2, y) or x + 2 > columns[picture] - 2:
            continue
        granted_ns = grant_time(grants, (index + 2) & 0xFF, 0)
        before_ns = grant_time(grants, (index + 1) & 0xFF, 0)
        if granted_ns is None or before_ns is None:
            failures.add("fill", f"CTU {(index + 2) & 0xFF:02x} has no grant in the trace")
            continue
        fill_us = (granted_ns - max(result_ns, before_ns)) / 1000.0
        measured.append(fill_us)
        print(f"  CTU {(index + 2) & 0xFF:02x} ({x + 2}, {y}) granted {(granted_ns - result_ns) / 1000.0:.1f} us "
              f"after the RESULT of CTU {index:02x}, {fill_us:.1f} us after its fill could start (F2 {FILL_F2_US} us)")
        if fill_us > FILL_F2_US:
            failures.add("fill", f"CTU {(index + 2) & 0xFF:02x} granted {fill_us:.1f} us after its fill could "
                         f"start, over F2")
    if not measured:
        failures.add("fill", "no CTU in the middle of a row, F2 not measured")


# ---- main ---------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace")
    parser.add_argument("expect")
    parser.add_argument("cands")
    parser.add_argument("--name", default="case")
    parser.add_argument("--latency-us", type=float, default=250.0)
    parser.add_argument("--no-candidates", action="store_true",
                        help="leave the derivation trace out (netlist runs have no core hierarchy)")
    parser.add_argument("--no-power-up-flush", action="store_true")
    parser.add_argument("--rate", type=float, default=0.0,
                        help="fail below this many good CTUs a second between the first and last RESULT")
    parser.add_argument("--core-mhz", type=float, default=0.0, help="fail unless the core clock ran at this rate")
    parser.add_argument("--sdram-mhz", type=float, default=0.0, help="fail unless the sdram clock ran at this rate")
    parser.add_argument("--link-errors", default="",
                        help="MIN:MAX FLUSHes of reason 5 (receiver retrain) allowed beside the model's messages")
    parser.add_argument("--fill-rate", action="store_true",
                        help="check the first grant after each PICTURE_START against F3 and mid-row grants against F2")
    parser.add_argument("--flush-race", action="store_true",
                        help="accept a RESULT with nothing costed directly before a FLUSH of reason 2 also as "
                             "flushed and counted")
    parser.add_argument("--register", action="append", default=[],
                        help="rule for a register the model reads as 0, such as 0x0050[3:2]==0 or 0x0058[7:0]|>=8")
    args = parser.parse_args()

    failures = Failure()
    try:
        expected = read_expect(args.expect)
        groups = [] if args.no_candidates else read_cands(args.cands)
        trace = read_trace(args.trace, failures)
    except (OSError, ValueError) as error:
        print(f"  FAIL input: {error}")
        print(f"FAIL {args.name}: input error")
        return 2

    # ---- run status ---------------------------------------------------
    if trace["end"] is None:
        failures.add("run", "the trace has no END line (crash or kill)")
    elif trace["end"][1] != "done":
        failures.add("run", f"run ended by {trace['end'][1]} at {trace['end'][0]} ns")
    for name in ("sdram_a", "sdram_b"):
        if name not in trace["sdram"]:
            failures.add("sdram", f"no error count from {name}")
        elif trace["sdram"][name]:
            failures.add("sdram", f"{name} reported {trace['sdram'][name]} timing or protocol errors")
    started = trace["outtrain"][0] if trace["outtrain"] else 0
    for time_ns in trace["junk"]:
        if time_ns > started:
            failures.add("outbound", f"word at {time_ns} ns is neither idle, training nor a frame header")
    for time_ns in trace["cuts"]:
        if not any(domain in ("tx", "sdram") and 0 <= time_ns - t < 10000 for t, domain in trace["resets"]):
            failures.add("outbound", f"frame cut by training at {time_ns} ns without a tx reset")

    # ---- outputs ------------------------------------------------------
    observed = trace["messages"]
    check_flush_counts(observed, failures)
    try:
        if args.link_errors:
            low, high = (int(v) for v in args.link_errors.split(":"))
            observed = take_link_errors(observed, (low, high), failures)
        observed = check_registers(observed, args.register, failures)
    except ValueError as error:
        print(f"  FAIL input: {error}")
        print(f"FAIL {args.name}: input error")
        return 2
    if args.flush_race:
        expected, flushed = accept_flush_race(expected, observed, failures)
        derived = sum(1 for kind, beats in expected
                      if kind == MSG_RESULT and beats and beats[0] >> 31 & 0xF in (0, 3))
        if not args.no_candidates and derived + len(flushed) != len(groups):
            failures.add("race", f"cands.txt holds {len(groups)} CTUs for {derived + len(flushed)} RESULTs "
                         f"of status 0 or 3 in expect.txt")
        groups = [group for number, group in enumerate(groups) if number not in flushed]
    messages = compare_messages(expected, observed, failures, not args.no_power_up_flush)
    if args.no_candidates:
        print("  derivation trace not compared (netlist run)")
        compared = tasks = ignored = 0
    else:
        compared, tasks, ignored = compare_candidates(groups, trace, failures)
    measured, worst = measure_latency(messages, trace["last_words"], args.latency_us, failures)
    if args.fill_rate:
        check_fill(trace, messages, failures)

    results = sum(1 for _, kind, _ in messages if kind == MSG_RESULT)
    if trace["clocks"] and trace["clocks"][2] > 0:
        core_edges, sdram_edges, span_ns = trace["clocks"]
        rates = {"core": 1e3 * core_edges / span_ns, "sdram": 1e3 * sdram_edges / span_ns}
        print(f"  clocks core {rates['core']:.3f} MHz, sdram {rates['sdram']:.3f} MHz")
    for name, wanted in (("core", args.core_mhz), ("sdram", args.sdram_mhz)):
        if not wanted:
            continue
        if not trace["clocks"] or trace["clocks"][2] <= 0:
            failures.add("clocks", f"no CLOCKS line to check the {name} clock against {wanted:g} MHz")
        elif abs(rates[name] - wanted) > 1e-3 * wanted:
            failures.add("clocks", f"{name} clock ran at {rates[name]:.3f} MHz, not {wanted:g} MHz")
    if trace["refs"] and trace["refs"][0]:
        words, held = trace["refs"]
        print(f"  reference words {words}, {held} ({100.0 * held / words:.1f} %) sent while the next CTU "
              f"was not granted")
    if args.rate and not (trace["lanes"] and trace["lanes"][1]):
        failures.add("rate", "no LANES line, no lane efficiency")
    if trace["lanes"] and trace["lanes"][1]:
        busy, span, lanes = trace["lanes"]
        print(f"  lane efficiency {100.0 * busy / (span * lanes):.1f} % ({busy} busy lane-clocks "
              f"over {span} clocks of {lanes} lanes)")
        idle = trace["idle"]
        if idle is None:
            failures.add("trace", "LANES line without its IDLE line")
        elif len(idle) != len(IDLE_CAUSES) or busy + sum(idle) != span * lanes:
            failures.add("trace", f"IDLE line of {len(idle)} causes totalling {sum(idle)} "
                         f"for {span * lanes - busy} idle lane-clocks")
        else:
            costing = busy + sum(idle[:4])
            print(f"  lane efficiency while a CTU is costing {100.0 * busy / costing:.1f} % "
                  f"({busy} over {costing} lane-clocks)")
            print("  idle lane-clocks: " + ", ".join(f"{count} {name}" for count, name in zip(idle, IDLE_CAUSES)))
    if args.rate:
        good = [t for t, kind, beats in messages if kind == MSG_RESULT and beats and beats[0] >> 31 & 0xF == 0]
        if len(good) < 2:
            failures.add("rate", "fewer than two good RESULTs, no CTU rate")
        else:
            rate = (len(good) - 1) / ((good[-1] - good[0]) * 1e-9)
            print(f"  CTU rate {rate:.0f} CTUs/s over {len(good)} good RESULTs, against {args.rate:.0f}")
            if rate < args.rate:
                failures.add("rate", f"{rate:.0f} CTUs/s is below {args.rate:.0f}")
        # Rows between the first and the last of a picture hold only
        # whole CTUs at full load, away from picture changes.
        rows = {}
        for t, kind, beats in messages:
            if kind == MSG_RESULT and beats and beats[0] >> 31 & 0xF == 0:
                rows.setdefault(beats[0] & 0xFF, []).append((t, beats[0] >> 12 & 0xF))
        inner = []
        for picture in sorted(rows):
            last = max(y for _, y in rows[picture])
            times = [t for t, y in rows[picture] if 0 < y < last]
            if len(times) > 1:
                inner.append((len(times) - 1) / ((times[-1] - times[0]) * 1e-9))
        if inner:
            print("  CTU rate of the inner rows " + ", ".join(f"{r:.0f}" for r in inner) + " CTUs/s, picture by picture")
    worst_text = f"{worst[0]:.1f} us (CTU {worst[1]:02x})" if worst else "none"
    print(f"  {len(messages)} messages ({results} RESULT) for {len(expected)}, {compared} candidates "
          f"and {tasks} tasks compared, {ignored} CTUs of candidates not completed, "
          f"{measured} latencies, worst {worst_text}")
    if failures.count:
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(failures.kinds.items()))
        print(f"FAIL {args.name}: {kinds}")
        return 1
    print(f"PASS {args.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
