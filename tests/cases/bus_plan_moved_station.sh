#!/usr/bin/env bash
# a routed DEF with the write station of port 0 moved to the south edge must fail the bus plan check there
set -uo pipefail
good_def="$1"
work="$2"
mkdir -p "$work"
bad_def="$work/moved_station.def"

sed -E 's/^( *- u_write0\.station\\\[[0-9]+\\\]\\\[[0-9]+\\\]\$_DFFE_PP_ \S+ \+ (SOURCE \S+ \+ )?PLACED \( [0-9]+ )[0-9]+ \)/\14320 )/' "$good_def" > "$bad_def"
if cmp -s "$good_def" "$bad_def"; then
    echo "bus_plan_moved_station: no write station register of port 0 found in $good_def" >&2
    exit 1
fi

python3 scripts/check_bus_plan.py "$bad_def" > "$work/moved_station.log" 2>&1
status=$?
cat "$work/moved_station.log"
if [ "$status" -ne 1 ]; then
    echo "bus_plan_moved_station: the check exited $status, expected 1" >&2
    exit 1
fi
if ! grep -q "^FAIL ingress write 0" "$work/moved_station.log" || ! grep -q "is not in the spine" "$work/moved_station.log"; then
    echo "bus_plan_moved_station: the check did not name the moved station" >&2
    exit 1
fi
echo "bus_plan_moved_station: the check failed as it must"
