#!/bin/sh
# ===================================================================
# plant.sh : planted faults the window cache testbench must catch
# ===================================================================
# usage: plant.sh BUILDDIR
set -u
out=$1
mkdir -p "$out"
missed=0

# Each fault is a file and a sed edit, and the edit must change the
# file. A second argument runs only the named fault.
only=${2:-}
plant() {
    name=$1 file=$2 edit=$3
    if [ -n "$only" ] && [ "$only" != "$name" ]; then return; fi
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp rtl/cache/*.v "$dir/rtl/"
    sed -i "$edit" "$dir/rtl/$file"
    if cmp -s "rtl/cache/$file" "$dir/rtl/$file"; then
        echo "MISSED $name: the edit did not apply"
        missed=$((missed + 1))
        return
    fi
    if ! verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-WIDTH -Irtl/common -GLANES=8 \
            -CFLAGS "-O2 -DLANE_COUNT=8" --top-module sbm_window_cache "$dir"/rtl/*.v rtl/common/sbm_mux4.v \
            tests/unit/cache/tb_window_cache.cpp -Mdir "$dir/obj" > "$dir/build.log" 2>&1; then
        echo "MISSED $name: the faulty design did not build"
        missed=$((missed + 1))
        return
    fi
    timeout 300 "$dir/obj/Vsbm_window_cache" > "$dir/run.log" 2>&1
    # A fault is caught by the testbench's verdict or by a check line of
    # the RTL's own simulation checks.
    if grep -q '^PASS' "$dir/run.log" && ! grep -qE '^[A-Z][A-Z ]* ERROR: ' "$dir/run.log"; then
        echo "MISSED $name: the testbench passed"
        missed=$((missed + 1))
    else
        echo "caught $name: $(grep -m1 ERROR "$dir/run.log" | cut -c1-100)"
    fi
}

plant bank_boundary sbm_window_addr.v 's/s6_ltx\[k\] <= k < mx;/s6_ltx[k] <= k <= mx;/'
plant right_clamp   sbm_window_fill.v 's/bank_wlim\[s\]   <= pp\[75:64\] - 12.d5;/bank_wlim[s]   <= pp[75:64] - 12'"'"'d4;/'
plant block_shift   sbm_window_fill.v 's/pick_span\[gy\]\[8\*((gj+2)%8) +: 8\]/pick_span[gy][8*((gj+3)%8) +: 8]/'
# Stale beats alone are also refused by the tag check, so this fault
# drops the generation from the beats, the fill and the tag at once.
plant no_generation sbm_window_fill.v 's/wire         gen_lost = .*/wire         gen_lost = 1'"'"'b0;/; s/if (!buf_current) bad <= 1.b1;//; s/(strip_gen\[e\] == named_gen)/1'"'"'b1/; s/{ahead_slot, ahead_gen, ahead_row, 5.d0}/{ahead_slot, strip_gen[e], ahead_row, 5'"'"'d0}/'
plant reset_keeps   sbm_window_fill.v 's/            strip_valid       <= 6.d0;//'
plant no_force      sbm_window_cache.v 's/(wait_clocks == 3.d4)/(wait_clocks == 3'"'"'d7)/'
plant stall_served  sbm_window_cache.v 's/lane_v\[owner0\] & ~force0;/lane_v[owner0];/'
plant no_ring_offset sbm_window_fill.v 's/bank_offset\[s\] <= pp_valid_q\[1-s\] ? add_mod6(bank_offset\[1-s\], bank_span\[1-s\]) : 3.d0;/bank_offset[s] <= 3'"'"'d0;/'
plant top_row       sbm_window_fill.v 's/if (row == t) row_top = 128 \* t - 32;/if (row == t) row_top = 128 * t - 31;/'
plant fresh_row     sbm_window_fill.v 's/            req_unclamped <= row_top(fill_row);/            req_unclamped <= 12'"'"'d0;/'
plant fresh_request sbm_window_fill.v 's/req_ok   <= (state == FILL) \& ~fill_fresh/req_ok   <= ((state == FILL) | start_go) \& ~fill_fresh/'
plant ahead_wrong_row sbm_window_fill.v 's/ahead_row    <= next_down ? named_row + 4.d1 : 4.d0;/ahead_row    <= next_down ? named_row : 4'"'"'d0;/'
plant width_floor   sbm_window_fill.v 's/bank_w64\[s\]    <= pp\[74:70\] + {4.d0, |pp\[69:64\]};/bank_w64[s]    <= pp[74:70];/'
plant bottom_row    sbm_window_fill.v 's/if (!req_unclamped\[11\] \&\& req_picture_row != fill_last)/if (!req_unclamped[11])/'
plant unclamped_row sbm_window_fill.v 's/fill_req       <= {3.b000, req_row, req_picture_row,/fill_req       <= {3'"'"'b000, req_row, req_unclamped,/'
plant offset_early  sbm_window_fill.v 's/                if (loaded_q2\[s\])$/                if (loaded[s])/'
plant start_on_drop sbm_window_fill.v 's/(state == SCAN) \& start_q \& pf_valid \& ~pf_moved \&/(state == SCAN) \& start_q \& ~pf_moved \&/'
plant high_beats    sbm_window_fill.v 's/mem_high\[buf_addr\] <= buf_data\[64 + 8\*gj +: 8\];/mem_high[buf_addr] <= buf_data[8*gj +: 8];/'

echo "window cache planted faults missed: $missed"
test $missed -eq 0
