# ============================================================================
# drain_across_reset.py : drains cut by a bridge reset, then by a core reset
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.host_stream import HostStream

PAGES = 24
LONG = 40000                 # 28 packets, about 330 us at line rate


def key(port):
    return ((16 + port) << 12) | (0x100 + port)


def va(port, rpn):
    return ((port + 1) << 32) + rpn * PAGE


def regions(case):
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.region(16 + port, va(port, 0), PAGES * PAGE, 0x100 + port, root)


def barrier(case, tag):
    case.host([(HC_BARRIER << 24) | tag])
    case.acks += 1
    case.wait_acks()


def build(case):
    aborts = Aborts(case)
    stream = HostStream(case)
    case.timeout_us = 4000
    start(case)
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES))
        aborts.sender_timeout(port, 30000)
        aborts.free_pages(data_pages(port, PAGES)[12:])
    regions(case)

    # drained pages, written once
    for port in range(PORTS):
        for rpn in range(2):
            case.write(port, key(port), va(port, rpn), PAGE)
    aborts.wait_settled()

    # The bridge clock stops as a drain record begins at the pins. No
    # completion falls due meanwhile, because every port is inside a long
    # write, so all of them reach the host.
    for port in range(PORTS):
        case.write(port, key(port), va(port, 2), LONG)
    aborts.wait_ns(20000)
    barrier(case, 0x100)
    for port in range(2):
        for ppn in data_pages(port, 2):
            stream.drain(ppn << 12, PAGE)
    case.reg_read(R_CONTROL, wait=False)
    case.reg_read(R_ID)
    stream.wait_record(REC_DRAIN)
    stream.bridge_cut(1)
    stream.need_drain_cut()
    stream.need_in_record(BRIDGE, REC_DRAIN)
    aborts.wait_reset(BRIDGE, 1)
    aborts.wait_ns(2000)
    case.reg_read(R_CONTROL, wait=False)
    aborts.ref_clock(REF_BRIDGE, True)
    aborts.wait_reset(BRIDGE, 0)
    barrier(case, 0x101)
    aborts.wait_settled()
    stream.need_completions()

    # PLL UR loses its reference as a drain record begins at the pins
    for port in range(PORTS):
        case.write(port, key(port), va(port, 12), LONG)
    aborts.wait_ns(20000)
    for port in range(2, PORTS):
        for ppn in data_pages(port, 2):
            stream.drain(ppn << 12, PAGE)
    case.reg_read(R_CONTROL, wait=False)
    case.reg_read(R_ID)
    stream.wait_record(REC_DRAIN)
    stream.core_stop(aborts)
    stream.need_drain_cut()
    stream.need_in_record(CORE, REC_DRAIN)
    aborts.wait_reset(CORE, 1)
    aborts.expect_core_reset()
    aborts.wait_ns(2000)
    aborts.read(R_CONTROL, 0, wait=False)
    aborts.ref_clock(REF_CORE, True)
    aborts.wait_reset(CORE, 0)
    aborts.restart(0)

    # the host sets the card up again and sends the cut drains again
    aborts.wait_ns(100000)
    start(case)
    regions(case)
    for port in range(PORTS):
        aborts.restart(port)
    for port in range(2, PORTS):
        for ppn in data_pages(port, 2):
            stream.drain(ppn << 12, PAGE)
    barrier(case, 0x102)
    aborts.wait_settled()

    for port in range(PORTS):
        for ppn in data_pages(port, PAGES):
            case.dump_page(ppn)
