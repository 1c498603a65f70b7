#!/usr/bin/env bash
# a final DEF with every RVT cell turned to SLVT must fail the targets check on the SLVT share
set -uo pipefail
good_def="$1"
spef="$2"
work="$3"
mkdir -p "$work"
bad_def="$work/slvt_swap.def"

sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^( *- \S+ [A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' "$good_def" > "$bad_def"
if cmp -s "$good_def" "$bad_def"; then
    echo "targets_slvt_swap: no RVT cell found in $good_def" >&2
    exit 1
fi

python3 scripts/check_targets.py --def "$bad_def" --spef "$spef" --sdc constraints/mfe_func.sdc \
  --work "$work/slvt_swap" > "$work/slvt_swap.log" 2>&1
status=$?
cat "$work/slvt_swap.log"
if [ "$status" -ne 1 ]; then
    echo "targets_slvt_swap: the check exited $status, expected 1" >&2
    exit 1
fi
if ! grep -q "^FAIL SLVT share" "$work/slvt_swap.log"; then
    echo "targets_slvt_swap: the check did not name the SLVT share" >&2
    exit 1
fi
echo "targets_slvt_swap: the check failed as it must"
