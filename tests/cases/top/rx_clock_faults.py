# ============================================================================
# rx_clock_faults.py : receive clocks drifting, out of tolerance and stopped
# ============================================================================

from common import *
from atbara_ref.aborts import *

PAGES = 24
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
    aborts.free_pages(data_pages(0, PAGES) + data_pages(3, PAGES))

    # 1.5% either way stays inside the 2% tolerance, so ports 1 and 2 stay up
    aborts.drift(1, 15000)
    aborts.drift(2, -15000)

    for n in range(8):
        for port in range(PORTS):
            case.write(port, keys[port], ((port + 1) << 32) + n * SIZE, SIZE)

    # port 0 at 3% fast
    aborts.wait_ns(20000)
    aborts.drift(0, 30000)
    aborts.expect_loss(0, CAUSE_FREQUENCY)
    aborts.wait_reset(RX0, 1)
    aborts.drift(0, 100)
    aborts.wait_reset(RX0, 0)
    aborts.restart(0)

    # port 3 clock stopped for 3 us, its sender held until the restart
    aborts.wait_ns(10000)
    aborts.pause(3, True)
    aborts.rxc(3, False)
    aborts.expect_loss(3, CAUSE_STOPPED | CAUSE_FREQUENCY)
    aborts.wait_reset(RX3, 1)
    aborts.wait_ns(3000)
    aborts.rxc(3, True)
    aborts.wait_reset(RX3, 0)
    aborts.restart(3)
    aborts.wait_settled()

    for port in range(PORTS):
        for ppn in data_pages(port, PAGES):
            case.dump_page(ppn)
