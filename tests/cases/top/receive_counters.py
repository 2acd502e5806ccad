# ============================================================================
# receive_counters.py : port counters against the model, across resets
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.outcomes import Outcomes
from atbara_ref.counters import Counters
from atbara_ref.loss_checks import RP_LOSS_STATE

PAGES = 8


def regions(case):
    keys = {}
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.region(16 + port, (port + 1) << 32, PAGES * PAGE, 0x100 + port, root)
        keys[port] = ((16 + port) << 12) | (0x100 + port)
    return keys


def build(case):
    aborts = Aborts(case)
    outcomes = Outcomes(case)
    counters = Counters(case)
    start(case)

    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES))
    keys = regions(case)
    aborts.sender_timeout(1, 30000)

    def va(port, page, offset):
        return ((port + 1) << 32) + page * PAGE + offset

    # One write at a time on every port, so no frame is refused. Pages 0, 2
    # and 4 each miss once, and nothing looks up the page before them, so no
    # prefetch covers them.
    for page, offset, length, seg in ((0, 0x100, 768, 256), (0, 0x800, 64, 256),
                                      (2, 0x10, 1000, 1440), (4, 0x40, 2880, 1440)):
        for port in range(PORTS):
            case.write(port, keys[port], va(port, page, offset), length, seg)
        case.wait_idle()
        if offset != 0x800:
            for port in range(PORTS):
                counters.add(port, "miss_stalls")

    # port 0: a restart cuts the first frame inside its payload, and the
    # SYNC frame that follows carries the expected PSN
    case.write(0, keys[0], va(0, 6, 0x10), 4000, 1000)
    aborts.wait_ns(4000)
    aborts.restart(0)
    counters.add(0, "fcs_errors")
    counters.add(0, "miss_stalls")
    case.wait_idle()

    # port 1: the one ACK of three frames is lost, and the timer sends them again
    aborts.drop_acks(1, 1)
    case.write(1, keys[1], va(1, 6, 0x10), 768, 256)
    counters.add(1, "duplicates", 3)
    counters.add(1, "miss_stalls")
    case.wait_idle()

    # port 2: lost and back with nothing open
    aborts.inband(2, INBAND_DOWN)
    aborts.expect_loss(2, CAUSE_INBAND)
    aborts.wait_reset(RX2, 1)
    aborts.wait_ns(4000)
    aborts.inband(2, INBAND_UP)
    aborts.wait_reset(RX2, 0)
    aborts.restart(2)
    counters.add(2, "losses")

    # port 3: two frames reach the port while it is disabled
    case.reg_write(R_CONTROL, 0x7)
    case.reg_read(R_CONTROL)
    aborts.wait_ns(2000)
    case.write(3, keys[3], va(3, 6, 0x10), 512, 256)
    aborts.wait_ns(20000)
    case.reg_write(R_CONTROL, 0xF)
    case.reg_read(R_CONTROL)
    aborts.wait_ns(2000)
    aborts.restart(3)
    counters.add(3, "sync_drops", 2)
    counters.add(3, "miss_stalls")
    case.wait_idle()
    case.delay(200)

    for port in range(PORTS):
        counters.read(port)
    case.reg_read(RP_LOSS_STATE + 0x40, CAUSE_INBAND << 16)

    # core reset: the receive counters keep their values, the core ones clear
    aborts.ref_clock(REF_CORE, False)
    aborts.wait_reset(CORE, 1)
    aborts.expect_core_reset()
    aborts.wait_ns(2000)
    aborts.ref_clock(REF_CORE, True)
    aborts.wait_reset(CORE, 0)
    counters.core_reset()
    aborts.wait_ns(100000)
    start(case)
    keys = regions(case)
    for port in range(PORTS):
        counters.read(port)
    case.reg_read(RP_LOSS_STATE + 0x40, 0)

    # after the reset port 1 sends three frames without SYNC, which are
    # dropped until its timer restarts it, and the others restart at once
    case.write(1, keys[1], va(1, 0, 0xC00), 768, 256)
    counters.add(1, "sync_drops", 3)
    for port in (0, 2, 3):
        aborts.restart(port)
        case.write(port, keys[port], va(port, 1, 0x100), 512)
    for port in range(PORTS):
        counters.add(port, "miss_stalls")
    case.wait_idle()
    case.delay(200)

    for port in range(PORTS):
        counters.account(outcomes, port)

    for port in range(PORTS):
        for ppn in data_pages(port, PAGES):
            case.dump_page(ppn)
