# ============================================================================
# sdram_init_refreshes.py : SDRAM initialization after configuration and resets
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.board import Board

PAGES = 4
SIZE = 3000


def key(port):
    return ((16 + port) << 12) | (0x100 + port)


def open_card(case):
    start(case)
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.region(16 + port, (port + 1) << 32, PAGES * PAGE, 0x100 + port, root)


def traffic(case, aborts, page):
    for port in range(PORTS):
        case.write(port, key(port), ((port + 1) << 32) + page * PAGE + 0x40, SIZE)
    aborts.wait_settled()


def build(case):
    aborts = Aborts(case)
    board = Board(case, aborts)
    board.need_sdram_inits(3)

    # after configuration
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES))
    open_card(case)
    traffic(case, aborts, 0)

    # board reset, the card opened again and each sender restarted with SYNC
    board.reset(3000)
    open_card(case)
    for port in range(PORTS):
        aborts.restart(port)
    traffic(case, aborts, 1)

    # PLL LL loses its reference
    aborts.ref_clock(REF_SDRAM, False)
    aborts.wait_reset(SDRAM, 1)
    aborts.wait_ns(2000)
    aborts.ref_clock(REF_SDRAM, True)
    aborts.wait_reset(SDRAM, 0)
    traffic(case, aborts, 2)

    for port in range(PORTS):
        for ppn in data_pages(port, PAGES):
            case.dump_page(ppn)
