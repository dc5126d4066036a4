#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# gate_sim.sh : bench scenarios on a routed netlist in Poppy
# ----------------------------------------------------------------------------
# tools/gate_sim.sh NETLIST.v BENCH.sv "PLUSARGS" ["PLUSARGS" ...]
# Each plusargs line is one run of the bench on the netlist, from X, with
# the kit's cell models and no timing.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-}"
bench="${2:-}"
out="${GATE_SIM_OUT:-build/gate_sim/${FLOW_BUILD:-smr}}"
limit_s="${GATE_SIM_LIMIT_S:-1800}"
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

fail() { echo "gate_sim: FAIL: $*" >&2; exit 1; }

command -v poppy >/dev/null || fail "poppy not found"
[ $# -ge 3 ] || fail "usage: tools/gate_sim.sh NETLIST.v BENCH.sv \"PLUSARGS\" ..."
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$bench" ] || fail "no bench $bench"
shift 2
rm -rf "$out"
mkdir -p "$out"

scripts/cell_models.py "$models" "$netlist" "$out/cells.v" || fail "cell models not written"
printf '%s\n' "$out/cells.v" macros/fakeregfile_128x64.sv model/smr_model_pkg.sv "$netlist" "$bench" > "$out/files.f"

# ============================================================================
# Runs
# ============================================================================

failed=0
for plusargs in "$@"; do
    name=$(echo "$plusargs" | sed -e 's/+//g' -e 's/[^A-Za-z0-9]\+/_/g' -e 's/_$//')
    status=0
    start=$(date +%s)
    # shellcheck disable=SC2086
    timeout "$limit_s" poppy sim -f "$out/files.f" --top smr_tb --seed 1 -nospecify \
        --timescale 1ns/10ps --threads 4 --build-threads 4 $plusargs > "$out/$name.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    if [ "$status" -eq 124 ]; then
        echo "gate_sim: $plusargs: FAIL, time-out after $limit_s s"; failed=1
    elif [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$out/$name.log"; then
        echo "gate_sim: $plusargs: FAIL (exit $status) after $seconds s, see $out/$name.log"
        grep -m3 -iE "error|fail" "$out/$name.log" || true
        failed=1
    else
        echo "gate_sim: $plusargs: PASS in $seconds s"
    fi
done
[ "$failed" -eq 0 ] || fail "a run failed on $netlist"
echo "gate_sim: PASS, $# runs of $bench on $netlist"
