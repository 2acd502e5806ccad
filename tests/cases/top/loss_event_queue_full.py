# ============================================================================
# loss_event_queue_full.py : lost, up and lost with the event queue full
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.outcomes import Outcomes
from atbara_ref.loss_checks import LossChecks, RP_LOSS_STATE
from atbara_ref.case_checks import R_STATUS, EV_BAD_COMMAND

RING_RECORDS = 65536
START_RECORDS = 8             # EV_CORE_RESET and EV_PORT_UP of each port
CHUNK = 16000                 # commands per host push, inside the host FIFO
PAGES = 4
SIZE = 1024
SEG = 256                     # four packets, two of them sent before the pause


def lose_and_return(aborts, port):
    aborts.inband(port, INBAND_DOWN)
    aborts.expect_loss(port, CAUSE_INBAND)
    aborts.wait_reset(port, 1)
    aborts.wait_ns(4000)
    aborts.inband(port, INBAND_UP)
    aborts.wait_reset(port, 0)


def build(case):
    aborts = Aborts(case)
    outcomes = Outcomes(case)
    losses = LossChecks(case)
    start(case)
    case.timeout_us = 12_000
    case.reg_write(R_RING_BASE, (1 << 31) | RING_BASE)

    # Posting stays stalled through every loss, so the requirement 3 bar,
    # which assumes room in the ring, cannot apply to the aborts.
    aborts.loss_bar_us = 2000.0

    root, leaf = table_pages(0)
    pages = data_pages(0, PAGES)
    case.map_pages(root, None, [leaf], 0, pages)
    case.region(16, 1 << 32, PAGES * PAGE, 0x100, root)
    key = (16 << 12) | 0x100
    aborts.free_pages(pages)

    # ring filled to the last slot with EV_BAD_COMMAND records
    left = RING_RECORDS - START_RECORDS
    while left:
        count = min(CHUNK, left)
        case.host([(HC_REG_WRITE << 24) | R_ID, 0] * count)
        for _ in range(count):
            case.expect_event(SOURCE_HOST, EV_BAD_COMMAND, 3, ((HC_REG_WRITE << 24) | R_ID,))
        left -= count
        outcomes.reg_read(R_RING_PRODUCER, f"producer_{left}")
    outcomes.need_read("producer_0", "==", RING_RECORDS)

    # seven of the eight event slots taken by ports 1 to 3, port 3 left down
    lose_and_return(aborts, 1)
    lose_and_return(aborts, 2)
    lose_and_return(aborts, 3)
    aborts.wait_ns(2000)
    aborts.inband(3, INBAND_DOWN)
    aborts.expect_loss(3, CAUSE_INBAND)
    aborts.wait_reset(RX3, 1)
    aborts.wait_ns(5000)

    # Port 0 has no write open, so its loss is counted as zero and takes the
    # last slot, and the port may come up with its EV_PORT_UP still due.
    aborts.inband(0, INBAND_DOWN)
    aborts.expect_loss(0, CAUSE_INBAND)
    aborts.wait_reset(RX0, 1)
    aborts.wait_ns(4000)
    aborts.inband(0, INBAND_UP)
    aborts.wait_ns(20000)
    case.reg_read(R_STATUS, 0x7)

    # The second loss finds one write open and held by the engine, whose
    # fence list has room, so the loss is counted while posting stalls.
    aborts.restart(0)
    case.write(0, key, 1 << 32, SIZE, seg=SEG)
    aborts.wait_ns(4000)
    aborts.pause(0, True)
    aborts.wait_ns(10000)
    aborts.phy_int(0, True)
    aborts.expect_loss(0, CAUSE_INTERRUPT)
    aborts.wait_reset(RX0, 1)
    aborts.wait_ns(20000)

    # both losses are in the register while their events wait
    losses.read_state(0, [0, 1])
    losses.read_state(1, [0])
    losses.read_state(2, [0])
    losses.read_state(3, [0, 1])
    case.reg_write(RP_LOSS_STATE, CAUSE_INBAND << 16)
    losses.read_state(0, [0, 1], cleared=CAUSE_INBAND)
    case.reg_write(RP_LOSS_STATE, 1)
    losses.read_state(0, [0, 1], cleared=CAUSE_INBAND, subtracted=1)
    case.reg_write(RP_LOSS_STATE, ((CAUSE_INBAND | CAUSE_INTERRUPT) << 16) | 0xFFFF)
    losses.read_state(0, [0, 1], cleared=CAUSE_INBAND | CAUSE_INTERRUPT, subtracted=0x10000)
    case.wait_reads()

    # release, then the events and aborts that waited
    case.reg_write(R_RING_CONSUMER, RING_RECORDS)
    aborts.phy_int(0, False)
    aborts.inband(3, INBAND_UP)
    aborts.wait_reset(RX0, 0)
    aborts.restart(0)
    aborts.wait_settled()
    losses.read_state(0, [0, 1], cleared=CAUSE_INBAND | CAUSE_INTERRUPT, subtracted=0x10000)
    losses.read_state(3, [0, 1])
    case.wait_reads()

    for ppn in pages:
        case.dump_page(ppn)
