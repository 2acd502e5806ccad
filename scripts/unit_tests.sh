#!/usr/bin/env bash
# ============================================================================
# unit_tests.sh : every unit testbench, side by side
# ============================================================================
# Each bench runs its clean cases and its planted faults. Prints one line
# per bench and "N passed, N failed".
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/unit

benches="common:tb/unit/common/run.sh prim:tb/prim/run.sh lookup:tb/unit/lookup/run.sh placement:tb/unit/placement/run.sh
port:tb/unit/port/run.sh sdram:tb/unit/sdram/run.sh host:tb/unit/host/run.sh regbus:tb/unit/regbus/run.sh
crossing:tb/unit/crossing/run.sh"

for entry in $benches; do
  name=${entry%%:*}; cmd=${entry#*:}; cmd=${cmd/\#/ }
  ( start=$(date +%s)
    # the SDRAM bench's fault runs share its build folder, so they follow it
    if [ "$name" = sdram ]; then
      timeout 1500 bash $cmd > build/unit/$name.log 2>&1 && timeout 1500 bash $cmd faults >> build/unit/$name.log 2>&1
    else
      timeout 1500 bash $cmd > build/unit/$name.log 2>&1
    fi
    echo "$? $(( $(date +%s) - start ))" > build/unit/$name.status ) &
done
wait

passed=0; failed=0
for entry in $benches; do
  name=${entry%%:*}
  read -r rc secs < build/unit/$name.status
  if [ "$rc" = 0 ]; then
    passed=$((passed + 1)); echo "PASS $name ($secs s)"
  else
    failed=$((failed + 1)); echo "FAIL $name ($secs s, exit $rc)"; tail -5 build/unit/$name.log
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
