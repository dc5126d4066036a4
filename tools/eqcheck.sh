#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eqcheck.sh : equivalence of a block netlist with the RTL
# ----------------------------------------------------------------------------
# tools/eqcheck.sh NETLIST.v [RUN_NAME]
# FLOW_SETTINGS names the design's settings folder, as make passes it, and
# EQCHECK_DESIGN another design description (the derivative's).
set -euo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-}"
name="${2:-$(basename "${netlist:-none}" .v)}"
threads=8
wall_s="${EQCHECK_WALL_S:-2400}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

fail() { echo "eqcheck: FAIL: $*" >&2; exit 1; }

for command in gatesyn eqcheck python3 tclsh; do
    command -v "$command" >/dev/null || fail "$command not found"
done
[ -n "$netlist" ] || fail "usage: tools/eqcheck.sh NETLIST.v [RUN_NAME]"
[ -f "$netlist" ] || fail "no netlist $netlist"
design_json="${EQCHECK_DESIGN:-design.json}"
[ -n "${FLOW_SETTINGS:-}" ] || fail "FLOW_SETTINGS is not set, make passes the design's settings folder"
setup="$FLOW_SETTINGS/setup.tcl"
export EQCHECK_SYNTH=tools/synth.tcl
[ -f "$design_json" ] || fail "no $design_json"
[ -f "$setup" ] || fail "no $setup"
[ -f "$EQCHECK_SYNTH" ] || fail "no $EQCHECK_SYNTH"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json") \
    || fail "no top in $design_json"

# eqcheck refuses a path through a symbolic link, and build/ is one.
mkdir -p build/eqcheck
run="$(realpath build/eqcheck)/$name"
rm -rf "$run"
mkdir -p "$run/in" "$run/synth"

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
libs=$(tclsh <<TCL
source $setup
puts [join [concat \$slow_libs \$macro_libs] \n]
TCL
) || fail "libraries not read from $setup"
mapfile -t libs <<< "$libs"

# ============================================================================
# Synthesis with stages, and reference
# ============================================================================

gatesyn tools/eqcheck_synth.tcl "$run/in/stages" "$run/synth" "${rtl[@]}" > "$run/synth.log" 2>&1 \
    || { tail -5 "$run/synth.log"; fail "synthesis with stages failed, see $run/synth.log"; }

# scan_out is tied low in the RTL and carries the chains in the layout.
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    --findings "$run/ref_findings.txt" -o "$run/in/ref.v" "${rtl[@]}" > "$run/ref.log" 2>&1 \
    || { tail -5 "$run/ref.log"; fail "reference not written, see $run/ref.log"; }

# ============================================================================
# Netlist copy without the scan outputs
# ============================================================================

python3 - "$netlist" "$run/in/net.v" <<'PY' || fail "scan_out not taken off $netlist"
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header, body = text[:header_end], text[header_end:]
header, ports = re.subn(r",\s*scan_out\b|\bscan_out\s*,\s*", "", header, count=1)
body, outputs = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
if ports != 1 or outputs != 1:
    sys.exit("no scan_out port")
open(sys.argv[2], "w").write(header + body)
PY

# The SRAM gates' copies on the registers go back into their gates, after a
# check that each is a true copy, since the tool leaves a copy of a gate on
# macro clock pins without an answer.
python3 scripts/fold_gate_copies.py "$run/in/net.v" "$run/in/net.v" > "$run/fold.log" 2>&1 \
    || { cat "$run/fold.log"; fail "gate copies of $netlist not folded"; }
tail -1 "$run/fold.log"

# ============================================================================
# Job and run
# ============================================================================

liberty="[$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
sed -e '/^#/d' -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$threads|" -e "s|@WALL_S@|$wall_s|" -e "s|@TOP@|$top|" \
    tools/eqcheck.yaml > "$run/job.yaml"

start=$(date +%s)
status=0
(cd "$run" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))

case $status in
    0) verdict="equivalent" ;;
    1) verdict="not equivalent" ;;
    2) verdict="no answer" ;;
    3) verdict="netlist refused" ;;
    4) verdict="job, library or reference refused" ;;
    *) verdict="tool could not run" ;;
esac
tail -5 "$run/run.log"
if [ "$status" -ne 0 ]; then
    fail "$netlist: $verdict (exit $status) after $seconds s, see $run"
fi
echo "eqcheck: PASS: $netlist equivalent to the RTL in $seconds s"
