#!/usr/bin/env bash
# an abstract that blocks M8 over the whole block must fail the views check on M8
set -uo pipefail
good_lef="$1"
work="$2/grid_obstruction"
mkdir -p "$work"
bad_lef="$work/mfe.lef"

awk '/^  OBS/ { print; print "    LAYER M8 ;"; print "     RECT  0 0 10 10 ;"; next } { print }' "$good_lef" > "$bad_lef"
if cmp -s "$good_lef" "$bad_lef"; then
    echo "views_grid_obstruction: no obstructions found in $good_lef" >&2
    exit 1
fi

make --no-print-directory check-views VIEW_LEF="$bad_lef" VIEW_CHECK_DIR="$work" > "$work/make.log" 2>&1
status=$?
tail -3 "$work/make.log"
if [ "$status" -eq 0 ]; then
    echo "views_grid_obstruction: the check passed, expected a failure" >&2
    exit 1
fi
if ! grep -q "obstruction on M8" "$work/check_views.log"; then
    echo "views_grid_obstruction: the check failed without naming the M8 obstruction" >&2
    exit 1
fi
echo "views_grid_obstruction: the check failed as it must"
