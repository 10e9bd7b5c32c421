#!/usr/bin/env python3
# ===================================================================
# check_block_sads.py : BLOCK_SADS messages against their RESULTs
# ===================================================================
"""Check the BLOCK_SADS lines of an expect.txt.

usage: check_block_sads.py EXPECT HOST [CANDS]
"""

import re
import sys

import numpy

RESULT = 0x81
BLOCK_SADS = 0x82
KNOWN_TYPES = {0x81, 0x82, 0x83, 0x84}
PICTURE_START = 0x01
CTU_HEADER = 0x02
CU_JOBS = 0x03
CTU_LUMA = 0x04
REF_BLOCK = 0x05
CTU_SIZE = 128

MAX_BLOCK_SAD = 64 * 255
MAX_FRAME_BEATS = 320
MAX_BLOCKS = 1024
MAX_BEATS = 369
MAX_FRAMES = 2
NO_BEST = 7

MESSAGE_LINE = re.compile(r"^M ([0-9a-f]{2})((?: [0-9a-f]{16})*)$")
HOST_FRAME = re.compile(r"^F ([0-9a-f]{2}) ([0-9a-f]{2}) ([0-9a-f]{2})((?: [0-9a-f]{16})*)$")
HOST_OTHER = re.compile(r"^(#.*|I \d+|T \d+|W [0-9.e+-]+|X .+)$")
CAND_RECORD = re.compile(r"^C ([0-9a-f]{2}) ([0-9a-f]{2}) ([0-9a-f]) ([0-9a-f]) ([0-9a-f]) "
                         r"([0-9a-f]) ([0-9a-f]) ([0-9a-f]) ([0-9a-f]{3})$")
CAND_TASK = re.compile(r"^S ([0-9a-f]{2}) ([0-9a-f]{2}) ([0-9a-f]{9}) ([0-9a-f]{9})$")


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


class Checker:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, where, text):
        self.failures.append(f"FAIL {where}: {text}")

    def note(self, where, text):
        self.notes.append(f"NOTE {where}: {text}")


# ---- file readers --------------------------------------------------
def read_lines(path, checker):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        checker.fail(path, f"cannot read ({error.strerror})")
        return None


def read_expect(path, checker):
    lines = read_lines(path, checker)
    if lines is None:
        return None
    messages = []
    for number, line in enumerate(lines, 1):
        match = MESSAGE_LINE.match(line)
        if not match:
            checker.fail(f"{path}:{number}", "unparsed line")
            continue
        kind = int(match.group(1), 16)
        if kind not in KNOWN_TYPES:
            checker.fail(f"{path}:{number}", f"unknown message type {kind:02x}")
        beats = [int(text, 16) for text in match.group(2).split()]
        messages.append((number, kind, beats))
    return messages


def read_host(path, checker):
    """CTU messages in host order, each with its CU sizes and what costing reads."""
    lines = read_lines(path, checker)
    if lines is None:
        return None
    banks = [None, None]
    slots = [{} for _ in range(4)]
    ctus = []
    current = None
    skip = False
    for number, line in enumerate(lines, 1):
        match = HOST_FRAME.match(line)
        if not match:
            if not HOST_OTHER.match(line):
                checker.fail(f"{path}:{number}", "unparsed line")
            skip = skip or line in ("X crc", "X lose")
            continue

        # The framer spoils the frame after a corrupt or lose mark.
        if skip:
            skip = False
            continue
        kind = int(match.group(1), 16)
        count = int(match.group(2), 16)
        beats = [int(text, 16) for text in match.group(4).split()]

        if kind == PICTURE_START and len(beats) == 5:
            banks[bits(beats[0], 0, 0)] = beats
        elif kind == REF_BLOCK and beats and bits(beats[0], 2, 2) == 0:
            row = b"".join(beat.to_bytes(8, "little") for beat in beats[1:])
            slots[bits(beats[0], 1, 0)][bits(beats[0], 13, 3)] = row
        elif kind == CTU_HEADER and beats:
            picture = bits(beats[0], 7, 0)
            bank = [params for params in banks if params and bits(params[0], 8, 1) == picture]
            current = {"index": count, "header": beats[0], "cus": {}, "line": number,
                       "params": bank[-1] if bank else None, "slots": [dict(slot) for slot in slots],
                       "luma": bytearray(CTU_SIZE * CTU_SIZE), "rows": set()}
            ctus.append(current)
        elif current is None or count != current["index"]:
            continue
        elif kind == CU_JOBS:
            position = 0
            while position < len(beats):
                head = beats[position]
                current["cus"].setdefault(bits(head, 5, 0), (bits(head, 18, 16), bits(head, 21, 19)))
                position += 15 + 4 * bin(bits(head, 26, 22)).count("1")
        elif kind == CTU_LUMA and len(beats) == 1 + 16 * CTU_SIZE // 8:
            first = bits(beats[0], 6, 0)
            samples = b"".join(beat.to_bytes(8, "little") for beat in beats[1:])
            current["luma"][first * CTU_SIZE:(first + 16) * CTU_SIZE] = samples
            current["rows"].add(first)
    return ctus


