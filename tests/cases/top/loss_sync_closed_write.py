# ============================================================================
# loss_sync_closed_write.py : a write closed by SYNC just before a loss
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.loss_checks import LossChecks

PAGES = 12
ROUNDS = 41
FIRST_NS = 1000               # restart to PHY_INT_N, first round
STEP_NS = 125
SIZE = 1024
SEG = 256                     # four packets of 2.83 us each on the wire
OPEN_PACKETS = 2              # admitted before the port is disabled


def build(case):
    aborts = Aborts(case)
    losses = LossChecks(case)
    start(case)
    case.timeout_us = 8_000

    root, leaf = table_pages(0)
    pages = data_pages(0, PAGES)
    case.map_pages(root, None, [leaf], 0, pages)
    case.region(16, 1 << 32, PAGES * PAGE, 0x100, root)
    key = (16 << 12) | 0x100
    aborts.free_pages(pages)

    for step in range(ROUNDS):
        # Two packets are admitted, the port is disabled and the other two are
        # dropped, so the write stays open until the SYNC packet.
        write = case.write(0, key, (1 << 32) + step * SIZE, SIZE, seg=SEG)
        aborts.wait_ns(4000)
        aborts.pause(0, True)
        aborts.wait_ns(3000)
        case.reg_write(R_CONTROL, 0xE)
        case.reg_read(R_CONTROL)
        aborts.wait_ns(2000)
        aborts.pause(0, False)
        aborts.wait_ns(8000)
        case.reg_write(R_CONTROL, 0xF)
        case.reg_read(R_CONTROL)
        aborts.wait_ns(2000)

        # SYNC on the write's first packet, then the PHY interrupt a little
        # later each round
        aborts.restart(0)
        aborts.wait_ns(FIRST_NS + step * STEP_NS)
        aborts.phy_int(0, True)
        aborts.expect_loss(0, CAUSE_INTERRUPT)
        losses.sync_close(0, write.write_id, step, OPEN_PACKETS * SEG)
        aborts.wait_reset(RX0, 1)
        aborts.wait_ns(3000)
        aborts.phy_int(0, False)
        aborts.wait_reset(RX0, 0)
        aborts.restart(0)
        aborts.wait_settled()

    # the race is reached only if both outcomes occur
    losses.closes_counted = 1
    losses.closes_before = 1

    for ppn in pages:
        case.dump_page(ppn)
