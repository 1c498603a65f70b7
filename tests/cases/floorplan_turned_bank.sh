#!/usr/bin/env bash
# a placed DEF with bank 0 turned from FN to N must fail the floorplan check on its orientation
set -uo pipefail
good_def="$1"
work="$2"
mkdir -p "$work"
bad_def="$work/turned_bank.def"

sed -E 's/^( *- u_xbar\.g_bank\\\[0\\\]\.u_bank\.u_macro fakeram_256x64 \+ FIXED \( [0-9]+ [0-9]+ \)) FN /\1 N /' "$good_def" > "$bad_def"
if cmp -s "$good_def" "$bad_def"; then
    echo "floorplan_turned_bank: bank 0 was not found as FN in $good_def" >&2
    exit 1
fi

python3 scripts/check_floorplan.py "$bad_def" --settings flow/layout.mk > "$work/turned_bank.log" 2>&1
status=$?
cat "$work/turned_bank.log"
if [ "$status" -ne 1 ]; then
    echo "floorplan_turned_bank: the check exited $status, expected 1" >&2
    exit 1
fi
if ! grep -q "bank 0 is N" "$work/turned_bank.log"; then
    echo "floorplan_turned_bank: the check did not name the turned bank" >&2
    exit 1
fi
echo "floorplan_turned_bank: the check failed as it must"
