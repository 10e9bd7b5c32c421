#!/bin/sh
# ===================================================================
# plant.sh : plant faults in copies, expect each check to fail
# ===================================================================
set -u
build=$(mkdir -p "${BUILD:-build/mem}" && cd "${BUILD:-build/mem}" && pwd)/plant
mkdir -p "$build"
caught=0
missed=0

# plant <check> <file> <sed expression>
plant() {
    check=$1
    file=$2
    expression=$3
    rm -rf "$build/tree"
    mkdir -p "$build/tree"
    cp -r rtl tests "$build/tree/"
    sed -i "$expression" "$build/tree/$file"
    if cmp -s "$file" "$build/tree/$file"; then
        echo "NOT APPLIED $check: $expression"
        missed=$((missed + 1))
        return
    fi
    if (cd "$build/tree" && sh tests/unit/mem/run_check.sh "$check" "$build/out") \
            > "$build/$check.log" 2>&1; then
        echo "MISSED $check: $expression"
        missed=$((missed + 1))
    else
        echo "caught $check: $expression"
        caught=$((caught + 1))
    fi
}

# ---- channel ------------------------------------------------------
plant channel rtl/mem/sdram_channel.v "s/N_ACT_CAS = T_RCD\[3:0\] - 4'd2/N_ACT_CAS = T_RCD[3:0] - 4'd3/"
plant channel rtl/mem/sdram_channel.v "s/N_RD_WR   = CAS_LATENCY\[3:0\] + BURST\[3:0\];/N_RD_WR = 4'd6;/"
plant channel tests/unit/mem/tb_sdram_channel.v "s/INIT_WAIT     (260)/INIT_WAIT     (100)/"
plant channel rtl/mem/sdram_channel.v "s/(init_step == I_REF1 || init_step == I_REF2)/(init_step == I_REF1)/"
plant channel tests/unit/mem/tb_sdram_channel.v "s/INIT_WAIT     (260),/INIT_WAIT (260), .REFRESH_INTERVAL (990),/"
plant channel rtl/mem/sdram_channel.v "s/assign rsp_push_data = {dq_word, pack_low};/assign rsp_push_data = {pack_low, dq_word};/"
plant channel rtl/mem/sdram_channel.v "s/wire take_write    = write_waiting \&\& !reads_waiting;/wire take_write = write_waiting \&\& (!reads_waiting || 1'b1);/"
plant channel rtl/mem/sdram_channel.v "s/wseq_addr <= {wseq_addr\[9:2\], 2'd3};/wseq_addr <= {wseq_addr[9:2], 2'd2};/"
plant channel rtl/mem/sdram_channel.v "s/wire lookup_hit  = lookup_open \&\& (bank_row\[pend_bank\] == pend_row);/wire lookup_hit = lookup_open;/"
plant channel tests/unit/mem/run_check.sh 's/"387 3.5 1.0"/"135 3.5 1.0"/'
plant channel rtl/mem/sdram_channel.v "s/assign hiz_next = !((pend_valid \&\& pend_write \&\& ok_write) || wseq_active);/assign hiz_next = !((pend_valid \&\& pend_write) || wseq_active);/"
plant channel rtl/mem/sdram_calibrate.v "s/delay_direction <= 1'b1;/delay_direction <= 1'b0;/"
plant channel rtl/mem/sdram_channel.v "s/wseq_end  <= wseq_active \&\& wseq_word == 3'd6;/wseq_end  <= wseq_active \&\& wseq_word == 3'd5;/"

