#!/bin/sh
# ===================================================================
# reset_syncs_test.sh : the reset synchronizer check on a small design
# ===================================================================
# Two synchronizers on the same clock and input at the top, and a unit
# kept as a module of its own with one synchronizer, instanced twice.
# The keep and the count are the procedures of flow/reset_syncs.tcl that
# flow/synth.tcl runs. With keep on the chain registers the check must
# pass with 12 of 12 flip-flops; without it synthesis merges the equal
# chains and the check must fail.
set -eu
out=$1
rm -rf "$out" && mkdir -p "$out"

cat > "$out/pair.v" <<'VERILOG'
module unit (input wire clk, input wire arst, output wire rst);
    sbm_reset_sync sync (.clk (clk), .arst (arst), .rst (rst));
endmodule

module pair (input wire clk, input wire arst, output wire [3:0] rst);
    sbm_reset_sync left  (.clk (clk), .arst (arst), .rst (rst[0]));
    sbm_reset_sync right (.clk (clk), .arst (arst), .rst (rst[1]));
    unit unit_a (.clk (clk), .arst (arst), .rst (rst[2]));
    unit unit_b (.clk (clk), .arst (arst), .rst (rst[3]));
endmodule
VERILOG

run() {
    keep=$1
    dir="$out/keep$keep"
    mkdir -p "$dir"
    cat > "$dir/synth.tcl" <<TCL
yosys -import
read_verilog rtl/common/sbm_reset_sync.v
read_verilog $out/pair.v
hierarchy -top pair
yosys proc
source flow/reset_syncs.tcl
if {$keep} { reset_syncs_keep }
reset_syncs_count $dir
setattr -mod -set keep_hierarchy 1 unit
synth_ecp5 -top pair -nowidelut -json $dir/netlist.json
TCL
    yosys -q -l "$dir/synth.log" -c "$dir/synth.tcl" > /dev/null
    python3 flow/reset_syncs.py "$dir/reset_syncs.json" "$dir/netlist.json" > "$dir/check.txt"
}

fails=0
if run 1; then
    grep -q "12 synchronizer flip-flops in the netlist, 12 in the design" "$out/keep1/check.txt" || {
        echo "reset_syncs test: kept design gave an unexpected count"; cat "$out/keep1/check.txt"; fails=1; }
else
    echo "reset_syncs test: check failed on the design with keep"; cat "$out/keep1/check.txt"; fails=1
fi
if run 0; then
    echo "reset_syncs test: check passed on merged synchronizers"; cat "$out/keep0/check.txt"; fails=1
else
    grep -q "FAIL" "$out/keep0/check.txt" || { echo "reset_syncs test: no FAIL line"; fails=1; }
fi
[ "$fails" -eq 0 ] && echo "reset_syncs test: pass (kept 12 of 12, merged design refused: $(head -1 "$out/keep0/check.txt" | sed 's/^reset_syncs: //'))"
exit "$fails"
