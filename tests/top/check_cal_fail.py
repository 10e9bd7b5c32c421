#!/usr/bin/env python3
# ===================================================================
# check_cal_fail.py : trace check after a failed capture calibration
# ===================================================================
"""Check a top-level trace whose SDRAM calibration failed at power-up."""

import argparse
import os
import sys

from compare import (MSG_FLUSH, MSG_REG_DATA, MSG_RESULT, REG_FLUSH_COUNT, REG_FLUSH_REASON, Failure,
                     read_expect, read_trace)

FLUSH_CORE_RESET = 3
FLUSH_CALIBRATION = 6
REG_BLOCK_DROPPED = 0x2C
MSG_REF_BLOCK = 0x05
FLAG_ROWS_NOT_STORED = 1 << 25
STATUS_GOOD = 0


def count_blocks(host):
    blocks = 0
    with open(host) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) > 1 and fields[0] == "F" and int(fields[1], 16) == MSG_REF_BLOCK:
                blocks += 1
    return blocks


# ---- flushes ------------------------------------------------------
# The power-up FLUSH (reason 3, count 1) comes first, and exactly one
# FLUSH of reason 6 follows it before any RESULT.
def check_flushes(observed, failures):
    flushes = [(t, beats[0]) for t, kind, beats in observed if kind == MSG_FLUSH and beats]
    if not flushes or flushes[0][1] != FLUSH_CORE_RESET | 1 << 12:
        failures.add("flush", "the first message is not the power-up FLUSH")
        return 0
    calibration = [(t, beat) for t, beat in flushes if beat & 0xF == FLUSH_CALIBRATION]
    if len(calibration) != 1:
        failures.add("flush", f"{len(calibration)} FLUSH messages of reason 6 for 1")
        return len(flushes)
    time_ns, beat = calibration[0]
    if beat >> 12 & 0xFF != 2:
        failures.add("flush", f"FLUSH of reason 6 counts {beat >> 12 & 0xFF} flushes for 2")
    results = [t for t, kind, _ in observed if kind == MSG_RESULT]
    if results and results[0] < time_ns:
        failures.add("flush", "a RESULT left before the FLUSH of reason 6")
    print(f"  FLUSH of reason 6 at {time_ns / 1000.0:.1f} us, {beat >> 4 & 0xFF} CTU messages dropped")
    return len(flushes)


