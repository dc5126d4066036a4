#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# abstract_thin_input.sh : FF Liberty copy with one input's hold 5 ps longer
# ----------------------------------------------------------------------------
# tests/cases/abstract_thin_input.sh LIB PORT CHECK [ARGS..]
# CHECK runs with CHECK_LIB_FF naming the copy and must refuse it.
set -euo pipefail
cd "$(dirname "$0")/../.."

lib="${1:-}"
port="${2:-}"
shift 2 || true
[ -f "$lib" ] || { echo "case: FAIL: no Liberty view '$lib'" >&2; exit 1; }
[ -n "$port" ] || { echo "case: FAIL: no port" >&2; exit 1; }
[ $# -gt 0 ] || { echo "case: FAIL: no check command" >&2; exit 1; }

copy="build/check_cases/abstract_thin_input.lib"
mkdir -p build/check_cases

# Every value of the port's hold_rising tables grows by 5 ps.
python3 - "$lib" "$port" "$copy" <<'PY'
import re, sys
source, port, target = sys.argv[1:]
lines = open(source).read().split("\n")
inside = hold = False
changed = 0
for index, line in enumerate(lines):
    if re.match(r'^    pin\("', line):
        inside = line.strip() == f'pin("{port}") {{'
        hold = False
    if inside and "timing_type" in line:
        hold = "hold_rising" in line
    if inside and hold and '"' in line and "template" not in line:
        def grow(match):
            global changed
            changed += 1
            return ",".join(f"{float(value) + 5:g}" for value in match.group(1).split(","))
        lines[index] = re.sub(r'"([-0-9.,]+)"', lambda m: '"' + grow(m) + '"', line)
if not changed:
    sys.exit(f"case: FAIL: no hold table of {port} in {source}")
open(target, "w").write("\n".join(lines))
PY

CHECK_LIB_FF="$copy" "$@"
