#!/usr/bin/env bash
# a final netlist in which reg_ack has lost its driver must fail the four-state reset simulation on reg_ack
set -uo pipefail
good_netlist="$1"
work="$2"
mkdir -p "$work"
bad_netlist="$work/cut_ack.v"

sed -E 's/\.Y\(reg_ack\)\);/.Y(reg_ack_cut));/' "$good_netlist" > "$bad_netlist"
if cmp -s "$good_netlist" "$bad_netlist"; then
    echo "xcheck_cut_ack: no driver of reg_ack found in $good_netlist" >&2
    exit 1
fi

make --no-print-directory xcheck-sim XCHECK_NETLIST="$bad_netlist" XCHECK_SIM_DIR="$work/cut_ack" \
  > "$work/cut_ack.log" 2>&1
status=$?
tail -5 "$work/cut_ack.log"
if [ "$status" -eq 0 ]; then
    echo "xcheck_cut_ack: the simulation passed, expected a failure" >&2
    exit 1
fi
if ! grep -q "reg_ack" "$work/cut_ack/xcheck_sim.log"; then
    echo "xcheck_cut_ack: the simulation failed without naming reg_ack" >&2
    exit 1
fi
echo "xcheck_cut_ack: the simulation failed as it must"
