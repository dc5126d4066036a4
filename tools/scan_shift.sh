#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh : scan shift simulation of a stitched netlist in Poppy
# ----------------------------------------------------------------------------
# tools/scan_shift.sh NETLIST.v [SEED]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-}"
seed="${2:-1}"
out="${SCAN_OUT:-build/scan_shift/${FLOW_BUILD:-${FLOW_GRADE:-smr}}}/$(basename "${netlist:-none}" .v)"
changes="${CHANGE_LIST:-}"
limit_s=1800
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

fail() { echo "scan_shift: FAIL: $*" >&2; exit 1; }

command -v poppy >/dev/null || fail "poppy not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -n "$netlist" ] || fail "usage: tools/scan_shift.sh NETLIST.v [SEED]"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$models" ] || fail "no cell models in $models"
[ -z "$changes" ] || [ -f "$changes" ] || fail "CHANGE_LIST names no file: $changes"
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

# ============================================================================
# Change flip-flops
# ============================================================================

# A change's used spare flip-flops and added scan flip-flops are on chains
# like every register. A probe records the QN of each one after every edge,
# and the shifted stream then gives its chain and position.
probe=""
if [ -n "$changes" ]; then
    python3 - "$changes" "$netlist" "$out/change_flops.txt" "$out/change_probe.sv" <<'PROBE' || fail "change list not read"
import re, sys
changes, netlist, flops_file, probe_file = sys.argv[1:]
used, added = [], []
for number, line in enumerate(open(changes), 1):
    fields = line.split("#", 1)[0].split()
    if not fields:
        continue
    if fields[0] == "add" and len(fields) in (5, 6):
        added.append((fields[1].replace("\\", ""), fields[2]))
    elif fields[0] in ("free", "cut", "connect") and len(fields) == 3 and "/" in fields[1]:
        name = fields[1].rsplit("/", 1)[0]
        if name.startswith("spare_") and name not in used:
            used.append(name)
    else:
        sys.exit(f"{changes} line {number} is no add, free, cut or connect operation: {line.strip()}")
if not used and not added:
    sys.exit(f"{changes} holds no operation on a spare or an added cell")

masters = {}
for line in open(netlist):
    match = re.match(r"\s*([A-Za-z]\w*_ASAP7_75t_(?:L|SL|R))\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
    if match:
        masters[match.group(2).replace("\\", "")] = match.group(1)
flops = []
for name in used:
    if name not in masters:
        sys.exit(f"no spare {name} in {netlist}")
    if re.match(r"SDF[HL]x", masters[name]):
        flops.append(name)
for name, master in added:
    if masters.get(name) != master:
        sys.exit(f"added cell {name} is {masters.get(name, 'missing')} in {netlist}, not {master}")
    if master.startswith("SDFH"):
        flops.append(name)
if not flops:
    sys.exit(f"{changes} names no flip-flop")
with open(flops_file, "w") as out:
    out.write("\n".join(flops) + "\n")

def reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "

lines = ["module smr_change_probe;",
         "  logic [15:0] shifted [$];",
         f"  logic        states [{len(flops)}][$];",
         "  string       path;",
         "  int          fd;",
         "",
         "  always @(posedge smr_scan_tb.clk) shifted.push_back(smr_scan_tb.scan_in);",
         "",
         "  always @(negedge smr_scan_tb.clk) begin"]
lines += [f"    states[{index}].push_back(smr_scan_tb.u_dut.{reference(name)}.QN);"
          for index, name in enumerate(flops)]
lines += ["  end",
          "",
          "  final begin",
          '    if (!$value$plusargs("change_probe=%s", path)) $fatal(1, "probe: no +change_probe=FILE");',
          '    fd = $fopen(path, "w");',
          '    foreach (shifted[k]) $fwrite(fd, "%b\\n", shifted[k]);',
          f"    for (int f = 0; f < {len(flops)}; f++) begin",
          '      $fwrite(fd, "state ");',
          '      for (int k = 0; k < states[f].size(); k++) $fwrite(fd, "%b", states[f][k]);',
          '      $fwrite(fd, "\\n");',
          "    end",
          "    $fclose(fd);",
          "  end",
          "endmodule"]
with open(probe_file, "w") as out:
    out.write("\n".join(lines) + "\n")
PROBE
    used_flops=$(grep -c '^spare_' "$out/change_flops.txt" || true)
    scan_flops=$((scan_flops + used_flops))
    spare_flops=$((spare_flops - used_flops))
    probe="$out/change_probe.sv"
fi

# A netlist of smr_l1 runs under an adapter with the ports of smr.
top=$(awk '$1 == "module" { sub(/\(.*/, "", $2); print $2; exit }' "$netlist")
case "$top" in
    smr)    adapter="" ;;
    smr_l1) adapter=tests/smr_l1_as_smr.sv ;;
    *)      fail "top module '$top' of $netlist is neither smr nor smr_l1" ;;
