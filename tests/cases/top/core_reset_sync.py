# ============================================================================
# core_reset_sync.py : core reset in mid-traffic, SYNC and EV_CORE_RESET
# ============================================================================

from common import *
from atbara_ref.aborts import *

PAGES = 24
SIZE = 4000


def regions(case):
    keys = {}
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.region(16 + port, (port + 1) << 32, PAGES * PAGE, 0x100 + port, root)
        keys[port] = ((16 + port) << 12) | (0x100 + port)
    return keys


def build(case):
    aborts = Aborts(case)
    start(case)

    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES))
        aborts.sender_timeout(port, 30000)
        aborts.free_pages(data_pages(port, PAGES))
    keys = regions(case)

    for n in range(6):
        for port in range(PORTS):
            case.write(port, keys[port], ((port + 1) << 32) + n * SIZE, SIZE)

    # PLL UR loses its reference in mid-traffic
    aborts.wait_ns(20000)
    aborts.ref_clock(REF_CORE, False)
    aborts.wait_reset(CORE, 1)
    aborts.expect_core_reset()
    aborts.wait_ns(2000)

    # waiting in the bridge as the core leaves reset, answered with reset values
    aborts.read(R_CONTROL, 0, wait=False)
    aborts.read(R_RING_BASE, 0, wait=False)
    aborts.ref_clock(REF_CORE, True)
    aborts.wait_reset(CORE, 0)

    # a SYNC frame in the first cycle after the release meets a port still held
    aborts.restart(0)

    # once the tables are cleared, the host sets the card up again and every
    # sender restarts with SYNC
    aborts.wait_ns(100000)
    start(case)
    keys = regions(case)
    for port in range(PORTS):
        aborts.restart(port)
    for n in range(6, 9):
        for port in range(PORTS):
            case.write(port, keys[port], ((port + 1) << 32) + n * SIZE, SIZE)
    aborts.wait_settled()

    for port in range(PORTS):
        for ppn in data_pages(port, PAGES):
            case.dump_page(ppn)
