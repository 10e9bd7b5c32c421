#!/usr/bin/env python3
# ===================================================================
# test_check_block_sads.py : BLOCK_SADS checker on planted faults
# ===================================================================
"""Run the BLOCK_SADS checker on good outputs and on planted faults.

usage: test_check_block_sads.py [EXPECT HOST CANDS]...

A built-in fragment is always tried. Each three files given are the
outputs of one case and are tried the same way.
"""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECKER = os.path.join(ROOT, "tests/model/check_block_sads.py")

# faults that every input must be able to take
REQUIRED = ("block_sad", "best_index", "missing", "block_swap", "early_frame")

# faults that need a message of several frames, which at least one case must take
SPLIT_FAULTS = ("cu_split", "frame_ctu_beat", "unsplit", "doubled")
MAX_FRAME_BEATS = 320


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# ---- built-in fragment ---------------------------------------------
def ctu_beat(picture, column, row, count, index, status):
    return picture | column << 8 | row << 12 | count << 16 | index << 23 | status << 31


def cu_record(index, x, y, log2_width, log2_height):
    return [index | x // 4 << 6 | y // 4 << 11 | log2_width << 16 | log2_height << 19] + [0] * 14


def result_beats(ctu, cus):
    beats = [ctu]
    for index, candidates in cus:
        words = [sad | flags << 23 | 4 << 27 | 1 << 30 for sad, flags in candidates] + [0] * (6 - len(candidates))
        beats.append(index | len(candidates) << 6)
        beats += [words[2 * k] | words[2 * k + 1] << 32 for k in range(3)]
    return beats


def block_frames(ctu, cus):
    """BLOCK_SADS frames of whole CUs, a new one when the next CU would pass 320 beats."""
    frames = [[ctu]]
    for index, best, blocks in cus:
        padded = blocks + [0] * (-len(blocks) % 4)
        group = [index | best << 6 | len(blocks) << 9]
        group += [sum(padded[4 * k + j] << 16 * j for j in range(4)) for k in range(len(padded) // 4)]
        if len(frames[-1]) + len(group) > MAX_FRAME_BEATS:
            frames.append([ctu])
        frames[-1] += group
    return frames


def line(kind, beats):
    return f"M {kind:02x}" + "".join(f" {beat:016x}" for beat in beats)


def frame(kind, index, beats):
    return f"F {kind:02x} {index:02x} 00" + "".join(f" {beat:016x}" for beat in beats)


def block_sums(luma, x, y, log2_width, log2_height):
    columns, rows = 1 << log2_width - 3, 1 << log2_height - 3
    return [sum(luma[y + 8 * (k // columns) + r][x + 8 * (k % columns) + c] for r in range(8) for c in range(8))
            for k in range(columns * rows)]


def overlapping_cus(luma, small, large):
    """Small 8x8 CUs in raster order, then the large ones, each with one costed candidate."""
    shapes = [(8 * (k % 16), 8 * (k // 16), 3, 3) for k in range(small)] + large
    cus = []
    for index, (x, y, log2_width, log2_height) in enumerate(shapes):
        blocks = block_sums(luma, x, y, log2_width, log2_height)
        cus.append((index, x, y, log2_width, log2_height, [(sum(blocks), 0)], 0, blocks))
    return cus


def ctu_host(index, header, cus, luma):
    lines = [frame(0x02, index, [header])]
    # 21 CU job records of 15 beats a frame
    records = [beat for cu in cus for beat in cu_record(*cu[:5])]
    for first in range(0, len(records), 21 * 15):
        lines.append(frame(0x03, index, records[first:first + 21 * 15]))
    for first in range(0, 128, 16):
        samples = [value for row in luma[first:first + 16] for value in row]
        beats = [sum(samples[8 * k + j] << 8 * j for j in range(8)) for k in range(256)]
        lines.append(frame(0x04, index, [first] + beats))
    return lines


def ctu_cands(index, cus):
    cands = []
    for cu_index, x, y, log2_width, log2_height, candidates, _, _ in cus:
        columns, rows = 1 << log2_width - 2, 1 << log2_height - 2
        for k, (_, flags) in enumerate(candidates):
            derived = flags & ~2
            cands.append(f"C {index:02x} {cu_index:02x} {k:x} 4 1 0 0 {derived:x} "
                         f"{0 if derived else columns * rows:03x}")
            if not derived:
                cands += [f"S {x // 4 + i % columns:02x} {y // 4 + i // columns:02x} 000000000 000000000"
                          for i in range(columns * rows)]
    return cands


def fragment():
    """expect.txt, host.txt and cands.txt lines of five CTU messages.

    The reference picture is black and every vector is zero, so a block
    SAD is the sum of its current luma samples. The last two CTUs have
    overlapping CUs, 1,022 blocks sent in two frames and 2,359 blocks
    (beyond the host rule) sent in three.
    """
    good = ctu_beat(1, 0, 0, 5, 0, 0)
    dropped = ctu_beat(1, 1, 0, 0, 1, 1)
    late = ctu_beat(1, 1, 0, 1, 2, 3)
    full = ctu_beat(1, 2, 0, 64, 3, 0)
    over = ctu_beat(1, 3, 0, 64, 4, 0)

    # CU: index, x, y, log2 sizes, candidates (SAD, flags), best, block SADs
    cus = [
        (0, 0, 0, 4, 3, [(700, 0), (650, 0), (0, 2)], 1, [400, 250]),
        (1, 16, 0, 3, 3, [(120, 0)], 0, [120]),
        (2, 32, 0, 4, 4, [(500, 0), (300, 0), (300, 0), (0, 1)], 1, [100, 50, 75, 75]),
        (3, 64, 0, 5, 5, [(0, 1), (0, 4)], 7, []),
        (4, 0, 16, 4, 3, [(18000, 0)], 0, [9000, 9000]),
    ]

    # current luma spread so each block sums to its SAD
    luma = [[0] * 128 for _ in range(128)]
    for _, x, y, log2_width, _, _, _, blocks in cus:
        columns = (1 << log2_width) // 8
        for k, total in enumerate(blocks):
            for sample in range(64):
                value = total // 64 + (sample < total % 64)
                luma[y + 8 * (k // columns) + sample // 8][x + 8 * (k % columns) + sample % 8] = value

    # overlapping CUs over patterned luma
    full_luma = [[(3 * x + 5 * y + x * y % 7) % 200 for x in range(128)] for y in range(128)]
    full_cus = overlapping_cus(full_luma, 58, [(0, 64, 4, 4), (64, 64, 6, 6), (0, 0, 7, 6)] + [(0, 0, 7, 7)] * 3)
    over_luma = [[(7 * x + 2 * y + x * y % 11) % 230 for x in range(128)] for y in range(128)]
    over_cus = overlapping_cus(over_luma, 55, [(0, 0, 7, 7)] * 9)

    expect = [line(0x81, result_beats(good, [(cu[0], cu[5]) for cu in cus]))]
    expect += [line(0x82, beats) for beats in block_frames(good, [(cu[0], cu[6], cu[7]) for cu in cus])]
    expect += [line(0x83, [0x0000000000000020]), line(0x81, [dropped]),
               line(0x81, result_beats(late, [(0, [(0, 8), (0, 8)])]))]
    expect += [line(0x82, beats) for beats in block_frames(late, [(0, 7, [])])]
    for ctu, ctu_cus in ((full, full_cus), (over, over_cus)):
        expect.append(line(0x81, result_beats(ctu, [(cu[0], cu[5]) for cu in ctu_cus])))
        expect += [line(0x82, beats) for beats in block_frames(ctu, [(cu[0], cu[6], cu[7]) for cu in ctu_cus])]

    picture = [1 << 1 | 1 << 26, 512 | 128 << 12, 0, 0, 0]
    host = ["# fragment", "T 80000", frame(0x01, 0, picture)] + ctu_host(0, good, cus, luma)
    host += ["I 8", frame(0x02, 1, [dropped]), frame(0x02, 2, [late]), frame(0x03, 2, cu_record(0, 128, 0, 3, 4))]
    host += ctu_host(3, full, full_cus, full_luma) + ctu_host(4, over, over_cus, over_luma)

    cands = ctu_cands(0, cus) + ["C 02 00 0 4 1 0 0 8 000", "C 02 00 1 4 1 0 0 8 000"]
    cands += ctu_cands(3, full_cus) + ctu_cands(4, over_cus)
    return expect, host, cands


# ---- BLOCK_SADS editing --------------------------------------------
def parse_blocks(text):
    fields = text.split()
    beats = [int(value, 16) for value in fields[2:]]
    cus = []
    position = 1
    while position < len(beats):
        head = beats[position]
        count = field(head, 17, 9)
        words = beats[position + 1:position + 1 + (count + 3) // 4]
        blocks = [field(word, 16 * j + 15, 16 * j) for word in words for j in range(4)]
        cus.append({"head": head, "blocks": blocks, "count": count})
        position += 1 + len(words)
    return beats[0], cus


def format_blocks(ctu, cus):
    beats = [ctu]
    for cu in cus:
        beats.append(cu["head"])
        blocks = cu["blocks"] + [0] * (-len(cu["blocks"]) % 4)
        beats += [sum(blocks[4 * k + j] << 16 * j for j in range(4)) for k in range(len(blocks) // 4)]
    return line(0x82, beats)


def block_lines(lines):
    return [number for number, text in enumerate(lines) if text.startswith("M 82")]


def block_messages(lines):
    """Line numbers of each BLOCK_SADS message, one list of frames each."""
    messages = []
    for number in block_lines(lines):
        if messages and messages[-1][-1] == number - 1:
            messages[-1].append(number)
        else:
            messages.append([number])
    return messages


def beats_of(text):
    return [int(value, 16) for value in text.split()[2:]]


def result_of(lines, number):
    """Beats of the RESULT that a BLOCK_SADS frame belongs to."""
    while lines[number].startswith("M 82"):
        number -= 1
    return beats_of(lines[number])


def edit_first(lines, change):
    """Apply change to the first BLOCK_SADS it accepts."""
    for number in block_lines(lines):
        ctu, cus = parse_blocks(lines[number])
        if change(cus):
            edited = list(lines)
            edited[number] = format_blocks(ctu, cus)
            return edited
    return None


def result_candidates(lines, number, cu_index):
    """Candidate count of a CU in the RESULT of a BLOCK_SADS frame."""
    beats = result_of(lines, number)
    for slot in range(field(beats[0], 22, 16)):
        head = beats[1 + 4 * slot]
        if field(head, 5, 0) == cu_index:
            return field(head, 8, 6)
    return 0


# ---- faults ----------------------------------------------------------
def plant_block_sad(lines):
    def change(cus):
        for cu in cus:
            if cu["count"]:
                cu["blocks"][0] ^= 1
                return True
        return False
    return edit_first(lines, change)


def plant_best_index(lines):
    for number in block_lines(lines):
        ctu, cus = parse_blocks(lines[number])
        for cu in cus:
            best = field(cu["head"], 8, 6)
            candidates = result_candidates(lines, number, field(cu["head"], 5, 0))
            if best != 7 and candidates > 1:
                wrong = 0 if best else 1
                cu["head"] = cu["head"] & ~(7 << 6) | wrong << 6
                edited = list(lines)
                edited[number] = format_blocks(ctu, cus)
                return edited
    return None


def plant_missing(lines):
    messages = block_messages(lines)
    return [text for number, text in enumerate(lines) if number not in messages[0]] if messages else None


def plant_unused_field(lines):
    def change(cus):
        for cu in cus:
            if cu["count"] % 4:
                cu["blocks"][cu["count"]] = 1
                return True
        return False
    return edit_first(lines, change)


def plant_extra(lines):
    # A copy right after its message would be a frame of it, so the copy
    # goes ahead of every RESULT.
    numbers = block_lines(lines)
    return [lines[numbers[0]]] + lines if numbers else None


def plant_ctu_beat(lines):
    numbers = block_lines(lines)
    if not numbers:
        return None
    ctu, cus = parse_blocks(lines[numbers[0]])
    edited = list(lines)
    edited[numbers[0]] = format_blocks(ctu ^ 1 << 8, cus)
    return edited


def plant_cu_order(lines):
    def change(cus):
        if len(cus) < 2:
            return False
        cus[0], cus[1] = cus[1], cus[0]
        return True
    return edit_first(lines, change)


def plant_block_count(lines):
    # Fold the last block into the one before, so the sum still holds.
    def change(cus):
        for cu in cus:
            if cu["count"] >= 2:
                count = cu["count"]
                cu["blocks"][count - 2] += cu["blocks"][count - 1]
                if cu["blocks"][count - 2] > 16320:
                    cu["blocks"][count - 2] -= cu["blocks"][count - 1]
                    continue
                cu["blocks"] = cu["blocks"][:count - 1]
                cu["count"] = count - 1
                cu["head"] = cu["head"] & ~(0x1FF << 9) | (count - 1) << 9
                return True
        return False
    return edit_first(lines, change)


def plant_block_limit(lines):
    # Move SAD between two blocks of one CU, so only the limit is broken.
    def change(cus):
        for cu in cus:
            blocks = cu["blocks"][:cu["count"]]
            for k in range(1, len(blocks)):
                lift = 16321 - blocks[0]
                if lift > 0 and blocks[k] >= lift:
                    cu["blocks"][0] += lift
                    cu["blocks"][k] -= lift
                    return True
        return False
    return edit_first(lines, change)


def plant_tie(lines):
    # Only a CU with two unflagged candidates of equal SAD can take it.
    for number in block_lines(lines):
        beats = result_of(lines, number)
        ctu, cus = parse_blocks(lines[number])
        for slot in range(field(beats[0], 22, 16)):
            words = [field(beats[2 + 4 * slot + k // 2], 32 * (k % 2) + 31, 32 * (k % 2)) for k in range(6)]
            candidates = words[:field(beats[1 + 4 * slot], 8, 6)]
            index = field(beats[1 + 4 * slot], 5, 0)
            for cu in cus:
                best = field(cu["head"], 8, 6)
                if field(cu["head"], 5, 0) != index or best == 7:
                    continue
                for k in range(best + 1, len(candidates)):
                    if candidates[k] == candidates[best]:
                        cu["head"] = cu["head"] & ~(7 << 6) | k << 6
                        edited = list(lines)
                        edited[number] = format_blocks(ctu, cus)
                        return edited
    return None


def plant_block_swap(lines):
    # Swap two unequal blocks of one CU, so only the costing tells.
    def change(cus):
        for cu in cus:
            blocks = cu["blocks"]
            for k in range(1, cu["count"]):
                if blocks[k] != blocks[0]:
                    blocks[0], blocks[k] = blocks[k], blocks[0]
                    return True
        return False
    return edit_first(lines, change)


def plant_unparsed(lines):
    return lines + ["M 82 12345"]


def first_split(lines):
    for numbers in block_messages(lines):
        if len(numbers) >= 2:
            return numbers
    return None


def plant_cu_split(lines):
    # Move the tail of the last CU of a first frame to the start of the second.
    numbers = first_split(lines)
    if numbers is None:
        return None
    first, second = beats_of(lines[numbers[0]]), beats_of(lines[numbers[1]])
    position = 1
    while position + 1 + (field(first[position], 17, 9) + 3) // 4 < len(first):
        position += 1 + (field(first[position], 17, 9) + 3) // 4
    moved = (len(first) - position) // 2
    if moved == 0:
        return None
    edited = list(lines)
    edited[numbers[0]] = line(0x82, first[:-moved])
    edited[numbers[1]] = line(0x82, second[:1] + first[-moved:] + second[1:])
    return edited


def plant_early_frame(lines):
    # Start a new frame one CU early, moving the last CU of a first frame
    # into the second, or into a frame of its own.
    for numbers in block_messages(lines):
        ctu, cus = parse_blocks(lines[numbers[0]])
        if len(cus) < 2:
            continue
        edited = list(lines)
        if len(numbers) == 1:
            edited[numbers[0]:numbers[0] + 1] = [format_blocks(ctu, cus[:-1]), format_blocks(ctu, cus[-1:])]
        else:
            _, following = parse_blocks(lines[numbers[1]])
            edited[numbers[0]] = format_blocks(ctu, cus[:-1])
            edited[numbers[1]] = format_blocks(ctu, cus[-1:] + following)
        return edited
    return None


def plant_frame_ctu_beat(lines):
    numbers = first_split(lines)
    if numbers is None:
        return None
    beats = beats_of(lines[numbers[1]])
    edited = list(lines)
    edited[numbers[1]] = line(0x82, [beats[0] ^ 1 << 8] + beats[1:])
    return edited


def plant_unsplit(lines):
    numbers = first_split(lines)
    if numbers is None:
        return None
    beats = beats_of(lines[numbers[0]])
    for number in numbers[1:]:
        beats += beats_of(lines[number])[1:]
    return lines[:numbers[0]] + [line(0x82, beats)] + lines[numbers[-1] + 1:]


def plant_doubled(lines):
    numbers = first_split(lines)
    if numbers is None:
        return None
    return lines[:numbers[-1] + 1] + [lines[number] for number in numbers] + lines[numbers[-1] + 1:]


FAULTS = [
    ("block_sad", plant_block_sad, "add up to"),
    ("best_index", plant_best_index, "best candidate"),
    ("missing", plant_missing, "not followed directly by a BLOCK_SADS"),
    ("unused_field", plant_unused_field, "unused block fields"),
    ("extra", plant_extra, "BLOCK_SADS not directly after"),
    ("ctu_beat", plant_ctu_beat, "CTU beat of frame 1"),
    ("cu_order", plant_cu_order, "CU beat 0 is CU 1"),
    ("block_count", plant_block_count, "n = "),
    ("block_limit", plant_block_limit, "above 16320"),
    ("tie", plant_tie, "best candidate"),
    ("block_swap", plant_block_swap, "costing gives"),
    ("unparsed", plant_unparsed, "unparsed line"),
    ("cu_split", plant_cu_split, "split across frames"),
    ("early_frame", plant_early_frame, "frame 2 not needed"),
    ("frame_ctu_beat", plant_frame_ctu_beat, "CTU beat of frame 2"),
    ("unsplit", plant_unsplit, "more than 320"),
    ("doubled", plant_doubled, "more than 369 beats"),
]


# ---- runs ------------------------------------------------------------
def run_checker(folder, expect_lines, host, cands):
    expect = os.path.join(folder, "expect.txt")
    with open(expect, "w") as handle:
        handle.write("\n".join(expect_lines) + "\n")
    process = subprocess.run([sys.executable, CHECKER, expect, host, cands], capture_output=True, text=True)
    return process.returncode, process.stdout, process.stderr


def trial(title, expect_lines, host, cands, all_required, notes=None):
    failed = 0
    taken = set()
    with tempfile.TemporaryDirectory() as folder:
        status, out, err = run_checker(folder, expect_lines, host, cands)
        last = out.splitlines()[-1:]
        ok = status == 0 and last and last[0].startswith("PASS") and not err
        failed += not ok
        print(f"{'ok  ' if ok else 'BAD '} {title}, good: exit {status}, {last or err.splitlines()[-1:]}")
        if not ok:
            print(out + err, end="")

        # Notes of CTUs beyond the host rule
        found = [text for text in out.splitlines() if text.startswith("NOTE")]
        if notes is not None:
            ok = len(found) == notes and all("not applied" in text for text in found)
            failed += not ok
            print(f"{'ok  ' if ok else 'BAD '} {title}, {len(found)} notes, {notes} expected")
        for text in found:
            print(f"     {text}")

        for name, plant, wanted in FAULTS:
            planted = plant(expect_lines)
            if planted is None:
                ok = not (all_required or name in REQUIRED)
                failed += not ok
                print(f"{'--  ' if ok else 'BAD '} {title}, {name}: no place to plant it")
                continue
            status, out, err = run_checker(folder, planted, host, cands)
            hits = [text for text in out.splitlines() if text.startswith("FAIL") and wanted in text]
            ok = status == 1 and hits and "Traceback" not in err
            failed += not ok
            taken.add(name)
            shown = hits[0] if hits else (out + err).strip().replace("\n", " | ")
            print(f"{'ok  ' if ok else 'BAD '} {title}, {name}: exit {status}, {shown}")
    return failed, taken


def main(argv):
    if len(argv) % 3 != 1:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2

    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        expect, host, cands = fragment()
        host_path = os.path.join(folder, "host.txt")
        cands_path = os.path.join(folder, "cands.txt")
        with open(host_path, "w") as handle:
            handle.write("\n".join(host) + "\n")
        with open(cands_path, "w") as handle:
            handle.write("\n".join(cands) + "\n")
        failed += trial("fragment", expect, host_path, cands_path, True, notes=1)[0]

        with open(os.path.join(folder, "expect.txt"), "w") as handle:
            handle.write("\n".join(expect) + "\n")
        missing = os.path.join(folder, "absent.txt")
        for name, files in (("no host.txt", [folder + "/expect.txt", missing, cands_path]),
                            ("no expect.txt", [missing, host_path, cands_path])):
            process = subprocess.run([sys.executable, CHECKER] + files, capture_output=True, text=True)
            ok = process.returncode == 1 and "cannot read" in process.stdout and "Traceback" not in process.stderr
            failed += not ok
            print(f"{'ok  ' if ok else 'BAD '} fragment, {name}: exit {process.returncode}, "
                  f"{process.stdout.splitlines()[:1]}")

    taken = set()
    for first in range(1, len(argv), 3):
        try:
            with open(argv[first]) as handle:
                expect = handle.read().splitlines()
        except OSError as error:
            print(f"BAD  {argv[first]}: {error.strerror}")
            failed += 1
            continue
        case_failed, case_taken = trial(argv[first], expect, argv[first + 1], argv[first + 2], False)
        failed += case_failed
        taken |= case_taken

    if len(argv) > 1:
        untaken = [name for name in SPLIT_FAULTS if name not in taken]
        failed += bool(untaken)
        print(f"{'BAD ' if untaken else 'ok  '} cases, split-frame faults taken by none: {untaken or 'none'}")

    print(f"{'PASS' if failed == 0 else 'FAIL'} test_check_block_sads: {failed} trials not as intended")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
