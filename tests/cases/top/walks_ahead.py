# ============================================================================
# walks_ahead.py : hit writes queued behind page walks on all four ports
# ============================================================================

from common import *

WRITES = 24


def build(case):
    start(case)
    case.latency_us = 20.0

    for port in range(PORTS):
        root, leaf = table_pages(port)
        base = (port + 1) << 32
        case.map_pages(root, None, [leaf], 0, data_pages(port, 2 * WRITES + 2))
        case.region(16 + port, base, (2 * WRITES + 2) * PAGE, 0x100 + port, root)

    # page 0 of each region is cached first
    for port in range(PORTS):
        key = ((16 + port) << 12) | (0x100 + port)
        case.write(port, key, (port + 1) << 32, 256)
    case.wait_idle()

    # a miss two pages on, so no prefetch covers it, then a hit on page 0
    for n in range(WRITES):
        for port in range(PORTS):
            key = ((16 + port) << 12) | (0x100 + port)
            base = (port + 1) << 32
            case.write(port, key, base + (2 * n + 2) * PAGE + 0x40, 256)
            case.write(port, key, base + 0x100 + 256 * (n % 14), 256, hit=True)
    case.wait_idle()

    for port in range(PORTS):
        for ppn in data_pages(port, 6):
            case.dump_page(ppn)
