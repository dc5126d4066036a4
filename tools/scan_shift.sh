#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh : scan shift simulation of a stitched netlist in Poppy
# ----------------------------------------------------------------------------
# tools/scan_shift.sh NETLIST.v [SEED]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-}"
seed="${2:-1}"
out="build/scan_shift/${FLOW_BUILD:-${FLOW_GRADE:-smr}}/$(basename "${netlist:-none}" .v)"
limit_s=1800
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

fail() { echo "scan_shift: FAIL: $*" >&2; exit 1; }

command -v poppy >/dev/null || fail "poppy not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -n "$netlist" ] || fail "usage: tools/scan_shift.sh NETLIST.v [SEED]"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$models" ] || fail "no cell models in $models"
rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Cell models for the L and SL cells
# ============================================================================

# The kit's models name the R cells only. The copy renames them for L and SL
# and keeps each primitive once. Taps, fillers and decaps get empty modules.
python3 - "$models" "$netlist" "$out/cells.v" <<'EOF' || fail "cell models not written"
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

# Spare flip-flops (spare_*) are on no chain, so they are not counted.
scan_flops=$(grep -E '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(L|SL|R)\s' "$netlist" | grep -cvE '^\s*\S+\s+spare_' || true)
spare_flops=$(grep -E '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(L|SL|R)\s+spare_' -c "$netlist" || true)
[ "$scan_flops" -gt 0 ] || fail "no scan flip-flop in $netlist"

# A netlist of smr_l1 runs under an adapter with the ports of smr.
top=$(awk '$1 == "module" { sub(/\(.*/, "", $2); print $2; exit }' "$netlist")
case "$top" in
    smr)    adapter="" ;;
    smr_l1) adapter=tests/smr_l1_as_smr.sv ;;
    *)      fail "top module '$top' of $netlist is neither smr nor smr_l1" ;;
esac

printf '%s\n' "$out/cells.v" macros/fakeregfile_128x64.sv "$netlist" $adapter tb/smr_scan_tb.sv > "$out/files.f"

# ============================================================================
# Run
# ============================================================================

status=0
timeout "$limit_s" poppy sim -f "$out/files.f" --top smr_scan_tb --seed "$seed" -nospecify \
    --timescale 1ns/10ps --threads 4 --build-threads 4 +scan_flops="$scan_flops" \
    > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"

[ "$status" -ne 124 ] || fail "time-out after $limit_s s"
[ "$status" -eq 0 ] || fail "simulator exit $status"
if grep -qi "error\|fatal\|assert" "$out/run.log"; then
    fail "errors in $out/run.log"
fi
grep -qx "SCAN SHIFT PASS" "$out/run.log" || fail "no pass line in $out/run.log"

# With SCAN_LENGTHS=stitched, as make gives it for a layout, the chains keep
# the lengths of the stitching rule: the flip-flops cut in order into 16
# chains whose lengths differ by one at most.
lengths=$(sed -n 's/^scan: chain [0-9]*: length \([0-9]*\),.*/\1/p' "$out/run.log")
[ "$(echo "$lengths" | grep -c .)" -eq 16 ] || fail "$(echo "$lengths" | grep -c .) chain lengths in $out/run.log, not 16"
if [ "${SCAN_LENGTHS:-}" = stitched ]; then
    expected=$(python3 -c "import sys; n=int(sys.argv[1]); print('\n'.join(str((c+1)*n//16 - c*n//16) for c in range(16)))" "$scan_flops")
    [ "$lengths" = "$expected" ] || fail "chain lengths $(echo $lengths) against $(echo $expected) for $scan_flops flip-flops"
fi
echo "scan_shift: PASS ($scan_flops flip-flops in 16 chains of $(echo "$lengths" | sort -n | head -1) to $(echo "$lengths" | sort -n | tail -1), $spare_flops spare flip-flops on none, seed $seed)"
