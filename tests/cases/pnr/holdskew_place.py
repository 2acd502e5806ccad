# ============================================================================
# holdskew_place.py : pre-place hook, corner regions of the test design
# ============================================================================
regions = {
    "north_west": (2, 2, 6, 6),
    "north_east": (118, 2, 123, 6),
    "south_west": (2, 88, 6, 92),
    "south_east": (118, 88, 123, 92),
    "rx_":        (60, 40, 63, 43),
}

for name, box in regions.items():
    ctx.createRectangularRegion(name, *box)

for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for prefix in regions:
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, prefix)
