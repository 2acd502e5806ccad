# ============================================================================
# record_cut_core_reset.py : core resets swept across completion records
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.host_stream import HostStream

ROUNDS = 10
STEP_NS = 30
SLICE = 21                   # one drained page, then two pages per round
SIZE = 2000
BASE = 1 << 32
KEY = (16 << 12) | 0x100


def pages(port):
    return data_pages(port, SLICE)


def va(port, rpn):
    return BASE + (port * SLICE + rpn) * PAGE


def setup(case):
    start(case)
    root, leaf = table_pages(0)
    case.region(16, BASE, PORTS * SLICE * PAGE, 0x100, root)


def build(case):
    aborts = Aborts(case)
    stream = HostStream(case)
    case.timeout_us = 6000

    # one region shared by the four ports, each on a slice of its own
    root, leaf = table_pages(0)
    case.map_pages(root, None, [leaf], 0, [ppn for port in range(PORTS) for ppn in pages(port)])
    setup(case)
    for port in range(PORTS):
        aborts.sender_timeout(port, 30000)
        aborts.free_pages(pages(port)[1:])

    # drained pages, written once
    for port in range(PORTS):
        case.write(port, KEY, va(port, 0), PAGE)
    aborts.wait_settled()

    # The host reads in bursts of 8 of every 16 cycles, so a completion
    # stays on the pins for two or three bursts.
    stream.read_bursts(8, 8)
    stream.need_in_record(CORE, REC_COMPLETION)

    for r in range(ROUNDS):
        drained = pages(r % PORTS)[0] << 12
        for port in range(PORTS):
            for k in range(3):
                case.write(port, KEY, va(port, 1 + 2 * r) + k * SIZE, SIZE)
        aborts.wait_ns(8000)
        stream.drain(drained, PAGE)
        case.reg_read(R_CONTROL, wait=False)
        case.reg_read(R_ID)

        # PLL UR loses its reference a set time after a completion begins
        stream.wait_record(REC_COMPLETION)
        if r:
            aborts.wait_ns(r * STEP_NS)
        stream.core_stop(aborts)
        aborts.wait_reset(CORE, 1)
        aborts.expect_core_reset()
        aborts.wait_ns(2000)

        # waiting in the bridge chip at the release
        aborts.read(R_CONTROL, 0, wait=False)
        aborts.ref_clock(REF_CORE, True)
        aborts.wait_reset(CORE, 0)
        aborts.restart(0)

        # set up again once the tables are cleared, and drain again
        aborts.wait_ns(100000)
        setup(case)
        for port in range(PORTS):
            aborts.restart(port)
        stream.drain(drained, PAGE)
        case.host([(HC_BARRIER << 24) | r])
        case.acks += 1
        case.wait_acks()
        aborts.wait_settled()

    for port in range(PORTS):
        for ppn in pages(port):
            case.dump_page(ppn)
