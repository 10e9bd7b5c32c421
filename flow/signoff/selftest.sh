#!/bin/sh
# ===================================================================
# selftest.sh : sign-off checks on the bench designs
# ===================================================================
set -u
build=$1
out=$build/selftest
mkdir -p "$out"
misses=0

# ---- one case: command, expected verdict, text the report must hold
check() {
    name=$1 want=$2 text=$3
    shift 3
    "$@" --report "$out/$name.txt" > /dev/null 2>&1
    rc=$?
    got=PASS
    [ $rc -ne 0 ] && got=FAIL
    if [ "$got" = "$want" ] && grep -q -- "$text" "$out/$name.txt"; then
        printf '%-16s %-4s as expected (%s)\n' "$name" "$got" "$text"
    else
        printf '%-16s %-4s MISS, expected %s with "%s"\n' "$name" "$got" "$want" "$text"
        misses=$((misses + 1))
    fi
}

hold() {
    run=$1 sdf=$2 lpf=$3
    shift 3
    python3 flow/signoff/hold.py --json "$build/$run/routed.json" --sdf "$sdf" --lpf "$lpf" "$@"
}

setup() {
    run=$1 sdf=$2 lpf=$3
    shift 3
    python3 flow/signoff/setup.py --json "$build/$run/routed.json" --sdf "$sdf" --lpf "$lpf" "$@"
}

cdc() {
    run=$1 sdf=$2
    shift 2
    python3 flow/signoff/cdc.py --json "$build/$run/routed.json" --sdf "$sdf" \
        --lpf flow/signoff/bench.lpf --rules flow/signoff/bench.cdc "$@"
}

clean=$build/bench-clean/routed.sdf
lpf=flow/signoff/bench.lpf

# ---- clean bench --------------------------------------------------
check hold-clean  PASS "verdict: PASS"      hold bench-clean "$clean" $lpf
check cdc-clean   PASS "worst bus skew"     cdc  bench-clean "$clean"

check setup-clean PASS "verdict: PASS"      setup bench-clean "$clean" $lpf

# The worst setup slack must give the Fmax that nextpnr reported
setup bench-clean "$clean" $lpf --report "$out/setup-fmax.txt" > /dev/null 2>&1
if python3 - "$build/bench-clean/report.json" "$out/setup-fmax.txt" <<'PY'
import json, re, sys
achieved = {name.replace("$glbnet$", ""): value["achieved"] for name, value in json.load(open(sys.argv[1]))["fmax"].items()}
found = dict(re.findall(r"^(\S+) .* ([0-9.]+) MHz", open(sys.argv[2]).read(), re.M))
sys.exit(0 if achieved and all(abs(float(found.get(name, 0)) - fmax) < 0.02 for name, fmax in achieved.items()) else 1)
PY
then
    echo "setup-fmax       PASS as expected (Fmax agrees with nextpnr)"
else
    echo "setup-fmax       MISS, Fmax differs from nextpnr's report"
    misses=$((misses + 1))
fi

# A falling-edge capture must be held to the falling edge before launch
hold bench-clean "$clean" $lpf --show half_capture --report "$out/falling.txt" > /dev/null 2>&1
if awk '/^endpoint clk_b: half_capture/ { found = 1; if ($4 < 3.0) low = 1 }
        END { exit !(found && !low) }' "$out/falling.txt"; then
    echo "hold-falling     PASS as expected (half-period hold slack above 3 ns)"
else
    echo "hold-falling     MISS, half_capture missing or its hold slack below 3 ns"
    misses=$((misses + 1))
fi

# ---- planted netlists ---------------------------------------------
check hold-late   FAIL "VIOLATION clk_b"    hold bench-hold "$build/bench-hold/routed.sdf" $lpf
check cdc-direct  FAIL "unknown crossing"   cdc  bench-cdc  "$build/bench-cdc/routed.sdf"
check hold-gate   FAIL "clock passes logic" hold bench-gate "$build/bench-gate/routed.sdf" $lpf

# ---- edited SDF ---------------------------------------------------
sed '0,/(ABSOLUTE/s//(INCREMENT/' "$clean" > "$out/increment.sdf"
check hold-sdf    FAIL "not supported"      hold bench-clean "$out/increment.sdf" $lpf

# One gray-pointer bit 9 ns late, more than a clk_b period of skew
awk '!done && /INTERCONNECT/ && /wide_fifo\..*sync_wr_ptr\.chain\\\[0\\\]_TRELLIS_FF_Q[_0-9]*\/(M|DI) / {
         sub(/\([0-9:]+\) \([0-9:]+\)\)$/, "(9000:9000:9000) (9000:9000:9000))"); done = 1 }
     { print }' "$clean" > "$out/skew.sdf"
if cmp -s "$clean" "$out/skew.sdf"; then
    echo "cdc-skew         MISS, no write-pointer net found to delay"
    misses=$((misses + 1))
else
    check cdc-skew    FAIL "bit skew"           cdc  bench-clean "$out/skew.sdf"
fi

# ---- missing inputs -----------------------------------------------
check hold-nosdf  FAIL "missing"            hold bench-clean "$out/absent.sdf" $lpf
grep -v 'NET "clk_b" ' $lpf > "$out/no_clk_b.lpf"
sed 's/NET "clk_b" *125 MHZ/NET "clk_b" 400 MHZ/' $lpf > "$out/fast_clk_b.lpf"
check setup-fast  FAIL "failing endpoints of clk_b" setup bench-clean "$clean" "$out/fast_clk_b.lpf"
check setup-noclk FAIL "no FREQUENCY"       setup bench-clean "$clean" "$out/no_clk_b.lpf"
check hold-noclk  FAIL "no FREQUENCY"       hold bench-clean "$clean" "$out/no_clk_b.lpf"

# ---- seed rule on these reports -----------------------------------
# The clean bench's reports stand for seeds 2 and 4, so the rule must
# read the checks' own layout as passing, and then fail once seed 2
# takes the report of the 400 MHz constraints.
mkdir -p "$out/seeds"
for seed in 2 4; do
    for kind in setup hold cdc; do
        cp "$out/$kind-clean.txt" "$out/seeds/$kind-s$seed.txt"
    done
done
check seeds-clean PASS "other seeds passing: 2$" python3 flow/signoff/seeds.py --seeds 1 2 3 4 --committed 4 \
    --check "setup=$out/seeds/setup-s{seed}.txt" --check "hold=$out/seeds/hold-s{seed}.txt" \
    --check "cdc=$out/seeds/cdc-s{seed}.txt"
cp "$out/setup-fast.txt" "$out/seeds/setup-s2.txt"
check seeds-fast  FAIL "other seeds passing: none$" python3 flow/signoff/seeds.py --seeds 1 2 3 4 --committed 4 \
    --check "setup=$out/seeds/setup-s{seed}.txt" --check "hold=$out/seeds/hold-s{seed}.txt" \
    --check "cdc=$out/seeds/cdc-s{seed}.txt"

echo "misses: $misses"
[ $misses -eq 0 ]
