# ============================================================================
# four_links_down.py : PHY interrupts on all four ports with writes backed up
# ============================================================================

from common import *
from atbara_ref.aborts import *

PAGES = 80                   # written pages per port, every second region page
PER_PAGE = 2
SIZE = 64


def build(case):
    aborts = Aborts(case)
    start(case)
    case.reg_write(R_BACKLOG_LIMIT, 16384)
    case.reg_write(R_WALK_LIMIT, 15)

    keys = {}
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, 2 * PAGES))
        case.region(16 + port, (port + 1) << 32, 2 * PAGES * PAGE, 0x100 + port, root)
        keys[port] = ((16 + port) << 12) | (0x100 + port)
        aborts.sender_timeout(port, 30000)
        aborts.free_pages(data_pages(port, 2 * PAGES))

    # small writes, two to a page and every page a miss, so the shared
    # walker falls behind and each port backs up to its open-write limit
    for page in range(PAGES):
        for k in range(PER_PAGE):
            for port in range(PORTS):
                va = ((port + 1) << 32) + 2 * page * PAGE + 0x100 * k + 0x10
                case.write(port, keys[port], va, SIZE)

    aborts.wait_ns(120000)
    for port in range(PORTS):
        aborts.phy_int(port, True)
        aborts.expect_loss(port, CAUSE_INTERRUPT)
    for port in range(PORTS):
        aborts.wait_reset(port, 1)
    aborts.wait_ns(5000)
    for port in range(PORTS):
        aborts.phy_int(port, False)
    for port in range(PORTS):
        aborts.wait_reset(port, 0)
        aborts.restart(port)
    aborts.wait_settled()

    for port in range(PORTS):
        for ppn in data_pages(port, 2 * PAGES):
            case.dump_page(ppn)
