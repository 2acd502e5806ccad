#!/usr/bin/env python3
# ============================================================================
# growth_table.py : growth of the counter units against their budget
# ============================================================================
"""Reads the four out-of-context logs that scripts/ooc_growth.sh leaves and
prints the growth of each unit. Exits nonzero when a log or a figure is
missing, a run failed, or a unit grew beyond its budget."""

import pathlib
import re
import sys

# budget of the counters, a tenth of each unit's figure in the requirements
BUDGET = {
    "region_table": {"luts": 200, "ebr": 3},
    "host_block":   {"luts": 450, "ebr": 0},
}

FIGURES = {"luts": r"TRELLIS_COMB:\s+(\d+)/", "ebr": r"DP16KD:\s+(\d+)/", "ffs": r"TRELLIS_FF:\s+(\d+)/"}


class Unreadable(Exception):
    pass


def read(folder, side, unit):
    log = folder / f"{side}-{unit}.txt"
    status = folder / f"{side}-{unit}.status"
    if not log.exists() or not status.exists():
        raise Unreadable(f"{side} {unit}: no log or status")
    text = log.read_text()
    figures = {}
    for name, pattern in FIGURES.items():
        found = re.search(pattern, text)
        if not found:
            raise Unreadable(f"{side} {unit}: no {name} figure")
        figures[name] = int(found.group(1))
    figures["clocks"] = re.findall(r"Max frequency for clock +'([^']+)': ([\d.]+) MHz", text)
    if not figures["clocks"]:
        raise Unreadable(f"{side} {unit}: no clock figure")
    figures["ok"] = status.read_text().strip() == "0"
    return figures


def main():
    folder = pathlib.Path(sys.argv[1])
    failed = False
    print(f"{'unit':<14}{'LUTs':>7}{'after':>7}{'growth':>8}{'budget':>8}"
          f"{'EBR':>5}{'after':>7}{'growth':>8}{'budget':>8}  result")
    for unit, budget in BUDGET.items():
        try:
            before = read(folder, "before", unit)
            after = read(folder, "after", unit)
        except Unreadable as error:
            print(f"growth: {error}")
            failed = True
            continue
        luts = after["luts"] - before["luts"]
        ebr = after["ebr"] - before["ebr"]
        ok = before["ok"] and after["ok"] and luts <= budget["luts"] and ebr <= budget["ebr"]
        failed |= not ok
        print(f"{unit:<14}{before['luts']:>7}{after['luts']:>7}{luts:>+8}{budget['luts']:>8}"
              f"{before['ebr']:>5}{after['ebr']:>7}{ebr:>+8}{budget['ebr']:>8}  {'pass' if ok else 'FAIL'}")
        for side, figures in (("before", before), ("after", after)):
            clocks = ", ".join(f"{name} {mhz}" for name, mhz in figures["clocks"])
            timing = "met" if figures["ok"] else "MISSED"
            print(f"  {side:<7}{figures['ffs']} flip-flops, clocks {clocks} MHz, {timing}")
    print(f"growth: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
