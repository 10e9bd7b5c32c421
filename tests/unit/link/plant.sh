#!/bin/sh
# ===================================================================
# plant.sh : plant faults in copies, expect each check to fail
# ===================================================================
set -u
build=$(cd "$(dirname "${BUILD:-build/link}")" && pwd)/$(basename "${BUILD:-build/link}")/plant
mkdir -p "$build"
caught=0
missed=0
model=$(pwd)/build/model/sbm_model

# plant <check> <file> <sed expression>
plant() {
    check=$1
    file=$2
    expression=$3
    rm -rf "$build/tree"
    mkdir -p "$build/tree"
    cp -r rtl tests constr doc "$build/tree/" 2>/dev/null
    sed -i "$expression" "$build/tree/$file"
    if cmp -s "$file" "$build/tree/$file"; then
        echo "NOT APPLIED $check: $expression"
        missed=$((missed + 1))
        return
    fi
    if (cd "$build/tree" && SBM_MODEL="$model" sh tests/unit/link/run_check.sh "$check" "$build/out") \
        > "$build/$check.log" 2>&1; then
        echo "MISSED $check: $expression"
        missed=$((missed + 1))
    else
        echo "caught $check: $expression"
        caught=$((caught + 1))
    fi
}

plant fifo   rtl/common/sbm_async_fifo.v 's/.arst(wr_rst), .rst(rd_other_rst)/.arst(1'\''b0), .rst(rd_other_rst)/'
plant fifo   rtl/common/sbm_async_fifo.v 's/? wr_commit_bin : wr_bin;/? wr_bin : wr_bin;/'
plant sync   rtl/common/sbm_bus_sync.v    's/dst_value   <= held;/dst_value   <= dst_value;/'
plant sync   rtl/common/sbm_pulse_sync.v  's/dst_pulse <= dst_toggle ^ dst_last;/dst_pulse <= dst_toggle \& ~dst_last;/'
plant rx     rtl/link/sbm_rx_phy.v       's/{q\[p\]\[4\], q\[p\]\[5\], q\[p\]\[6\],/{q[p][6], q[p][5], q[p][4],/'
plant rx     rtl/link/sbm_rx_deframe.v   's/in_word\[31:0\] == ~crc_ahead/in_word[31:0] == crc_ahead/'
plant rx     rtl/link/sbm_rx_deframe.v   's/push         = train_count == TRAIN_WORDS - 1;/push         = 1'"'"'b0;/'
plant rx     rtl/link/sbm_rx_align.v     's/if (delta\[lane\] <= 3.d3)/if (delta[lane] <= 3'"'"'d2)/'
plant tx     rtl/link/sbm_tx_frame.v     's/next_word  <= {24.h0, ~crc};/next_word  <= {24'"'"'h0, crc};/'
plant tx     rtl/link/sbm_tx_phy.v       's/.D0   (lane_bits\[7\*p + 6\]),/.D0   (lane_bits[7*p + 0]),/'
plant parser rtl/link/sbm_parser.v       's/ctu_counts_moves                       ? head_data\[15:8\] :/ctu_counts_moves                       ? ctu_next        :/'
plant parser rtl/link/sbm_parser.v       's/flush_sched <= link_flush \&\& (flush_step == 3.d0);/flush_sched <= link_flush \&\& (flush_step == 3'"'"'d1);/'
plant parser rtl/link/sbm_parser.v       's/pob_put_data = {44.h0, flush_count, 8.h0, flush_reason};/pob_put_data = {44'"'"'h0, flush_count, 8'"'"'h1, flush_reason};/'
plant parser rtl/link/sbm_regfile.v      's/({32{select\[S_ID\]}}            \& ID) |/({32{select[S_ID]}}            \& VERSION) |/'
plant clocks rtl/top/clocks.v             's/parameter RX_SAMPLE_STEPS = 4/parameter RX_SAMPLE_STEPS = 0/'
plant clocks rtl/top/clocks.v             's/.arst (!reset_n || !rx_gearing_ready || realign)/.arst (!reset_n || !rx_gearing_ready)/'
plant top    rtl/top/sbm_top.v           's/.inject_valid (rx_word_valid),/.inject_valid (1'"'"'b0),/'
plant model  rtl/link/sbm_link_crc.vh     's/32.hEDB88320/32'"'"'h04C11DB7/'
plant lpf    constr/sbm.lpf              's/IOBUF  PORT "tx_data_p\[1\]" IO_TYPE=LVDS;/IOBUF  PORT "tx_data_p[1]" IO_TYPE=LVCMOS33;/'
plant lpf    constr/sbm.lpf              '/LOCATE COMP "sdram_b_we_n"/d'

echo "planted faults caught $caught, missed $missed"
[ "$missed" -eq 0 ]
