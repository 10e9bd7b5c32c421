#!/bin/sh
# ===================================================================
# bench.sh : synthesize, place and route one bench design
# ===================================================================
set -e

yosys -q -l "$STAGE_DIR/synth.log" -p "read_verilog -Irtl/common $DEFINES $BENCH_RTL; \
    synth_ecp5 -top bench_top -nowidelut -json $STAGE_DIR/netlist.json"

# The planted benches carry deliberate timing faults, and nextpnr stops on
# a hold miss that the gated clock can give, so only the clean bench is
# held to nextpnr's own verdict.
allow_fail=
[ -z "$DEFINES" ] || allow_fail=--timing-allow-fail

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --placer static $allow_fail \
    --json "$STAGE_DIR/netlist.json" --lpf flow/signoff/bench.lpf \
    --sdf "$STAGE_DIR/routed.sdf" --write "$STAGE_DIR/routed.json" \
    --report "$STAGE_DIR/report.json" --log "$STAGE_DIR/pnr.log" -q
