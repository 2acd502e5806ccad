# ============================================================================
# ring_recovery.py : bridge reset in mid-traffic, records recovered from the ring
# ============================================================================

from common import *
from atbara_ref.aborts import *

PAGES = 24
SIZE = 4000
RING_RECORDS = 128


def build(case):
    aborts = Aborts(case)
    start(case)
    case.reg_write(R_RING_BASE, (1 << 31) | RING_BASE)
    case.ring_unmatched = "records sent during the bridge reset are recovered from the ring"

    keys = {}
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES))
        case.region(16 + port, (port + 1) << 32, PAGES * PAGE, 0x100 + port, root)
        keys[port] = ((16 + port) << 12) | (0x100 + port)

    for n in range(8):
        for port in range(PORTS):
            case.write(port, keys[port], ((port + 1) << 32) + n * SIZE, SIZE)

    # the bridge clock stops for 20 us, so PLL LR loses lock while records
    # are still being posted
    aborts.wait_ns(40000)
    aborts.ref_clock(REF_BRIDGE, False)
    aborts.wait_reset(BRIDGE, 1)
    aborts.wait_ns(20000)

    # waiting in the bridge chip as the reset ends
    aborts.read(R_ID, 0x41544252, wait=False)
    aborts.ref_clock(REF_BRIDGE, True)
    aborts.wait_reset(BRIDGE, 0)
    aborts.wait_settled()

    # the host reads the producer index and drains the ring below it
    producer = aborts.read(R_RING_PRODUCER, None)
    case.host([(HC_DRAIN << 24) | ((RING_BASE << 12) >> 3), RING_RECORDS * 32])
    aborts.recover_ring(RING_BASE, producer)
    case.host([(HC_BARRIER << 24) | 0x5A5A])
    case.acks += 1
    case.wait_acks()
    aborts.wait_ns(20000)

    for port in range(PORTS):
        for ppn in data_pages(port, PAGES):
            case.dump_page(ppn)
