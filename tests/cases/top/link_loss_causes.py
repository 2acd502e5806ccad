# ============================================================================
# link_loss_causes.py : every cause of a port loss with writes open
# ============================================================================

from common import *
from atbara_ref.aborts import *

PAGES = 40
SIZE = 4000


def lose(aborts, port, apply, restore, causes):
    aborts.wait_ns(12000)
    aborts.pause(port, True)
    apply()
    aborts.expect_loss(port, causes)
    aborts.wait_reset(port, 1)
    aborts.wait_ns(4000)
    restore()
    aborts.wait_reset(port, 0)
    aborts.restart(port)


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
        aborts.free_pages(data_pages(port, PAGES))

    for n in range(14):
        for port in range(PORTS):
            case.write(port, keys[port], ((port + 1) << 32) + n * SIZE, SIZE)

    lose(aborts, 0, lambda: aborts.rxc(0, False), lambda: aborts.rxc(0, True),
         CAUSE_STOPPED | CAUSE_FREQUENCY)
    lose(aborts, 1, lambda: aborts.drift(1, -30000), lambda: aborts.drift(1, -100), CAUSE_FREQUENCY)
    lose(aborts, 2, lambda: aborts.inband(2, INBAND_DOWN), lambda: aborts.inband(2, INBAND_UP),
         CAUSE_INBAND)
    lose(aborts, 3, lambda: aborts.inband(3, INBAND_100), lambda: aborts.inband(3, INBAND_UP),
         CAUSE_INBAND)
    lose(aborts, 0, lambda: aborts.phy_int(0, True), lambda: aborts.phy_int(0, False),
         CAUSE_INTERRUPT)
    aborts.wait_settled()

    for port in range(PORTS):
        for ppn in data_pages(port, PAGES):
            case.dump_page(ppn)
