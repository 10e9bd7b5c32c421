#!/usr/bin/env python3
# ===================================================================
# seeds.py : release rule over the sign-off reports of every seed
# ===================================================================
import argparse
import os
import re
import sys

# Table heading that a passing report of each kind must hold
HEADINGS = {
    "pnr":   r"^clock\s+domain\s+target\s+achieved\s+verdict$",
    "setup": r"^clock\s+period\s+endpoints\s+worst slack\s+fmax\s+failing$",
    "hold":  r"^clock\s+period\s+insertion\s+endpoints\s+worst slack\s+violations$",
    "cdc":   r"^from\s+to\s+kind\s+bits\s+bound\s+crossing$",
}

# Rows of the clock tables, with "--" for a clock without endpoints
SETUP_ROW = re.compile(r"^(\S+)\s+[0-9.]+\s+\d+\s+(?:(-?[0-9.]+) ns|--)\s+(?:[0-9.]+ MHz|--)\s+(\d+)$")
HOLD_ROW = re.compile(r"^(\S+)\s+[0-9.]+\s+-?[0-9.]+--?[0-9.]+\s+\d+\s+(?:(-?[0-9.]+) ns|--)\s+(\d+)$")
ROWS = {"setup": SETUP_ROW, "hold": HOLD_ROW}
PROBLEM = re.compile(r"^\s*(FAIL|ERROR|VIOLATION)\b")


def read_report(kind, path):
    """Verdict and a short note; a report that cannot be read is failed."""
    if not os.path.isfile(path):
        return "MISSING", f"no report {path}"
    try:
        with open(path, errors="strict") as handle:
            lines = [line.rstrip() for line in handle]
    except (OSError, UnicodeDecodeError) as error:
        return "UNPARSED", f"{path}: {error}"
    while lines and not lines[-1]:
        lines.pop()
    verdicts = [line for line in lines if line.startswith("verdict:")]
    if len(verdicts) != 1 or lines[-1] != verdicts[0] or verdicts[0] not in ("verdict: PASS", "verdict: FAIL"):
        return "UNPARSED", f"{path}: no single closing verdict line"
    problems = [line.strip() for line in lines if PROBLEM.match(line)]
    rows, unparsed = clock_rows(kind, lines)
    worst = min(rows) if rows else None
    if verdicts[0] == "verdict: FAIL":
        if worst and worst[0] < 0:
            return "FAIL", f"{worst[1]} {worst[0]:.3f} ns"
        return "FAIL", problems[0] if problems else "failed"

    # ---- a pass must show its table and agree with it ---------------
    if problems:
        return "UNPARSED", f"{path}: passes with '{problems[0]}'"
    if len([line for line in lines if re.match(HEADINGS[kind], line)]) != 1:
        return "UNPARSED", f"{path}: no {kind} table"
    if kind not in ROWS:
        skew = [line for line in lines if line.startswith("worst bus skew:")]
        return "PASS", skew[0] if skew else ""
    if unparsed:
        return "UNPARSED", f"{path}: unparsed row '{unparsed}'"
    if not rows:
        return "UNPARSED", f"{path}: no clock of the {kind} table has a slack"
    if worst[0] < 0 or any(count for _slack, _clock, count in rows):
        return "UNPARSED", f"{path}: passes with a negative slack on {worst[1]}"
    return "PASS", f"worst {worst[1]} {worst[0]:.3f} ns"


def clock_rows(kind, lines):
    """(slack, clock, failing) of each clock row, and the first unparsed row."""
    heading = [number for number, line in enumerate(lines) if re.match(HEADINGS[kind], line)]
    if kind not in ROWS or not heading:
        return [], None
    rows = []
    for line in lines[heading[0] + 1:]:
        if not line:
            break
        match = ROWS[kind].match(line)
        if not match:
            return rows, line
        if match.group(2) is not None:
            rows.append((float(match.group(2)), match.group(1), int(match.group(3))))
    return rows, None


def main():
    parser = argparse.ArgumentParser(description="committed seed and one other must pass every check")
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--committed", required=True)
    parser.add_argument("--check", action="append", required=True, metavar="KIND=PATH",
                        help="report path of one check, with {seed} for the seed; KIND is one of "
                             + ", ".join(HEADINGS))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = False
    checks = []
    for item in args.check:
        kind, _, pattern = item.partition("=")
        if kind not in HEADINGS or "{seed}" not in pattern:
            lines.append(f"ERROR: check '{item}' is not KIND={{seed}} path with a known kind")
            failed = True
        else:
            checks.append((kind, pattern))
    seeds = list(dict.fromkeys(args.seeds))
    if args.committed not in seeds:
        lines.append(f"ERROR: committed seed {args.committed} is not among seeds {' '.join(seeds)}")
        failed = True

    # ---- every seed reported ------------------------------------------
    passing = []
    notes = []
    if checks:
        lines.append(f"{'seed':6}" + "".join(f"{kind:>10}" for kind, _ in checks) + f"{'result':>8}")
    for seed in seeds if checks else []:
        verdicts = []
        for kind, pattern in checks:
            verdict, note = read_report(kind, pattern.replace("{seed}", seed))
            verdicts.append(verdict)
            if note:
                notes.append(f"seed {seed} {kind}: {verdict.lower()}, {note}")
        good = all(verdict == "PASS" for verdict in verdicts)
        if good:
            passing.append(seed)
        lines.append(f"{seed:6}" + "".join(f"{verdict:>10}" for verdict in verdicts)
                     + f"{'PASS' if good else 'FAIL':>8}" + ("  committed" if seed == args.committed else ""))
    lines.append("")
    lines += notes
    if notes:
        lines.append("")

    # ---- the rule -----------------------------------------------------
    others = [seed for seed in passing if seed != args.committed]
    if checks and args.committed in seeds:
        committed = "passes" if args.committed in passing else "fails"
        lines.append(f"committed seed {args.committed} {committed}, "
                     f"other seeds passing: {' '.join(others) if others else 'none'}")
        if args.committed not in passing or not others:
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