# ---- results ------------------------------------------------------
# Every RESULT keeps the model's CTU, status and CUs, and every
# candidate of a good CTU carries the rows-not-stored flag and a zero
# SAD, because no slot ever becomes valid. The candidate lists may
# differ from the model's, since the collocated grid is missing too.
def check_results(expected, observed, failures):
    want = [beats for kind, beats in expected if kind == MSG_RESULT]
    got = [beats for _, kind, beats in observed if kind == MSG_RESULT]
    if len(want) != len(got):
        failures.add("result", f"{len(got)} RESULT messages for {len(want)}")
    candidates = 0
    for number, (want_beats, got_beats) in enumerate(zip(want, got)):
        head_want, head_got = want_beats[0], got_beats[0]
        if head_got != head_want:
            failures.add("result", f"RESULT {number}: CTU beat {head_got:016x} for {head_want:016x}")
            continue
        if len(got_beats) != len(want_beats):
            failures.add("result", f"RESULT {number}: {len(got_beats)} beats for {len(want_beats)}")
            continue
        status = head_got >> 31 & 0xF
        for cu in range((len(got_beats) - 1) // 4):
            cu_beat = got_beats[1 + 4 * cu]
            if cu_beat & 0x3F != want_beats[1 + 4 * cu] & 0x3F:
                failures.add("result", f"RESULT {number}: CU slot {cu} is CU {cu_beat & 0x3F:02x}")
            for index in range(cu_beat >> 6 & 7):
                word = got_beats[2 + 4 * cu + index // 2] >> (32 * (index % 2)) & 0xFFFFFFFF
                candidates += 1
                if word & 0x7FFFFF:
                    failures.add("candidate", f"RESULT {number} CU {cu_beat & 0x3F:02x} candidate {index}: "
                                 f"SAD {word & 0x7FFFFF} with no slot stored")
                if status == STATUS_GOOD and not word & FLAG_ROWS_NOT_STORED:
                    failures.add("candidate", f"RESULT {number} CU {cu_beat & 0x3F:02x} candidate {index}: "
                                 f"flags {word >> 23 & 0xF:x} without rows not stored")
    return len(got), candidates


# ---- registers ----------------------------------------------------
# The case's own register reads match the model's, except that every
# reference block was dropped and that one more FLUSH was sent.
def check_registers(expected, observed, blocks, flushes, failures):
    want = [beats[0] for kind, beats in expected if kind == MSG_REG_DATA]
    got = [beats[0] for _, kind, beats in observed if kind == MSG_REG_DATA]
    if len(want) != len(got):
        failures.add("register", f"{len(got)} REG_DATA messages for {len(want)}")
    for want_beat, got_beat in zip(want, got):
        address, data = want_beat & 0xFFFF, want_beat >> 16 & 0xFFFFFFFF
        if address == REG_BLOCK_DROPPED:
            data += blocks
        elif address == REG_FLUSH_COUNT:
            data = data & ~0xFF | (data + flushes) & 0xFF
        elif address == REG_FLUSH_REASON and data == 0:
            data = FLUSH_CALIBRATION
        got_address, got_data = got_beat & 0xFFFF, got_beat >> 16 & 0xFFFFFFFF
        if got_address != address or got_data != data:
            failures.add("register", f"register {got_address:04x} reads {got_data:08x}, "
                         f"expected {address:04x} {data:08x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace")
    parser.add_argument("expect")
    parser.add_argument("cands")
    parser.add_argument("--name", default="case")
    args = parser.parse_args()

    failures = Failure()
    try:
        expected = read_expect(args.expect)
        blocks = count_blocks(os.path.join(os.path.dirname(args.expect), "host.txt"))
        trace = read_trace(args.trace, failures)
    except (OSError, ValueError) as error:
        print(f"  FAIL input: {error}")
        print(f"FAIL {args.name}: input error")
        return 2
    if any(kind == MSG_FLUSH for kind, _ in expected):
        print(f"  FAIL input: {args.name} has flushes of its own, which this check does not cover")
        print(f"FAIL {args.name}: input error")
        return 2

    if trace["end"] is None:
        failures.add("run", "the trace has no END line (crash or kill)")
    elif trace["end"][1] != "done":
        failures.add("run", f"run ended by {trace['end'][1]} at {trace['end'][0]} ns")
    for name in ("sdram_a", "sdram_b"):
        if name not in trace["sdram"]:
            failures.add("sdram", f"no error count from {name}")
        elif trace["sdram"][name]:
            failures.add("sdram", f"{name} reported {trace['sdram'][name]} errors, accesses off the "
                         "calibration line among them")
    started = trace["outtrain"][0] if trace["outtrain"] else 0
    for time_ns in trace["junk"]:
        if time_ns > started:
            failures.add("outbound", f"word at {time_ns} ns is neither idle, training nor a frame header")

    observed = trace["messages"]
    kinds = {kind for _, kind, _ in observed} - {MSG_FLUSH, MSG_RESULT, MSG_REG_DATA}
    if kinds:
        failures.add("message", f"unexpected message types {sorted(kinds)}")
    flushes = check_flushes(observed, failures)
    results, candidates = check_results(expected, observed, failures)
    check_registers(expected, observed, blocks, flushes, failures)

    print(f"  {len(observed)} messages, {results} RESULT with {candidates} candidates flagged, "
          f"{blocks} reference blocks dropped")
    if failures.count:
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(failures.kinds.items()))
        print(f"FAIL {args.name}: {kinds}")
        return 1
    print(f"PASS {args.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
