#!/bin/sh
# ===================================================================
# run_check.sh : build and run one mem unit check
# ===================================================================
set -eu
check=$1
out=$2
mkdir -p "$out"
common="rtl/common/sbm_sync.v rtl/common/sbm_reset_sync.v rtl/common/sbm_ram_sdp.v
        rtl/common/sbm_async_fifo.v rtl/common/sbm_bus_sync.v rtl/common/sbm_reset_local.v"
sim="tests/unit/mem/io_cells.v tests/sim/ecp5_io_prims.v tests/sim/sdram_model.v"

# run <name> <top> <iverilog options and files>
run() {
    name=$1
    top=$2
    shift 2
    iverilog -g2012 -o "$out/$name" -s "$top" "$@"
    vvp -n "$out/$name" > "$out/$name.log" 2>&1 || true
    tail -3 "$out/$name.log"
    if grep -q 'ERROR' "$out/$name.log"; then
        echo "FAIL $name: error lines in $out/$name.log"
        exit 1
    fi
    grep -q "^PASS $top" "$out/$name.log"
}

case $check in
channel)
    # capture phase, board delay out, board delay in
    for setting in "135 0.0 0.0" "270 2.0 0.0" "387 3.5 1.0" "414 0.0 5.1"; do
        set -- $setting
        run "channel_$1" tb_sdram_channel -Ptb_sdram_channel.CAPTURE_PHASE=$1 \
            -DBOARD_OUT_NS=$2 -DBOARD_IN_NS=$3 \
            tests/unit/mem/tb_sdram_channel.v rtl/mem/sdram_channel.v rtl/mem/sdram_calibrate.v rtl/mem/sdram_pin_ff.v $common $sim
    done
    ;;
store)
    run store tb_store_manager -Irtl/common \
        tests/unit/mem/tb_store_manager.v rtl/mem/store_manager.v rtl/mem/sdram_channel.v rtl/mem/sdram_calibrate.v rtl/mem/sdram_pin_ff.v \
        $common $sim
    ;;
cal)
    run cal tb_sdram_cal -Irtl/common tests/unit/mem/tb_sdram_cal.v $(ls rtl/mem/sdram_*.v) $common $sim
    ;;
*)
    echo "unknown check $check"
    exit 1
    ;;
esac
