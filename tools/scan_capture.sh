#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_capture.sh : scan capture simulation of a netlist in Poppy
# ----------------------------------------------------------------------------
# tools/scan_capture.sh NETLIST.v [SEED [SIMULATED.v]]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-}"
seed="${2:-1}"
patterns=64

# A second netlist with the same flip-flops can be simulated against the
# response computed from the first, which is how a changed copy is refused.
simulated="${3:-$netlist}"
out="${SCAN_OUT:-build/scan_capture/${FLOW_BUILD:-${FLOW_GRADE:-smr}}}/$(basename "${simulated:-none}" .v)"
limit_s=600
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
models="$flow_home/platforms/asap7/verilog/stdcell"
liberty="$flow_home/platforms/asap7/lib/NLDM"
macro=macros/fakeregfile_128x64.sv

fail() { echo "scan_capture: FAIL: $*" >&2; exit 1; }

command -v poppy >/dev/null || fail "poppy not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -n "$netlist" ] || fail "usage: tools/scan_capture.sh NETLIST.v [SEED [SIMULATED.v]]"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$simulated" ] || fail "no netlist $simulated"
[ -d "$models" ] || fail "no cell models in $models"
[ -d "$liberty" ] || fail "no Liberty in $liberty"
[ -z "${CHANGE_LIST:-}" ] || [ -f "$CHANGE_LIST" ] || fail "CHANGE_LIST names no file: $CHANGE_LIST"
rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Cell models for the L and SL cells
# ============================================================================

# The kit's models name the R cells only. The copy renames them for L and SL
# and keeps each primitive once. Taps, fillers and decaps get empty modules.
python3 - "$models" "$simulated" "$out/cells.v" <<'EOF' || fail "cell models not written"
import glob, os, re, sys
models, netlist, target = sys.argv[1:]
files = sorted(glob.glob(os.path.join(models, "asap7sc7p5t_*_RVT_TT_*.v")))
if len(files) != 5:
    sys.exit(f"expected 5 model files in {models}, found {len(files)}")
primitives, modules = {}, {}
for name in files:
    text = open(name).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
used = set()
for line in open(netlist):
    match = re.match(r"\s*([A-Za-z]\w*_ASAP7_75t_(?:L|SL|R))\s", line)
    if match:
        used.add(match.group(1))
with open(target, "w") as out:
    out.write("`timescale 1ns/10ps\n")
    for body in primitives.values():
        out.write(body + "\n")
    for flavor in ("L", "SL", "R"):
        for base, body in modules.items():
            out.write("`celldefine\n" + body.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavor, 1) + "\n`endcelldefine\n")
    defined = {f"{base}_ASAP7_75t_{flavor}" for base in modules for flavor in ("L", "SL", "R")}
    for name in sorted(used - defined):
        if not re.match(r"(TAPCELL|FILLER|DECAP)", name):
            sys.exit(f"no model for {name}")
        out.write(f"module {name} ();\nendmodule\n")
EOF

# ============================================================================
# Patterns and expected unload
# ============================================================================

# A change's used spares and added cells are functional cells.
change=()
[ -z "${CHANGE_LIST:-}" ] || change=(--changes "$CHANGE_LIST")

evaluate() {
    timeout "$limit_s" python3 scripts/scan_capture.py "$1" "$netlist" "$out" --liberty "$liberty" \
        --macro "$macro" --patterns "$patterns" --seed "$seed" "${change[@]}"
}

status=0
evaluate prepare > "$out/prepare.log" 2>&1 || status=$?
cat "$out/prepare.log"
[ "$status" -ne 124 ] || fail "pattern step time-out after $limit_s s"
[ "$status" -eq 0 ] || fail "no patterns for $netlist"

# A netlist of smr_l1 runs under an adapter with the ports of smr.
top_of() { awk '$1 == "module" { sub(/\(.*/, "", $2); print $2; exit }' "$1"; }
top=$(top_of "$simulated")
[ "$top" = "$(top_of "$netlist")" ] || fail "top modules of $netlist and $simulated differ"
case "$top" in
    smr)    adapter="" ;;
    smr_l1) adapter=tests/smr_l1_as_smr.sv ;;
    *)      fail "top module '$top' of $simulated is neither smr nor smr_l1" ;;
esac

printf '%s\n' "$out/cells.v" "$macro" "$simulated" $adapter tests/scan_capture_tb.sv > "$out/files.f"

# ============================================================================
# Run
# ============================================================================

# Registers and the macros' arrays start at 0, not X, so that the read data
# of the first capture is known. Every flip-flop is loaded before it is compared.
status=0
timeout "$limit_s" poppy sim -f "$out/files.f" --top scan_capture_tb --seed "$seed" -nospecify \
    --timescale 1ns/10ps --threads 4 --build-threads 4 --x-initial 0 -initreg 0 +incdir+"$out" \
    +patterns="$out/patterns.txt" +out="$out" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"

[ "$status" -ne 124 ] || fail "simulation time-out after $limit_s s"
[ "$status" -eq 0 ] || fail "simulator exit $status"
if grep -qi "error\|fatal\|assert" "$out/run.log"; then
    fail "errors in $out/run.log"
fi
grep -q "^scan_capture: $patterns patterns of" "$out/run.log" || fail "not every pattern applied"

# ============================================================================
# Compare
# ============================================================================

status=0
evaluate compare > "$out/compare.log" 2>&1 || status=$?
cat "$out/compare.log"
[ "$status" -ne 124 ] || fail "compare time-out after $limit_s s"
[ "$status" -eq 0 ] || fail "capture check exit $status"
grep -qx "SCAN CAPTURE PASS" "$out/compare.log" || fail "no pass line in $out/compare.log"
echo "scan_capture: PASS ($patterns patterns, seed $seed)"
