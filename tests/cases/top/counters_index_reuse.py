# ============================================================================
# counters_index_reuse.py : an index reused while old-key writes are open
# ============================================================================

from common import *
from atbara_ref.outcomes import Outcomes
from atbara_ref.model import Completion
from atbara_ref.aborts import (OP_INBAND, OP_RESTART, OP_PAUSE, OP_WAIT_NS, OP_WAIT_RESET, OP_WAIT_SETTLED,
                               EV_PORT_LOST, EV_PORT_UP, INBAND_DOWN, INBAND_UP, RX0)

INDEX = 5
OLD_TAG = 0x0A5
NEW_TAG = 0x0B5
BASE = 0x50 << 32
PAGES = 4                     # per port
PACKETS = 8
ADMITTED = 3                  # packets of the long write on the wire before the pause
STREAM = 80                   # old-key writes per port on ports 1 to 3, past the new commit


def control(case, op, port, value=None):
    case.script.append((op << 24) | port)
    if value is not None:
        case.script.append(value)


def build(case):
    outcomes = Outcomes(case)
    start(case)

    old_pages = [ppn for port in range(PORTS) for ppn in data_pages(port, PAGES, first=700)]
    new_pages = [ppn for port in range(PORTS) for ppn in data_pages(port, PAGES, first=720)]
    old_root, old_leaf = TABLE_BASE + 120, TABLE_BASE + 121
    new_root, new_leaf = TABLE_BASE + 122, TABLE_BASE + 123
    case.map_pages(old_root, None, [old_leaf], 0, old_pages)
    case.map_pages(new_root, None, [new_leaf], 0, new_pages)
    case.region(INDEX, BASE, PORTS * PAGES * PAGE, OLD_TAG, old_root)
    for ppn in old_pages:
        case.free_page(ppn, "old-key writes cut by the revoke")
    old_key = (INDEX << 12) | OLD_TAG
    new_key = (INDEX << 12) | NEW_TAG

    def va(port, offset):
        return BASE + port * PAGES * PAGE + offset

    # the old registration counts, and its translations are cached
    for port in range(PORTS):
        case.write(port, old_key, va(port, 0x80), 512)
    case.wait_idle()
    case.count_read(INDEX, wait=True)

    # Port 0 opens a long write and stops after three packets. Ports 1 to 3
    # stream old-key writes, which complete in full before the revoke, or
    # fail the key check after it with nothing placed.
    length = PACKETS * MAX_PAYLOAD
    long_write = case.write(0, old_key, va(0, 0x100), length)
    case.expected[0][-1] = Completion(0, ST_ABORTED, long_write.write_id, old_key, long_write.va, length,
                                      ADMITTED * MAX_PAYLOAD)
    case.expected[0].append(Completion(0, ST_BAD_KEY, long_write.write_id, old_key, long_write.va, length, 0))
    for n in range(STREAM):
        for port in range(1, PORTS):
            case.write(port, old_key, va(port, PAGE + 256 * n % (2 * PAGE)), 256)
            outcomes.allow(port, outcomes.last_index(port), ST_BAD_KEY, 0)
    control(case, OP_WAIT_NS, 30000)
    control(case, OP_PAUSE, 0, 1)
    control(case, OP_WAIT_NS, 12000)

    # The index is revoked and registered again with a new tag on new pages.
    # Port 0 then loses its link, which aborts the open write with the three
    # packets placed, and its sender replays the write under the old key.
    case.revoke(INDEX)
    case.region(INDEX, BASE, PORTS * PAGES * PAGE, NEW_TAG, new_root)
    control(case, OP_INBAND, 0, INBAND_DOWN)
    case.expect_event(0, EV_PORT_LOST, None, (1,))
    case.expect_event(0, EV_PORT_UP)
    control(case, OP_WAIT_RESET, RX0, 1)
    control(case, OP_WAIT_NS, 5000)
    control(case, OP_INBAND, 0, INBAND_UP)
    control(case, OP_WAIT_RESET, RX0, 0)
    control(case, OP_RESTART, 0)

    for port in range(PORTS):
        for n in range(3):
            case.write(port, new_key, va(port, 3 * PAGE + 1000 * n + 16 * port), 700 + 300 * n)
    control(case, OP_WAIT_SETTLED, 0)
    case.count_read(INDEX, clear=True, wait=True)

    case.need_counters("old_key_after_new", ">=", 4)
    case.need_counters("stale_completions", ">=", 4)
    for ppn in new_pages:
        case.dump_page(ppn)
