# ============================================================================
# counters_bridge_reset_reread.py : a read-and-clear answer lost and read back
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.outcomes import Outcomes
from atbara_ref.region_counters import (R_SNAP_BYTES_LO, R_SNAP_BYTES_HI, R_SNAP_VIOLATIONS,
                                        R_SNAP_SEQUENCE, R_SNAP_STAMP)

INDEX = 12
TAG = 0x0C0
BASE = 0x60 << 32
PAGES = 6                     # per port
RING_RECORDS = 256
HOLDING = [R_SNAP_BYTES_LO, R_SNAP_BYTES_HI, R_SNAP_VIOLATIONS, R_SNAP_SEQUENCE, R_SNAP_STAMP]


def build(case):
    aborts = Aborts(case)
    outcomes = Outcomes(case)
    start(case)
    case.reg_write(R_RING_BASE, (1 << 31) | RING_BASE)
    case.ring_unmatched = "records dropped in the bridge resets are recovered from the ring"

    pages = [ppn for port in range(PORTS) for ppn in data_pages(port, PAGES, first=800)]
    root, leaf = table_pages(2)
    case.map_pages(root, None, [leaf], 0, pages)
    case.region(INDEX, BASE, PORTS * PAGES * PAGE, TAG, root)
    key = (INDEX << 12) | TAG
    offset = [0] * PORTS

    def traffic(count, length):
        for _ in range(count):
            for port in range(PORTS):
                case.write(port, key, BASE + port * PAGES * PAGE + offset[port], length)
                offset[port] += length
        # one out of bounds on port 0
        case.write(0, key, BASE + PORTS * PAGES * PAGE - 8, 64)

    def cut_answer():
        """The host stops reading, so the answer of the read-and-clear waits
        in the bridge, and the bridge clock then stops. The host model does
        not send an executed read-and-clear again."""
        outcomes.host_reading(False)
        case.count_read(INDEX, clear=True, holding=())
        case.lose_last_read()
        aborts.wait_ns(4000)
        aborts.ref_clock(REF_BRIDGE, False)
        aborts.wait_reset(BRIDGE, 1)
        aborts.wait_ns(2000)
        outcomes.host_reading(True)
        aborts.ref_clock(REF_BRIDGE, True)
        aborts.wait_reset(BRIDGE, 0)
        case.counter_reads(HOLDING, wait=True)

    # round 1: no completion in flight at the cut
    traffic(4, 1000)
    case.wait_idle()
    cut_answer()

    # round 2: completions fall due around the cut as well, and those the
    # reset drops are taken from the ring
    traffic(8, 1500)
    aborts.wait_ns(45000)
    cut_answer()
    aborts.wait_settled()
    case.count_read(INDEX, wait=True)

    producer = aborts.read(R_RING_PRODUCER, None)
    for first in range(0, RING_RECORDS * 32, PAGE):
        case.host([(HC_DRAIN << 24) | (((RING_BASE << 12) + first) >> 3), PAGE])
    aborts.recover_ring(RING_BASE, producer)
    case.host([(HC_BARRIER << 24) | 0x55])
    case.acks += 1
    case.wait_acks()
    aborts.wait_ns(10000)

    case.need_counters("lost_clears", "==", 2)
    case.need_counters("lost_clears_split", ">=", 1)
    case.need_counters("sum_checks", ">=", 1)
    for ppn in pages:
        case.dump_page(ppn)
