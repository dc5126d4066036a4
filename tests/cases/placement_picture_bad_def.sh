#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# placement_picture_bad_def.sh : placed DEF with a master of no read LEF
# ----------------------------------------------------------------------------
# tests/cases/placement_picture_bad_def.sh PLACED_DEF SETTINGS [FOLDER]
# One spare NAND2 of the copy takes the kit's R flavour, whose LEF the flow
# does not read. The case passes only if the picture is refused for it.
set -uo pipefail
cd "$(dirname "$0")/../.."

def="${1:-}"
settings="${2:-}"
folder="${3:-build/check_cases/placement_picture_bad_def}"
expected="placement_picture: FAIL: component spare_00_nand2_0 has unknown master NAND2x1_ASAP7_75t_R, in none of the LEFs"

fail() { echo "case: FAIL: $*"; exit 1; }

[ -f "$def" ] || fail "no placed DEF '$def'"
[ -f "$settings/setup.tcl" ] || fail "no settings folder '$settings'"
mkdir -p "$folder" || fail "cannot make $folder"
copy="$folder/unknown_master.def"
picture="$folder/unknown_master.png"
log="$folder/unknown_master.log"
rm -f "$copy" "$picture" "$log"

sed 's/^\(    - spare_00_nand2_0 \)NAND2x1_ASAP7_75t_L /\1NAND2x1_ASAP7_75t_R /' "$def" > "$copy" \
    || fail "the copy of $def failed"
changed=$(diff "$def" "$copy" | grep -c '^>')
[ "$changed" -eq 1 ] || fail "$changed lines changed, expected 1"
diff "$def" "$copy" | grep '^>'

status=0
scripts/placement_picture.py "$copy" "$picture" --settings "$settings" > "$log" 2>&1 || status=$?
cat "$log"
[ "$status" -ne 0 ] || fail "the picture script accepted the copy"
grep -qxF "$expected" "$log" || fail "exit $status without the line '$expected'"
[ ! -e "$picture" ] || fail "a picture was written all the same"
echo "case: ok, refused with exit $status"
