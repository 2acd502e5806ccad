# ============================================================================
# abort_small_writes.py : a port lost with its small writes backed up
# ============================================================================

from common import *
from atbara_ref.aborts import *

PAGES = 80                   # written pages per port, every second region page
PER_PAGE = 2
SIZE = 32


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
    aborts.free_pages(data_pages(0, 2 * PAGES))

    # every page a miss on all four ports, so the shared walker falls behind
    # and port 0 backs up to its limit of open writes
    for page in range(PAGES):
        for k in range(PER_PAGE):
            for port in range(PORTS):
                va = ((port + 1) << 32) + 2 * page * PAGE + 0x80 * k + 0x8
                case.write(port, keys[port], va, SIZE)

    aborts.wait_ns(120000)
    aborts.inband(0, INBAND_DOWN)
    aborts.expect_loss(0, CAUSE_INBAND)
    aborts.wait_reset(RX0, 1)
    aborts.wait_ns(5000)
    aborts.inband(0, INBAND_UP)
    aborts.wait_reset(RX0, 0)
    aborts.restart(0)
    aborts.wait_settled()

    for port in range(PORTS):
        for ppn in data_pages(port, 2 * PAGES):
            case.dump_page(ppn)
