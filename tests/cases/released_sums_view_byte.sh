#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# released_sums_view_byte.sh : built smr SPEF view with one byte changed
# ----------------------------------------------------------------------------
# tests/cases/released_sums_view_byte.sh SUMS CHECKER
set -euo pipefail

sums=$1
checker=$2
view=build/smr/views/smr_ss.spef
root=build/check_cases/released_sums_view
rm -rf "$root"
mkdir -p "$root/$(dirname "$view")"

# the byte in the middle of the file, as the next printable character
python3 - "$view" "$root/$view" <<'PY'
import sys
source, target = sys.argv[1:]
data = bytearray(open(source, "rb").read())
middle = len(data) // 2
data[middle] = 0x21 if data[middle] >= 0x7e else data[middle] + 1
open(target, "wb").write(data)
print(f"changed: byte {middle} of {source}")
PY
cmp -s "$view" "$root/$view" && { echo "the edit changed nothing"; exit 1; }

grep -F "  $view" "$sums" > "$root/sums"
"$checker" check "$root/sums" "$root"
