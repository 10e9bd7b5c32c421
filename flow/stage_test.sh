#!/usr/bin/env bash
# ===================================================================
# stage_test.sh : self-test of the content-keyed stage runner
# ===================================================================
set -u
work=$1
rm -rf "$work" && mkdir -p "$work"
stage="python3 flow/stage.py"
fails=0

expect() {
    if [ "$2" != "$3" ]; then
        echo "stage test: $1: expected $2, got $3"
        fails=$((fails + 1))
    fi
}

# ---- a passing stage runs once ------------------------------------
echo one > "$work/input"
$stage pass --build "$work" --inputs "$work/input" -- sh -c 'echo run >> "$0.count"' "$work/pass" > /dev/null
$stage pass --build "$work" --inputs "$work/input" -- sh -c 'echo run >> "$0.count"' "$work/pass" > /dev/null
expect "passing stage runs" 1 "$(wc -l < "$work/pass.count")"
echo two > "$work/input"
$stage pass --build "$work" --inputs "$work/input" -- sh -c 'echo run >> "$0.count"' "$work/pass" > /dev/null
expect "changed input runs again" 2 "$(wc -l < "$work/pass.count")"

# ---- a kept failure is reported again without running -------------
for round in 1 2; do
    $stage verdict --build "$work" --keep-failed --inputs "$work/input" \
        -- sh -c 'echo run >> "$0.count"; touch "$STAGE_DIR/routed.json"; exit 1' "$work/verdict" 2> /dev/null
    expect "kept failure exit, round $round" 1 $?
done
expect "kept failure runs once" 1 "$(wc -l < "$work/verdict.count")"
[ -e "$work/verdict/routed.json" ] || { echo "stage test: kept failure not linked"; fails=$((fails + 1)); }

# ---- a crash is never kept ----------------------------------------
for round in 1 2; do
    $stage crash --build "$work" --keep-failed --inputs "$work/input" \
        -- sh -c 'echo run >> "$0.count"; exit 2' "$work/crash" 2> /dev/null
    expect "crash exit, round $round" 1 $?
done
expect "crash runs every time" 2 "$(wc -l < "$work/crash.count")"
[ ! -e "$work/crash" ] || { echo "stage test: a crash left a link"; fails=$((fails + 1)); }

# ---- a crash after a passing run leaves no link to the old run ------
$stage relink --build "$work" --inputs "$work/input" -- true > /dev/null
echo four > "$work/input"
$stage relink --build "$work" --inputs "$work/input" -- sh -c 'exit 2' 2> /dev/null
[ ! -e "$work/relink" ] || { echo "stage test: a crash kept the link to an earlier run"; fails=$((fails + 1)); }

# ---- without the flag a failure runs again ------------------------
for round in 1 2; do
    $stage plain --build "$work" --inputs "$work/input" \
        -- sh -c 'echo run >> "$0.count"; exit 1' "$work/plain" 2> /dev/null
done
expect "plain failure runs every time" 2 "$(wc -l < "$work/plain.count")"

# ---- two calls on one key at once run it once ---------------------
echo three > "$work/input"
for call in 1 2; do
    $stage both --build "$work" --inputs "$work/input" \
        -- sh -c 'echo run >> "$0.count"; sleep 2' "$work/both" > /dev/null &
done
wait
expect "concurrent calls run once" 1 "$(wc -l < "$work/both.count")"

if [ $fails -ne 0 ]; then
    echo "stage test: FAIL ($fails)"
    exit 1
fi
echo "stage test: PASS"
