#!/usr/bin/env python3
# ============================================================================
# region_fill.py : cells of each floorplan region against its capacity
# ============================================================================
import argparse
import ast
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

DEFAULT_TILEGRID = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/tilegrid.json"

# ----------------------------------------------------------------------------
# Device sites
# ----------------------------------------------------------------------------
# Trellis names tiles R<row>C<col>, which nextpnr-ecp5 uses as y and x. A PLC2
# tile holds 8 LUTs, 8 flip-flops and one distributed RAM (slices A and B
# store, slice C writes). Block RAM and multiplier sites sit on the MIB tile
# types below. Checked against the bel list of nextpnr-ecp5 for the 85k part
# (10455 logic tiles, 208 DP16KD, 156 MULT18X18D).
LOGIC_TILE = re.compile(r"PLC2")
EBR_TILE = re.compile(r"MIB_EBR[0246]|EBR_CMUX_[UL]R")
DSP_TILE = re.compile(r"MIB_DSP[0145]")
LUTS_PER_TILE = 8
FFS_PER_TILE = 8

# A TRELLIS_DPR16X4 takes four LUTs of slices A and B and both LUTs of slice C.
LUTS_PER_DPRAM = 6


def fail(message):
    print(f"region_fill: {message}", file=sys.stderr)
    sys.exit(1)


def read_device(path):
    try:
        grid = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read tile grid {path}: {error}")
    sites = defaultdict(set)
    for name, tile in grid.items():
        match = re.search(r"R(\d+)C(\d+)", name)
        if match is None or "type" not in tile:
            fail(f"unexpected tile entry {name} in {path}")
        location = (int(match.group(2)), int(match.group(1)))
        for kind, pattern in (("logic", LOGIC_TILE), ("ebr", EBR_TILE), ("dsp", DSP_TILE)):
            if pattern.fullmatch(tile["type"]):
                sites[kind].add(location)
    if not sites["logic"] or not sites["ebr"]:
        fail(f"no logic or block RAM tiles in {path}")
    return sites


