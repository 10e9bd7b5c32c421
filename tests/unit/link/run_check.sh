#!/bin/sh
# ===================================================================
# run_check.sh : build and run one link unit check
# ===================================================================
set -eu
check=$1
out=$2
mkdir -p "$out"
common="rtl/common/sbm_sync.v rtl/common/sbm_reset_sync.v rtl/common/sbm_pulse_sync.v
        rtl/common/sbm_bus_sync.v rtl/common/sbm_ram_sdp.v rtl/common/sbm_async_fifo.v
        rtl/common/sbm_skid.v"
include="-Irtl/common -Irtl/link"

# run <name> <top file> <other files...>
run() {
    name=$1
    shift
    iverilog -g2012 $include -o "$out/$name" "$@"
    vvp -n "$out/$name" > "$out/$name.log"
    tail -2 "$out/$name.log" | head -1
    grep -q "^PASS" "$out/$name.log"
}

case $check in
fifo)
    for packet in 0 1; do
        run fifo$packet -Ptb_async_fifo.PACKET=$packet tests/unit/link/tb_async_fifo.v $common
    done
    ;;
sync)
    run sync tests/unit/link/tb_sync.v $common
    run pulse_reset tests/unit/link/tb_pulse_reset.v $common
    ;;
rx)
    run rx -DSBM_RX_FWD_PLL tests/unit/link/tb_link_rx.v tests/sim/ecp5_io_prims.v rtl/link/sbm_link_rx.v \
        rtl/link/sbm_rx_phy.v rtl/link/sbm_rx_train.v rtl/link/sbm_rx_align.v rtl/link/sbm_rx_deframe.v \
        rtl/link/sbm_link_crc.v rtl/top/clocks.v $common
    ;;
tx)
    run tx tests/unit/link/tb_link_tx.v tests/sim/ecp5_io_prims.v rtl/link/sbm_link_tx.v \
        rtl/link/sbm_tx_phy.v rtl/link/sbm_tx_frame.v rtl/link/sbm_link_crc.v rtl/top/clocks.v $common
    ;;
parser)
    run parser tests/unit/link/tb_parser.v rtl/link/sbm_parser.v rtl/link/sbm_regfile.v
    ;;
clocks)
    for grade in 8 7; do
        run clocks$grade -Ptb_clocks.GRADE=$grade tests/unit/link/tb_clocks.v tests/sim/ecp5_io_prims.v \
            rtl/top/clocks.v $common
    done
    run clocks_fwd_pll -DSBM_RX_FWD_PLL tests/unit/link/tb_clocks.v tests/sim/ecp5_io_prims.v \
        rtl/top/clocks.v $common
    ;;
top)
    core="rtl/core/sbm_core.v rtl/core/sbm_costing.v rtl/core/sbm_ctu_store.v rtl/core/sbm_scheduler.v
          rtl/core/sbm_collector.v $(ls rtl/derive/*.v rtl/cache/*.v rtl/lane/*.v) rtl/mem/*.v"
    verilator --binary --timing -j 2 -O1 -Wno-fatal -Wno-lint -Wno-style -DSBM_WORD_LINK \
        --timescale 1ns/1ps $include --top-module tb_top_word -Mdir "$out/obj" \
        tests/unit/link/tb_top_word.v tests/sim/ecp5_io_prims.v tests/sim/sdram_model.v \
        tests/unit/mem/io_cells.v rtl/top/sbm_top.v rtl/top/clocks.v rtl/link/*.v $common \
        $core > "$out/build.log" 2>&1
    "$out/obj/Vtb_top_word" > "$out/top.log"
    grep -E "^(PASS|FAIL)" "$out/top.log" | tail -1
    grep -q "^PASS" "$out/top.log"
    ;;
model)
    model=${SBM_MODEL:-$(pwd)/build/model/sbm_model}
    [ -x "$model" ] || make -s model-build > "$out/model_build.log"
    iverilog -g2012 -DSBM_WORD_LINK $include -o "$out/model_words" tests/unit/link/tb_model_words.v \
        rtl/link/sbm_link_rx.v rtl/link/sbm_rx_deframe.v rtl/link/sbm_link_crc.v $common
    for case in bad_frame_ctu crc_burst lost_last_frame lost_picture_start; do
        mkdir -p "$out/$case"
        "$model" frame "tests/cases/$case/host.txt" "$out/$case/words.txt"
        python3 tests/unit/link/expect_rx.py "tests/cases/$case/host.txt" "$out/$case/expect_rx.txt" > /dev/null
        (cd "$out/$case" && vvp -n ../model_words > model.log)
        printf "%s: " "$case"
        tail -2 "$out/$case/model.log" | head -1
        grep -q "^PASS" "$out/$case/model.log"
    done
    ;;
train)
    run rx_train tests/unit/link/tb_rx_train.v rtl/link/sbm_rx_train.v
    ;;
delayf)
    run delayf tests/unit/link/tb_delayf.v tests/sim/ecp5_io_prims.v
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module tb_delayf -Mdir "$out/obj" tests/unit/link/tb_delayf.v tests/sim/ecp5_io_prims.v \
        > "$out/build.log" 2>&1
    "$out/obj/Vtb_delayf" > "$out/delayf_verilator.log"
    grep -E "^(PASS|FAIL)" "$out/delayf_verilator.log" | tail -1
    grep -q "^PASS" "$out/delayf_verilator.log"
    ;;
lpf)
    python3 tests/unit/link/check_lpf.py constr/sbm.lpf rtl/top/sbm_top.v \
        /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json > "$out/lpf.log"
    tail -1 "$out/lpf.log"
    grep -q "^PASS" "$out/lpf.log"
    ;;
*)
    echo "unknown check $check"
    exit 1
    ;;
esac
