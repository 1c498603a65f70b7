#!/usr/bin/env bash
# a placed DEF whose die is 1 um wider than the outline fixed at RTL freeze must fail the floorplan check on its die
set -uo pipefail
good_def="$1"
work="$2"
mkdir -p "$work"
bad_def="$work/other_die.def"

# DEF units of 1 nm
awk '/^DIEAREA / && !done { $7 += 1000; done = 1 } { print }' "$good_def" > "$bad_def"
if cmp -s "$good_def" "$bad_def"; then
    echo "floorplan_other_die: no DIEAREA found in $good_def" >&2
    exit 1
fi

python3 scripts/check_floorplan.py "$bad_def" --settings flow/layout.mk > "$work/other_die.log" 2>&1
status=$?
grep "die" "$work/other_die.log"
if [ "$status" -ne 1 ]; then
    echo "floorplan_other_die: the check exited $status, expected 1" >&2
    exit 1
fi
if ! grep -q "^FAIL die 317.628 x 211.680 um" "$work/other_die.log"; then
    echo "floorplan_other_die: the check did not name the die" >&2
    exit 1
fi
echo "floorplan_other_die: the check failed as it must"
