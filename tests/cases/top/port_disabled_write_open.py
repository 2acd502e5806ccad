# ============================================================================
# port_disabled_write_open.py : port disabled with a write open
# ============================================================================

from common import *
from atbara_ref.counters import Counters, ALL_COUNTERS
from atbara_ref.outcomes import Outcomes
from atbara_ref.model import Completion
from atbara_ref.aborts import OP_RESTART, OP_TIMEOUT, OP_PAUSE, OP_WAIT_NS, OP_WAIT_SETTLED

PAGES = 8
PACKETS = 8
ADMITTED = 3                  # packets on the wire before the pause


def control(case, op, port, value=None):
    case.script.append((op << 24) | port)
    if value is not None:
        case.script.append(value)


def wait_ns(case, ns):
    case.script.append((OP_WAIT_NS << 24) | ns)


def build(case):
    counters = Counters(case)
    outcomes = Outcomes(case)
    start(case)

    root, leaf = table_pages(0)
    pages = data_pages(0, PAGES)
    case.map_pages(root, None, [leaf], 0, pages)
    case.region(16, 1 << 32, PAGES * PAGE, 0x100, root)
    key = (16 << 12) | 0x100
    control(case, OP_TIMEOUT, 0, 1_000_000)

    case.write(0, key, (1 << 32) + 0x80, 256)
    case.wait_idle()
    counters.add(0, "miss_stalls")
    counters.read(0)

    # The long write's later pages can be prefetched in time or not, so its
    # translation stalls are left out below.
    others = [name for name in ALL_COUNTERS if name != "miss_stalls"]

    # The write's first three packets are admitted. The disable then reaches
    # the port before the sender is released, so the other five arrive at a
    # disabled port.
    length = PACKETS * MAX_PAYLOAD
    va = (1 << 32) + PAGE + 0x40
    write = case.write(0, key, va, length)
    closed = Completion(0, ST_ABORTED, write.write_id, key, va, length, ADMITTED * MAX_PAYLOAD)
    case.expected[0].insert(len(case.expected[0]) - 1, closed)
    wait_ns(case, 30000)
    control(case, OP_PAUSE, 0, 1)
    wait_ns(case, 12000)
    case.reg_write(R_CONTROL, 0xE)
    case.reg_read(R_CONTROL)
    wait_ns(case, 2000)
    control(case, OP_PAUSE, 0, 0)
    wait_ns(case, 70000)

    # dropped and counted, and the write is still open
    dropped = PACKETS - ADMITTED
    counters.add(0, "sync_drops", dropped)
    counters.read(0, less={"frames_ok": dropped, "bytes": dropped * MAX_PAYLOAD, "completions": 2},
                  names=others)

    # Enabled again, the SYNC packet closes the open write with its three
    # packets placed, and the write is then placed whole.
    case.reg_write(R_CONTROL, 0xF)
    case.reg_read(R_CONTROL)
    wait_ns(case, 2000)
    control(case, OP_RESTART, 0)
    counters.add(0, "frames_ok", ADMITTED, ADMITTED * MAX_PAYLOAD)

    # The port's two completions for one write keep the idle wait from ending,
    # so the run waits for the sender to settle instead.
    control(case, OP_WAIT_SETTLED, 0)
    counters.account(outcomes, 0, timing=("miss_stalls",))

    for ppn in pages:
        case.dump_page(ppn)
