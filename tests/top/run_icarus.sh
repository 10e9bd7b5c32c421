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

# ---- build --------------------------------------------------------
iverilog -g2012 -DSBM_WORD_LINK -DTB_XCHECK -Irtl/common -Irtl/link -s tb_top -o "$out/tb" \
    tests/top/tb_top.v tests/sim/ecp5_io_prims.v tests/sim/sdram_model.v tests/unit/mem/io_cells.v \
    rtl/top/*.v rtl/link/*.v rtl/common/*.v rtl/core/*.v rtl/derive/*.v rtl/cache/*.v \
    rtl/lane/*.v rtl/mem/*.v > "$out/build.log" 2>&1 || {
    grep -m 5 error "$out/build.log"
    echo "FAIL top-icarus: the design does not elaborate in Icarus"
    exit 1
}

# ---- run ----------------------------------------------------------
# The host waits 30 us at power-up and trains for 1,152 words, so
# traffic starts within the short run, 45 us after power-up.
"$model" frame "tests/cases/$case_name/host.txt" "$out/words.txt"
vvp -n "$out/tb" +words="$out/words.txt" +trace="$out/trace.txt" \
    +train_cap=1200 +limit_us=60 "$@" > "$out/sim.log" 2>&1

# ---- verdict ------------------------------------------------------
grep -v ' [CS] ' "$out/trace.txt" | grep -E 'ERROR|XCHECK|END' | head -20
grep -q ' END limit ' "$out/trace.txt" || { echo "FAIL top-icarus: the run did not reach its limit"; exit 1; }
if grep -q ' ERROR ' "$out/trace.txt"; then
    echo "FAIL top-icarus: unknown control outputs after reset"
    exit 1
fi
awk '$2 == "XCHECK" && $4 > 0 && $6 > 0 && $8 > 0 { ok = 1 } END { exit !ok }' "$out/trace.txt" || {
    echo "FAIL top-icarus: a domain never left reset, so its outputs were not checked"
    exit 1
}
echo "PASS top-icarus"
