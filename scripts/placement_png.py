#!/usr/bin/env python3
# ============================================================================
# placement_png.py : small picture of a routed placement, one colour a unit
# ============================================================================
# usage: scripts/placement_png.py PLACEMENT_TXT OUT_PNG

import struct
import sys
import zlib

WIDTH, HEIGHT, SCALE = 127, 96, 5
COLOURS = {
    "g_port[0].u_rx": (230, 25, 75), "g_port[1].u_rx": (245, 130, 48),
    "g_port[2].u_rx": (255, 225, 25), "g_port[3].u_rx": (210, 245, 60),
    "g_port[0].u_place": (60, 180, 75), "g_port[1].u_place": (70, 240, 240),
    "g_port[2].u_place": (0, 130, 200), "g_port[3].u_place": (145, 30, 180),
    "u_regions": (240, 50, 230), "u_cache": (128, 0, 0), "u_wpath": (170, 110, 40),
    "g_chan[0].u_sdram": (0, 0, 128), "g_chan[1].u_sdram": (0, 128, 128),
    "u_host": (128, 128, 0), "other": (160, 160, 160),
}

counts = {}
for line in open(sys.argv[1]):
    unit, x, y = line.split()
    key = (int(x), int(y))
    counts.setdefault(key, {}).setdefault(unit, 0)
    counts[key][unit] += 1

pixels = [[(255, 255, 255)] * (WIDTH * SCALE) for _ in range(HEIGHT * SCALE)]
for (x, y), units in counts.items():
    colour = COLOURS.get(max(units, key=units.get), (0, 0, 0))
    for dy in range(SCALE):
        for dx in range(SCALE):
            pixels[y * SCALE + dy][x * SCALE + dx] = colour

raw = b"".join(b"\x00" + bytes(c for px in row for c in px) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH * SCALE, HEIGHT * SCALE, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(sys.argv[2], "wb").write(png)
