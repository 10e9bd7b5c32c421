#!/bin/sh
# ===================================================================
# run.sh : DELAYF model test in Icarus and Verilator
# ===================================================================
# Usage: run.sh BUILD_DIR
set -eu

here=$(cd "$(dirname "$0")" && pwd)
prims="$here/../ecp5_io_prims.v"
bench="$here/tb_delayf.v"
out=${1:-build/delayf}
mkdir -p "$out"
failed=0

# ---- one build and run --------------------------------------------
# run LABEL SIMULATOR PRIMITIVES
run() {
    label=$1
    simulator=$2
    model=$3
    log="$out/$label.log"
    if [ "$simulator" = icarus ]; then
        iverilog -g2012 -o "$out/$label.vvp" -s tb_delayf "$bench" "$model" && vvp -n "$out/$label.vvp" >"$log" 2>&1
    else
        verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_delayf \
            -Mdir "$out/$label" -o tb "$bench" "$model" >"$out/$label.build.log" 2>&1 &&
            "$out/$label/tb" >"$log" 2>&1
    fi
    grep -q "^PASS tb_delayf" "$log"
}

for simulator in icarus verilator; do
    if run "$simulator" "$simulator" "$prims"; then
        echo "pass  $simulator  delayf"
    else
        echo "FAIL  $simulator  delayf (see $out/$simulator.log)"
        failed=1
    fi
done

# ---- planted fault ------------------------------------------------
# The intra-assignment delay of an earlier model drops the 0.4 ns pulse
# at 120 taps under Verilator.
sed '/^module DELAYF/,/^endmodule/{
/^    always begin$/,/^    end$/c\    always @(A) Z <= #(tap * TAP_PS / 1000.0) A;
}' "$prims" >"$out/fault_intra.v"
if cmp -s "$prims" "$out/fault_intra.v"; then
    echo "FAIL  fault intra did not apply"
    failed=1
elif run fault_intra verilator "$out/fault_intra.v"; then
    echo "FAIL  fault intra not caught"
    failed=1
else
    echo "pass  fault intra caught"
fi

exit $failed
