#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xcheck.sh : four-state reset check of smr in Poppy
# ----------------------------------------------------------------------------
# tools/xcheck.sh [SEED] [CASE.patch]
# A case patch is applied to a copy of rtl/ before the run.
set -euo pipefail
cd "$(dirname "$0")/.."

seed="${1:-1}"
case_patch="${2:-}"
out="build/xcheck"
limit_s=900

fail() { echo "xcheck: FAIL: $*" >&2; exit 1; }

command -v poppy >/dev/null || fail "poppy not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f design.json ] || fail "no design.json"
if [ -n "$case_patch" ]; then
    [ -f "$case_patch" ] || fail "no case $case_patch"
    out="$out/$(basename "$case_patch" .patch)"
fi
rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# RTL, with the case applied to a copy
# ============================================================================

source_dir=.
if [ -n "$case_patch" ]; then
    command -v patch >/dev/null || fail "patch not found"
    source_dir="$out/source"
    mkdir -p "$source_dir"
    cp -r rtl "$source_dir/"
    patch -s -p1 -d "$source_dir" < "$case_patch" || fail "$case_patch does not apply to rtl/"
fi

# ============================================================================
# File list: design.json, macro and cell models, bench
# ============================================================================

python3 - "$source_dir" > "$out/files.f" <<'EOF' || fail "file list not written"
import json, os, sys
source_dir = sys.argv[1]
for name in json.load(open("design.json"))["files"]:
    print(os.path.normpath(os.path.join(source_dir, name)))
for name in ("macros/fakeregfile_128x64.sv", "tb/cells/icgx1_asap7_75t_l.sv", "tb/smr_xcheck_tb.sv"):
    print(name)
EOF
while read -r name; do
    [ -f "$name" ] || fail "missing $name"
done < "$out/files.f"

# ============================================================================
# Run
# ============================================================================

status=0
timeout "$limit_s" poppy sim -f "$out/files.f" --top smr_xcheck_tb --seed "$seed" \
    --threads 4 --build-threads 4 > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"

[ "$status" -ne 124 ] || fail "time-out after $limit_s s"
[ "$status" -eq 0 ] || fail "simulator exit $status"
if grep -qi "error\|fatal\|assert" "$out/run.log"; then
    fail "errors in $out/run.log"
fi
grep -qx "XCHECK PASS" "$out/run.log" || fail "no pass line in $out/run.log"
echo "xcheck: PASS (seed $seed)"
