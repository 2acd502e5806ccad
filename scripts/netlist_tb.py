#!/usr/bin/env python3
# ============================================================================
# netlist_tb.py : testbench copy for the gate-level netlist
# ============================================================================

import re
import shutil
import sys
from pathlib import Path

REFERENCE = re.compile(
    r"\b(?:tb_top\.)?dut\.([A-Za-z_]\w*)((?:\[[^\]]*\])*(?:\.[A-Za-z_]\w*(?:\[[^\]]*\])*)*)")
NET = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)\s*;", re.M)
STAND_IN = "tb_top.netlist_void"


def main():
    netlist, source, target = (Path(arg) for arg in sys.argv[1:4])
    nets = set(NET.findall(netlist.read_text()))
    if not nets:
        print(f"netlist_tb: no net found in {netlist}")
        return 1
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)

    for path in sorted(source.iterdir()):
        if not path.is_file():
            continue
        text = path.read_text()
        moved = 0

        # The flattened netlist keeps no hierarchy, so a probe below the top
        # module's nets (dut.u_cache.stage_valid) reads a stand-in of zero.
        # The stand-in is one bit wide, so that a concatenation of one-bit
        # probes keeps its width.
        def redirect(match):
            nonlocal moved
            if match.group(1) in nets and not match.group(2):
                return match.group(0)
            moved += 1
            return STAND_IN

        text = REFERENCE.sub(redirect, text)
        if path.name == "tb_top.sv":
            text, count = re.subn(r"^module tb_top;$",
                                  "module tb_top;\n\n  logic netlist_void = 1'b0;",
                                  text, count=1, flags=re.M)
            if count != 1:
                print("netlist_tb: no tb_top module header")
                return 1
        if moved:
            print(f"netlist_tb: {path.name}: {moved} references below the top nets read as zero")
        (target / path.name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
