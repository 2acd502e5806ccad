# ============================================================================
# tx_reset_answers.py : answers after 20 to 30 us transmit clock holds
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.board import Board

PAGES = 24
SIZE = 4000
HOLDS_NS = (20000, 25000, 30000)


def build(case):
    aborts = Aborts(case)
    board = Board(case, aborts)
    board.need_ordered_answers()
    start(case)

    keys = {}
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES))
        case.region(16 + port, (port + 1) << 32, PAGES * PAGE, 0x100 + port, root)
        keys[port] = ((16 + port) << 12) | (0x100 + port)

    # Senders keep their 200 us timeout, so none restarts during a hold and
    # every answer after the release must continue the stream.
    offset = [0] * PORTS
    for hold in HOLDS_NS:
        for _ in range(6):
            for port in range(PORTS):
                case.write(port, keys[port], ((port + 1) << 32) + offset[port], SIZE)
                offset[port] += SIZE
        aborts.wait_ns(15000)
        aborts.ref_clock(REF_TX, False)
        aborts.wait_reset(TX, 1)
        aborts.wait_ns(hold)
        aborts.ref_clock(REF_TX, True)
        aborts.wait_reset(TX, 0)
        aborts.wait_settled()

    for port in range(PORTS):
        for ppn in data_pages(port, PAGES):
            case.dump_page(ppn)
