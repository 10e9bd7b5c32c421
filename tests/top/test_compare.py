#!/usr/bin/env python3
# ===================================================================
# test_compare.py : the comparison against fabricated traces
# ===================================================================
"""Check the comparison and the runner on fabricated outcomes."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COMPARE = os.path.join(ROOT, "tests/top/compare.py")

sys.path.insert(0, os.path.join(ROOT, "tests/top"))
import compare  # noqa: E402


def fabricate(case_dir):
    """Trace lines that a perfect run of the case would write."""
    lines = ["0 RUN lanes 7 grade 8 drift 300.000000 ppm", "11000 OUTTRAIN"]
    time_ns = 1000000
    serial = 0
    with open(os.path.join(case_dir, "cands.txt")) as handle:
        cands = [line.split() for line in handle if line.strip()]
    previous = None
    for fields in cands:
        if fields[0] == "C":
            ctu, cu, idx = fields[1], fields[2], fields[3]
            key = (int(cu, 16), int(idx, 16))
            if previous is None or ctu != previous[0] or key <= previous[1]:
                if previous is not None:
                    lines.append(f"{time_ns} K {serial} {previous[0]} 0")
                serial += 1
                lines.append(f"{time_ns} H {serial} {ctu} 0 {serial % 2}")
            lines.append(f"{time_ns} C {serial} {cu} {idx} " + " ".join(fields[4:]))
            previous = (ctu, key)
        else:
            x, y, mv0, mv1 = fields[1:5]
            lines.append(f"{time_ns} S {serial} {previous[1][0]:02x} {previous[1][1]:x} {x} {y} {mv0} {mv1} 3")
        time_ns += 10
    if previous is not None:
        lines.append(f"{time_ns} K {serial} {previous[0]} 0")

    with open(os.path.join(case_dir, "expect.txt")) as handle:
        for line in handle:
            fields = line.split()
            time_ns += 100000
            if fields[1] == "81":
                index = int(fields[2], 16) >> 23 & 0xFF
                lines.append(f"{time_ns - 90000} L {index:02x}")
            lines.append(f"{time_ns} M " + " ".join(fields[1:]))
    lines += [f"{time_ns} LANES 1000 2000 7", f"{time_ns} IDLE 9000 1000 1000 1000 500 0 0 0 500 0",
              f"{time_ns} CLOCKS 105000 125000 1000000",
              f"{time_ns} SDRAM sdram_a 0", f"{time_ns} SDRAM sdram_b 0",
              f"{time_ns} END done 0 messages 0 errors"]
    return lines


def fabricate_fill(first_us, next_us, picture_start=True):
    """Trace and expect lines of one picture row of five CTUs whose grants
    come first_us after the PICTURE_START and, for the others, next_us
    after their fill could start."""
    start_ns = 1000000
    events = [(0, "RUN lanes 7 grade 8 drift 300.000000 ppm"), (11000, "OUTTRAIN")]
    if picture_start:
        events.append((start_ns, "P"))
    expect = []
    granted = []
    results = []
    for index in range(5):
        if index == 0:
            grant_ns = start_ns + int(first_us * 1000)
        elif index == 1:
            grant_ns = granted[0] + int(next_us * 1000)
        else:
            grant_ns = max(results[index - 2], granted[index - 1]) + int(next_us * 1000)
        granted.append(grant_ns)
        result_ns = grant_ns + 150000
        results.append(result_ns)
        head = 1 | index << 8 | index << 23
        events += [(grant_ns, f"G {index + 1:02x}"), (result_ns - 100000, f"L {index:02x}"),
                   (result_ns, f"M 81 {head:016x}")]
        expect.append(f"M 81 {head:016x}")
    end_ns = results[-1] + 1000
    events += [(end_ns, "SDRAM sdram_a 0"), (end_ns, "SDRAM sdram_b 0"), (end_ns, "END done 0 messages 0 errors")]
    return [f"{t} {text}" for t, text in sorted(events, key=lambda e: e[0])], expect


def flush_beat(dropped, count, reason=2):
    return reason | dropped << 4 | count << 12


def run(trace_lines, expect_lines, cands_path, options, folder):
    trace = os.path.join(folder, "trace.txt")
    expect = os.path.join(folder, "expect.txt")
    with open(trace, "w") as handle:
        handle.write("\n".join(trace_lines) + "\n")
    with open(expect, "w") as handle:
        handle.write("\n".join(expect_lines) + "\n")
    result = subprocess.run([sys.executable, COMPARE, trace, expect, cands_path] + options,
                            capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"


def main():
    case = sys.argv[1] if len(sys.argv) > 1 else "ra_basic"
    case_dir = os.path.join(ROOT, "tests/cases", case)
    with open(os.path.join(case_dir, "expect.txt")) as handle:
        expect = [line.rstrip("\n") for line in handle if line.strip()]
    cands = os.path.join(case_dir, "cands.txt")
    base = fabricate(case_dir)
    plain = ["--no-power-up-flush"]

    def spoil_expect(lines):
        lines = list(lines)
        number = next(n for n, line in enumerate(lines) if line.startswith("M 81"))
        fields = lines[number].split()
        fields[4] = f"{int(fields[4], 16) ^ 1:016x}"
        lines[number] = " ".join(fields)
        return lines

    def replace_first(lines, kind, change):
        lines = list(lines)
        number = next(n for n, line in enumerate(lines) if line.split()[1] == kind)
        lines[number] = change(lines[number])
        return lines

    def late_result(lines):
        lines = list(lines)
        number = next(n for n, line in enumerate(lines) if line.split()[1:3] == ["M", "81"])
        fields = lines[number].split()
        fields[0] = str(int(fields[0]) + 300000)
        lines[number] = " ".join(fields)
        return lines

    def change_type(line):
        fields = line.split()
        fields[5] = "7"
        return " ".join(fields)

    # A receiver retrain before the register reads: its FLUSH, and the
    # FLUSH_COUNT and FLUSH_REASON reads that follow it
    def retrain(lines, reason_read="0000000000050044", retrain_beat="0000000000001005"):
        lines = list(lines)
        first = next(n for n, line in enumerate(lines) if line.endswith("M 83 0000000000000020"))
        time_ns = int(lines[first].split()[0]) - 50
        lines.insert(first, f"{time_ns} M 84 {retrain_beat}")
        lines = [l.replace("M 83 0000000000000040", "M 83 0000000000010040") for l in lines]
        return [l.replace("M 83 0000000000000044", "M 83 " + reason_read) for l in lines]

    # A read of RX_STATUS, which the model reads as 0
    def status_read(lines, value):
        lines = list(lines)
        last = max(n for n, line in enumerate(lines) if " M 83 " in line or line.startswith("M 83"))
        if lines[last].startswith("M"):
            lines.insert(last + 1, "M 83 0000000000000050")
        else:
            time_ns = int(lines[last].split()[0]) + 10
            lines.insert(last + 1, f"{time_ns} M 83 {value << 16 | 0x50:016x}")
        return lines

    # A CTU that completes with status 0 and is answered with status 4
    # (flushed while costed) before its FLUSH, or with status 0 but
    # missing from cands.txt
    def flushed_while_costed(lines, status):
        ctu = ["20000 H 99 7f 0 0", "20010 C 99 00 0 4 1 0 0 0 004", "20020 K 99 7f 0", "20100 L 7f",
               f"30000 M 81 {status << 31 | 0x7f << 23:016x}"]
        if status == 4:
            ctu.append(f"30010 M 84 {flush_beat(1, 1):016x}")
        return lines[:2] + ctu + lines[2:]

    flushed_expect = [f"M 81 {4 << 31 | 0x7f << 23:016x}", f"M 84 {flush_beat(1, 1):016x}"] + expect
    answered_expect = [f"M 81 {0x7f << 23:016x}"] + expect

    # A CTU with nothing to cost whose RESULT races a FLUSH of reason 2:
    # the model answers it, and the trace shows it answered or flushed,
    # with the FLUSH naming the given count
    answered_head = 0x7f << 23 | 1 << 16
    answered_beats = [answered_head, 1 << 6, 1 << 25 | 4 << 27 | 1 << 30, 0, 0]
    flushed_head = 4 << 31 | 0x7f << 23

    def race(lines, flushed, dropped):
        result = f"{flushed_head:016x}" if flushed else " ".join(f"{b:016x}" for b in answered_beats)
        ctu = ["20000 H 99 7f 0 0", "20010 C 99 00 0 4 1 0 0 4 000", "20020 K 99 7f 0", "20100 L 7f",
               f"26000 M 81 {result}", f"26010 M 84 {flush_beat(dropped, 1):016x}"]
        return lines[:2] + ctu + lines[2:]

    race_expect = ["M 81 " + " ".join(f"{b:016x}" for b in answered_beats), f"M 84 {flush_beat(0, 1):016x}"] + expect
    costed_expect = [race_expect[0].replace(f"{answered_beats[2]:016x}", f"{4 << 27 | 1 << 30 | 640:016x}")] + \
        race_expect[1:]
    with open(cands) as handle:
        race_cands = "C 7f 00 0 4 1 0 0 4 000\n" + handle.read()
    race_option = plain + ["--flush-race"]

    # A FLUSH of reason 2 naming the given count, with no RESULT before it
    def lone_flush(lines, dropped):
        return lines[:2] + [f"20000 M 84 {flush_beat(dropped, 1):016x}"] + lines[2:]

    def lone_flushed_result(lines):
        return lines[:2] + [f"20000 M 81 {flushed_head:016x}"] + lines[2:]

    trials = [
        ("matching trace", base, expect, plain, 0),
        ("corrupted expect line", base, spoil_expect(expect), plain, 1),
        ("candidate type changed", replace_first(base, "C", change_type), expect, plain, 1),
        ("one task missing", [line for n, line in enumerate(base) if n != 5], expect, plain, 1),
        ("RESULT 300 us late", late_result(base), expect, plain, 1),
        ("last input word missing", [l for l in base if l.split()[1] != "L"], expect, plain, 1),
        ("SDRAM model error", replace_first(base, "SDRAM", lambda l: l[:-1] + "1"), expect, plain, 1),
        ("no END line", base[:-1], expect, plain, 1),
        ("time-out", base[:-1] + [base[-1].replace(" done ", " timeout ")], expect, plain, 1),
        ("unparsed trace line", base[:3] + ["garbage"] + base[3:], expect, plain, 1),
        ("extra message", base[:-4] + ["99999999 M 83 0000000000000000"] + base[-4:], expect, plain, 1),
        ("missing message", [l for l in base if not l.endswith("M 83 0000000000000020")], expect, plain, 1),
        ("no power-up FLUSH", base, expect, [], 1),
        ("CTU flushed while costed", flushed_while_costed(base, 4), flushed_expect, plain, 0),
        ("derived CTU answered but not in cands.txt", flushed_while_costed(base, 0), answered_expect, plain, 1),
        ("testbench error line", base[:3] + ["5 ERROR grant withheld for 2 ms"] + base[3:], expect, plain, 1),
        ("CTU rate below the bound", base, expect, plain + ["--rate", "1000000"], 1),
        ("no IDLE line", [l for l in base if " IDLE " not in l], expect, plain, 1),
        ("IDLE causes not adding up", replace_first(base, "IDLE", lambda l: l.replace(" 9000 ", " 9001 ")),
         expect, plain, 1),
        ("clocks of the build", base, expect, plain + ["--core-mhz", "105", "--sdram-mhz", "125"], 0),
        ("core clock of the other grade", base, expect, plain + ["--core-mhz", "95"], 1),
        ("no CLOCKS line", [l for l in base if " CLOCKS " not in l], expect, plain + ["--core-mhz", "105"], 1),
        ("rate run without LANES line", [l for l in base if " LANES " not in l and " IDLE " not in l], expect,
         plain + ["--rate", "1"], 1),
        ("receiver retrain allowed", retrain(base), expect, plain + ["--link-errors", "1:1"], 0),
        ("receiver retrain not allowed", retrain(base), expect, plain, 1),
        ("receiver retrain missing", base, expect, plain + ["--link-errors", "1:2"], 1),
        ("retrain with a wrong FLUSH_REASON", retrain(base, "0000000000020044"), expect,
         plain + ["--link-errors", "1:1"], 1),
        ("register rule holds", status_read(base, 0x10003), status_read(expect, 0),
         plain + ["--register", "0x0050[1:0]==3", "--register", "0x0050[16:8]|>=1"], 0),
        ("register rule broken", status_read(base, 0x10003), status_read(expect, 0),
         plain + ["--register", "0x0050[1:0]==2"], 1),
        ("register rule never read", base, expect, plain + ["--register", "0x0054>=1"], 1),
        ("FLUSH naming no CTU", lone_flush(base, 0), [f"M 84 {flush_beat(0, 1):016x}"] + expect, plain, 0),
        ("FLUSH naming a CTU with no RESULT of status 4", lone_flush(base, 1),
         [f"M 84 {flush_beat(1, 1):016x}"] + expect, plain, 1),
        ("RESULT of status 4 with no FLUSH after it", lone_flushed_result(base),
         [f"M 81 {flushed_head:016x}"] + expect, plain, 1),
        ("receiver retrain naming a CTU", retrain(base, retrain_beat="0000000000001015"), expect,
         plain + ["--link-errors", "1:1"], 1),
        ("race option with no racing RESULT", base, expect, race_option, 1),
    ]

    # ---- a RESULT racing a FLUSH ---------------------------------------
    race_trials = [
        ("racing CTU answered as the model", race(base, False, 0), race_expect, race_option, 0),
        ("racing CTU flushed and counted", race(base, True, 1), race_expect, race_option, 0),
        ("racing CTU flushed without the race option", race(base, True, 1), race_expect, plain, 1),
        ("racing CTU answered and counted", race(base, False, 1), race_expect, race_option, 1),
        ("racing CTU flushed and not counted", race(base, True, 0), race_expect, race_option, 1),
        ("costed CTU before the FLUSH seen flushed", race(base, True, 1), costed_expect, race_option, 1),
    ]

    # ---- window fill times ---------------------------------------------
    # slow grants 3 us beyond the comparison's own F3 and F2
    fill = plain + ["--fill-rate"]
    slow_first = compare.FILL_F3_US + 3.0
    slow_next = compare.FILL_F2_US + 3.0
    fill_trials = [
        ("fill times within F3 and F2", fabricate_fill(70.0, 45.0), fill, 0),
        ("first grant over F3", fabricate_fill(slow_first, 45.0), fill, 1),
        ("mid-row grant over F2", fabricate_fill(70.0, slow_next), fill, 1),
        ("no PICTURE_START", fabricate_fill(70.0, 45.0, picture_start=False), fill, 1),
        ("slow fills without the fill check", fabricate_fill(slow_first, slow_next), plain, 0),
    ]

    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, trace_lines, expect_lines, options, wanted in trials:
            status, verdict = run(trace_lines, expect_lines, cands, options, folder)
            ok = status == wanted
            failed += not ok
            print(f"{'ok  ' if ok else 'BAD '} {name}: exit {status}, {verdict}")
        with open(os.path.join(folder, "race_cands.txt"), "w") as handle:
            handle.write(race_cands)
        for name, trace_lines, expect_lines, options, wanted in race_trials:
            status, verdict = run(trace_lines, expect_lines, os.path.join(folder, "race_cands.txt"), options, folder)
            ok = status == wanted
            failed += not ok
            print(f"{'ok  ' if ok else 'BAD '} {name}: exit {status}, {verdict}")
        for name, (trace_lines, expect_lines), options, wanted in fill_trials:
            with open(os.path.join(folder, "cands.txt"), "w"):
                pass
            status, verdict = run(trace_lines, expect_lines, os.path.join(folder, "cands.txt"), options, folder)
            ok = status == wanted
            failed += not ok
            print(f"{'ok  ' if ok else 'BAD '} {name}: exit {status}, {verdict}")
    # ---- known-miss rules of the runner --------------------------------
    from run_cases import summarize
    misses = {"b": "reason"}
    verdicts = [
        ("all pass, none listed", [("a", True, "")], {}, 0),
        ("unlisted failure", [("a", False, "x")], {}, 1),
        ("listed miss", [("a", True, ""), ("b", False, "x")], misses, 0),
        ("listed miss that passes", [("a", True, ""), ("b", True, "")], misses, 1),
        ("listed miss not run", [("a", True, "")], misses, 1),
        ("listed bit-level miss of another target", [("a", True, "")], {"b@bit": "reason"}, 0),
        ("listed miss in the coverage build", [("a@coverage", True, ""), ("b@coverage", False, "x")], misses, 0),
        ("listed miss passing in the coverage build", [("b@coverage", True, "")], misses, 1),
        ("unlisted failure in the coverage build", [("a@coverage", False, "x"), ("b@coverage", False, "x")],
         misses, 1),
        ("listed bit-level miss in the coverage build", [("b@coverage", False, "x")], {"b@bit": "reason"}, 1),
        ("listed bit-level miss in the bit-level coverage run", [("b@coverage_bit", False, "x")],
         {"b@bit": "reason"}, 0),
        ("unlisted failure in the bit-level coverage run", [("b@coverage_bit", False, "x")], misses, 1),
    ]
    for name, results, listed, wanted in verdicts:
        lines, status = summarize(results, listed, False)
        ok = status == wanted
        failed += not ok
        print(f"{'ok  ' if ok else 'BAD '} runner, {name}: status {status}, {lines[-1]}")
    total = len(trials) + len(race_trials) + len(fill_trials) + len(verdicts)
    print(f"{'PASS' if failed == 0 else 'FAIL'} test_compare: {total - failed} of {total} as intended")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
