#!/usr/bin/env bash
# ============================================================================
# holdskew_make.sh : place the hold skew test design and trim its outputs
# ============================================================================
# usage: tests/cases/pnr/holdskew_make.sh OUTPUT_FOLDER
set -euo pipefail
cd "$(dirname "$0")"
build=$(mkdir -p "${1:?usage: holdskew_make.sh OUTPUT_FOLDER}" && cd "$1" && pwd)

for variant in clean plant; do
  define=""
  [ "$variant" = plant ] && define="-DPLANT"
  yosys -q -p "read_verilog -sv $define holdskew_top.sv; synth_ecp5 -top holdskew_top -json $build/$variant.json"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$build/$variant.json" --lpf holdskew.lpf \
    --pre-place holdskew_place.py --report "$build/$variant.report.json" --detailed-timing-report \
    --write "$build/$variant.routed.json" -l "$build/$variant.log" -q

  # keep only what check_hold_skew.py reads
  python3 - "$build" "$variant" <<'PYTHON'
import json
import sys

build, variant = sys.argv[1:]
routed = json.load(open(f"{build}/{variant}.routed.json"))
top = routed["modules"]["top"]
cells = {name: {"type": cell["type"],
                "attributes": {"NEXTPNR_BEL": cell["attributes"]["NEXTPNR_BEL"]},
                "port_directions": cell["port_directions"],
                "connections": cell["connections"]}
         for name, cell in top["cells"].items()}
nets = {}
for name, net in top["netnames"].items():
    nets[name] = {"bits": net["bits"]}
    if net["attributes"].get("ROUTING", "").strip():
        nets[name]["attributes"] = {"ROUTING": net["attributes"]["ROUTING"]}
with open(f"{build}/holdskew_{variant}.routed.json", "w") as out:
    json.dump({"modules": {"top": {"cells": cells, "netnames": nets}}}, out, indent=0, sort_keys=True)

report = json.load(open(f"{build}/{variant}.report.json"))
for net in report["detailed_net_timings"]:
    net.pop("sources", None)
with open(f"{build}/holdskew_{variant}.report.json", "w") as out:
    json.dump({"fmax": report["fmax"], "detailed_net_timings": report["detailed_net_timings"]},
              out, indent=0, sort_keys=True)

lines = open(f"{build}/{variant}.log").read().splitlines()
start = max(i for i, line in enumerate(lines) if line == "Info: Routing complete.")
kept = [line for line in lines[:start] if "promoting clock net" in line or "routing clock net" in line] + lines[start:]
with open(f"{build}/holdskew_{variant}.log", "w") as out:
    out.write("\n".join(kept) + "\n")
PYTHON
done
