#!/bin/sh
# ===================================================================
# plant.sh : plant core faults in copies, expect each check to fail
# ===================================================================
set -u
build=$(cd "$(dirname "${BUILD:-build/core}")" && pwd)/$(basename "${BUILD:-build/core}")/plant
mkdir -p "$build"
caught=0
missed=0

# plant <make target> <file> <sed expression>
plant() {
    target=$1
    file=$2
    expression=$3
    rm -rf "$build/tree"
    mkdir -p "$build/tree"
    cp -r Makefile mk rtl tests "$build/tree/"
    sed -i "$expression" "$build/tree/$file"
    if cmp -s "$file" "$build/tree/$file"; then
        echo "NOT APPLIED $target: $expression"
        missed=$((missed + 1))
        return
    fi
    if make -C "$build/tree" BUILD="$build/out" "$target" > "$build/$target.log" 2>&1; then
        echo "MISSED $target: $expression"
        missed=$((missed + 1))
    else
        echo "caught $target: $expression"
        caught=$((caught + 1))
    fi
}

plant core-store-test rtl/core/sbm_ctu_store.v 's/: {jr_addr0\[11:6\], jr_addr0\[4:0\]};/: jr_addr0[10:0];/'
plant core-store-test rtl/core/sbm_ctu_store.v 's/wire \[1:0\] row_odd  = wr_row\[1:0\] + 2.d2;/wire [1:0] row_odd = wr_row[1:0] + 2'"'"'d1;/'

plant core-scheduler-test rtl/core/sbm_scheduler.v 's/((pf_need \& ~(win_ready_q | win_fail_q)) == 2.b00)/1'"'"'b1/'
plant core-scheduler-test rtl/core/sbm_scheduler.v 's/pf_y <= pf_y + 4.d1;/pf_y <= pf_y;/'
plant core-scheduler-test rtl/core/sbm_scheduler.v 's/if (flush \& used\[s\]) begin/if (1'"'"'b0) begin/'
plant core-scheduler-test rtl/core/sbm_scheduler.v 's/assign exposed\[0\] = ~used\[0\] \& ((promise_count == 0) | ~promise_slot\[0\]);/assign exposed[0] = ~used[0];/'
plant core-scheduler-test rtl/core/sbm_scheduler.v 's/wire drop_bare   = ev_drop \& ~ev2_drop_hit;/wire drop_bare = 1'"'"'b0;/; s/ev2_pops    <= (evd_kind == 2.d0) | ((evd_kind == 2.d2) \& ~evd_drop_hit);/ev2_pops    <= (evd_kind == 2'"'"'d0);/'
plant core-scheduler-test rtl/core/sbm_scheduler.v 's/(returned\[g\] == sent\[g\]) \&/1'"'"'b1 \&/'
plant core-collector-test rtl/core/sbm_collector.v 's/= hit1 ? last1_data : /= /'
plant core-collector-test rtl/core/sbm_collector.v 's/hit2 ? last2_data : rmw_r\[op3_bank\];/rmw_r[op3_bank];/'
plant core-collector-test rtl/core/sbm_collector.v 's/(wrong | outside | missing | error) ? 23.d0 : entry\[22:0\]/entry[22:0]/'
plant core-collector-test rtl/core/sbm_collector.v 's/base\[23\] | op3_out, sum/base[23], sum/'
plant core-collector-test rtl/core/sbm_collector.v 's/(entry\[32\] \& (~ctx_bits\[2\] | hit_bits\[2\]))/(entry[32] \& ~ctx_bits[2])/'
plant core-collector-test rtl/core/sbm_collector.v 's/wire \[8:0\]  msg_length = {msg_ncu, 2.b00} + 9.d1;/wire [8:0] msg_length = {msg_ncu, 2'"'"'b00};/'
plant core-collector-test rtl/core/sbm_collector.v 's/ \& msg_valid \& ~(head_valid \& head_flushed);/ \& msg_valid;/'
plant core-scheduler-test rtl/core/sbm_scheduler.v 's/task_room\[k\] <= ~rst_dispatch \&/task_room[k] <=/'
plant core-collector-test rtl/core/sbm_collector.v 's/assign lres_ready = lres_in_ready \& {LANES{~rst}};/assign lres_ready = lres_in_ready;/'
plant core-scheduler-test rtl/core/sbm_scheduler.v '0,/if (flush | count_restart) begin/s//if (flush) begin/'
plant core-scheduler-test rtl/core/sbm_scheduler.v 's/assign slot_free = exposed \& ~release_slot;/assign slot_free = exposed;/'
plant core-scheduler-test rtl/core/sbm_scheduler.v 's/<= {~good\[cu_slot\], ctx\[cu_slot\] \& ~hit\[cu_slot\]};/<= {1'"'"'b0, ctx[cu_slot] \& ~hit[cu_slot]};/'
plant core-efficiency-test rtl/core/sbm_costing.v 's/localparam PORT = i % 2;/localparam PORT = 0;/'
plant core-efficiency-uni-test rtl/core/sbm_scheduler.v 's/wire \[LANES-1:0\] avail_high = highest(avail);/wire [LANES-1:0] avail_high = {LANES{1'"'"'b0}};/'
plant core-scheduler-test rtl/core/sbm_scheduler.v 's/pf_moved     = refetch_done || ev_pop || (result_sent_q != 2.b00);/pf_moved     = 1'"'"'b0;/'
plant core-scheduler-test rtl/core/sbm_scheduler.v 's/<= grant_failed\[ev2_slot\] | ev2_stale;/<= grant_failed[ev2_slot];/'
plant core-scheduler-test rtl/core/sbm_scheduler.v 's/end else if (pf_on \& pf_guess \& loaded\[~pf_bank\]) begin/end else if (1'"'"'b0) begin/'
plant core-collector-test rtl/core/sbm_collector.v 's/flushed_count  <= 8.d0;/flushed_count  <= flushed_count;/'
plant core-collector-test rtl/core/sbm_collector.v 's/out_data\[11:4\] <= flushed_count;/out_data[11:4] <= msg_data[11:4];/'
plant core-collector-test rtl/core/sbm_collector.v 's/localparam \[2:0\] PASS_CLOCKS = 3.d6;/localparam [2:0] PASS_CLOCKS = 3'"'"'d3;/'
plant core-scheduler-test rtl/core/sbm_scheduler.v 's/wire order_push = ev_pop | ev_lost;/wire order_push = ev_pop;/'
plant core-scheduler-test rtl/core/sbm_scheduler.v 's/order_fl\[order_wr\]  <= ev_lost;/order_fl[order_wr]  <= 1'"'"'b0;/'
plant core-scheduler-test rtl/core/sbm_scheduler.v 's/else if (head_old == 2.b10)/else if (1'"'"'b0)/; s/else if (head_old == 2.b01)/else if (1'"'"'b0)/'
plant core-scheduler-test rtl/core/sbm_scheduler.v 's/wire \[LANES-1:0\] avail_high = highest(avail);/wire [LANES-1:0] avail_high = {LANES{1'"'"'b0}};/'

echo "planted faults caught $caught, missed $missed"
[ "$missed" -eq 0 ]
