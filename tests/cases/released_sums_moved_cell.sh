#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# released_sums_moved_cell.sh : released smr DEF with one cell moved
# ----------------------------------------------------------------------------
# tests/cases/released_sums_moved_cell.sh SUMS CHECKER
set -euo pipefail

sums=$1
checker=$2
root=build/check_cases/released_sums
rm -rf "$root"
mkdir -p "$root/build/smr"

# first placed logic cell one site (54 nm) east
awk '
    /^COMPONENTS / { inside = 1 }
    inside && !moved && $2 !~ /^(FILLER|TAP|PHY)/ && /\+ PLACED \( [0-9]+ [0-9]+ \)/ {
        match($0, /\+ PLACED \( [0-9]+ /)
        head = substr($0, 1, RSTART + RLENGTH - 1)
        split(head, parts, " ")
        x = parts[length(parts)]
        sub(/[0-9]+ $/, "", head)
        $0 = head (x + 54) " " substr($0, RSTART + RLENGTH)
        moved = 1
        print "moved: " $2 > "/dev/stderr"
    }
    { print }
    END { if (!moved) { print "no placed component" > "/dev/stderr"; exit 1 } }
' build/smr/final.def > "$root/build/smr/final.def"
cmp -s build/smr/final.def "$root/build/smr/final.def" && { echo "the edit moved nothing"; exit 1; }

grep -F '  build/smr/final.def' "$sums" > "$root/sums"
"$checker" check "$root/sums" "$root"
