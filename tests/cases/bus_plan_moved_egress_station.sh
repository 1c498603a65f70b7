#!/usr/bin/env bash
# a routed DEF with the egress station of port 0 moved from the west edge to the east edge must fail the bus
# plan check on that bus, which the routed design passes
set -uo pipefail
good_def="$1"
work="$2"
mkdir -p "$work"
bad_def="$work/moved_egress_station.def"
bus="egress read 0"

python3 scripts/check_bus_plan.py "$good_def" > "$work/good.log" 2>&1
if ! grep -q "^pass $bus:" "$work/good.log"; then
    echo "bus_plan_moved_egress_station: the routed design does not pass '$bus', so moving its station tells nothing" >&2
    exit 1
fi

# x of 300 um (DEF units of 1 nm) lies at the east edge of the core
sed -E 's/^( *- u_egress0\.fifo_data\\\[[0-9]+\\\]\$_DFFE_PP_ \S+ \+ (SOURCE \S+ \+ )?PLACED \( )[0-9]+ /\1300000 /' \
  "$good_def" > "$bad_def"
if cmp -s "$good_def" "$bad_def"; then
    echo "bus_plan_moved_egress_station: no egress station register of port 0 found in $good_def" >&2
    exit 1
fi

python3 scripts/check_bus_plan.py "$bad_def" > "$work/moved_egress_station.log" 2>&1
status=$?
grep -A3 "^FAIL $bus:" "$work/moved_egress_station.log"
if [ "$status" -ne 1 ]; then
    echo "bus_plan_moved_egress_station: the check exited $status, expected 1" >&2
    exit 1
fi
if ! grep -q "^FAIL $bus:" "$work/moved_egress_station.log" || ! grep -q "from the west edge" "$work/moved_egress_station.log"; then
    echo "bus_plan_moved_egress_station: the check did not name the moved station" >&2
    exit 1
fi
echo "bus_plan_moved_egress_station: the check failed as it must"
