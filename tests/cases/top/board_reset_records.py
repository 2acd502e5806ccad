# ============================================================================
# board_reset_records.py : only the opening records after a board reset
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.board import Board
from atbara_ref.ecc import EV_BAD_COMMAND, SOURCE_HOST

UNKNOWN = 0x0F0000AA         # unknown opcode, one EV_BAD_COMMAND each
BAD_WORDS = 100
TABLE_WRITES = 40
RING_DRAIN = 2048


def barrier(case, tag):
    case.host([(HC_BARRIER << 24) | tag])
    case.acks += 1
    case.wait_acks()


def build(case):
    aborts = Aborts(case)
    board = Board(case, aborts)

    # opened with the ring on, drains allowed once the power-up guard ends
    start(case)
    case.reg_write(R_RING_BASE, (1 << 31) | RING_BASE)
    aborts.wait_ns(200000)

    root, leaf = table_pages(0)
    case.map_pages(root, None, [leaf], 0, data_pages(0, TABLE_WRITES // 2))
    case.host([UNKNOWN] * BAD_WORDS)
    for _ in range(BAD_WORDS):
        case.expect_event(SOURCE_HOST, EV_BAD_COMMAND, 1, (UNKNOWN,))
    barrier(case, 0x100)
    case.host([(HC_DRAIN << 24) | ((RING_BASE << 12) >> 3), RING_DRAIN])

    # asserted while the drain records stream, every clock reference running
    aborts.wait_ns(3000)
    board.reset(3000)
    board.need_opening_stream()

    start(case)
    case.reg_read(R_ID)
    barrier(case, 0x101)

    # drain FIFOs in step again, once the drain guard has ended
    aborts.wait_ns(190000)
    board.drain(leaf << 12, PAGE)
    barrier(case, 0x102)

    # The acknowledgement can leave ahead of the drain records, so the case
    # waits for them instead.
    aborts.wait_ns(40000)
