#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_check.sh : run one report script in OpenROAD, time-limited
# ----------------------------------------------------------------------------
# CHECK_DB=... scripts/run_check.sh loop_report|vt_share|clock_report [LIMIT_S]
# CHECK_TOOL names another executable that takes OpenROAD's commands.
set -uo pipefail
cd "$(dirname "$0")/.."

name="${1:-}"
limit_s="${2:-1800}"
tool="${CHECK_TOOL:-openroad}"
log="${CHECK_LOG:-build/checks/${FLOW_BUILD:-${FLOW_GRADE:-smr}}/$name.log}"

fail() { echo "$name: FAIL: $*" >&2; exit 1; }

[ -n "$name" ] || { echo "usage: scripts/run_check.sh NAME [LIMIT_S]" >&2; exit 1; }
[ -f "scripts/$name.tcl" ] || fail "no scripts/$name.tcl"
command -v "$tool" >/dev/null || fail "$tool not found"
mkdir -p "$(dirname "$log")"

status=0
timeout "$limit_s" "$tool" -no_init -no_splash -threads 4 -exit "scripts/$name.tcl" > "$log" 2>&1 || status=$?

# the script's own lines, without the tool's notes
grep -v '^\[INFO\|^\[WARNING' "$log" | grep -v '^OpenROAD \|^Features included\|^This program is\|^Components of'

[ "$status" -ne 124 ] || fail "time-out after $limit_s s"
[ "$status" -eq 0 ] || fail "exit $status, see $log"
grep -q "^$name: PASS" "$log" || fail "no pass line in $log"
