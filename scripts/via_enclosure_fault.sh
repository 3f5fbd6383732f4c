#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# via_enclosure_fault.sh    The via enclosure check fails on bad layouts
# ---------------------------------------------------------------------------

# bash scripts/via_enclosure_fault.sh cases|damage GDS TOP DIR
#
# cases:  the check runs on the test layout of tests/cases/via_enclosure_cases.py. It must fail, and its
#         faults must be exactly those of tests/cases/via_enclosure_expected.txt.
# damage: the check runs on GDS, then on a copy damaged by each script in tests/vias. It must fail on each
#         copy with more faults under the rule that the script names than on GDS.
set -uo pipefail
mode="$1"
gds="$2"
top="$3"
dir="$4"
mkdir -p "$dir"

# Faults under RULE in a log of the check
count() { awk -v rule="$2" '$1 == "FAIL" && $2 == rule { n = $3 } END { print n + 0 }' "$1"; }

check() {
    klayout -zz -r scripts/check_via_enclosure.py -rd gds="$1" -rd top="$2" -rd report="$3" > "$4" 2>&1
}

case "$mode" in
cases)
    klayout -zz -r tests/cases/via_enclosure_cases.py -rd out="$dir/cases.gds" > "$dir/cases.log" 2>&1 \
        || { echo "cases: the test layout was not written"; tail -5 "$dir/cases.log"; exit 1; }
    if check "$dir/cases.gds" via_cases "$dir/cases.faults.txt" "$dir/cases.check.log"; then
        echo "cases: the check passed the test layout"
        exit 1
    fi
    grep -qE "^via_enclosure: [0-9]+ of [0-9]+ checks failed" "$dir/cases.check.log" \
        || { echo "cases: the check did not run"; tail -5 "$dir/cases.check.log"; exit 1; }
    if ! diff <(grep -v '^#' tests/cases/via_enclosure_expected.txt) <(grep -v '^#' "$dir/cases.faults.txt") \
        > "$dir/cases.diff"; then
        echo "cases: the faults differ from tests/cases/via_enclosure_expected.txt"
        head -20 "$dir/cases.diff"
        exit 1
    fi
    echo "cases: the check failed the test layout with the $(grep -vc '^#' "$dir/cases.faults.txt") expected faults"
    grep -E "^(FAIL|via_enclosure:)" "$dir/cases.check.log"
    ;;
damage)
    check "$gds" "$top" "$dir/base.faults.txt" "$dir/base.log"
    grep -qE "^via_enclosure: (all [0-9]+ checks passed|[0-9]+ of [0-9]+ checks failed)" "$dir/base.log" \
        || { echo "damage: the check did not run on $gds"; tail -5 "$dir/base.log"; exit 1; }
    scripts=(tests/vias/*.py)
    [ -e "${scripts[0]}" ] || { echo "damage: no damage scripts in tests/vias"; exit 1; }
    for damage in "${scripts[@]}"; do
        name=$(basename "$damage" .py)
        copy="$dir/$name.gds"
        klayout -zz -r "$damage" -rd gds="$gds" -rd top="$top" -rd out="$copy" > "$dir/$name.damage.log" 2>&1 \
            || { echo "$name: damage script failed"; tail -5 "$dir/$name.damage.log"; exit 1; }
        rule=$(sed -n 's/^expect //p' "$dir/$name.damage.log")
        [ -n "$rule" ] || { echo "$name: damage script names no rule"; exit 1; }
        if check "$copy" "$top" "$dir/$name.faults.txt" "$dir/$name.check.log"; then
            echo "$name: the check passed a damaged copy"
            exit 1
        fi
        before=$(count "$dir/base.log" "$rule")
        after=$(count "$dir/$name.check.log" "$rule")
        [ "$after" -gt "$before" ] || { echo "$name: $rule has $after faults, $before before the damage"; exit 1; }
        echo "$name: caught by $rule, $before faults before and $after after"
        grep -E "^strap_end:" "$dir/$name.damage.log"
        awk -v rule="$rule" '/^(pass|FAIL) / { inside = ($1 == "FAIL" && $2 == rule) } inside' "$dir/$name.check.log"
        rm -f "$copy"
    done
    ;;
*)
    echo "usage: via_enclosure_fault.sh cases|damage GDS TOP DIR"
    exit 2
    ;;
esac
