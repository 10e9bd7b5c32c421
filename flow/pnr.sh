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

nextpnr-ecp5 --85k --package CABGA554 --speed "$GRADE" \
    --json "$NETLIST" --lpf constr/sbm.lpf "${regions[@]}" \
    --seed "$SEED" --placer static --router "${ROUTER:-router1}" --threads 2 \
    --textcfg "$STAGE_DIR/sbm.config" \
    --report "$STAGE_DIR/report.json" \
    --sdf "$STAGE_DIR/routed.sdf" \
    --write "$STAGE_DIR/routed.json" \
    --log "$STAGE_DIR/pnr.log" -q
status=$?

# Report even a failed run, then keep nextpnr's verdict
python3 flow/check_pnr.py "$STAGE_DIR" --grade "$GRADE" --seed "$SEED" || status=1
python3 flow/signoff/setup.py --json "$STAGE_DIR/routed.json" --sdf "$STAGE_DIR/routed.sdf" \
    --lpf constr/sbm.lpf --speed "$GRADE" --report "$STAGE_DIR/setup.txt" > /dev/null || true
python3 flow/placement_png.py "$STAGE_DIR/routed.json" "$STAGE_DIR/placement.png" || true
exit $status
