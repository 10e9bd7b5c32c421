#!/bin/sh
# ===================================================================
# carry_outs_test.sh : carry output pass on a small netlist
# ===================================================================
set -eu
out=$1
mkdir -p "$out"

cat > "$out/carry.v" <<'VERILOG'
module carry (
    input  wire       clk,
    input  wire [7:0] a,
    input  wire [7:0] b,
    output reg  [7:0] sum,
    output reg        less
);
    always @(posedge clk) begin
        sum  <= a + b;
        less <= a < b;
    end
endmodule
VERILOG

cat > "$out/plain.v" <<'VERILOG'
module plain (input wire clk, input wire a, output reg q);
    always @(posedge clk) q <= ~a;
endmodule
VERILOG

yosys -q -p "read_verilog $out/carry.v; synth_ecp5 -top carry -nowidelut -json $out/mapped.json"
python3 flow/carry_outs.py "$out/mapped.json" "$out/netlist.json" > "$out/pass.log"
cat "$out/pass.log"

# the adder's chain end goes, the comparator's stays
grep -q '^carry_outs: 1 of [0-9]* CCU2C carry outputs had no reader' "$out/pass.log" || {
    echo "FAIL carry_outs_test: expected exactly one dropped carry output"; exit 1; }

# the packer uses two logic cells fewer
cells() {
    nextpnr-ecp5 --85k --package CABGA554 --json "$1" --pack-only --log "$2" -q > /dev/null 2>&1 || {
        echo "FAIL carry_outs_test: packing $1 failed"; exit 1; }
    sed -n 's/^Info:[[:space:]]*TRELLIS_COMB:[[:space:]]*\([0-9]*\)\/.*/\1/p' "$2"
}
before=$(cells "$out/mapped.json" "$out/pack_before.log")
after=$(cells "$out/netlist.json" "$out/pack_after.log")
[ -n "$before" ] && [ -n "$after" ] || { echo "FAIL carry_outs_test: no TRELLIS_COMB line in a pack log"; exit 1; }
echo "packed TRELLIS_COMB: $before before, $after after"
[ "$after" -eq $((before - 2)) ] || { echo "FAIL carry_outs_test: expected two cells fewer"; exit 1; }

# a netlist without carry cells is refused
yosys -q -p "read_verilog $out/plain.v; synth_ecp5 -top plain -nowidelut -json $out/plain.json"
if python3 flow/carry_outs.py "$out/plain.json" "$out/plain_out.json" > "$out/plain.log" 2>&1; then
    echo "FAIL carry_outs_test: a netlist without carry cells passed"; exit 1
fi
echo "PASS carry_outs_test"
