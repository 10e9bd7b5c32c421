#!/bin/sh
# ===================================================================
# plant.sh : planted faults the derivation testbench must catch
# ===================================================================
# usage: plant.sh BUILD_DIR MODEL_INC MODEL_LIB
set -u
out=$1
model_inc=$2
model_lib=$3

# file|original text|faulty text
faults='sbm_col_scale.v|q = (p + 32'"'"'sd127 + |q = (p + 32'"'"'sd128 + 
sbm_derive_engine.v|set_fb <= at_least(bx_h, limit(bx_w, 1'"'"'b1));|set_fb <= at_least(bx_h, limit(bx_w, 1'"'"'b1) + 5'"'"'d1);
sbm_derive_engine.v|(pick_bottom[6:0] == 7'"'"'d0)|(pick_bottom[5:0] == 6'"'"'d0)
sbm_derive_engine.v|3'"'"'d4:    begin set_p = 2'"'"'d1;|3'"'"'d4:    begin set_p = 2'"'"'d0;
sbm_derive_engine.v|localparam FIFO_DEPTH = 16;|localparam FIFO_DEPTH = 4;
sbm_col_loader.v|(cols_left > 7'"'"'d9) ? 4'"'"'d9|(cols_left > 7'"'"'d9) ? 4'"'"'d8
sbm_derive_engine.v|(app_dir[1] & ~list_ok[1]),|(app_dir[1] & list_ok[1]),
sbm_derive_engine.v|e_bank     <= list_bank;|e_bank     <= ~list_bank;
sbm_derive_engine.v|sel_k4 ? g_c : g_p};|sel_k6 ? g_c : g_p};
sbm_derive_engine.v|c_flags[app_addr] <= {cu_error,|c_flags[app_addr] <= {1'"'"'b0,'

missed=0
number=0
echo "$faults" | while IFS='|' read -r file original faulty; do
    number=$((number + 1))
    dir=$out/fault$number
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp rtl/derive/*.v rtl/common/sbm_ram_sdp.v rtl/common/sbm_reset_local.v "$dir/rtl/"
    if ! python3 - "$dir/rtl/$file" "$original" "$faulty" <<'PY'
import sys
path, original, faulty = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit("fault text found %d times in %s" % (text.count(original), path))
open(path, "w").write(text.replace(original, faulty))
PY
    then
        echo "FAIL fault $number: not applied"
        exit 1
    fi
    if ! verilator --cc --exe --build -O2 -j 2 -Wno-fatal -Irtl/common -I"$dir/rtl" \
           --top-module sbm_derive --Mdir "$dir/obj" \
           -CFLAGS "-std=c++17 -O2 -I$model_inc" -LDFLAGS "$model_lib" \
           "$dir"/rtl/*.v "$(pwd)/tests/unit/derive/tb_derive.cpp" > "$dir/build.log" 2>&1; then
        echo "FAIL fault $number: testbench did not build"
        exit 1
    fi
    caught=0
    for focus in mixed fallback boundary throughput; do
        "$dir/obj/Vsbm_derive" --seed 1 --ctus 150 --focus $focus > "$dir/$focus.log" 2>&1
        if grep -q '^FAIL tb_derive' "$dir/$focus.log"; then
            caught=1
            echo "fault $number ($file: $faulty) caught: $(grep -A1 '^FAIL tb_derive' "$dir/$focus.log" | head -2 | tr '\n' ' ')"
            break
        fi
    done
    if [ $caught -eq 0 ]; then
        echo "FAIL fault $number ($file: $faulty) not caught"
        exit 1
    fi
done || exit 1
echo "PASS every planted fault caught"
