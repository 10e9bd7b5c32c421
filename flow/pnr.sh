#!/usr/bin/env bash
# ===================================================================
# pnr.sh : place, route and report one seed
# ===================================================================
set -uo pipefail

# Regions of the control units, when a floorplan is given
regions=()
if [ "${FLOORPLAN:-none}" != none ]; then
    regions=(--pre-place flow/floorplan.py)
fi

# Grade 7 runs the core clock at 95 MHz from the same pins
lpf=constr/sbm.lpf
if [ "$GRADE" = 7 ]; then
    lpf=$STAGE_DIR/sbm.lpf
    sed 's/^FREQUENCY NET "clk_core" 105 MHZ;/FREQUENCY NET "clk_core" 95 MHZ;/' constr/sbm.lpf > "$lpf"
    grep -q '^FREQUENCY NET "clk_core" 95 MHZ;' "$lpf" || { echo "pnr.sh: core clock line not found in constr/sbm.lpf"; exit 2; }
fi

nextpnr-ecp5 --85k --package CABGA554 --speed "$GRADE" \
    --json "$NETLIST" --lpf "$lpf" "${regions[@]}" \
    --seed "$SEED" --placer "${PLACER:-static}" --router "${ROUTER:-router1}" --threads 2 \
    --textcfg "$STAGE_DIR/sbm.config" \
    --report "$STAGE_DIR/report.json" \
    --sdf "$STAGE_DIR/routed.sdf" \
    --write "$STAGE_DIR/routed.json" \
    --log "$STAGE_DIR/pnr.log" -q
status=$?

# Report even a failed run, then keep nextpnr's verdict. A clock or
# resource miss exits 1, and a crash keeps its own status.
if ! python3 flow/check_pnr.py "$STAGE_DIR" --grade "$GRADE" --seed "$SEED"; then
    [ "$status" -ne 0 ] || status=1
fi
python3 flow/signoff/setup.py --json "$STAGE_DIR/routed.json" --sdf "$STAGE_DIR/routed.sdf" \
    --lpf "$lpf" --speed "$GRADE" --report "$STAGE_DIR/setup.txt" > /dev/null || true
python3 flow/placement_png.py "$STAGE_DIR/routed.json" "$STAGE_DIR/placement.png" || true
exit $status
