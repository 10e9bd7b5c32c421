#!/usr/bin/env python3
# ===================================================================
# run_cases.py : build the top-level testbench and run the cases
# ===================================================================
"""Build the top-level testbench, run the cases and report misses."""

import argparse
import concurrent.futures
import fcntl
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

# an error line of the RTL's simulation checks (RTL_CHECK_LINE of the Makefile)
RTL_ERROR = re.compile(r"^[A-Z][A-Z ]* ERROR: ")

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

RTL_SOURCES = ["rtl/top/*.v", "rtl/link/*.v", "rtl/common/*.v", "rtl/core/*.v", "rtl/derive/*.v",
               "rtl/cache/*.v", "rtl/lane/*.v", "rtl/mem/*.v"]
RTL_INCLUDES = ["rtl/common/*.vh", "rtl/link/*.vh"]
SIM_SOURCES = ["tests/top/tb_top.v", "tests/sim/ecp5_io_prims.v", "tests/sim/sdram_model.v",
               "tests/unit/mem/io_cells.v"]

GATE_SOURCES = ["tests/top/tb_top.v", "tests/sim/ecp5_io_prims.v", "tests/sim/sdram_model.v",
                "tests/top/gate_cells.v"]

VARIANTS = {
    "word": ["-DSBM_WORD_LINK"],
    "bit": ["-DTB_BIT_LINK"],
    "bit_fwd_pll": ["-DTB_BIT_LINK", "-DSBM_RX_FWD_PLL"],
    "coverage": ["-DSBM_WORD_LINK", "--coverage-line"],
    "coverage_bit": ["-DTB_BIT_LINK", "--coverage-line"],
    "gate": ["-DTB_BIT_LINK", "-DTB_GATE", "-Wno-MULTIDRIVEN", "-Wno-MODDUP"],
    "bit_fwd_pll_late": ["-DTB_BIT_LINK", "-DSBM_RX_FWD_PLL", "-DTB_LATE_LOCK"],
}

# ---- bit-level runs ------------------------------------------------
# Host line settings and extra checks of each bit-level run, by its
# label. Phases, skews and jitter are in ps, wander rates in ps/us and
# times in us from the end of the host's first training run. Skews list
# data pairs 0 to 7 and then the clock lane.
BUDGET_SKEWS = "+skew_ps=0,150,-200,300,-100,250,-300,50,0"
RX_STATE = ["--register", "0x0050[1:0]==3", "--register", "0x0050[16:8]==0"]
RX_SHOWN = ["--register", "0x0058>=0", "--register", "0x005c>=0", "--register", "0x0060>=0",
            "--register", "0x0064>=0"]

BIT_RUNS = {
    "ra_basic@bit": {"plusargs": ["+phase_ps=890", "+wander=triangle", "+wander_ps=500", "+wander_rate=0.45",
                                  BUDGET_SKEWS]},
    "crc_burst@bit": {"plusargs": ["+phase_ps=890", "+wander=triangle", "+wander_ps=500", "+wander_rate=0.45",
                                   BUDGET_SKEWS]},
    "rx_clock_return@bit": {
        "plusargs": ["+phase_ps=890", BUDGET_SKEWS, "+return_phase_ps=-200",
                     "+return_skew_ps=-250,100,300,-150,200,-50,0,-300,0", "+return_bound_us=1000"],
        "compare": RX_STATE + RX_SHOWN + ["--register", "0x0050[4:2]==4", "--register", "0x0054>=0"]},
    "rx_wander@bit": {
        "plusargs": ["+phase_ps=565", "+wander=triangle", "+wander_ps=1000", "+wander_rate=1.4"],
        "compare": RX_STATE + RX_SHOWN + ["--register", "0x0050[4:2]==0", "--register", "0x0054>=0"]},
    "rx_range_end@bit": {
        "plusargs": ["+phase_ps=890", "+wander=ramp", "+wander_ps=1500", "+wander_rate=1.46",
                     "+wander_start_us=70"],
        "compare": RX_STATE + RX_SHOWN + ["--link-errors", "1:1", "--register", "0x0050[4:2]==2",
                                          "--register", "0x0054>=0"]},
    "rx_drift@bit": {
        "plusargs": ["+phase_ps=890", "+offset_ppm=3"],
        "compare": RX_STATE + RX_SHOWN + ["--link-errors", "1:2", "--register", "0x0050[3:2]==1",
                                          "--register", "0x0054>=0"]},
    "rx_narrow_eye@bit": {
        "plusargs": ["+phase_ps=890", "+jitter_ps=750", "+jitter_lines=004", "+jitter_until_us=60",
                     "+expect_failed_pairs=004"],
        "compare": RX_STATE + RX_SHOWN + ["--register", "0x0054>=1"]},
    "rx_phase_steps@bit": {
        "plusargs": ["+phase_ps=890", "+return_phase_ps=225"],
        "compare": RX_STATE + ["--register", "0x005c>=0", "--register", "0x0060>=0", "--register", "0x0064>=0"]},
    "clock_loss@bit_fwd_pll_late": {"plusargs": ["+host_retry"]},
}

