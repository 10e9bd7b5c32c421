#!/usr/bin/env bash
# ===================================================================
# equiv_seq.sh : sequential equivalence of a module against a commit
# ===================================================================
# Usage: flow/equiv/equiv_seq.sh FILE MODULE BASE [WORK]
# Compares MODULE in the working copy of FILE (gate) with MODULE in
# FILE at commit BASE (gold) by Yosys equiv_make, equiv_simple -seq 3
# and equiv_induct -seq 3, and fails unless every point is proven.
# Signals are paired by name, so a register added in the gate has no
# gold partner and is proven through the cones of the points it feeds.
# EQUIV_DEFINES adds read_verilog options to both sides, for example
# -DSDRAM_FABRIC_IO for a unit that instantiates I/O primitives, and
# EQUIV_FILES names the files of the submodules that both sides share.
# EQUIV_SEQ (default 3) sets the clocks that both proofs look back,
# which a shift register whose length changed needs in full.
set -euo pipefail
file=$1 module=$2 base=$3 work=${4:-build/equiv/$module}
mkdir -p "$work"
git show "$base:$file" | sed "s/^module $module\b/module ${module}_gold/" > "$work/gold.v"
sed "s/^module $module\b/module ${module}_gate/" "$file" > "$work/gate.v"
grep -q "^module ${module}_gold" "$work/gold.v" || { echo "equiv_seq: module $module not found at $base"; exit 2; }
grep -q "^module ${module}_gate" "$work/gate.v" || { echo "equiv_seq: module $module not found in $file"; exit 2; }
includes=$(for d in rtl/*/; do printf ' -I%s' "$d"; done)
cat > "$work/equiv.ys" <<YS
read_verilog ${EQUIV_DEFINES:-}$includes $work/gold.v $work/gate.v ${EQUIV_FILES:-}
hierarchy -check
setattr -mod -unset keep_hierarchy *
flatten
proc
async2sync
opt_clean
memory -nomap
memory_map
opt_clean
equiv_make ${module}_gold ${module}_gate equiv
hierarchy -top equiv
equiv_simple -seq ${EQUIV_SEQ:-3}
equiv_induct -seq ${EQUIV_SEQ:-3}
equiv_status -assert
YS
if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1; then
    grep -E 'Of those cells' "$work/equiv.log" | tail -1
    echo "PASS equiv_seq $module against $base"
else
    grep -E 'Unproven|Of those cells|ERROR' "$work/equiv.log" | tail -8
    echo "FAIL equiv_seq $module against $base"
    exit 1
fi
