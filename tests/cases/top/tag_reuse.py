# ============================================================================
# tag_reuse.py : a re-registered index and tag never hits old translations
# ============================================================================

from common import *


def build(case):
    start(case)

    old_pages = {}
    new_pages = {}
    for port in range(PORTS):
        index = 5 + port
        base = (0x40 + port) << 32
        old_root, old_leaf = TABLE_BASE + 100 + 4 * port, TABLE_BASE + 101 + 4 * port
        new_root, new_leaf = TABLE_BASE + 102 + 4 * port, TABLE_BASE + 103 + 4 * port
        old_pages[port] = data_pages(port, 2, first=50)
        new_pages[port] = data_pages(port, 2, first=60)
        case.map_pages(old_root, None, [old_leaf], 0, old_pages[port])
        case.map_pages(new_root, None, [new_leaf], 0, new_pages[port])
        case.region(index, base, 2 * PAGE, 7, old_root)

    # fill the cache with the old translations
    for port in range(PORTS):
        key = ((5 + port) << 12) | 7
        case.write(port, key, ((0x40 + port) << 32) + 0x100, 256)
        case.write(port, key, ((0x40 + port) << 32) + 0x1100, 256)
    case.wait_idle()

    # revoke, then register the same index and tag on a new page table
    for port in range(PORTS):
        case.revoke(5 + port)
        case.region(5 + port, (0x40 + port) << 32, 2 * PAGE, 7, TABLE_BASE + 102 + 4 * port)

    for port in range(PORTS):
        key = ((5 + port) << 12) | 7
        case.write(port, key, ((0x40 + port) << 32) + 0x200, 512)
        case.write(port, key, ((0x40 + port) << 32) + 0x1200, 512)
    case.wait_idle()

    for port in range(PORTS):
        for ppn in old_pages[port] + new_pages[port]:
            case.dump_page(ppn)
