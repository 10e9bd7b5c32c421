#!/bin/sh
# ===================================================================
# plant.sh : planted faults the lane testbench must catch
# ===================================================================
# usage: plant.sh BUILDDIR
set -u
out=$1
mkdir -p "$out"
missed=0

# A second argument runs only the named fault.
only=${2:-}
plant() {
    name=$1 edit=$2
    if [ -n "$only" ] && [ "$only" != "$name" ]; then return; fi
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp rtl/lane/sbm_lane.v "$dir/rtl/"
    sed -i "$edit" "$dir/rtl/sbm_lane.v"
    if cmp -s rtl/lane/sbm_lane.v "$dir/rtl/sbm_lane.v"; then
        echo "MISSED $name: the edit did not apply"
        missed=$((missed + 1))
        return
    fi
    if ! verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-WIDTH -Irtl/common -GLANE=5 \
            -CFLAGS "-O2 -DLANE_INDEX=5" --top-module sbm_lane "$dir/rtl/sbm_lane.v" rtl/common/sbm_mux4.v \
            tests/unit/lane/tb_lane.cpp -Mdir "$dir/obj" > "$dir/build.log" 2>&1; then
        echo "MISSED $name: the faulty design did not build"
        missed=$((missed + 1))
        return
    fi
    timeout 300 "$dir/obj/Vsbm_lane" > "$dir/run.log" 2>&1
    if grep -q '^PASS' "$dir/run.log"; then
        echo "MISSED $name: the testbench passed"
        missed=$((missed + 1))
    else
        echo "caught $name: $(grep -m1 ERROR "$dir/run.log" | cut -c1-100)"
    fi
}

plant rounding      "s/+ 16'd128;/+ 16'd127;/"
plant bi_average    "s/+ {1'b0, v2_p\[8\*ar +: 8\]} + 9'd1;/+ {1'b0, v2_p[8*ar +: 8]};/"
plant window_right  "s/(dx <= 15'sd187)/(dx <= 15'sd188)/"
plant window_bottom "s/(dy <= 15'sd155)/(dy <= 15'sd154)/"
plant stall_ignored "s/stall_hit\[g\] <= |(win_stall \& req_wait);/stall_hit[g] <= 1'b0;/"
plant negative_mv   "s/\$signed(mv_x)/\$signed({1'b0, mv_x[12:0]})/"
plant reset_ready   "s/assign task_ready = ~rst \& skid_ready;/assign task_ready = skid_ready;/"
plant cur_delay     "s/wire \[3:0\]  cur_rd = delay_wr - 4'd7;/wire [3:0]  cur_rd = delay_wr - 4'd6;/"
plant key_delay     "s/wire \[3:0\]  key_rd = delay_wr - 4'd9;/wire [3:0]  key_rd = delay_wr - 4'd5;/"
plant fraction_swap "s/fraction <= {next_task\[MV+21:MV+18\], next_task\[MV+3:MV\]};/fraction <= {next_task[MV+3:MV], next_task[MV+21:MV+18]};/"

echo "lane planted faults missed: $missed"
test $missed -eq 0
