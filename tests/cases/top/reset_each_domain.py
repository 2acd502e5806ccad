# ============================================================================
# reset_each_domain.py : receive and transmit domain resets in mid-traffic
# ============================================================================

from common import *
from atbara_ref.aborts import *

PAGES = 20
SIZE = 4000


def build(case):
    aborts = Aborts(case)
    start(case)

    keys = {}
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES))
        case.region(16 + port, (port + 1) << 32, PAGES * PAGE, 0x100 + port, root)
        keys[port] = ((16 + port) << 12) | (0x100 + port)
        aborts.sender_timeout(port, 30000)

    offset = [0] * PORTS

    def burst(count):
        for _ in range(count):
            for port in range(PORTS):
                case.write(port, keys[port], ((port + 1) << 32) + offset[port], SIZE)
                offset[port] += SIZE

    # port 1 receive domain, with a SYNC frame in its first cycle after release
    aborts.free_pages(data_pages(1, PAGES))
    burst(6)
    aborts.wait_ns(20000)
    aborts.inband(1, INBAND_DOWN)
    aborts.expect_loss(1, CAUSE_INBAND)
    aborts.wait_reset(RX1, 1)
    aborts.wait_ns(5000)
    aborts.inband(1, INBAND_UP)
    aborts.wait_reset(RX1, 0)
    aborts.restart(1)
    aborts.wait_settled()

    # transmit domain, PLL UL losing its reference for long enough that
    # answers fall due while it is held
    burst(6)
    aborts.wait_ns(15000)
    aborts.ref_clock(REF_TX, False)
    aborts.wait_reset(TX, 1)
    aborts.wait_ns(20000)
    aborts.ref_clock(REF_TX, True)
    aborts.wait_reset(TX, 0)
    aborts.wait_settled()

    for port in range(PORTS):
        for ppn in data_pages(port, PAGES):
            case.dump_page(ppn)
