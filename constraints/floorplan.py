# ============================================================================
# floorplan.py : pre-place hook for nextpnr-ecp5, unit regions
# ============================================================================
# The device grid is 126 x 95 tiles with block RAM rows at y = 22, 46, 70
# and 82. Ports sit under their pins on the top edge with their buffers in
# row 22, the SDRAM channels beside their pins on the left and right edges,
# the host logic along the bottom edge with row 82, and the core between
# them with the region table and the cache in rows 46 and 70. Each placement
# engine keeps to the half of the core on its port's side. A unit's reset
# copy is placed with the unit when the unit sits in one region. Each registered
# boundary stage sits in the region of the unit that drives it, because the
# logic in front of its registers takes the stage's name. The bridge sits in
# the middle of the bottom edge, between its two halves of the data bus.

from collections import Counter

# The port regions reach down to y = 40, into the top of the core. Ending at
# y = 30 they were 71 % full, and the static placer's legaliser then found no
# tile left for some flip-flops and distributed RAMs and never finished.
regions = {
    "ports_left":  (2, 1, 63, 40),
    "ports_right": (64, 1, 124, 40),
    "sdram_a":     (1, 8, 30, 84),
    "sdram_b":     (96, 8, 125, 84),
    "host":        (16, 74, 110, 94),
    "bridge":      (36, 80, 90, 94),
    "core":        (22, 28, 104, 80),
    "core_left":   (22, 28, 66, 80),
    "core_right":  (60, 28, 104, 80),
}

owners = [
    ("g_port[0].u_rx.u_desc_stage.", "core_left"),
    ("g_port[1].u_rx.u_desc_stage.", "core_left"),
    ("g_port[2].u_rx.u_desc_stage.", "core_right"),
    ("g_port[3].u_rx.u_desc_stage.", "core_right"),
    ("g_port[0].u_rx.", "ports_left"),
    ("g_port[0].u_tx.", "ports_left"),
    ("g_port[1].u_rx.", "ports_left"),
    ("g_port[1].u_tx.", "ports_left"),
    ("g_port[2].u_rx.", "ports_right"),
    ("g_port[2].u_tx.", "ports_right"),
    ("g_port[3].u_rx.", "ports_right"),
    ("g_port[3].u_tx.", "ports_right"),
    ("g_port_rst[0].u_core_port.", "ports_left"),
    ("g_port_rst[0].u_tx_port.", "ports_left"),
    ("g_port_rst[1].u_core_port.", "ports_left"),
    ("g_port_rst[1].u_tx_port.", "ports_left"),
    ("g_port_rst[2].u_core_port.", "ports_right"),
    ("g_port_rst[2].u_tx_port.", "ports_right"),
    ("g_port_rst[3].u_core_port.", "ports_right"),
    ("g_port_rst[3].u_tx_port.", "ports_right"),
    ("g_port_rst[0].", "core_left"),
    ("g_port_rst[1].", "core_left"),
    ("g_port_rst[2].", "core_right"),
    ("g_port_rst[3].", "core_right"),
    ("g_chan_rst[0].u_sdram_chan.", "sdram_a"),
    ("g_chan_rst[1].u_sdram_chan.", "sdram_b"),
    ("u_core_regions.", "core"),
    ("u_core_cache.", "core"),
    ("u_core_wpath.", "core"),
    ("u_core_host.", "host"),
    ("u_sdram_host.", "host"),
    ("g_chan[0].u_sdram.", "sdram_a"),
    ("g_chan[1].u_sdram.", "sdram_b"),
    ("g_chan[0].u_main_stage.", "core"),
    ("g_chan[0].u_prio_stage.", "host"),
    ("g_chan[1].u_main_stage.", "core"),
    ("g_chan[1].u_prio_stage.", "host"),
    ("g_port[0].u_stats.", "ports_left"),
    ("g_port[1].u_stats.", "ports_left"),
    ("g_port[2].u_stats.", "ports_right"),
    ("g_port[3].u_stats.", "ports_right"),
    ("g_chan[0].u_resp_reg.", "sdram_a"),
    ("g_chan[1].u_resp_reg.", "sdram_b"),
    ("u_host.u_bridge.", "bridge"),
    ("u_bridge_io.", "bridge"),
    ("u_host.", "host"),
    ("u_host_edge.", "host"),
    ("u_bus_core.", "core"),
    ("u_bus_ports.", "core"),
    ("u_core_stats.", "core"),
    ("g_port[0].u_place.", "core_left"),
    ("g_port[1].u_place.", "core_left"),
    ("g_port[2].u_place.", "core_right"),
    ("g_port[3].u_place.", "core_right"),
    ("u_regions.", "core"),
    ("u_cache.", "core"),
    ("u_wpath.", "core"),
]

for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

region_of = {}
for cell_name, cell in ctx.cells:
    for prefix, region in owners:
        if cell_name.startswith(prefix):
            region_of[cell_name] = region
            break

# A LUT is packed into the slice of the register it feeds, and takes its
# name from its input net, which may belong to the unit on the other side of
# a boundary. The pair must share one region or it cannot be placed, so the
# register's region wins.
moved = 0
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    net = cell.ports["DI"].net if "DI" in cell.ports else None
    if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_COMB":
        continue
    comb = net.driver.cell.name
    if cell_name in region_of:
        if region_of.get(comb) != region_of[cell_name]:
            region_of[comb] = region_of[cell_name]
            moved += 1
    elif comb in region_of:
        region_of[cell_name] = region_of[comb]

placed = Counter()
for cell_name, region in region_of.items():
    ctx.constrainCellToRegion(cell_name, region)
    placed[region] += 1

for region, count in sorted(placed.items()):
    print(f"floorplan: {region:12s} {count:7d} cells")
print(f"floorplan: {moved} LUTs moved to the region of their register")
