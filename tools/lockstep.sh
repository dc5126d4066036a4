#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# lockstep.sh : released against patched RTL in Poppy
# ----------------------------------------------------------------------------
# tools/lockstep.sh [CASE.patch]
# LOCKSTEP_OUT (default build/lockstep), LOCKSTEP_PATCH, LOCKSTEP_JOBS, LOCKSTEP_LIMIT_S
set -uo pipefail
cd "$(dirname "$0")/.."

case_patch="${1:-}"
out="${LOCKSTEP_OUT:-build/lockstep}"
patch="${LOCKSTEP_PATCH:-eco/smr_eco2_rtl.patch}"
parallel="${LOCKSTEP_JOBS:-4}"
limit_s="${LOCKSTEP_LIMIT_S:-600}"

fail() { echo "lockstep: FAIL: $*" >&2; exit 1; }

command -v poppy >/dev/null || fail "poppy not found"
command -v python3 >/dev/null || fail "python3 not found"
command -v patch >/dev/null || fail "patch not found"
[ -f "$patch" ] || fail "no patch $patch"
[ -z "$case_patch" ] || [ -f "$case_patch" ] || fail "no case $case_patch"
[[ "$parallel" =~ ^[1-4]$ ]] || fail "LOCKSTEP_JOBS is '$parallel', not 1 to 4"
[[ "$limit_s" =~ ^[1-9][0-9]*$ ]] || fail "LOCKSTEP_LIMIT_S is '$limit_s', not a number of seconds"
if [ -n "$case_patch" ]; then
    out="$out/$(basename "$case_patch" .patch)"
fi
rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Copies, wrapper and scenarios
# ============================================================================

python3 scripts/lockstep.py generate "$out" "$patch" ${case_patch:+"$case_patch"} || fail "copies not generated"
top=$(sed -n 's/^top //p' "$out/bench.txt")
[ -n "$top" ] || fail "no bench top in $out/bench.txt"

# ============================================================================
# Run, one simulator process a scenario
# ============================================================================

run_scenario() {
    local name=$1 seed=$2 plusargs=$3
    local folder="$out/$name" status=0
    mkdir -p "$folder"
    # The bench sets no timescale, and the default one rounds its half period
    # of 0.37 ns to zero.
    # shellcheck disable=SC2086
    timeout "$limit_s" poppy sim -f "$out/files.f" --top "$top" --seed "$seed" --timescale 1ns/1ps \
        --threads 1 --build-threads 1 $plusargs > "$folder/run.log" 2>&1 || status=$?
    if [ "$status" -eq 124 ]; then
        echo "time-out after $limit_s s" > "$folder/status"
    elif [ "$status" -ne 0 ]; then
        echo "simulator exit $status" > "$folder/status"
    elif grep -qi "error\|fatal\|assert" "$folder/run.log"; then
        echo "simulator errors in run.log" > "$folder/status"
    else
        echo ok > "$folder/status"
    fi
}

start=$(date +%s)
while IFS=$'\t' read -r name seed plusargs; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    run_scenario "$name" "$seed" "$plusargs" &
done < "$out/scenarios.tsv"
wait
echo "lockstep: $(wc -l < "$out/scenarios.tsv") scenarios in $(( $(date +%s) - start )) s, $parallel at a time"

# ============================================================================
# Summary
# ============================================================================

python3 scripts/lockstep.py summary "$out"
