#!/usr/bin/env bash
# a fast timing model that carries the slow corner's delays must fail the views check
set -uo pipefail
slow_liberty="$1"
work="$2/slow_as_fast"
mkdir -p "$work"

cp "$slow_liberty" "$work/mfe_slow.lib"
sed 's/^library (mfe_slow)/library (mfe_fast)/' "$slow_liberty" > "$work/mfe_fast.lib"
if cmp -s "$slow_liberty" "$work/mfe_fast.lib"; then
    echo "views_slow_as_fast: no library mfe_slow found in $slow_liberty" >&2
    exit 1
fi

make --no-print-directory check-views VIEW_LIBERTY="$work/mfe_%s.lib" VIEW_CHECK_DIR="$work" > "$work/make.log" 2>&1
status=$?
tail -3 "$work/make.log"
if [ "$status" -eq 0 ]; then
    echo "views_slow_as_fast: the check passed, expected a failure" >&2
    exit 1
fi
if ! grep -q "is not earlier than" "$work/check_views.log"; then
    echo "views_slow_as_fast: the check failed without comparing the corners" >&2
    exit 1
fi
echo "views_slow_as_fast: the check failed as it must"
