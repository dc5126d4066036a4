#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xcheck.sh : four-state reset check of a design in Poppy
# ----------------------------------------------------------------------------
# tools/xcheck.sh DESIGN.json [SEED] [CASE.patch]
# A case patch is applied to a copy of the folder of the design's RTL.
set -euo pipefail
cd "$(dirname "$0")/.."

fail() { echo "xcheck: FAIL: $*" >&2; exit 1; }

design="${1:-}"
seed="${2:-1}"
case_patch="${3:-}"
limit_s=900

[ -n "$design" ] || fail "no design description given (tools/xcheck.sh DESIGN.json [SEED] [CASE.patch])"
[ -f "$design" ] && [ -r "$design" ] || fail "design description $design not readable"
[[ "$seed" =~ ^[0-9]+$ ]] || fail "seed '$seed' is not a number"
command -v poppy >/dev/null || fail "poppy not found"
command -v python3 >/dev/null || fail "python3 not found"
if [ -n "$case_patch" ]; then
    [ -f "$case_patch" ] || fail "no case $case_patch"
    command -v patch >/dev/null || fail "patch not found"
fi

# one folder for each description and case
design_name=$(echo "${design%.json}" | sed 's|^\.*/*||' | tr '/' '_')
out="build/xcheck/$design_name/$(basename "${case_patch:-design}" .patch)"
rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Design description: top and RTL files
# ============================================================================

# A case patches rtl/, so the RTL files must then share one folder named rtl.
read -r top rtl_dir < <(python3 - "$design" "$out/rtl.f" <<'EOF' || echo "- -"
import json, os, sys
design, listing = sys.argv[1], sys.argv[2]
try:
    description = json.load(open(design))
    top, files = description["top"], description["files"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"xcheck: {design}: {error!r}")
if not isinstance(top, str) or not top or not isinstance(files, list) or not files \
        or not all(isinstance(name, str) and name for name in files):
    sys.exit(f"xcheck: {design}: no top or no list of files")
folders = {os.path.dirname(os.path.normpath(name)) for name in files}
folder = folders.pop() if len(folders) == 1 else "-"
with open(listing, "w") as handle:
    for name in files:
        handle.write(os.path.normpath(name) + "\n")
print(top, folder if os.path.basename(folder) == "rtl" else "-")
EOF
)
[ "$top" != - ] && [ -s "$out/rtl.f" ] || fail "no top or files read from $design"

case "$top" in
    smr)    bench=tb/smr_xcheck_tb.sv;    bench_top=smr_xcheck_tb ;;
    smr_l1) bench=tb/smr_l1_xcheck_tb.sv; bench_top=smr_l1_xcheck_tb ;;
    *)      fail "$design: top $top has no four-state bench" ;;
esac

# ============================================================================
# RTL, with the case applied to a copy
# ============================================================================

if [ -n "$case_patch" ]; then
    [ "$rtl_dir" != - ] || fail "$design: a case needs every RTL file in one rtl folder"
    [ -d "$rtl_dir" ] || fail "no folder $rtl_dir"
    source_dir="$out/source"
    mkdir -p "$source_dir/rtl"
    # Links are followed, because patch refuses a path through a link.
    cp -RL "$rtl_dir/." "$source_dir/rtl"
    patch -s -p1 -d "$source_dir" < "$case_patch" || fail "$case_patch does not apply to $rtl_dir"
    while read -r name; do
        echo "$source_dir/rtl/${name##*/}"
    done < "$out/rtl.f" > "$out/rtl_case.f"
    mv "$out/rtl_case.f" "$out/rtl.f"
fi

# ============================================================================
# File list: RTL, macro and cell models, bench
# ============================================================================

{
    cat "$out/rtl.f"
    printf '%s\n' macros/fakeregfile_128x64.sv tb/cells/icgx1_asap7_75t_l.sv "$bench"
} > "$out/files.f"
while read -r name; do
    [ -f "$name" ] || fail "missing $name"
done < "$out/files.f"
echo "xcheck: $design, top $top, bench $bench_top${case_patch:+, case $case_patch}"

# ============================================================================
# Run
# ============================================================================

status=0
timeout "$limit_s" poppy sim -f "$out/files.f" --top "$bench_top" --seed "$seed" \
    --threads 4 --build-threads 4 > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"

[ "$status" -ne 124 ] || fail "time-out after $limit_s s"
[ "$status" -eq 0 ] || fail "simulator exit $status"
if grep -qi "error\|fatal\|assert" "$out/run.log"; then
    fail "errors in $out/run.log"
fi
grep -qx "XCHECK PASS" "$out/run.log" || fail "no pass line in $out/run.log"
echo "xcheck: PASS ($design, seed $seed)"