esac
[ -z "$probe" ] || [ "$top" = smr ] || fail "a change list is read for smr only, not $top"

printf '%s\n' "$out/cells.v" macros/fakeregfile_128x64.sv "$netlist" $adapter tb/smr_scan_tb.sv $probe > "$out/files.f"
tops=(--top smr_scan_tb)
[ -z "$probe" ] || tops+=(--top smr_change_probe +change_probe="$out/change_states.txt")

# ============================================================================
# Run
# ============================================================================

status=0
timeout "$limit_s" poppy sim -f "$out/files.f" "${tops[@]}" --seed "$seed" -nospecify \
    --timescale 1ns/10ps --threads 4 --build-threads 4 +scan_flops="$scan_flops" \
    > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"

[ "$status" -ne 124 ] || fail "time-out after $limit_s s"

# chain and position of each change flip-flop, from its first cycle without X
placed=0
if [ -n "$probe" ]; then
    python3 - "$out/change_flops.txt" "$out/change_states.txt" <<'PLACES' || placed=$?
import sys
names = open(sys.argv[1]).read().split()
try:
    lines = open(sys.argv[2]).read().split("\n")
except OSError as error:
    sys.exit(f"scan_shift: no probe states: {error}")
shifted = [line for line in lines if line and not line.startswith("state ")]
states = [line[6:] for line in lines if line.startswith("state ")]
if len(states) != len(names) or not shifted:
    sys.exit(f"scan_shift: {sys.argv[2]} holds {len(states)} states for {len(names)} change flip-flops")
cycles = min(len(shifted), *(len(state) for state in states))
streams = ["".join(word[15 - chain] for word in shifted[:cycles]) for chain in range(16)]
inverse = str.maketrans("01", "10")
missing = 0
for name, state in zip(names, states):
    state = state[:cycles]
    found = None
    for chain in range(16):
        for position in range(cycles // 2):
            seen, sent = state[position:], streams[chain][:cycles - position]
            if seen in (sent, sent.translate(inverse)) and set(seen) <= set("01"):
                found = (chain, position)
                break
        if found:
            break
    if found:
        print(f"scan_shift: change flip-flop {name}: chain {found[0]}, position {found[1]}")
    else:
        print(f"scan_shift: change flip-flop {name}: on no chain")
        missing += 1
sys.exit(1 if missing else 0)
PLACES
fi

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
[ "$placed" -eq 0 ] || fail "change flip-flops off the chains"

# A change's flip-flops join the chains nearest them, so one rule holds for
# it instead: the spread may grow by one for each change flip-flop.
if [ -n "$probe" ]; then
    change_flops=$(grep -c . "$out/change_flops.txt")
    spread=$(( $(echo "$lengths" | sort -n | tail -1) - $(echo "$lengths" | sort -n | head -1) ))
    echo "scan_shift: balance rule: the longest and shortest chain differ by at most 1 plus" \
        "$change_flops change flip-flops, here by $spread, lengths $(echo $lengths)"
    [ "$spread" -le $((1 + change_flops)) ] || fail "chains differ by $spread, more than $((1 + change_flops))"
elif [ "${SCAN_LENGTHS:-}" = stitched ]; then
    expected=$(python3 -c "import sys; n=int(sys.argv[1]); print('\n'.join(str((c+1)*n//16 - c*n//16) for c in range(16)))" "$scan_flops")
    [ "$lengths" = "$expected" ] || fail "chain lengths $(echo $lengths) against $(echo $expected) for $scan_flops flip-flops"
fi
echo "scan_shift: PASS ($scan_flops flip-flops in 16 chains of $(echo "$lengths" | sort -n | head -1) to $(echo "$lengths" | sort -n | tail -1), $spare_flops spare flip-flops on none, seed $seed)"
