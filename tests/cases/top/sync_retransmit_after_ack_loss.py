# ============================================================================
# sync_retransmit_after_ack_loss.py : a SYNC frame resent after its ACK is lost
# ============================================================================

from common import *
from atbara_ref.aborts import *

PAGES = 4


def build(case):
    aborts = Aborts(case)
    start(case)

    keys = {}
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES))
        case.region(16 + port, (port + 1) << 32, PAGES * PAGE, 0x100 + port, root)
        keys[port] = ((16 + port) << 12) | (0x100 + port)
        aborts.sender_timeout(port, 25000)
        # the ACK of the SYNC frame is lost, so the timer resends it with SYNC
        aborts.drop_acks(port, 1)

    # ports 0 and 1 open with one packet, ports 2 and 3 with three
    for port in range(PORTS):
        size = 256 if port < 2 else 4000
        case.write(port, keys[port], ((port + 1) << 32) + 0x40, size)
    aborts.wait_settled()

    # a lost ACK in mid-stream, after which the resent SYNC frames are duplicates
    for port in range(PORTS):
        aborts.drop_acks(port, 1)
    for n in range(3):
        for port in range(PORTS):
            case.write(port, keys[port], ((port + 1) << 32) + 0x1000 + n * 3000, 3000)
    aborts.wait_settled()

    for port in range(PORTS):
        for ppn in data_pages(port, PAGES):
            case.dump_page(ppn)
