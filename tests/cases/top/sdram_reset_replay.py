# ============================================================================
# sdram_reset_replay.py : SDRAM reset with walks, fences and a commit waiting
# ============================================================================

from common import *
from atbara_ref.aborts import *

PAGES = 16                   # written pages per port, every second region page
SIZE = 2000


def build(case):
    aborts = Aborts(case)
    start(case)

    keys = {}
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, 2 * PAGES))
        case.region(16 + port, (port + 1) << 32, 2 * PAGES * PAGE, 0x100 + port, root)
        keys[port] = ((16 + port) << 12) | (0x100 + port)
        aborts.sender_timeout(port, 30000)

    # every write a miss, so walker reads and fences are in flight at the reset
    for page in range(PAGES):
        for port in range(PORTS):
            case.write(port, keys[port], ((port + 1) << 32) + 2 * page * PAGE + 0x300, SIZE)

    # PLL LL loses its reference in mid-traffic
    aborts.wait_ns(25000)
    aborts.ref_clock(REF_SDRAM, False)
    aborts.wait_reset(SDRAM, 1)
    aborts.wait_ns(2000)

    # a commit needs a host fence, so it waits for the replay, and the read
    # behind it waits too
    root, leaf = table_pages(0)
    case.region(30, 0x7 << 32, 2 * PAGE, 0x30, root, wait=False)
    aborts.read(R_ID, 0x41544252, wait=False)
    aborts.ref_clock(REF_SDRAM, True)
    aborts.wait_reset(SDRAM, 0)
    case.wait_acks()
    aborts.wait_settled()

    # the new region places through the page table written before the reset
    case.write(0, (30 << 12) | 0x30, (0x7 << 32) + 0x1800 + 0x300, 700)
    aborts.wait_settled()

    for port in range(PORTS):
        for ppn in data_pages(port, 2 * PAGES):
            case.dump_page(ppn)