# ----------------------------------------------------------------------------
# Floorplan tables
# ----------------------------------------------------------------------------
def read_floorplan(path):
    try:
        tree = ast.parse(Path(path).read_text(), filename=str(path))
    except (OSError, SyntaxError) as error:
        fail(f"cannot read floorplan {path}: {error}")
    tables = {}
    for node in tree.body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 \
                and isinstance(node.targets[0], ast.Name) and node.targets[0].id in ("regions", "owners"):
            try:
                tables[node.targets[0].id] = ast.literal_eval(node.value)
            except ValueError:
                fail(f"{path}: {node.targets[0].id} is not a literal table")
    if "regions" not in tables or "owners" not in tables:
        fail(f"{path}: no regions or owners table")

    regions, owners = tables["regions"], tables["owners"]
    if not isinstance(regions, dict) or not regions:
        fail(f"{path}: regions is not a table of rectangles")
    for name, corners in regions.items():
        if not (isinstance(corners, tuple) and len(corners) == 4 and all(isinstance(v, int) for v in corners)
                and corners[0] <= corners[2] and corners[1] <= corners[3]):
            fail(f"{path}: region {name} is not (x0, y0, x1, y1)")
    if not isinstance(owners, list) or not owners:
        fail(f"{path}: owners is not a list of (prefix, region)")
    for entry in owners:
        if not (isinstance(entry, tuple) and len(entry) == 2 and isinstance(entry[0], str)):
            fail(f"{path}: owner entry {entry!r} is not (prefix, region)")
        if entry[1] not in regions:
            fail(f"{path}: prefix {entry[0]} names unknown region {entry[1]}")
    return regions, owners


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    try:
        design = json.loads(Path(path).read_text())
        modules = design["modules"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read netlist {path}: {error}")
    tops = [name for name, module in modules.items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        fail(f"{path}: expected one top module, found {len(tops)}")
    cells = modules[tops[0]].get("cells", {})
    if not cells:
        fail(f"{path}: top module {tops[0]} has no cells")
    return cells


# Each netlist cell is split into the pieces that nextpnr places. A dict maps
# a piece name (as nextpnr names it after packing) to its kind.
def pieces(name, cell):
    kind = cell["type"]
    if kind == "LUT4":
        return {name: "logic"}
    if kind == "CCU2C":
        return {f"{name}$CCU2_COMB0": "carry", f"{name}$CCU2_COMB1": "carry"}
    if kind == "TRELLIS_DPR16X4":
        parts = {f"{name}$DPRAM_COMB{i}": "lutram" for i in range(4)}
        parts[f"{name}$RAMW_BLOCK0"] = "ramw"
        parts[f"{name}$RAMW_BLOCK1"] = "ramw"
        parts[f"{name}$RAMW_SLICE"] = "dpram"
        return parts
    if kind == "TRELLIS_FF":
        return {name: "ff"}
    if kind == "DP16KD":
        return {name: "ebr"}
    if kind in ("MULT18X18D", "ALU54B"):
        return {name: "dsp"}
    return {}


# Flip-flops with data straight from or to a pad, which nextpnr moves into I/O
# logic. This is close to, not exactly, the packer's own rule.
def io_registers(cells):
    pad_bits = set()
    for cell in cells.values():
        if cell["type"] == "TRELLIS_IO":
            for port in ("O", "I", "T"):
                pad_bits.update(b for b in cell["connections"].get(port, []) if isinstance(b, int))
    absorbed = set()
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        bits = cell["connections"].get("DI", []) + cell["connections"].get("Q", [])
        if any(isinstance(b, int) and b in pad_bits for b in bits):
            absorbed.add(name)
    return absorbed


def assign(cells, owners):
    region_of = {}
    claimed = Counter()
    for name in cells:
        for prefix, region in owners:
            if name.startswith(prefix):
                region_of[name] = region
                claimed[prefix] += 1
                break
    dead = [prefix for prefix, _ in owners if claimed[prefix] == 0]
    if dead:
        fail("prefix matches no cell: " + ", ".join(dead))
    return region_of


def piece_regions(cells, region_of):
    driver = {}
    for name, cell in cells.items():
        outputs = {"LUT4": [("Z", name)],
                   "CCU2C": [("S0", f"{name}$CCU2_COMB0"), ("S1", f"{name}$CCU2_COMB1")],
                   "TRELLIS_DPR16X4": [("DO", f"{name}$DPRAM_COMB")]}.get(cell["type"], [])
        for port, piece in outputs:
            bits = cell["connections"].get(port, [])
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    driver[bit] = f"{piece}{index}" if port == "DO" else piece

    placed_in = {}
    for name, cell in cells.items():
        for piece in pieces(name, cell):
            if name in region_of:
                placed_in[piece] = region_of[name]

    # same rule as the pre-place hook: the register's region wins for the
    # LUT that feeds it, and a register without a rule follows that LUT
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        bits = [b for b in cell["connections"].get("DI", []) if isinstance(b, int)]
        comb = driver.get(bits[0]) if bits else None
        if comb is None:
            continue
        if name in placed_in:
            placed_in[comb] = placed_in[name]
        elif comb in placed_in:
            placed_in[name] = placed_in[comb]
    return placed_in


# ----------------------------------------------------------------------------
# Fill table
# ----------------------------------------------------------------------------
def inside(location, corners):
    x0, y0, x1, y1 = corners
    return x0 <= location[0] <= x1 and y0 <= location[1] <= y1


def percent(used, capacity):
    return f"{100.0 * used / capacity:.1f}" if capacity else ("-" if used == 0 else "over")


def main():
    parser = argparse.ArgumentParser(description="Fill of each floorplan region")
    parser.add_argument("netlist", help="synthesized netlist (yosys JSON)")
    parser.add_argument("--floorplan", default="constraints/floorplan.py")
    parser.add_argument("--tilegrid", default=DEFAULT_TILEGRID, help="Trellis tilegrid.json of the LFE5U-85F")
    parser.add_argument("--limit", type=float, help="fail when a region's LUT fill, nested regions included, "
                        "exceeds this percentage")
    args = parser.parse_args()

    regions, owners = read_floorplan(args.floorplan)
    sites = read_device(args.tilegrid)
    cells = read_netlist(args.netlist)
    absorbed = io_registers(cells)
    region_of = assign(cells, owners)
    piece_region = piece_regions(cells, region_of)

    count = defaultdict(Counter)
    for name, cell in cells.items():
        if name in absorbed:
            continue
        for piece, kind in pieces(name, cell).items():
            count[piece_region.get(piece, "none")][kind] += 1

    # a region also holds the cells of every region that lies in it
    area = {name: {t for t in sites["logic"] if inside(t, corners)} for name, corners in regions.items()}
    nested = {name: [other for other in regions if other != name and area[other] <= area[name]]
              for name in regions}

    header = ("region", "tiles", "logic", "carry", "RAM LUT", "LUT %", "FF", "FF %",
              "DPRAM", "DPRAM %", "EBR", "MULT", "nested regions", "nested LUT %", "nested FF %")
    rows = []
    over = []
    for name, corners in regions.items():
        tiles = len(area[name])
        ebr_sites = sum(inside(t, corners) for t in sites["ebr"])
        dsp_sites = sum(inside(t, corners) for t in sites["dsp"])
        own = count[name]
        luts = own["logic"] + own["carry"] + own["lutram"] + own["ramw"]
        total = Counter(own)
        for other in nested[name]:
            total.update(count[other])
        total_luts = total["logic"] + total["carry"] + total["lutram"] + total["ramw"]
        worst = 100.0 * max(luts, total_luts) / (LUTS_PER_TILE * tiles) if tiles else float("inf")
        if args.limit is not None and worst > args.limit:
            over.append(f"{name} {worst:.1f} %")
        rows.append((name, tiles, own["logic"], own["carry"], own["lutram"] + own["ramw"],
                     percent(luts, LUTS_PER_TILE * tiles), own["ff"], percent(own["ff"], FFS_PER_TILE * tiles),
                     own["dpram"], percent(own["dpram"], tiles), f"{own['ebr']}/{ebr_sites}",
                     f"{own['dsp']}/{dsp_sites}", "+".join(nested[name]) or "-",
                     percent(total_luts, LUTS_PER_TILE * tiles) if nested[name] else "-",
                     percent(total["ff"], FFS_PER_TILE * tiles) if nested[name] else "-"))
    free = count["none"]
    rows.append(("none", "-", free["logic"], free["carry"], free["lutram"] + free["ramw"], "-", free["ff"],
                 "-", free["dpram"], "-", str(free["ebr"]), str(free["dsp"]), "-", "-", "-"))

    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(str(h).ljust(w) if i in (0, 12) else str(h).rjust(w) for i, (h, w) in enumerate(zip(header, widths))))
    print(rule)
    for row in rows:
        print("  ".join(str(v).ljust(w) if i in (0, 12) else str(v).rjust(w) for i, (v, w) in enumerate(zip(row, widths))))
    print(rule)
    print(f"LUT % counts {LUTS_PER_DPRAM} LUTs for each distributed RAM. {len(absorbed)} flip-flops "
          "beside a pad are left out, because nextpnr moves them into I/O logic.")
    if over:
        fail(f"LUT fill above {args.limit:g} %: " + ", ".join(over))


if __name__ == "__main__":
    main()
