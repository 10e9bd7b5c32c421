#!/bin/sh
# ===================================================================
# carry_chains_test.sh : carry chain pass on a small netlist
# ===================================================================
set -eu
out=$1
mkdir -p "$out"
library=$(yosys-config --datdir)/lattice

cat > "$out/carry.v" <<'VERILOG'
module carry (
    input  wire [10:0] a,
    input  wire [10:0] b,
    input  wire        c,
    output wire [4:0]  sum5,
    output wire [6:0]  diff7,
    output wire [8:0]  inc9,
    output wire        lt6,
    output wire        ge11,
    output wire [7:0]  add8,
    output wire [5:0]  with_carry,
    output wire [9:0]  dec10,
    output wire [10:0] wide
);
    assign sum5       = a[4:0] + b[4:0];
    assign diff7      = a[6:0] - b[6:0];
    assign inc9       = a[8:0] + 9'd1;
    assign lt6        = a[5:0] < b[5:0];
    assign ge11       = a >= b;
    assign add8       = a[7:0] + b[7:0];
    assign with_carry = a[5:0] + b[5:0] + c;
    assign dec10      = a[9:0] - 10'd3;
    assign wide       = a - b - 11'd5;
endmodule
VERILOG

printf '`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' > "$out/models.v"

yosys -q -p "read_verilog $out/carry.v; synth_ecp5 -top carry -nowidelut -json $out/mapped.json"
python3 flow/carry_chains.py "$out/mapped.json" "$out/netlist.json" > "$out/pass.log"
cat "$out/pass.log"
outs=$(sed -n 's/.* \([0-9]*\) unread carry outputs dropped.*/\1/p' "$out/pass.log")
heads=$(sed -n 's/.* \([0-9]*\) constant carry inputs made in the chain/\1/p' "$out/pass.log")
[ -n "$outs" ] && [ -n "$heads" ] || { echo "FAIL carry_chains_test: pass summary not found"; exit 1; }
[ "$outs" -gt 0 ] && [ "$heads" -gt 0 ] || { echo "FAIL carry_chains_test: a rewrite was not exercised"; exit 1; }

# SAT proof of the rewritten netlist against the mapped one. Dropped
# outputs get wires of their own, which Yosys needs on an output port.
prove() {
    python3 - "$1" "$out/gate_top.json" <<'PYTHON'
import json, sys
netlist = json.load(open(sys.argv[1]))
module = netlist["modules"]["carry"]
free = 1 + max(b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int))
for cell in module["cells"].values():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for i, b in enumerate(bits):
                if b == "x":
                    bits[i] = free
                    free += 1
netlist["modules"] = {"carry": module}
json.dump(netlist, open(sys.argv[2], "w"))
PYTHON
    python3 - "$out/mapped.json" "$out/gold_top.json" <<'PYTHON'
import json, sys
netlist = json.load(open(sys.argv[1]))
netlist["modules"] = {"carry": netlist["modules"]["carry"]}
json.dump(netlist, open(sys.argv[2], "w"))
PYTHON
    yosys -q -l "$2" -p "
        read_json $out/gold_top.json; rename carry gold;
        read_verilog -I$library $out/models.v;
        hierarchy -check -top gold; flatten; design -stash gold;
        read_json $out/gate_top.json; rename carry gate;
        read_verilog -I$library $out/models.v;
        hierarchy -check -top gate; flatten; design -stash gate;
        design -copy-from gold -as gold gold;
        design -copy-from gate -as gate gate;
        miter -equiv -flatten -make_assert gold gate miter;
        hierarchy -top miter;
        sat -verify -prove-asserts miter" > /dev/null 2>&1
}
prove "$out/netlist.json" "$out/prove.log" || { echo "FAIL carry_chains_test: rewritten netlist differs"; exit 1; }
grep -q "SAT proof finished - no model found: SUCCESS" "$out/prove.log" || {
    echo "FAIL carry_chains_test: no proof result"; exit 1; }

# the proof catches a chain head with the wrong constant
python3 - "$out/netlist.json" "$out/planted.json" <<'PYTHON'
import json, sys
netlist = json.load(open(sys.argv[1]))
for cell in netlist["modules"]["carry"]["cells"].values():
    if cell["type"] == "CCU2C" and cell["connections"]["CIN"] == ["x"]:
        init = cell["parameters"]["INIT0"]
        cell["parameters"]["INIT0"] = init[:-1] + ("0" if init[-1] == "1" else "1")
        break
else:
    sys.exit("no rewritten chain head to plant")
json.dump(netlist, open(sys.argv[2], "w"))
PYTHON
if prove "$out/planted.json" "$out/planted.log"; then
    echo "FAIL carry_chains_test: a planted chain head was not caught"; exit 1
fi

# two logic cells fewer in packing for each rewrite
cells() {
    nextpnr-ecp5 --85k --package CABGA554 --json "$1" --pack-only --log "$2" -q > /dev/null 2>&1 || {
        echo "FAIL carry_chains_test: packing $1 failed"; exit 1; }
    sed -n 's/^Info:[[:space:]]*TRELLIS_COMB:[[:space:]]*\([0-9]*\)\/.*/\1/p' "$2"
}
before=$(cells "$out/mapped.json" "$out/pack_before.log")
after=$(cells "$out/netlist.json" "$out/pack_after.log")
[ -n "$before" ] && [ -n "$after" ] || { echo "FAIL carry_chains_test: no TRELLIS_COMB line in a pack log"; exit 1; }
echo "packed TRELLIS_COMB: $before before, $after after"
[ "$after" -eq $((before - 2 * (outs + heads))) ] || {
    echo "FAIL carry_chains_test: expected $((2 * (outs + heads))) cells fewer"; exit 1; }

# a netlist without carry cells is refused
printf 'module plain (input wire a, output wire q);\n    assign q = ~a;\nendmodule\n' > "$out/plain.v"
yosys -q -p "read_verilog $out/plain.v; synth_ecp5 -top plain -nowidelut -json $out/plain.json"
if python3 flow/carry_chains.py "$out/plain.json" "$out/plain_out.json" > "$out/plain.log" 2>&1; then
    echo "FAIL carry_chains_test: a netlist without carry cells passed"; exit 1
fi
echo "PASS carry_chains_test"