def read_cands(path, checker):
    """Candidate records grouped by CTU, each {(cu, idx): record}."""
    lines = read_lines(path, checker)
    if lines is None:
        return None
    groups = []
    previous = None
    record = None
    for number, line in enumerate(lines, 1):
        match = CAND_RECORD.match(line)
        if not match:
            task = CAND_TASK.match(line)
            if not task or record is None:
                checker.fail(f"{path}:{number}", "unparsed line")
            else:
                record["tasks"].append(tuple(int(text, 16) for text in task.groups()))
            continue
        ctu, cu, idx = (int(match.group(k), 16) for k in (1, 2, 3))
        key = (cu, idx)
        if previous is None or ctu != previous[0] or key <= previous[1]:
            groups.append({"index": ctu, "records": {}})
        record = {"type": int(match.group(4), 16), "dir": int(match.group(5), 16),
                  "flags": int(match.group(8), 16), "count": int(match.group(9), 16), "tasks": []}
        groups[-1]["records"][key] = record
        previous = (ctu, key)
    return groups


# ---- costing -------------------------------------------------------
def vector(field):
    x = field & 0x3FFFF
    y = field >> 18 & 0x3FFFF
    return x - (x >> 17 << 18), y - (y >> 17 << 18)


def predict(plane, width, height, xs, ys, mv):
    """4x4 bilinear prediction of one list."""
    origin_x = xs + (mv[0] >> 4)
    origin_y = ys + (mv[1] >> 4)
    fx, fy = mv[0] & 15, mv[1] & 15
    columns = numpy.clip(numpy.arange(origin_x, origin_x + 5), 0, width - 1)
    rows = numpy.clip(numpy.arange(origin_y, origin_y + 5), 0, height - 1)
    patch = plane[numpy.ix_(rows, columns)]
    top = (16 - fx) * patch[:, :4] + fx * patch[:, 1:]
    return ((16 - fy) * top[:4] + fy * top[1:] + 128) >> 8


def task_sads(task, record, context):
    """Every SAD the task can have, one per list use its line allows."""
    sx, sy, field0, field1 = task
    xs, ys = context["x0"] + 4 * sx, context["y0"] + 4 * sy
    current = context["luma"][4 * sy:4 * sy + 4, 4 * sx:4 * sx + 4]
    vectors = (vector(field0), vector(field1))

    # An SbTMVP task may use fewer lists than its candidate, and a list it
    # does not use is written as a zero vector.
    uses = {record["dir"]}
    if record["type"] == 0 and record["dir"] == 3:
        uses = {use for use in (1, 2, 3) if all(vectors[k] == (0, 0) for k in (0, 1) if not use >> k & 1)}
    sads = set()
    for use in uses:
        lists = [k for k in (0, 1) if use >> k & 1]
        predictions = [predict(context["planes"][k], context["width"], context["height"], xs, ys, vectors[k])
                       for k in lists]
        if len(predictions) == 2:
            prediction = (predictions[0] + predictions[1] + 1) >> 1
        else:
            prediction = predictions[0]
        sads.add(int(numpy.abs(prediction - current).sum()))
    return sads


