#!/bin/sh
# ===================================================================
# run_icarus.sh : four-state run for unknown control outputs
# ===================================================================
# usage: run_icarus.sh MODEL_BIN CASE OUT_DIR [plusargs]
set -eu
model=$1
case_name=$2
out=$3
shift 3
mkdir -p "$out"
rm -f "$out/trace.txt" "$out/sim.log" "$out/compare.log"

# ---- build --------------------------------------------------------
# The SDRAM power-up wait is cut from 12,600 to 625 sdram clocks (5 us)
# in channels and devices alike, so that the channels calibrate and
# turn ready early in the run instead of after 100 us of NOPs.
iverilog -g2012 -DSBM_WORD_LINK -DTB_XCHECK -DTB_SDRAM_INIT_WAIT=625 -Irtl/common -Irtl/link -s tb_top -o "$out/tb" \
    tests/top/tb_top.v tests/sim/ecp5_io_prims.v tests/sim/sdram_model.v tests/unit/mem/io_cells.v \
    rtl/top/*.v rtl/link/*.v rtl/common/*.v rtl/core/*.v rtl/derive/*.v rtl/cache/*.v \
    rtl/lane/*.v rtl/mem/*.v > "$out/build.log" 2>&1 || {
    grep -m 5 error "$out/build.log"
    echo "FAIL top-icarus: the design does not elaborate in Icarus"
    exit 1
}

# ---- run ----------------------------------------------------------
# The whole case runs, with the calibration checks on. The power-up
# FLUSH is one message more than expect.txt holds. The extra plusargs
# go first, because the testbench takes the first of each name.
"$model" frame "tests/cases/$case_name/host.txt" "$out/words.txt"
messages=$(grep -c '^M' "tests/cases/$case_name/expect.txt")
started=$(date +%s)
vvp -n "$out/tb" "$@" +words="$out/words.txt" +trace="$out/trace.txt" +messages=$((messages + 1)) \
    +train_cap=1200 +limit_us=3000 +cal_check > "$out/sim.log" 2>&1 || true
echo "top-icarus: $(($(date +%s) - started)) s of simulation"

# ---- verdict ------------------------------------------------------
fail() {
    echo "FAIL top-icarus: $1"
    exit 1
}

grep -v ' [CS] ' "$out/trace.txt" | grep -E 'ERROR|XCHECK|SDRAM|END' | head -20 || true
grep -h 'CAL NOTE: channel' "$out/sim.log" || true
grep -q ' END ' "$out/trace.txt" || fail "the run has no END line (crash or kill)"
if grep -q ' ERROR ' "$out/trace.txt"; then
    fail "unknown control outputs or testbench errors"
fi
if grep -qE '^[A-Z][A-Z ]* ERROR: ' "$out/sim.log"; then
    fail "the RTL's own checks failed"
fi
grep -q ' SDRAM sdram_a 0$' "$out/trace.txt" && grep -q ' SDRAM sdram_b 0$' "$out/trace.txt" ||
    fail "an SDRAM model reported timing or protocol errors"
grep -q ' XCHECK channels ready$' "$out/trace.txt" || fail "the SDRAM channels never turned ready"

# every domain checked after ready, and traffic behind it
awk '$2 == "XCHECK" && $3 == "after-ready" {
         print "top-icarus: clocks checked after ready: " $4 " " $5 ", " $6 " " $7 ", " $8 " " $9 ", " $10 " " $11
         ok = $5 > 0 && $7 > 0 && $9 > 0 && $11 > 0 }
     END { exit !ok }' "$out/trace.txt" || fail "a domain was never checked after the channels were ready"
awk '$2 == "XCHECK" && $3 == "traffic" {
         print "top-icarus: " $4 " " $5 ", " $6 " " $7 ", " $8 " " $9 ", " $10 " " $11
         ok = $5 > 0 && $7 > 0 && $9 > 0 && $11 > 0 }
     END { exit !ok }' "$out/trace.txt" || fail "no block write, fill, collocated read or costed task"
awk '$2 == "M" && $3 == "81" { printf "top-icarus: first RESULT at %.1f us\n", $1 / 1000; found = 1; exit }
     END { exit !found }' "$out/trace.txt" || fail "no RESULT"

# ---- against the model --------------------------------------------
python3 tests/top/compare.py "$out/trace.txt" "tests/cases/$case_name/expect.txt" \
    "tests/cases/$case_name/cands.txt" --name "$case_name" > "$out/compare.log" 2>&1 || {
    tail -5 "$out/compare.log"
    fail "the run differs from the model"
}
tail -1 "$out/compare.log"
echo "PASS top-icarus"
