#!/usr/bin/env bash
# ============================================================================
# release.sh : every sign-off stage from a clean checkout, one record
# ============================================================================
# usage: scripts/release.sh VERSION
# Stages run in three lanes side by side. A stage that fails is recorded
# and the lane goes on, so every stage has a result in the record.
set -uo pipefail
cd "$(dirname "$0")/.."

version=${1:?usage: scripts/release.sh VERSION}

if [ -n "$(git status --porcelain)" ]; then
  echo "release: the checkout has changes, a release needs a clean one" >&2
  exit 1
fi
if [ -n "$(ls -A build 2>/dev/null)" ]; then
  echo "release: build/ is not empty, a release starts from an empty one" >&2
  exit 1
fi

out=build/release
mkdir -p "$out"
git rev-parse HEAD > "$out/commit.txt"
echo "$version" > "$out/version.txt"
date -u +%Y-%m-%dT%H:%M:%SZ > "$out/start.txt"

stage() {
  local name=$1; shift
  local start=$(date +%s) status=0
  "$@" > "$out/$name.log" 2>&1 || status=$?
  echo "$status $start $(date +%s)" > "$out/$name.status"
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Synthesis is made once, by CI, and the stages that read the netlist follow
# it in the same lane.
# the full-length runs take longest, so they start first
lane_full() {
  stage full make full
  stage jitter make jitter
}

lane_device() {
  stage ci bash .ci/run
  stage pnr make pnr
  stage netlist make netlist
  stage bitstream bash -c '
    seed=$(cat constraints/seed)
    config=build/pnr/current/seed$seed/atbara.config
    [ -s "$config" ] || { echo "release: no routed design for seed $seed"; exit 1; }
    ecppack --input "$config" --bit build/release/atbara.bit
    sha256sum build/release/atbara.bit'
}

lane_checks() {
  stage top make top
  stage coverage make coverage
  stage icarus make icarus
  stage model make model
  stage unit-mutants make unit-mutants
  stage ooc make ooc
  stage growth make growth
}

lane_full &
lane_device &
lane_checks &
wait

date -u +%Y-%m-%dT%H:%M:%SZ > "$out/end.txt"

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
python3 scripts/release_record.py "$out" "runs/release/release-$version.md"
