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

cases="legal bit_skew powerup init mode trcd trp tras trc twr tmrd trfc refi refi_reinit refi_nomrs refi_nopall
       refi_short closed open notidle contention cke unknown reserved"

# round trips from the plusargs, one for the delayed device alone, and
# one for both devices with the direct one set back to none
trips="+board_round_trip_ns=6.3 +sdram_round_trip_ns=3.7,+dut_round_trip_ns=0"
failed=0

# ---- one case in one simulator -------------------------------------
run_case() {
    simulator=$1
    name=$2
    shift 2
    log="$out/$simulator.$name${label:-}.log"
    if "$@" "+case=$name" >"$log" 2>&1 && grep -q "^PASS $name\$" "$log"; then
        echo "pass  $simulator  $name${label:-}"
    else
        echo "FAIL  $simulator  $name${label:-} (see $log)"
        failed=1
    fi
}

# ---- Icarus --------------------------------------------------------
iverilog -g2012 -Wall -o "$out/tb.vvp" "$bench" "$model"
for name in $cases; do
    run_case icarus "$name" vvp -n "$out/tb.vvp"
done
for trip in $trips; do
    label=".$(echo "$trip" | tr -c 'a-z0-9.\n' '_')"
    run_case icarus legal vvp -n "$out/tb.vvp" $(echo "$trip" | tr ',' ' ')
done
label=

# ---- Verilator -----------------------------------------------------
# Verilator has two-state signals, so the unknown-pin case runs in
# Icarus only.
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_sdram_model -Mdir "$out/verilator" -o tb \
    "$bench" "$model" >"$out/verilator.build.log" 2>&1
for name in $cases; do
    [ "$name" = unknown ] && continue
    run_case verilator "$name" "$out/verilator/tb"
done
for trip in $trips; do
    label=".$(echo "$trip" | tr -c 'a-z0-9.\n' '_')"
    run_case verilator legal "$out/verilator/tb" $(echo "$trip" | tr ',' ' ')
done
label=

# ---- planted model faults ------------------------------------------
# Each fault goes into a copy of the model, and the named case must
# then fail in Icarus.
plant() {
    name=$1
    case_name=$2
    expression=$3
    extra=${4:-}
    sed "$expression" "$model" >"$out/fault_$name.v"
    if cmp -s "$model" "$out/fault_$name.v"; then
        echo "FAIL  fault $name did not apply"
        failed=1
        return
    fi
    iverilog -g2012 -o "$out/fault_$name.vvp" "$bench" "$out/fault_$name.v"
    if vvp -n "$out/fault_$name.vvp" "+case=$case_name" $extra >"$out/fault_$name.log" 2>&1 &&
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
plant board_delay    legal       "s/drive_after(T_AC_NS + round_trip_ns,/drive_after(T_AC_NS,/"
plant board_plusarg  legal       's/round_trip_own  = \$value\$plusargs({NAME, "_round_trip_ns=%f"}, round_trip_ns);/round_trip_own  = 0;/' \
                                 +board_round_trip_ns=6.3
plant plusarg_both   legal       's/round_trip_both = \$value\$plusargs("sdram_round_trip_ns=%f", round_trip_ns);/round_trip_both = 0;/' \
                                 "+sdram_round_trip_ns=3.7 +dut_round_trip_ns=0"
plant bit_skew       bit_skew    "s/bit_skew_ns\[dq_index\] -/0.0 -/"
plant bit_blur       bit_skew    "s/bit_blur_ns\[position\] = blur;/bit_blur_ns[position] = 0.0;/"
plant reserved_watch reserved    "s/if (reserved_only \&\& !on_reserved(ba, a, 8'd0))/if (1'b0)/"

exit $failed
