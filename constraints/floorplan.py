# ============================================================================
# floorplan.py : pre-place hook for nextpnr-ecp5
# ============================================================================
# Counts the cells of each unit so the placement report can be read per unit.
# No region is constrained in this revision; see runs/pnr for the reasons.

from collections import Counter

units = Counter()
for name, cell in ctx.cells:
    top = name.split(".")[0]
    units[top] += 1

for unit, count in sorted(units.items(), key=lambda item: -item[1])[:16]:
    print(f"floorplan: {unit:40s} {count:7d} cells")
