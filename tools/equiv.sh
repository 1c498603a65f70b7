#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 6 ] || [ "$5" != "--" ]; then
    echo "usage: equiv.sh WORK NETLIST STAGES SCAN -- RTL.." >&2
    exit 2
fi
work=$(realpath -m "$1")
netlist=$2
stages=$3
scan=$4
shift 5

quoted_list() {
    local items=() item
    for item in "$@"; do items+=("'$item'"); done
    local IFS=,
    echo "[${items[*]}]"
}

# eqcheck refuses a path through a symbolic link and inputs inside its working folder, so the job runs in the
# real folder with its inputs copied one level below
rm -rf "$work/in"
mkdir -p "$work/in"

lib_args=()
for lib in $CELL_LIBS $MACRO_LIBS; do lib_args+=(--lib "$lib"); done
ref_args=()
if [ "$scan" = 1 ]; then ref_args+=(--remove-port scan_out); fi
if ! $SYNTH ref --top "$TOP" "${lib_args[@]}" "${ref_args[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.found" "$@" \
        > "$work/ref.log" 2>&1; then
    cat "$work/ref.log" >&2
    exit 1
fi

# a scan netlist is compared in functional mode, without the chains' outputs
if [ "$scan" = 1 ]; then
    python3 "$(dirname "$0")/strip_ports.py" "$netlist" "$work/in/net.v" scan_out
else
    cp "$netlist" "$work/in/net.v"
fi
if [ -d "$stages" ]; then cp -r "$stages" "$work/in/stages"; fi

# x, unset or unique/parallel cases in the RTL may take any value, as in the sign-off register check
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
    golden_x=dont_care
    echo "equiv.sh: the RTL leaves values open, so golden_x is dont_care:" >&2
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found" | head -20 >&2
fi

read -r -a cell_libs <<< "$CELL_LIBS"
read -r -a macro_libs <<< "$MACRO_LIBS"
read -r -a ignored <<< "${EQUIV_IGNORED_CELLS:-}"
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: $(quoted_list "${cell_libs[@]}" "${macro_libs[@]}")"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    if [ "$scan" = 1 ]; then
        echo "constants: {scan_en: 0}"
        if [ ${#ignored[@]} -gt 0 ]; then echo "ignored_cells: $(quoted_list "${ignored[@]}")"; fi
    fi
    if [ -d "$work/in/stages" ]; then echo "hints: ['in/stages']"; fi
    echo "budget_wall_s: $EQUIV_WALL_S"
    echo "threads: $THREADS"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

status=0
(cd "$work" && $EQUIV --config job.yaml > equiv.out 2>&1) || status=$?
grep -h 'Verdict' "$work/equiv.out" >&2 || true
if [ $status -ne 0 ]; then
    echo "equiv.sh: exit $status (only 0 passes), see $work/equiv.out" >&2
    exit 1
fi
