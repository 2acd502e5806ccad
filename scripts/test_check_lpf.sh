#!/usr/bin/env bash
# ============================================================================
# test_check_lpf.sh : LPF checker against the real and the bad cases
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/lpf
checker="python3 $root/scripts/check_lpf.py"
failed=0

# expect STATUS FRAGMENT ARGS... : run the checker and match status and text
expect() {
  local want=$1 fragment=$2; shift 2
  local out status
  out=$($checker "$@" 2>&1); status=$?
  if [ "$status" -ne "$want" ]; then
    echo "FAIL  $* : exit $status, expected $want"; echo "$out" | sed 's/^/      /'; failed=1
  elif [ -n "$fragment" ] && ! grep -qF -- "$fragment" <<<"$out"; then
    echo "FAIL  $* : no '$fragment' in"; echo "$out" | sed 's/^/      /'; failed=1
  else
    echo "ok    exit $status  $(grep -F -- "${fragment:-passes}" <<<"$out" | head -1)"
  fi
}

# committed LPF and pin tables
if python3 "$root/scripts/gen_pinout.py" --check; then
  echo "ok    constraints and pin tables match scripts/gen_pinout.py"
else
  echo "FAIL  constraints or pin tables are stale"; failed=1
fi
expect 0 "passes" --lpf "$root/constraints/atbara.lpf"

# reduced baseline, then one fault per case
expect 0 "passes" --top "$cases/mini_top.sv" --lpf "$cases/good.lpf"
for lpf in "$cases"/bad_*.lpf; do
  fragment=$(sed -n 's/^# expect: //p' "$lpf")
  if [ -z "$fragment" ]; then
    echo "FAIL  $lpf has no expect line"; failed=1; continue
  fi
  expect 1 "$fragment" --top "$cases/mini_top.sv" --lpf "$lpf"
done

# inputs that cannot be read
expect 2 "cannot read port declaration" --top "$cases/bad_top_width.sv" --lpf "$cases/good.lpf"
expect 2 "cannot read package database" --db "$cases/no_such_iodb.json" --lpf "$cases/good.lpf"
expect 2 "not found" --top "$cases/mini_top.sv" --lpf "$cases/no_such.lpf"

exit $failed