# ---- store manager ------------------------------------------------
plant store rtl/mem/store_manager.v "s/end_next   <= open_select \& mark_equal \& ~mark_stop;/end_next <= open_select \& ~mark_stop;/"
plant store rtl/mem/store_manager.v "s/gen\[b\]           <= gen_next\[b\];/gen[b] <= gen[b];/"
plant store rtl/mem/store_manager.v "s/^                         take_drop,/                         1'b0,/"
plant store rtl/mem/store_manager.v "s/wire fill_committed_now = fill_slot_done\[fq_slot\];/wire fill_committed_now = 1'b1;/"
plant store rtl/mem/store_manager.v "s/fill_rsp       <= {sdram_up \&\& (t_gen == gen\[t_slot\]), t_srow/fill_rsp <= {sdram_up, t_srow/"
plant store rtl/mem/store_manager.v "s/                        merge_chunk      <= merge_chunk_up;//"
plant store rtl/mem/store_manager.v "s/wire \[11:0\] row_clamped = fq_row\[11\] ? 12'd0 :/wire [11:0] row_clamped = fq_row[11] ? fq_row :/"
plant store rtl/mem/store_manager.v "s/                slot_rewrite <= 4'hf;//"
plant store rtl/mem/store_manager.v "s/(open_first || |(open_slot_select \& width_equal))/1'b1/"
plant store rtl/mem/store_manager.v "s/end_lower  <= open_select \& mark_above;/end_lower <= 8'd0;/"
plant store rtl/mem/store_manager.v "s/mark_stop\[m\]      = stop_luma\[m\];/mark_stop[m] = stop_luma[m] | stop_motion[m];/;s/mark_stop\[4 + m\]  = stop_motion\[m\];/mark_stop[4 + m] = stop_motion[m] | stop_luma[m];/"
plant store rtl/mem/store_manager.v "s/_ready *= !sdram_up || /_ready = /"
plant store rtl/mem/store_manager.v "s/    wire       flush_cuts_head = flush_q \&\& take_head \&\& !rbl;/    wire       flush_cuts_head = 1'b0;/"
plant store rtl/mem/store_manager.v "s/                rb_cut      <= rb_cut || flush_q;/                rb_cut      <= rb_cut;/"
plant store rtl/mem/store_manager.v "s/^            a_req_ready      <= a_req_ready_port;/            a_req_ready <= a_req_ready_port | a_req_late; a_req_late <= a_req_ready_port;/;s/^            b_req_ready      <= b_req_ready_port;/            b_req_ready <= b_req_ready_port | b_req_late; b_req_late <= b_req_ready_port;/;s/^    reg        a_req_ready, b_req_ready;/    reg        a_req_ready, b_req_ready; reg a_req_late = 1'b0, b_req_late = 1'b0;/"
plant store rtl/mem/sdram_channel.v "s/read_shift <= reads_kept ? {read_shift\[READ_LATENCY+5:0\], cmd_read}/read_shift <= 1'b1 ? {read_shift[READ_LATENCY+5:0], cmd_read}/"
plant store rtl/mem/store_manager.v "s/rb_entry\[\([01]\)\]\[\`RB_POC\] != poc\[e\]/1'b0/"
plant store rtl/mem/store_manager.v "s/fill_req_rdy <= running \&\& !fill_take \&\& /fill_req_rdy <= running \&\& /"
plant store rtl/mem/store_manager.v "s/wire \[9:0\]  data_addr   = {open_buffer, data_index\[7:3\], data_index\[1:0\]};/wire [9:0] data_addr = {open_buffer, data_index[6:2], data_index[1:0]};/"
plant store rtl/mem/store_manager.v "s/            if (desc_pop) begin/            if (desc_pop \&\& !fq_valid) begin/"
plant store rtl/mem/store_manager.v "s/a_room <= a_bursts < 5'd14;/a_room <= 1'b1;/"
plant store rtl/mem/store_manager.v "s/head_allowed <= free_found \&\& !take_head \&\& !head_from_port;/head_allowed <= free_found \&\& !take_head;/"
plant store rtl/mem/store_manager.v "s/col_committed_now \&\& (sdram_up || store_failed);/col_committed_now;/"
plant store rtl/mem/store_manager.v "s/wire col_cut     = col_busy \&\& !sdram_up;/wire col_cut = 1'b0;/"
plant store rtl/mem/store_manager.v "s/chb_rd_req_valid <= issue_b \&\& !store_failed;/chb_rd_req_valid <= issue_b;/"
plant store rtl/mem/store_manager.v "s/t_list, merge_beat, b_data, a_data};/t_list, merge_beat, a_data, b_data};/"

# ---- read-capture calibration ------------------------------------
plant cal rtl/mem/sdram_calibrate.v "s/wire \[6:0\]  sum_centre = sum_total\[7:1\];/wire [6:0] sum_centre = sum_total[7:1] + 7'd1;/"
plant cal rtl/mem/sdram_calibrate.v "s/                next_first = tap;/                next_first = tap + 7'd1;/"
plant cal rtl/mem/sdram_calibrate.v "s/if (missing || narrowest < MIN_TAPS\[7:0\])/if (missing || narrowest < MIN_TAPS[7:0] - 8'd3)/"
plant cal rtl/mem/sdram_calibrate.v "s/wire        moves_left = moves > 7'd0;/wire        moves_left = moves >= 7'd0;/"
plant cal rtl/mem/sdram_calibrate.v "s/if (!measure_missing \&\& measure_centre > highest)/if (!measure_missing \&\& measure_centre < highest)/"
plant cal rtl/mem/sdram_calibrate.v "s/                    failed  <= 1'b1;//"
plant cal rtl/mem/sdram_calibrate.v "s/bit_flags <= bit_flags >> 1;/bit_flags <= {bit_flags[0], bit_flags[31:1]};/"
plant cal rtl/mem/sdram_channel.v "s/wire refresh_due_next = run \&\& (/wire refresh_due_next = run \&\& !cal_active \&\& (/"
plant cal rtl/mem/sdram_calibrate.v "s/                    flags_shift <= 1'b0;//"
plant cal rtl/mem/sdram_channel.v "s/traffic <= run \&\& cal_passed;/traffic <= run;/"
plant cal rtl/mem/sdram_channel.v "s/    localparam \[12:0\]  CAL_ROW      = 13'd8191;/    localparam [12:0]  CAL_ROW      = 13'd8190;/"
plant cal rtl/mem/sdram_channel.v "s/req_in_valid  <= rd_req_valid \&\& ready_core;/req_in_valid  <= rd_req_valid;/"
plant cal rtl/mem/sdram_channel.v "s/wire cal_load      = cal_request \&\& !pend_valid;/wire cal_load      = cal_request;/"
plant cal tests/unit/mem/tb_sdram_cal.v "s/device.set_bit_timing(position, skew\[position\], blur\[position\]);/device.set_bit_timing(position, skew[position] + 0.1, blur[position]);/"

echo "planted faults caught $caught, missed $missed"
[ "$missed" -eq 0 ]
