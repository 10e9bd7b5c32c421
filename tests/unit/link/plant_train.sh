#!/bin/sh
# ===================================================================
# plant_train.sh : trainer faults, each caught by its named check
# ===================================================================
set -u
build=${BUILD:-build/link}/plant_train
mkdir -p "$build"
caught=0
missed=0

# plant <check> <sed expression>
plant() {
    check=$1
    expression=$2
    copy="$build/sbm_rx_train.v"
    sed "$expression" rtl/link/sbm_rx_train.v > "$copy"
    if cmp -s rtl/link/sbm_rx_train.v "$copy"; then
        echo "NOT APPLIED $check: $expression"
        missed=$((missed + 1))
        return
    fi
    iverilog -g2012 -o "$build/tb" tests/unit/link/tb_rx_train.v "$copy" > "$build/build.log" 2>&1 &&
        vvp -n "$build/tb" > "$build/run.log" 2>&1
    failing=$(sed -n 's/^FAIL check //p' "$build/run.log" | tr '\n' ',' | sed 's/,$//')
    if grep -q "^FAIL check $check\$" "$build/run.log"; then
        echo "caught $check ($failing): $expression"
        caught=$((caught + 1))
    else
        echo "MISSED $check (${failing:-none}): $expression"
        missed=$((missed + 1))
    fi
}

plant "choice"             's/offer_dist\[g\] < offer_held\[g\]/offer_dist[g] > offer_held[g]/'
plant "ends and EYE_MIN"   's/picked_first\[g\] <= 7.d127 - HALF;/picked_first[g] <= 7'"'"'d127;/'
plant "ends and EYE_MIN"   's/span >= EYE_SPAN \&\&/span >= EYE_SPAN - 7'"'"'d2 \&\&/'
plant "offsets and window" 's/delay_move   <= {LANES{1.b1}};/delay_move   <= {{PAIRS{1'"'"'b1}}, 1'"'"'b0};/'
plant "range end"          's/if ((step_up \&\& at_top) || (step_down \&\& at_bottom)) begin/if (1'"'"'b0) begin/'
plant "drift alarm"        's/^                if (window_end) begin/                if (window_end || drift_over) begin/'
plant "clock lost"         's/clock_lost *<= clock_flat \&\& flat_run == 2.d3;/clock_lost <= clock_flat \&\& flat_run >= 2'"'"'d2;/'

echo "planted trainer faults caught $caught, missed $missed"
[ "$missed" -eq 0 ]
