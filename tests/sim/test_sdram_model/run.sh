#!/bin/sh
# ===================================================================
# run.sh : SDRAM model self-test in Icarus and Verilator
# ===================================================================
# Usage: run.sh BUILD_DIR
set -eu

here=$(cd "$(dirname "$0")" && pwd)
model="$here/../sdram_model.v"
bench="$here/tb_sdram_model.v"
out=${1:-build/sdram_model}
mkdir -p "$out"

cases="legal powerup init mode trcd trp tras trc twr tmrd trfc refi refi_reinit refi_nomrs refi_nopall refi_short
       closed open notidle contention cke unknown"
failed=0

# ---- one case in one simulator -------------------------------------
run_case() {
    simulator=$1
    name=$2
    shift 2
    log="$out/$simulator.$name.log"
    if "$@" "+case=$name" >"$log" 2>&1 && grep -q "^PASS $name\$" "$log"; then
        echo "pass  $simulator  $name"
    else
        echo "FAIL  $simulator  $name (see $log)"
        failed=1
    fi
}

# ---- Icarus --------------------------------------------------------
iverilog -g2012 -Wall -o "$out/tb.vvp" "$bench" "$model"
for name in $cases; do
    run_case icarus "$name" vvp -n "$out/tb.vvp"
done

# ---- Verilator -----------------------------------------------------
# Verilator has two-state signals, so the unknown-pin case runs in
# Icarus only.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_sdram_model -Mdir "$out/verilator" -o tb \
    "$bench" "$model" >"$out/verilator.build.log" 2>&1
for name in $cases; do
    [ "$name" = unknown ] && continue
    run_case verilator "$name" "$out/verilator/tb"
done

# ---- planted model faults ------------------------------------------
# Each fault goes into a copy of the model, and the named case must
# then fail in Icarus.
plant() {
    name=$1
    case_name=$2
    expression=$3
    sed "$expression" "$model" >"$out/fault_$name.v"
    if cmp -s "$model" "$out/fault_$name.v"; then
        echo "FAIL  fault $name did not apply"
        failed=1
        return
    fi
    iverilog -g2012 -o "$out/fault_$name.vvp" "$bench" "$out/fault_$name.v"
    if vvp -n "$out/fault_$name.vvp" "+case=$case_name" >"$out/fault_$name.log" 2>&1 &&
       grep -q "^PASS $case_name\$" "$out/fault_$name.log"; then
        echo "FAIL  fault $name not caught by case $case_name"
        failed=1
    else
        echo "pass  fault $name caught by case $case_name"
    fi
}

plant cas_latency    legal "s/CAS_LATENCY  = 3;/CAS_LATENCY  = 2;/"
plant read_mask      legal "s/launch_enable = ~dqm_previous;/launch_enable = ~dqm;/"
plant write_mask     legal "s/poke(wr_bank, bank_row\[wr_bank\], column, dq, ~dqm);/poke(wr_bank, bank_row[wr_bank], column, dq, 4'hf);/"
plant burst_order    legal "s/start\[2:0\] + beat\[2:0\]/start[2:0] - beat[2:0]/"
plant auto_precharge legal "s/max2(cycle + BURST - 1 + T_WR,/max2(cycle + BURST + T_WR,/"
plant trcd_check     trcd  "s/cycle - act_cycle\[ba\] < T_RCD/cycle - act_cycle[ba] < T_RCD - 1/"
plant refi_check     refi  "s/\$realtime - ref_time > T_REFI_NS/\$realtime - ref_time > T_REFI_NS + 8.0/"
plant refi_wipe      refi_reinit "/lost_count    = lost_count + 1;/,/forget_all;/s/forget_all;/;/"
plant refi_restart   refi_nopall "s/init_state    = I_PALL;/init_state    = I_REFRESH;/"
plant reinit_count   refi_short  "s/init_refreshes >= 2) begin/init_refreshes >= 1) begin/"
plant board_delay    legal       "s/drive_after(T_AC_NS + BOARD_DELAY_NS,/drive_after(T_AC_NS,/"

exit $failed
