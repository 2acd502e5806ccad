# ============================================================================
# quiesce_lost_port.py : commit and invalidate waiting while a port is lost
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.loss_checks import LossChecks
from atbara_ref.outcomes import Outcomes, OP_WHEN, OP_TARGET, OP_EFFECT, OP_FIRE, EV_QUIESCE, EV_WALK, ANY

PAIRS = 6                     # a round without a loss, then one with
PAGES = 80                    # written pages per port and round, every second page
SIZE = 64

# Each loss is sent a number of core cycles after the n-th walk to start
# once the round's own QUIESCE is seen (n = 0 is the QUIESCE itself), and
# reaches the host unit 4 cycles later. Walks run back to back about 65
# cycles apart. RELEASE comes 95 to 98 cycles after the start of the last
# walk that a waiting engine needed, which is the second or the third after
# QUIESCE, and 31 cycles after the start of the walk behind it. Both late
# aims therefore land inside the wait for either walker phase, 11 and 15
# cycles ahead of its end when two walks were needed and about 75 cycles
# ahead when three were.
AIM = [(3, 16), (2, 76), (2, 30), (0, 16), (0, 8), (0, 0)]    # (walk, core cycles)


def build(case):
    aborts = Aborts(case)
    losses = LossChecks(case)
    outcomes = Outcomes(case)
    start(case)
    case.timeout_us = 8_000
    case.reg_write(R_BACKLOG_LIMIT, 16384)
    case.reg_write(R_WALK_LIMIT, 15)

    rounds = 2 * PAIRS
    span = 2 * PAGES * rounds
    keys = {}
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf + k for k in range(4)], 0, data_pages(port, span))
        case.region(16 + port, (port + 1) << 32, span * PAGE, 0x100 + port, root)
        keys[port] = ((16 + port) << 12) | (0x100 + port)
        aborts.sender_timeout(port, 30000)
    aborts.free_pages(data_pages(0, span)[::2])

    for step in range(rounds):
        pair, lost = divmod(step, 2)

        # every page a miss, so the walker falls behind and each port backs up
        for page in range(PAGES):
            for half in range(2):
                for port in range(PORTS):
                    rpn = 2 * (step * PAGES + page)
                    va = ((port + 1) << 32) + rpn * PAGE + 0x100 * half + 0x20
                    case.write(port, keys[port], va, SIZE)
        aborts.wait_ns(20000)

        # trigger on the round's own QUIESCE
        outcomes.op(OP_WHEN, 15, (EV_QUIESCE << 16) | 16)
        outcomes.op(OP_TARGET, 0, 0)
        outcomes.op(OP_EFFECT, 0, 0)

        # The reads on either side bound the acknowledgement, because no
        # later command is executed before it has been posted.
        before = losses.timestamp()
        if pair % 2:
            case.invalidate(16, wait=False)
        else:
            case.region(16, 1 << 32, span * PAGE, 0x100, table_pages(0)[0], wait=False)
        after = losses.timestamp()
        if not lost:
            if step == 0:
                losses.baseline(before, after)
            case.wait_acks()
            case.wait_reads()
            aborts.wait_settled()
            continue

        # port 0 lost during the wait
        walk, delay = AIM[pair]
        if walk:
            outcomes.op(OP_FIRE, 0, 1 << 12)
            outcomes.op(OP_WHEN, 15, (EV_WALK << 16) | ANY)
        outcomes.op(OP_FIRE, 0, (max(walk, 1) << 12) | delay)
        aborts.phy_int(0, True)
        aborts.expect_loss(0, CAUSE_INTERRUPT)
        losses.ack_after_loss(0, pair, before, after)
        aborts.wait_reset(RX0, 1)
        case.wait_acks()
        case.wait_reads()
        aborts.wait_ns(3000)
        aborts.phy_int(0, False)
        aborts.wait_reset(RX0, 0)
        aborts.restart(0)
        aborts.wait_settled()

    # every loss inside a wait, half before port 0's engine answered, and
    # one whose aborts outlasted the acknowledgement time of the first round
    outcomes.need("trigger_timeouts", "==", 0)
    outcomes.need("loss_in_quiesce", ">=", PAIRS)
    outcomes.need("loss_before_answer", ">=", PAIRS // 2)
    losses.acks_late = 1

    # the testbench dumps at most 1,024 pages, and the pool check covers the
    # other ports' bytes
    for ppn in data_pages(0, span)[::2]:
        case.dump_page(ppn)