def costing_context(host_ctu):
    """Planes and current luma of a CTU message, or the reason there are none."""
    params = host_ctu["params"]
    if params is None:
        return None, "no picture parameters for its picture number"
    if len(host_ctu["rows"]) != 8:
        return None, "CTU luma incomplete in host.txt"
    width, height = bits(params[1], 11, 0), bits(params[1], 23, 12)
    planes = []
    for k in (0, 1):
        cached = bits(params[0], 36 + 2 * k, 35 + 2 * k)
        slot = host_ctu["slots"][bits(params[4], 8 * k + 2 * cached + 1, 8 * k + 2 * cached)]
        blank = bytes(width)
        data = b"".join(slot.get(row, blank)[:width].ljust(width, b"\0") for row in range(height))
        planes.append(numpy.frombuffer(data, dtype=numpy.uint8).reshape(height, width).astype(numpy.int32))
    luma = numpy.frombuffer(bytes(host_ctu["luma"]), dtype=numpy.uint8).reshape(CTU_SIZE, CTU_SIZE)
    header = host_ctu["header"]
    return {"planes": planes, "width": width, "height": height, "luma": luma.astype(numpy.int32),
            "x0": CTU_SIZE * bits(header, 11, 8), "y0": CTU_SIZE * bits(header, 15, 12)}, None


def check_costing(label, blocks, width, record, context, checker, totals):
    """Recompute the block SADs in raster order from the candidate's tasks."""
    if len(record["tasks"]) != 4 * len(blocks):
        return
    origin_x = min(task[0] for task in record["tasks"])
    origin_y = min(task[1] for task in record["tasks"])
    possible = [{0} for _ in blocks]
    for task in record["tasks"]:
        block = (task[1] - origin_y) // 2 * (width // 8) + (task[0] - origin_x) // 2
        if block >= len(blocks):
            checker.fail(label, f"task at ({task[0]}, {task[1]}) outside the CU")
            return
        possible[block] = {a + b for a in possible[block] for b in task_sads(task, record, context)}
    for k, value in enumerate(blocks):
        totals["costed"] += 1
        if value not in possible[k]:
            shown = ", ".join(str(option) for option in sorted(possible[k])[:3])
            checker.fail(label, f"block {k} SAD {value}, costing gives {shown}")


