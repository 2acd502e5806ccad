# ============================================================================
# open_writes_ring_full.py : open and held writes while posting stalls
# ============================================================================

from common import *
from atbara_ref.outcomes import *

RING_RECORDS = 65536
START_RECORDS = 8             # EV_CORE_RESET and EV_PORT_UP of each port
OPEN_WRITES = 32
HELD_WRITES = 10              # completed writes an engine holds while posting stalls
WAITING_FRAMES = 66           # 64 FIFO slots, its output register and the engine's stage
STALL = 10000                 # bridge cycles for the port to back up
FRAMES_OK = R_PORT_COUNTERS + PORT_COUNTERS["frames_ok"]


def fill_ring(case, outcomes, label, records):
    """ring made full by a consumer index 65,536 records behind the producer"""
    outcomes.reg_read(R_RING_PRODUCER, label)
    outcomes.need_read(label, "==", records)
    case.reg_write(R_RING_CONSUMER, (records - RING_RECORDS) & 0xFFFFFFFF)


def build(case):
    start(case)
    outcomes = Outcomes(case)
    case.reg_write(R_RING_BASE, (1 << 31) | RING_BASE)

    root, leaf = table_pages(0)
    page = data_pages(0, 1)
    case.map_pages(root, None, [leaf], 0, page)
    case.region(16, 1 << 32, PAGE, 0x100, root)
    key = (16 << 12) | 0x100

    # One-byte writes behind a full ring stay open, so the port admits
    # exactly 32 of them and refuses the rest with RNR.
    fill_ring(case, outcomes, "producer_first", START_RECORDS)
    writes = OPEN_WRITES + 8
    for n in range(writes):
        case.write(0, key, (1 << 32) + n, 1)
    case.delay(STALL)
    outcomes.reg_read(FRAMES_OK, "open_stall")
    outcomes.need_read("open_stall", "==", OPEN_WRITES)
    case.reg_write(R_RING_CONSUMER, START_RECORDS)
    case.wait_idle()
    outcomes.reg_read(FRAMES_OK, "open_end")
    outcomes.need_read("open_end", "==", writes)

    # Fourteen one-byte writes and then one of 100 one-byte packets. The
    # engine stops with ten completed writes and one packet of its own, and
    # up to 66 frames wait in front of it.
    fill_ring(case, outcomes, "producer_second", START_RECORDS + writes)
    for n in range(14):
        case.write(0, key, (1 << 32) + 0x100 + n, 1)
    case.write(0, key, (1 << 32) + 0x200, 100, seg=1)
    case.delay(STALL)
    outcomes.reg_read(FRAMES_OK, "held_stall")
    outcomes.need_read("held_stall", "<=", "open_end", HELD_WRITES + 1 + WAITING_FRAMES)
    case.reg_write(R_RING_CONSUMER, START_RECORDS + writes)
    case.wait_idle()

    case.dump_page(page[0])
