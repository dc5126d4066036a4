#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_capture_swap.sh : netlist copy with two chained flip-flops' D swapped
# ----------------------------------------------------------------------------
# tests/cases/scan_capture_swap.sh NETLIST.v CHECK [ARGS..]
# CHECK runs with the copy as its last argument and must refuse it, with
# mismatches at the two flip-flops and nowhere else.
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:-}"
shift || true
[ -f "$netlist" ] || { echo "case: FAIL: no netlist '$netlist'" >&2; exit 1; }
[ $# -gt 0 ] || { echo "case: FAIL: no check command" >&2; exit 1; }

copy="build/check_cases/$(basename "$netlist" .v)_swapped.v"
names="build/check_cases/$(basename "$netlist" .v)_swapped.txt"
mkdir -p build/check_cases

# The first scan flip-flop whose SI is the QN of another one trades its D
# net with that flip-flop. The shift is unchanged, the capture is not.
python3 - "$netlist" "$copy" "$names" <<'EOF'
import re, sys
source, target, names = sys.argv[1:]
text = open(source).read()
flop = re.compile(r"\s(SDFH\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S)
pins = re.compile(r"\.(\w+)\(([^()]*)\)")
found = []
for match in flop.finditer(text):
    connections = {pin: net.strip() for pin, net in pins.findall(match.group(3))}
    found.append((match.group(2).strip(), connections, match.start(3), match.end(3)))
# spare flip-flops leave QN open
by_output = {connections["QN"]: (name, connections) for name, connections, _, _ in found if "QN" in connections}
for name, connections, start, end in found:
    if connections["SI"] in by_output:
        other, other_connections = by_output[connections["SI"]]
        if other_connections["D"] != connections["D"]:
            break
else:
    sys.exit("case: FAIL: no two linked flip-flops with different D nets")
swap = {name: other_connections["D"], other: connections["D"]}
pieces, last = [], 0
for flop_name, _, start, end in found:
    if flop_name in swap:
        body, changed = re.subn(r"\.D\([^()]*\)", lambda _: f".D({swap[flop_name]})", text[start:end], count=1)
        if changed != 1:
            sys.exit(f"case: FAIL: no D pin on {flop_name}")
        pieces += [text[last:start], body]
        last = end
pieces.append(text[last:])
open(target, "w").write("".join(pieces))
open(names, "w").write(f"{other}\n{name}\n")
print(f"case: D of {other} and {name} exchanged")
EOF

status=0
"$@" "$copy" > "$copy.log" 2>&1 || status=$?
cat "$copy.log"

# Every mismatch must name one of the two flip-flops.
flagged=$(sed -nE 's/^scan_capture: chain [0-9]+ flip-flop [0-9]+ \((.*)\): .*/\1/p' "$copy.log" | sort -u)
expected=$(sort -u "$names")
if [ -n "$flagged" ] && [ "$flagged" = "$expected" ]; then
    echo "case: mismatches at the two exchanged flip-flops only"
fi
exit "$status"