# ---- RESULT --------------------------------------------------------
def decode_result(number, beats, checker):
    where = f"line {number}"
    if not beats:
        checker.fail(where, "RESULT without a CTU beat")
        return None
    ctu = beats[0]
    count = bits(ctu, 22, 16)
    if len(beats) != 1 + 4 * count:
        checker.fail(where, f"RESULT has {len(beats)} beats for {count} CUs")
        return None
    cus = []
    for slot in range(count):
        cu_beat = beats[1 + 4 * slot]
        candidates = []
        for k in range(bits(cu_beat, 8, 6)):
            word = bits(beats[2 + 4 * slot + k // 2], 32 * (k % 2) + 31, 32 * (k % 2))
            candidates.append((bits(word, 22, 0), bits(word, 26, 23)))
        cus.append({"index": bits(cu_beat, 5, 0), "candidates": candidates})
    return {"ctu": ctu, "status": bits(ctu, 34, 31), "cus": cus}


def best_candidate(candidates):
    best = NO_BEST
    for k, (sad, flags) in enumerate(candidates):
        if flags == 0 and (best == NO_BEST or sad < candidates[best][0]):
            best = k
    return best


# ---- BLOCK_SADS ----------------------------------------------------
def group_beats(cu_beat):
    return 1 + (bits(cu_beat, 17, 9) + 3) // 4


def split_frames(frames, result, checker):
    """CU groups of every frame of one message, in order."""
    groups = []
    for order, (number, beats) in enumerate(frames, 1):
        where = f"line {number}"
        if len(beats) > MAX_FRAME_BEATS:
            checker.fail(where, f"frame of {len(beats)} beats, more than {MAX_FRAME_BEATS}")
        if not beats:
            checker.fail(where, "BLOCK_SADS frame without a CTU beat")
            continue
        if beats[0] != result["ctu"]:
            checker.fail(where, f"CTU beat of frame {order} is {beats[0]:016x}, "
                                f"the RESULT's is {result['ctu']:016x}")

        # A new frame is only allowed once the next CU no longer fits.
        if order > 1 and frames[order - 2][1]:
            previous_number, previous = frames[order - 2]
            first = group_beats(beats[1]) if len(beats) > 1 else 0
            if len(previous) + first <= MAX_FRAME_BEATS:
                checker.fail(where, f"frame {order} not needed, its first CU ({first} beats) fits "
                                    f"after the {len(previous)} beats of line {previous_number}")

        position = 1
        while position < len(beats):
            cu_beat = beats[position]
            size = group_beats(cu_beat)
            if position + size > len(beats):
                left = len(beats) - position - 1
                cut = "split across frames" if order < len(frames) else "cut short"
                checker.fail(f"{where} CU {bits(cu_beat, 5, 0)}", f"{cut}, n = {bits(cu_beat, 17, 9)} needs "
                                                                  f"{size - 1} block beats, {left} left in the frame")
                break
            groups.append((number, cu_beat, beats[position + 1:position + size]))
            position += size
    return groups


def check_message_size(frames, host_ctu, groups, checker):
    """Beats and frames of a message against the bound of four CTU areas."""
    where = f"line {frames[0][0]}"
    beats = 1 + sum(len(frame) - 1 for _, frame in frames if frame)
    if host_ctu is not None:
        covered = sum((1 << width) // 8 * ((1 << height) // 8) for width, height in host_ctu["cus"].values())
        basis = "CU areas"
    else:
        covered = sum(bits(cu_beat, 17, 9) for _, cu_beat, _ in groups)
        basis = "reported blocks"
    if covered > MAX_BLOCKS:
        checker.note(where, f"{basis} total {covered} blocks, more than the {MAX_BLOCKS} of the host rule, so the "
                            f"bound of {MAX_BEATS} beats and {MAX_FRAMES} frames is not applied ({beats} beats "
                            f"in {len(frames)} frames)")
    elif beats > MAX_BEATS or len(frames) > MAX_FRAMES:
        checker.fail(where, f"message of {beats} beats in {len(frames)} frames for {covered} blocks, "
                            f"more than {MAX_BEATS} beats or {MAX_FRAMES} frames")


def check_block_sads(frames, result, host_ctu, records, checker, totals):
    groups = split_frames(frames, result, checker)
    check_message_size(frames, host_ctu, groups, checker)

    sizes = host_ctu["cus"] if host_ctu else None
    context = None
    expected_order = sorted(cu["index"] for cu in result["cus"])
    by_index = {cu["index"]: cu for cu in result["cus"]}
    seen = []
    for number, cu_beat, block_beats in groups:
        cu_index = bits(cu_beat, 5, 0)
        best = bits(cu_beat, 8, 6)
        count = bits(cu_beat, 17, 9)
        label = f"line {number} CU {cu_index}"
        seen.append(cu_index)
        if bits(cu_beat, 63, 18):
            checker.fail(label, f"CU beat bits [63:18] are {bits(cu_beat, 63, 18):x}, not zero")

        fields = []
        for beat in block_beats:
            fields.extend(bits(beat, 16 * k + 15, 16 * k) for k in range(4))
        blocks = fields[:count]
        unused = [value for value in fields[count:] if value]
        if unused:
            checker.fail(label, f"unused block fields not zero ({', '.join(str(v) for v in unused)})")
        for k, value in enumerate(blocks):
            if value > MAX_BLOCK_SAD:
                checker.fail(label, f"block {k} SAD {value} above {MAX_BLOCK_SAD}")
        totals["blocks"] += count
        totals["cus"] += 1

        cu = by_index.get(cu_index)
        if cu is None:
            checker.fail(label, "CU not reported in the RESULT")
            continue
        expected_best = best_candidate(cu["candidates"])
        if best != expected_best:
            checker.fail(label, f"best candidate {best}, expected {expected_best}")
        if best == NO_BEST or best != expected_best:
            if best == NO_BEST and count != 0:
                checker.fail(label, f"n = {count} without a best candidate")
            continue

        if sum(blocks) != cu["candidates"][best][0]:
            checker.fail(label, f"block SADs add up to {sum(blocks)}, "
                                f"candidate {best} SAD is {cu['candidates'][best][0]}")
        size = sizes.get(cu_index) if sizes is not None else None
        if size is None:
            checker.fail(label, "no CU job record of this CU in host.txt")
        else:
            width, height = 1 << size[0], 1 << size[1]
            if count != (width // 8) * (height // 8):
                checker.fail(label, f"n = {count} for a {width}x{height} CU")
        if records is not None:
            record = records.get((cu_index, best))
            if record is None:
                checker.fail(label, f"no candidate record of candidate {best} in cands.txt")
            elif record["flags"] != 0 or record["count"] != 4 * count or len(record["tasks"]) != 4 * count:
                checker.fail(label, f"candidate record has flags {record['flags']:x}, {record['count']} tasks "
                                    f"and {len(record['tasks'])} task lines, expected 0 and {4 * count}")
            elif size is not None and count:
                if context is None:
                    context, reason = costing_context(host_ctu)
                if context is None:
                    checker.fail(label, f"block SADs cannot be costed, {reason}")
                else:
                    check_costing(label, blocks, 1 << size[0], record, context, checker, totals)

    if seen != expected_order:
        slot = next(k for k in range(len(seen) + 1) if seen[k:k + 1] != expected_order[k:k + 1])
        sent = seen[slot] if slot < len(seen) else "none"
        wanted = expected_order[slot] if slot < len(expected_order) else "none"
        checker.fail(f"line {frames[0][0]}", f"CU beat {slot} is CU {sent}, expected CU {wanted}")


# ---- matching ------------------------------------------------------
def find_host_ctu(ctus, start, result):
    """First CTU message from start with the RESULT's index, picture and address."""
    ctu = result["ctu"]
    for position in range(start, len(ctus)):
        header = ctus[position]["header"]
        if ctus[position]["index"] == bits(ctu, 30, 23) and bits(header, 15, 0) == bits(ctu, 15, 0):
            return position
    return None


def check(expect_path, host_path, cands_path=None):
    checker = Checker()
    messages = read_expect(expect_path, checker)
    ctus = read_host(host_path, checker)
    groups = read_cands(cands_path, checker) if cands_path else None
    if messages is None or ctus is None or (cands_path and groups is None):
        return checker, None

    totals = {"results": 0, "block_sads": 0, "frames": 0, "cus": 0, "blocks": 0, "costed": 0}
    host_position = 0
    group_position = 0
    pending = None
    frames = []
    for number, kind, beats in messages + [(None, None, None)]:
        if pending is not None and kind == BLOCK_SADS:
            frames.append((number, beats))
            continue

        # Close the message of the RESULT before, whose frames are the
        # BLOCK_SADS lines directly after it.
        if pending is not None:
            result, host_ctu, records, result_line = pending
            if frames:
                totals["block_sads"] += 1
                totals["frames"] += len(frames)
                check_block_sads(frames, result, host_ctu, records, checker, totals)
            else:
                checker.fail(f"line {result_line}", f"RESULT of status {result['status']} "
                                                    "not followed directly by a BLOCK_SADS")
            pending = None
            frames = []

        if kind == BLOCK_SADS:
            checker.fail(f"line {number}", "BLOCK_SADS not directly after a RESULT of status 0 or 3")
            continue
        if kind != RESULT:
            continue

        totals["results"] += 1
        result = decode_result(number, beats, checker)
        if result is None or result["status"] not in (0, 3):
            continue

        host_ctu = None
        found = find_host_ctu(ctus, host_position, result)
        if found is None:
            checker.fail(f"line {number}", "no CTU message in host.txt for this RESULT")
        else:
            host_ctu = ctus[found]
            host_position = found + 1

        records = None
        if groups is not None:
            if group_position >= len(groups):
                checker.fail(f"line {number}", "no candidate records in cands.txt for this RESULT")
            else:
                group = groups[group_position]
                group_position += 1
                if group["index"] != bits(result["ctu"], 30, 23):
                    checker.fail(f"line {number}", f"cands.txt group of CTU message {group['index']}, "
                                                   f"RESULT of {bits(result['ctu'], 30, 23)}")
                records = group["records"]
        pending = (result, host_ctu, records, number)

    if groups is not None and group_position != len(groups):
        checker.fail(cands_path, f"{len(groups) - group_position} CTU groups without a RESULT of status 0 or 3")
    if totals["block_sads"] == 0:
        checker.fail(expect_path, "no BLOCK_SADS message, so nothing was checked")
    return checker, totals


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    checker, totals = check(*argv[1:])
    for line in checker.notes + checker.failures:
        print(line)
    if checker.failures:
        print(f"{argv[1]}: {len(checker.failures)} failures")
        return 1
    print(f"PASS {argv[1]}: {totals['results']} RESULTs, {totals['block_sads']} BLOCK_SADS in "
          f"{totals['frames']} frames, {totals['cus']} CUs, {totals['blocks']} block SADs, "
          f"{totals['costed']} of them costed again")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
