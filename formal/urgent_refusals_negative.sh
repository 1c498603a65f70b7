#!/usr/bin/env bash
# a crossbar whose write streams turn urgent after 5 refusals instead of 4 must fail the refusal bound
set -uo pipefail
work="$1"
mkdir -p "$work"
bad_xbar="$work/mfe_bank_xbar.sv"

sed -E 's/^( *localparam int URGENT_REFUSALS = )4;/\15;/' rtl/mfe_bank_xbar.sv > "$bad_xbar"
if cmp -s rtl/mfe_bank_xbar.sv "$bad_xbar"; then
    echo "urgent_refusals_negative: URGENT_REFUSALS = 4 not found in rtl/mfe_bank_xbar.sv" >&2
    exit 1
fi

FORMAL_XBAR="$bad_xbar" sby -f -d "$work/bank_xbar" formal/bank_xbar.sby < /dev/null > "$work/bank_xbar.log" 2>&1
status=$?
grep 'summary: .*failed assertion\|DONE' "$work/bank_xbar.log"
if [ "$status" -ne 2 ]; then
    echo "urgent_refusals_negative: the proof exited $status, expected 2 for a failed property" >&2
    exit 1
fi
if ! grep -q 'failed assertion .*refusal_bound' "$work/bank_xbar.log"; then
    echo "urgent_refusals_negative: the refusal bound did not fail" >&2
    exit 1
fi
echo "urgent_refusals_negative: the proof failed as it must"
