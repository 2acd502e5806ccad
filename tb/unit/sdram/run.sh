#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the SDRAM channel unit tests
# ============================================================================
# usage: tb/unit/sdram/run.sh [test ...]     default: every test
#        tb/unit/sdram/run.sh faults          each check on a bad input
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/sdram/sim
mkdir -p "$out"

sources=(
  "$root/rtl/pkg/atb_pkg.sv"
  "$root/rtl/common/cdc_sync.sv"
  "$root/rtl/common/reset_sync.sv"
  "$root/rtl/sdram/sdram_head.sv"
  "$root/rtl/sdram/sdram_queue.sv"
  "$root/rtl/sdram/sdram_resp_fifo.sv"
  "$root/rtl/sdram/sdram_hold.sv"
  "$root/rtl/sdram/sdram_engine.sv"
  "$root/rtl/sdram/sdram_channel.sv"
  "$root/rtl/io/sdram_io.sv"
  "$root/tb/prim/ecp5_prims.sv"
  "$root/tb/unit/sdram/sdram_model_x16.sv"
  "$root/tb/unit/sdram/tb_sdram_channel.sv"
)

build() {
  local name=$1; shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -I"$root/tb/unit/sdram" --top-module tb_sdram_channel \
    --Mdir "$out/$name" -o sim "$@" "${sources[@]}" > "$out/$name.build.log" 2>&1 \
    || { echo "build $name failed, see $out/$name.build.log"; return 1; }
}

# run one case, expect PASS (good) or FAIL (bad)
run() {
  local name=$1 expect=$2; shift 2
  local log=$out/$name.log
  "$out/$1/sim" "${@:2}" > "$log" 2>&1
  local verdict
  verdict=$(grep -E "^(PASS|FAIL)" "$log" | tail -1)
  grep -E "^(random|fence|priority|drain|refresh|streams|reset|host|stripe|verified):" "$log" | sed "s/^/  /"
  if [ "$expect" = good ] && [[ "$verdict" == PASS* ]]; then echo "ok    $name: $verdict"; return 0; fi
  if [ "$expect" = bad ] && [[ "$verdict" == FAIL* ]]; then
    echo "ok    $name: caught ($(grep -m1 -E "ERROR" "$log" | sed 's/^[0-9]* //' | cut -c1-90))"; return 0
  fi
  echo "WRONG $name: ${verdict:-no verdict}, see $log"; return 1
}

# build and run against a copy of one RTL file changed by sed, which must match
planted() {
  local name=$1 file=$2 change=$3; shift 3
  local copy=$out/$name.src/${file##*/}
  mkdir -p "$out/$name.src"
  sed "$change" "$root/$file" > "$copy"
  if cmp -s "$root/$file" "$copy"; then
    echo "WRONG $name: the change to ${file##*/} matched nothing"; return 1
  fi
  local kept=("${sources[@]}") i rc=1
  for i in "${!sources[@]}"; do [ "${sources[$i]}" = "$root/$file" ] && sources[$i]=$copy; done
  build "$name" && run "$name" bad "$name" "$@" && rc=0
  sources=("${kept[@]}")
  return $rc
}

status=0
if [ "${1:-}" = faults ]; then
  build main || exit 1
  build trcd -GT_RCD=2 && run trcd bad trcd +test=random +seed=3 || status=1
  build trp  -GT_RP=2  && run trp  bad trp  +test=random +seed=3 || status=1
  build tras -GT_RAS=4 && run tras bad tras +test=random +seed=3 || status=1
  build twr  -GT_WR=1  && run twr  bad twr  +test=random +seed=3 || status=1
  build trfc -GT_RFC=8 && run trfc bad trfc +test=refresh || status=1
  build refi -GREFI=1100 && run refi bad refi +test=refresh || status=1
  build token -GTOKEN_RATE=2 && run token bad token +test=drain || status=1
  run read_closed bad main +test=inject +inject=read_closed || status=1
  run act_open    bad main +test=inject +inject=act_open || status=1
  run flip        bad main +test=random +inject=flip || status=1
  run nobarrier   bad main +test=priority +inject=nobarrier || status=1
  run early_fence bad main +test=fence +inject=early_fence || status=1
  run early_lane  bad main +test=host +inject=early_lane || status=1
  run nobreak     bad main +test=stripe +inject=nobreak || status=1
  # walker reads held by the order rule of page-table writes, as before
  planted hazard rtl/sdram/sdram_channel.sv \
    "s/check_pending = check_cmd.kind == CMD_WRITE/check_pending = 1'b1/" +test=priority || status=1
  # read word taken one edge early and one edge late
  planted capture_early rtl/sdram/sdram_engine.sv \
    "s/MARKS = READ_DELAY + 2;/MARKS = READ_DELAY + 1;/" +test=random +seed=3 || status=1
  planted capture_late rtl/sdram/sdram_engine.sv \
    "s/MARKS = READ_DELAY + 2;/MARKS = READ_DELAY + 3;/" +test=random +seed=3 || status=1
  build window -GT_AC=8.0 && run window bad window +test=inject || status=1
  run short_runs  bad main +test=streams +run_words=1 || status=1
  run norewind    bad main +test=reset +inject=norewind || status=1
  # two refreshes before the mode register, as some parts do not accept
  planted two_refreshes rtl/sdram/sdram_engine.sv \
    "s/init_refs <= 4'(INIT_REFS);/init_refs <= 4'd2;/" +test=reset || status=1
  # drain queue rewound to the core's delayed retire count, and a stripe
  # dropped by the reset counted as kept
  planted drain_lag rtl/sdram/sdram_channel.sv \
    "s/.KEEP(1)) u_drain_queue/.KEEP(0)) u_drain_queue/; s/.rd_rewind_ptr(PW'(0))/.rd_rewind_ptr(drain_retired)/" \
    +test=drain_reset || status=1
  planted drain_cut rtl/sdram/sdram_queue.sv \
    "s/if (!KEEP) retp <= '0;/if (!KEEP) retp <= '0; else if (rd_retire) retp <= retp + 1'b1;/" \
    +test=drain_reset || status=1
  exit $status
fi

tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=(random fence priority drain refresh streams reset drain_reset inject host stripe)
build main || exit 1
for t in "${tests[@]}"; do
  run "$t" good main +test="$t" +seed=1 || status=1
done
exit $status
