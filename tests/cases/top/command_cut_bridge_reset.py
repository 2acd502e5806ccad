# ============================================================================
# command_cut_bridge_reset.py : host commands cut by bridge resets
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.host_stream import HostStream

PAGES = 24
SIZE = 4000
RING_RECORDS = 128
MOVED_RPN = 20
MOVED_PPN = 31000


def key(port):
    return ((16 + port) << 12) | (0x100 + port)


def va(port, rpn):
    return ((port + 1) << 32) + rpn * PAGE


def barrier(case, tag):
    case.host([(HC_BARRIER << 24) | tag])
    case.acks += 1
    case.wait_acks()


def build(case):
    aborts = Aborts(case)
    stream = HostStream(case)
    start(case)
    case.reg_write(R_RING_BASE, (1 << 31) | RING_BASE)
    case.ring_unmatched = "records sent during the bridge resets are recovered from the ring"

    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES))
        case.region(16 + port, va(port, 0), PAGES * PAGE, 0x100 + port, root)

    # drained pages, written once
    for port in range(PORTS):
        for rpn in range(2):
            case.write(port, key(port), va(port, rpn), PAGE)
    aborts.wait_settled()

    def leaf_entry(port, rpn):
        return (table_pages(port)[1] << 12) | (rpn << 3)

    # Each cut leaves words in the bridge chip that would do harm as
    # commands: a register read of R_ID and a word with the sync value, a
    # register write of R_CONTROL, and an unknown opcode.
    cuts = [
        (lambda: case.pte_write(leaf_entry(0, 400), (SYNC_COMMAND << 32) | 0x02000000), 1),
        (lambda: case.reg_write(R_DESC_STAGE0, 0x01000000 | R_CONTROL), 1),
        (lambda: case.pte_write(leaf_entry(1, MOVED_RPN), pte(MOVED_PPN)), 2),
    ]

    rpn = 2
    for number, (command, kept) in enumerate(cuts):
        barrier(case, 0x100 + number)
        for port in range(PORTS):
            for k in range(3):
                case.write(port, key(port), va(port, rpn) + k * SIZE, SIZE)
        rpn += 3
        aborts.wait_ns(10000)
        stream.drain(data_pages(number, 2)[0] << 12, PAGE)
        stream.drain(data_pages(number, 2)[1] << 12, PAGE)
        case.reg_read(R_CONTROL, wait=False)
        case.reg_read(R_ID)

        # the host stops inside the command and the bridge clock stops
        command()
        stream.bridge_cut(kept)
        aborts.wait_reset(BRIDGE, 1)
        aborts.wait_ns(2000)

        # waiting in the bridge chip behind the cut words at the release
        if number:
            case.reg_read(R_CONTROL, wait=False)
        aborts.ref_clock(REF_BRIDGE, True)
        aborts.wait_reset(BRIDGE, 0)

    # registers as the host left them, and the moved page in use
    barrier(case, 0x200)
    case.reg_read(R_CONTROL, wait=False)
    case.reg_read(R_DESC_STAGE0, wait=False)
    case.reg_read(R_ID)
    case.write(1, key(1), va(1, MOVED_RPN) + 0x40, 600)
    aborts.wait_settled()

    # the host reads the producer index and drains the ring below it
    producer = aborts.read(R_RING_PRODUCER, None)
    stream.drain(RING_BASE << 12, RING_RECORDS * 32, ring=True)
    aborts.recover_ring(RING_BASE, producer)
    barrier(case, 0x300)
    aborts.wait_ns(20000)

    for port in range(PORTS):
        for ppn in data_pages(port, PAGES):
            case.dump_page(ppn)
    case.dump_page(MOVED_PPN)