# Cases written for the bit-level receiver only, left out of word-link runs
BIT_ONLY = {"rx_clock_return", "rx_wander", "rx_range_end", "rx_drift", "rx_narrow_eye", "rx_phase_steps"}


def expand(patterns):
    files = []
    for pattern in patterns:
        matched = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not matched:
            raise FileNotFoundError(f"no file matches {pattern}")
        files += matched
    return files


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(os.path.relpath(path, ROOT).encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()[:16]


# ---- build --------------------------------------------------------
def build(variant, work, lanes, grade, jobs, netlist=None):
    flags = VARIANTS[variant] + [f"-GLANES={lanes}", f"-GGRADE={grade}"]
    if variant == "gate":
        library = os.path.join(subprocess.check_output(["yosys-config", "--datdir"], text=True).strip(), "ecp5")
        sources = expand(GATE_SOURCES) + [os.path.join(library, "cells_sim.v"), os.path.abspath(netlist)]
        flags = [f for f in flags if not f.startswith("-G")] + ["-I" + library]
        key = digest(sources, " ".join(flags))
    else:
        sources = expand(SIM_SOURCES) + expand(RTL_SOURCES)
        key = digest(sources + expand(RTL_INCLUDES), " ".join(flags))
    folder = os.path.join(work, "sim", f"{variant}-{key}")
    binary = os.path.join(folder, "obj", "Vtb_top")
    # Runs started together share one build, made by whichever takes the lock first.
    os.makedirs(os.path.join(work, "sim"), exist_ok=True)
    with open(folder + ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return build_locked(folder, binary, flags, sources, jobs, variant)


def build_locked(folder, binary, flags, sources, jobs, variant):
    if os.path.exists(os.path.join(folder, "built")):
        return binary
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    # The netlist model is hundreds of megabytes of C++, which the
    # compiler cannot optimise in useful time, so it is built at -O0.
    optimise = "OPT_FAST=-O0 OPT_SLOW=-O0" if variant == "gate" else "OPT_FAST=-O2"
    command = ["verilator", "--binary", "--timing", "-O3", "-j", str(jobs),
               "-MAKEFLAGS", optimise, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-Irtl/common", "-Irtl/link", "--top-module", "tb_top",
               "-Mdir", os.path.join(folder, "obj")] + flags + \
              [os.path.relpath(s, ROOT) if s.startswith(ROOT) else s for s in sources]
    print(f"build {variant} testbench in {folder}", flush=True)
    with open(os.path.join(folder, "build.log"), "w") as log:
        status = subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(binary):
        raise RuntimeError(f"testbench build failed, see {folder}/build.log")
    open(os.path.join(folder, "built"), "w").close()
    return binary


# ---- one case -----------------------------------------------------
def frame(case_dir, model, folder):
    host = os.path.join(case_dir, "host.txt")
    key = digest([host, model])
    words = os.path.join(folder, "words.txt")
    stamp = os.path.join(folder, "words.key")
    if os.path.exists(stamp) and open(stamp).read() == key and os.path.exists(words):
        return words
    subprocess.check_call([model, "frame", host, words])
    with open(stamp, "w") as handle:
        handle.write(key)
    return words


def run_case(name, variant, binary, args):
    case_dir = os.path.join(args.cases, name)
    run_name = f"{name}@{args.tag}" if args.tag else name
    folder = os.path.join(args.work, "runs", f"{run_name}.{variant}")
    os.makedirs(folder, exist_ok=True)
    for path in ("trace.txt", "sim.log", "compare.log", "coverage.dat"):
        if os.path.exists(os.path.join(folder, path)):
            os.remove(os.path.join(folder, path))

    missing = [f for f in ("host.txt", "expect.txt", "cands.txt") if not os.path.exists(os.path.join(case_dir, f))]
    if missing:
        return name, variant, False, f"cannot run: no {', '.join(missing)}"
    try:
        words = frame(case_dir, args.model, folder)
    except subprocess.CalledProcessError:
        return name, variant, False, "sbm_model frame failed"

    expect = os.path.join(case_dir, "expect.txt")
    with open(expect) as handle:
        messages = sum(1 for line in handle if line.startswith("M"))
    # A scenario asks for its own testbench and comparison options in host.txt.
    with open(os.path.join(case_dir, "host.txt")) as handle:
        case_lines = [line.split() for line in handle if line.startswith(("# plusarg ", "# compare "))]
    case_plusargs = [fields[2] for fields in case_lines if fields[1] == "plusarg"]
    case_compare = [fields[2] for fields in case_lines if fields[1] == "compare"]
    trace = os.path.join(folder, "trace.txt")
    settings = BIT_RUNS.get(label_of(name, variant), {})
    # The testbench counts the power-up FLUSH, which expect.txt leaves out.
    command = [binary, f"+words={words}", f"+trace={trace}", f"+messages={messages + 1}"] + case_plusargs + args.plusarg + \
              settings.get("plusargs", [])
    if variant.startswith("coverage"):
        command.append(f"+verilator+coverage+file+{os.path.join(folder, 'coverage.dat')}")
    started = time.monotonic()
    try:
        with open(os.path.join(folder, "sim.log"), "w") as log:
            status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return name, variant, False, f"wall-clock time-out after {args.timeout} s"
    wall = f" ({time.monotonic() - started:.0f} s)"
    if status != 0:
        return name, variant, False, f"simulator exit status {status}{wall}"

    compare = [sys.executable, os.path.join(ROOT, args.checker), trace, expect,
               os.path.join(case_dir, "cands.txt"), "--name", name]
    if variant == "gate":
        compare.append("--no-candidates")
    compare += args.compare + settings.get("compare", []) + case_compare
    with open(os.path.join(folder, "compare.log"), "w") as log:
        status = subprocess.call(compare, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(folder, "compare.log")) as log:
        lines = log.read().splitlines()
    verdict = lines[-1] if lines else "no verdict"
    detail = verdict.split(": ", 1)[1] if ": " in verdict else verdict
    # The RTL's own simulation checks print "UNIT ERROR: text" lines.
    with open(os.path.join(folder, "sim.log"), errors="replace") as log:
        errors = [line.strip() for line in log if RTL_ERROR.search(line)]
    if errors:
        return name, variant, False, f"{len(errors)} RTL check lines, first: {errors[0]}{wall}"
    return name, variant, status == 0, detail + wall


COVERAGE_OF = {"coverage": "word", "coverage_bit": "bit"}


def label_of(name, variant):
    return name if variant == "word" else f"{name}@{variant}"


# ---- known misses -------------------------------------------------
def read_misses(path):
    misses = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 1)
            if len(fields) < 2:
                raise ValueError(f"{path}:{number}: a miss needs a name and a reason")
            misses[fields[0]] = fields[1]
    return misses


# ---- verdict ------------------------------------------------------
def summarize(results, misses, partial):
    """Report lines and exit status for (label, passed, detail) results."""
    # A coverage run is the word-level or bit-level run with coverage
    # on, so the miss listed for that run stands for it too.
    def entry(label):
        name, _, variant = label.partition("@")
        return label_of(name, COVERAGE_OF.get(variant, variant or "word"))

    passed = [label for label, ok, _ in results if ok]
    listed = [label for label, ok, _ in results if not ok and entry(label) in misses]
    unlisted = [label for label, ok, _ in results if not ok and entry(label) not in misses]
    fixed = [label for label in passed if entry(label) in misses]
    # A bit-level miss (case@variant) is checked only by a target that
    # runs it, and a tagged run (case@tag) only by its own invocation.
    stale = [] if partial else [label for label in misses
                                if label not in {entry(r[0]) for r in results} and "@" not in label]

    lines = [f"MISS {label}: listed ({misses[entry(label)]})" for label in sorted(listed)]
    lines += [f"FAIL {label}: not a listed miss" for label in sorted(unlisted)]
    lines += [f"FAIL {label}: listed as a miss but passed, update the list" for label in sorted(fixed)]
    lines += [f"FAIL {label}: listed as a miss but not run" for label in sorted(stale)]
    closing = f"{len(passed)} passed, {len(results) - len(passed)} failed"
    if listed:
        closing += f" (listed misses: {', '.join(sorted(listed))})"
    lines.append(closing)
    return lines, 1 if unlisted or fixed or stale else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests/cases"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/top"))
    parser.add_argument("--model", required=True, help="sbm_model binary")
    parser.add_argument("--misses", default=os.path.join(ROOT, "tests/top/known_misses.txt"))
    parser.add_argument("--variant", default="word", choices=sorted(VARIANTS))
    parser.add_argument("--bit-cases", default="", help="cases also run at bit level, comma separated")
    parser.add_argument("--only", default="", help="run only these cases, comma separated")
    parser.add_argument("--runs", default="", help="further runs as case@variant, comma separated")
    parser.add_argument("--runs-only", action="store_true", help="leave out the word-link runs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="wall-clock seconds per case")
    parser.add_argument("--lanes", type=int, default=7)
    parser.add_argument("--grade", type=int, default=8)
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--netlist", help="gate-level netlist for the gate variant")
    parser.add_argument("--compare", action="append", default=[], help="extra option for compare.py")
    parser.add_argument("--tag", default="", help="run label suffix, for a case run again with other plusargs")
    parser.add_argument("--checker", default="tests/top/compare.py", help="trace checker in place of compare.py")
    args = parser.parse_args()

    names = sorted(d for d in os.listdir(args.cases) if os.path.isdir(os.path.join(args.cases, d)))
    if args.only:
        wanted = args.only.split(",")
        unknown = [n for n in wanted if n not in names]
        if unknown:
            print(f"unknown case {', '.join(unknown)}")
            return 1
        names = wanted
    runs = [] if args.runs_only else [(name, args.variant) for name in names
                                      if name not in BIT_ONLY or args.only]
    bit_variant = "coverage_bit" if args.variant == "coverage" else "bit"
    runs += [(name, bit_variant) for name in args.bit_cases.split(",") if name]
    for label in (r for r in args.runs.split(",") if r):
        name, _, variant = label.partition("@")
        if name not in os.listdir(args.cases) or variant not in VARIANTS:
            print(f"unknown run {label}")
            return 1
        runs.append((name, variant))
    if not runs:
        print("no cases found")
        return 1

    misses = read_misses(args.misses)
    binaries = {}
    for variant in sorted({v for _, v in runs}):
        try:
            binaries[variant] = build(variant, args.work, args.lanes, args.grade, args.jobs, args.netlist)
        except (RuntimeError, FileNotFoundError, subprocess.CalledProcessError) as error:
            print(f"FAIL build: {error}")
            print(f"0 passed, {len(runs)} failed")
            return 1

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, name, variant, binaries[variant], args) for name, variant in runs]
        for future in concurrent.futures.as_completed(futures):
            name, variant, passed, detail = future.result()
            label = label_of(f"{name}@{args.tag}" if args.tag else name, variant)
            results.append((label, passed, detail))
            print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}", flush=True)

    lines, status = summarize(results, misses, bool(args.only) or args.runs_only)
    print()
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
