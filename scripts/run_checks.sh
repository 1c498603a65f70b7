#!/usr/bin/env bash
# the checks of every landing: sign-off on the sources, the crossbar proof, the flow to global placement, equivalence, early sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

threads=8
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
}

step "sign-off on the sources" make signoff-sources THREADS=$threads
step "crossbar proof" make formal
step "crossbar proof fails on a bad input" make formal-negative
step "parser cases at header windows of 56 and 64 bytes" make bench-window
step "synthesis" make synth THREADS=$threads
step "floorplan and placement" make place THREADS=$threads
step "floorplan check" make check-floorplan
step "floorplan check fails on a bad input" make check-floorplan-negative
step "equivalence of the placed netlist" make equiv THREADS=$threads
step "early sign-off on the placed design" make early THREADS=$threads

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
