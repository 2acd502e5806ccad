#!/usr/bin/env bash
# ============================================================================
# coverage.sh : RTL line coverage over every top-level case
# ============================================================================
# usage: scripts/coverage.sh [-b BAR] [CASE...]
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

bar=90
while getopts "b:" opt; do
  case $opt in
    b) bar=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# Cases
if [ $# -gt 0 ]; then
  cases=("$@")
else
  cases=()
  for file in tests/cases/top/*.py; do
    name=$(basename "$file" .py)
    [ "$name" = common ] || cases+=("$name")
  done
fi
[ ${#cases[@]} -gt 0 ] || { echo "coverage: no case found"; exit 1; }

out=build/covnet/coverage
rm -rf "$out"
mkdir -p "$out"
design=$(scripts/rtl_files.sh)
export SIM_RUNS=$out/runs
export SIM_FLAGS="--coverage-line"
export SIM_DESIGN="scripts/coverage.vlt $design"
export SIM_JOBS=${SIM_JOBS:-4}
export SIM_PARALLEL=${SIM_PARALLEL:-6}
start=$(date +%s)
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
[ -z "$(git status --porcelain rtl tb 2>/dev/null)" ] || commit="$commit with uncommitted changes"
echo "coverage: commit $commit" > "$out/commit.txt"

# The sources are kept as built, since other work may edit them meanwhile
for file in $design; do
  mkdir -p "$out/source/$(dirname "$file")"
  cp "$file" "$out/source/$file"
done

# Cases in one run, so every case uses the same build
scripts/sim_top.sh "${cases[@]}" 2>&1 | tee "$out/cases.txt"
if grep -q "build failed" "$out/cases.txt"; then
  echo "coverage: build failed"
  exit 1
fi

# Every case must have run to its end
data=()
missing=0
for name in "${cases[@]}"; do
  run=$SIM_RUNS/verilator/$name
  if [ ! -s "$run/coverage.dat" ] || [ ! -f "$run/tb_status.txt" ] \
     || grep -q "simulator exited with an error\|tb_top: time-out" "$run/sim.log" 2>/dev/null; then
    echo "coverage: case $name did not run to its end"
    missing=$((missing + 1))
  else
    data+=("$run/coverage.dat")
  fi
done
[ ${#data[@]} -gt 0 ] || { echo "coverage: no coverage data"; exit 1; }

# Merge and report
verilator_coverage --write "$out/merged.dat" "${data[@]}" > "$out/merge.log" 2>&1 \
  || { cat "$out/merge.log"; echo "coverage: merge failed"; exit 1; }
( cd "$out/source" && verilator_coverage --annotate ../annotated ../merged.dat > ../annotate.log 2>&1 ) \
  || echo "coverage: no annotated sources, see $out/annotate.log"
python3 scripts/coverage_report.py "$out/merged.dat" --bar "$bar" --source "$out/source" --files $design \
  | tee "$out/report.txt"
status=${PIPESTATUS[0]}

failed=$(grep -cE "^FAIL [a-z0-9_]+ \([0-9]+ s\)" "$out/cases.txt")
cat "$out/commit.txt"
echo "coverage: ${#cases[@]} cases, $failed failed their checks, $missing did not run, $(( $(date +%s) - start )) s"
[ $status -eq 0 ] && [ $missing -eq 0 ]
