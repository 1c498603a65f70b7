#!/usr/bin/env bash
# a final netlist in which one scan flop's enable is tied low must fail the scan shift simulation:
# that flop takes its functional input while the chain shifts
set -uo pipefail
good_netlist="$1"
work="$2"
mkdir -p "$work"
bad_netlist="$work/stuck_enable.v"

sed -E "0,/\.SE\(scan_enable_[0-9_]+_net\)/s//.SE(1'b0)/" "$good_netlist" > "$bad_netlist"
if cmp -s "$good_netlist" "$bad_netlist"; then
    echo "scan_stuck_enable: no scan enable pin found in $good_netlist" >&2
    exit 1
fi

make --no-print-directory scan-sim SCAN_NETLIST="$bad_netlist" SCAN_SIM_DIR="$work/stuck_enable" \
  > "$work/stuck_enable.log" 2>&1
status=$?
tail -5 "$work/stuck_enable.log"
if [ "$status" -eq 0 ]; then
    echo "scan_stuck_enable: the simulation passed, expected a failure" >&2
    exit 1
fi
if ! grep -q "scan shift: chain [0-9]*, shift" "$work/stuck_enable/scan_sim.log"; then
    echo "scan_stuck_enable: the simulation failed without naming a chain and a shift" >&2
    exit 1
fi
echo "scan_stuck_enable: the simulation failed as it must"
