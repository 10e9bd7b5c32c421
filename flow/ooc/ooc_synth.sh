#!/bin/sh
# ===================================================================
# ooc_synth.sh : out-of-context synthesis of one window-path unit
# ===================================================================
# usage: ooc_synth.sh cache|lane OUTDIR [extra synth_ecp5 options]
set -e
unit=$1
out=$2
shift 2
mkdir -p "$out"

case $unit in
cache)
    top=sbm_window_cache
    sources="rtl/cache/sbm_window_bank.v rtl/cache/sbm_window_addr.v rtl/cache/sbm_window_mux6.v rtl/cache/sbm_window_rot6.v rtl/cache/sbm_window_rotate.v rtl/cache/sbm_window_fill.v rtl/cache/sbm_window_cache.v rtl/common/sbm_mux4.v"
    params="-set LANES 7 -set LIST 0"
    ;;
lane)
    top=sbm_lane
    sources="rtl/lane/sbm_lane.v rtl/common/sbm_mux4.v"
    params="-set LANE 3"
    ;;
*)
    echo "ooc_synth.sh: unknown unit $unit" >&2
    exit 2
    ;;
esac

yosys -q -l "$out/synth.log" -p "
    read_verilog -Irtl/common $SBM_OOC_DEFINES $sources;
    chparam $params $top;
    synth_ecp5 -top $top $* -json $out/$unit.json;
    tee -o $out/synth.stat stat"
