# ============================================================================
# dump_placement.py : post-route hook, cell locations per unit
# ============================================================================
# Writes "unit x y" lines to the file named by PLACEMENT_OUT.

import os

units = ("g_port[0].u_rx", "g_port[1].u_rx", "g_port[2].u_rx", "g_port[3].u_rx",
         "g_port[0].u_place", "g_port[1].u_place", "g_port[2].u_place", "g_port[3].u_place",
         "u_regions", "u_cache", "u_wpath", "g_chan[0].u_sdram", "g_chan[1].u_sdram", "u_host")

with open(os.environ.get("PLACEMENT_OUT", "placement.txt"), "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        unit = next((u for u in units if name.startswith(u + ".")), "other")
        out.write(f"{unit} {loc.x} {loc.y}\n")
