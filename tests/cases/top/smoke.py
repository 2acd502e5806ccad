# ============================================================================
# smoke.py : main write path on all four ports
# ============================================================================

from common import *


def build(case):
    start(case)

    for port in range(PORTS):
        root, leaf = table_pages(port)
        pages = data_pages(port, 12)
        pages[9] = None                       # unmapped page for a fault
        base = ((port + 1) << 32) + 0x800     # unaligned base
        case.map_pages(root, None, [leaf], 0, pages)
        case.region(16 + port, base, 11 * PAGE, 0x100 + port, root)
        case.region(40 + port, base, 11 * PAGE, 0x200 + port, root, writable=False)
        case.region(50 + port, base, 11 * PAGE, 0x300 + port, root)
        case.revoke(50 + port)
        # refused at commit: the last page number would not fit in 18 bits
        case.region(60 + port, base, (1 << 30) - 1, 0x400 + port, root)

    for port in range(PORTS):
        base = ((port + 1) << 32) + 0x800
        key = ((16 + port) << 12) | (0x100 + port)
        case.write(port, key, base + 0x100, 200)                          # within one page
        case.write(port, key, base + 0x1000 - 0x800 - 300, 600)          # straddles a page
        case.write(port, key, base + 0x1800 + 5, 10000)                  # several pages
        case.write(port, key, base + 0x1800 + 5 + 10000, 256)            # hit after the fill
        case.write(port, key, base + 0x1800 + 5 + 10256, 256)
        case.write(port, ((50 + port) << 12) | (0x300 + port), base, 64)  # revoked key
        case.write(port, ((40 + port) << 12) | (0x200 + port), base, 64)  # read-only
        case.write(port, key, base + 11 * PAGE - 100, 101)               # out of bounds
        case.write(port, key, base + 8 * PAGE, 3000, 1000)               # fault in third packet
        case.write(port, key, base + 0x9, 1)                             # one byte
        case.write(port, ((60 + port) << 12) | (0x400 + port), base, 16)  # refused region
    case.wait_idle()

    for port in range(PORTS):
        for ppn in data_pages(port, 12):
            case.dump_page(ppn)
