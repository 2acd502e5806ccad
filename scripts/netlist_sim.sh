#!/usr/bin/env bash
# ============================================================================
# netlist_sim.sh : top-level cases on the synthesized netlist
# ============================================================================
# usage: scripts/netlist_sim.sh [-d DESIGN_JSON] [-t TIMEOUT_US] [CASE...]
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

design=build/synth/current/atbara_top.json
timeout_us=3000
while getopts "d:t:" opt; do
  case $opt in
    d) design=$OPTARG ;;
    t) timeout_us=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -gt 0 ] || set -- smoke
[ -s "$design" ] || { echo "netlist: no synthesized design at $design"; exit 1; }

# Netlist
out=build/covnet/netlist
mkdir -p "$out"
yosys -q -p "read_json $design; write_verilog -noattr $out/atbara_top.tmp.v" > "$out/yosys.log" 2>&1 \
  || { cat "$out/yosys.log"; echo "netlist: write_verilog failed"; exit 1; }
cmp -s "$out/atbara_top.tmp.v" "$out/atbara_top.v" || mv "$out/atbara_top.tmp.v" "$out/atbara_top.v"
rm -f "$out/atbara_top.tmp.v"
grep -o "^  [A-Za-z_\\$][A-Za-z0-9_\$]* " "$out/atbara_top.v" | sort | uniq -c | grep -v "assign\|wire\|input\|output\|inout" \
  > "$out/cells.txt"
cat "$out/cells.txt"

# Testbench on the netlist
python3 scripts/netlist_tb.py "$out/atbara_top.v" tb/top "$out/tb"

# The install's cells_sim.v declares DP16KD as an empty black box. The cell
# models are read ahead of it and Verilator keeps the first declaration of a
# module, so MODDUP is waived. NO_INCLUDES keeps the I/O wrapper cells out,
# since the testbench's own primitive models declare those. The packages are
# read for the testbench's use of their functions. The generated C++ is cut
# into 16 groups, because with one group per job a single compile of the
# netlist's logic held the build for over an hour.
cells=$(yosys-config --datdir)
packages=$(scripts/rtl_files.sh | grep "_pkg\.sv$")
export SIM_DESIGN="$packages tb/netlist/ecp5_cells.sv $out/atbara_top.v $cells/ecp5/cells_sim.v $cells/simcells.v"
export SIM_FLAGS="-Wno-MODDUP -DNO_INCLUDES -I$cells/ecp5 --output-groups 16"
export SIM_TB=$out/tb
export SIM_RUNS=$out/runs
export SIM_JOBS=${SIM_JOBS:-4}
scripts/sim_top.sh -t "$timeout_us" "$@"
