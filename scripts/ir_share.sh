#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ir_share.sh : static drop of each rail against the block's share
# ----------------------------------------------------------------------------
# scripts/ir_share.sh REPORT_JSON LIMIT_PCT
set -uo pipefail

report="${1:-}"
limit="${2:-}"

fail() { echo "ir_share: FAIL: $*"; exit 1; }

command -v python3 >/dev/null || fail "python3 not found"
[ -n "$report" ] && [ -n "$limit" ] || fail "usage: scripts/ir_share.sh REPORT_JSON LIMIT_PCT"
[ -f "$report" ] || fail "no sign-off report $report"

# The drop of each rail comes from the items of sign-off's ir check, whose
# text begins with the drop in percent.
python3 - "$report" "$limit" <<'EOF'
import json, re, sys

report, limit = sys.argv[1], float(sys.argv[2])

def fail(message):
    print(f"ir_share: FAIL: {message}")
    sys.exit(1)

try:
    checks = json.load(open(report))["checks"]
except (OSError, ValueError, KeyError) as error:
    fail(f"{report} not read: {error}")
if "ir" not in checks:
    fail(f"{report} holds no ir check")
items = [item for item in checks["ir"].get("items", []) if item.get("name", "").startswith("drop/")]
rails = sorted(item["name"][5:] for item in items)
if rails != ["VDD", "VSS"]:
    fail(f"rails {rails or 'none'} in {report}, not VDD and VSS")

failed = 0
for item in sorted(items, key=lambda item: item["name"]):
    match = re.match(r"([0-9]+(?:\.[0-9]+)?) %", item.get("text", ""))
    if not match:
        fail(f"unparsed drop of {item['name']}: '{item.get('text', '')}'")
    drop = float(match.group(1))
    verdict = "within" if drop <= limit else "over"
    print(f"ir_share: {item['name'][5:]} {drop:.2f}% {verdict} {limit:.2f}%: {item['text']}")
    failed += drop > limit
if failed:
    fail(f"{failed} rail(s) over {limit:.2f}%")
print(f"ir_share: PASS (VDD and VSS within {limit:.2f}%)")
EOF
