#!/usr/bin/env bash
# a reference model that expects the mesh TTL lowered by 2 instead of 1 must fail the bench
set -uo pipefail
work="$1/broken_model"
mkdir -p "$work"
bad_model="$work/mfe_model.sv"

sed -E "s/bytes\[15\] = bytes\[15\] - 8'd1;/bytes[15] = bytes[15] - 8'd2;/" tb/mfe_model.sv > "$bad_model"
if cmp -s tb/mfe_model.sv "$bad_model"; then
    echo "bench_broken_model: no TTL decrement found in tb/mfe_model.sv" >&2
    exit 1
fi
bench_files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] if name == "tb/mfe_model.sv" else name for name in json.load(open(sys.argv[1]))["bench"]["files"]))' design.json "$bad_model")
if [[ " $bench_files " != *" $bad_model "* ]]; then
    echo "bench_broken_model: design.json does not list tb/mfe_model.sv" >&2
    exit 1
fi

make --no-print-directory bench BENCH_FILES="$bench_files" BENCH_DIR="$work/bench" > "$work/bench.log" 2>&1
status=$?
grep '^bench: ' "$work/bench.log" | tail -4
if [ "$status" -eq 0 ]; then
    echo "bench_broken_model: the bench passed, expected a failure" >&2
    exit 1
fi
if ! grep -q '^bench: test=workload FAILED' "$work/bench.log"; then
    echo "bench_broken_model: the workload run did not fail" >&2
    exit 1
fi
echo "bench_broken_model: the bench failed as it must"
