#!/usr/bin/env bash
# ===================================================================
# seeds_test.sh : release seed rule on fabricated reports
# ===================================================================
set -u
work=$1
rm -rf "$work" && mkdir -p "$work"
misses=0

# ---- report bodies, in the layout of setup.py and cdc.py ----------
setup_pass() {
    cat <<'EOF'
clock               period endpoints worst slack       fmax  failing
clk_core             9.524    111405    0.841 ns 115.17 MHz        0
clk_rx              12.500      4145    3.697 ns 113.60 MHz        0
clk_sdram            8.000      5510    0.747 ns 137.87 MHz        0
clk_sdram_cap_a      8.000        96    2.065 ns 168.49 MHz        0
clk_sdram_cap_b      8.000        96    2.041 ns 167.81 MHz        0
clk_tx              12.500      1482    4.680 ns 127.88 MHz        0

verdict: PASS
EOF
}

setup_fail() {
    cat <<'EOF'
clock               period endpoints worst slack       fmax  failing
clk_core             9.524    111405    0.841 ns 115.17 MHz        0
clk_sdram            8.000      5510   -0.438 ns 118.50 MHz        1

failing endpoints of clk_sdram, by launch and capture unit
   count    worst  launch -> capture
       1   -0.438  sdram_a -> sdram_a.calibrate

verdict: FAIL
EOF
}

cdc_pass() {
    cat <<'EOF'
from     to       kind      bits             bound  crossing
core     tx       bus         16  1.395 <  9.524  link_tx.sync_grants <- link_tx.grant_hold
cap_a    sdram    phase       32      4.306  1.645  sdram_a.dq_word <- sdram_a.dq_pad[30].pad$IOL

worst bus skew: 1.395 ns of 9.524 ns, link_tx.sync_grants
verdict: PASS
EOF
}

cdc_fail() {
    cat <<'EOF'
from     to       kind      bits             bound  crossing
sdram    cap_a    phase       32     -0.355  5.640  sdram_a.write_half.dq_out_half <- sdram_a.dq_out_q
    FAIL: phase path slack -0.355 ns setup, 5.640 ns hold
verdict: FAIL
EOF
}

# ---- one case: seeds' verdicts, expected result, text it must show -
# Each seed is given as SETUP/CDC, with pass, fail, none (no report) or
# a name of a spoiled report below.
run_case() {
    name=$1 want=$2 text=$3
    shift 3
    dir=$work/$name
    mkdir -p "$dir"
    seed=0
    for pair in "$@"; do
        seed=$((seed + 1))
        for kind in setup cdc; do
            if [ $kind = setup ]; then form=${pair%/*}; else form=${pair#*/}; fi
            report=$dir/$kind-s$seed.txt
            case $form in
                pass)      ${kind}_pass > "$report" ;;
                fail)      ${kind}_fail > "$report" ;;
                none)      ;;
                cut)       ${kind}_pass | head -3 > "$report" ;;
                negative)  setup_pass | sed 's/   0.747 ns/  -0.120 ns/' > "$report" ;;
                hidden)    setup_fail | sed 's/verdict: FAIL/verdict: PASS/' > "$report" ;;
                error)     { echo "ERROR: routed.json missing"; echo "verdict: PASS"; } > "$report" ;;
                empty)     : > "$report" ;;
            esac
        done
    done
    python3 flow/signoff/seeds.py --seeds 1 2 3 4 --committed "${COMMITTED:-4}" \
        --check "setup=$dir/setup-s{seed}.txt" --check "cdc=$dir/cdc-s{seed}.txt" \
        --report "$dir/seeds.txt" > /dev/null 2>&1
    rc=$?
    got=PASS
    [ $rc -ne 0 ] && got=FAIL
    if [ "$got" = "$want" ] && grep -q -- "$text" "$dir/seeds.txt" && [ "$(grep -c '^[1-4] ' "$dir/seeds.txt")" = 4 ]; then
        printf '%-22s %-4s as expected (%s)\n' "$name" "$got" "$text"
    else
        printf '%-22s %-4s MISS, expected %s with "%s" and four seed rows\n' "$name" "$got" "$want" "$text"
        misses=$((misses + 1))
    fi
}

# ---- the rule -----------------------------------------------------
#        name                   want  text                                        seed 1     seed 2     seed 3     seed 4
run_case committed-and-one      PASS  "other seeds passing: 2$"                   fail/pass  pass/pass  pass/fail  pass/pass
run_case every-seed             PASS  "other seeds passing: 1 2 3"                pass/pass  pass/pass  pass/pass  pass/pass
run_case committed-setup-fails  FAIL  "committed seed 4 fails"                    pass/pass  pass/pass  pass/pass  fail/pass
run_case committed-cdc-fails    FAIL  "seed 4 cdc: fail"                          pass/pass  pass/pass  pass/pass  pass/fail
run_case only-committed         FAIL  "other seeds passing: none"                 fail/pass  pass/fail  fail/fail  pass/pass
run_case checks-split           FAIL  "other seeds passing: none"                 fail/fail  pass/fail  fail/pass  pass/pass

# ---- reports that cannot be read count as failed ------------------
run_case missing-other          FAIL  "seed 2 cdc: missing"                       fail/pass  pass/none  fail/fail  pass/pass
run_case missing-committed      FAIL  "seed 4 setup: missing"                     pass/pass  pass/pass  pass/pass  none/pass
run_case cut-report             FAIL  "seed 2 setup: unparsed"                    fail/fail  cut/pass   fail/fail  pass/pass
run_case empty-report           FAIL  "seed 3 cdc: unparsed"                      fail/fail  fail/fail  pass/empty pass/pass
run_case negative-slack-passes  FAIL  "seed 1 setup: unparsed"                    negative/pass fail/pass fail/pass pass/pass
run_case failing-rows-pass      FAIL  "seed 1 setup: unparsed"                    hidden/pass fail/pass fail/pass pass/pass
run_case error-passes           FAIL  "seed 1 setup: unparsed"                    error/pass fail/pass fail/pass pass/pass

# ---- the committed seed must be one of the seeds ------------------
COMMITTED=5 run_case committed-not-run FAIL "committed seed 5 is not among" pass/pass pass/pass pass/pass pass/pass

echo "misses: $misses"
[ $misses -eq 0 ]
