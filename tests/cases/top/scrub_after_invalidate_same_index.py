# ============================================================================
# scrub_after_invalidate_same_index.py : scrub raced by the invalidate sweep
# ============================================================================

from common import *
from atbara_ref.ecc import R_ECC_CORRECTED, R_ECC_DOUBLE

INDEX = 130
TAG = 0x730
BASE = 0xC0 << 32
ROOT = TABLE_BASE + 220
ROUNDS = 12
STREAM = 16                   # writes per port and round
LEAD = 200                    # bridge cycles of stream before the invalidate
STEP = 6                      # bridge cycles added to the lead per round
STUCK_BIT = 0                 # reserved field, zero in every entry written


def page(k):
    return 24000 + 37 * k


def build(case):
    start(case)
    key = (INDEX << 12) | TAG
    entry = cache_index(INDEX, 0)

    case.map_pages(ROOT, None, [ROOT + 1], 0, [page(0)])
    case.region(INDEX, BASE, PAGE, TAG, ROOT)
    case.write(0, key, BASE + PAGE // 2, 4)
    case.wait_idle()

    # A stuck bit in the entry of page 0 makes every read of it a corrected
    # read with a scrub behind it. Each round moves page 0 and invalidates
    # the region while all four ports hit the entry, with writes of 4 to 16
    # bytes so that their lookups drift apart, and the lead grows per round
    # so that the sweep meets them at other offsets. Stream bytes may go to
    # the old or the new page, and the write after the acknowledgement must
    # go to the new page. Rounds alternate between the page halves, so no
    # byte is written twice.
    case.stuck_cache(entry, STUCK_BIT)
    for k in range(ROUNDS):
        offset = (k % 2) * PAGE // 2
        case.pte_write((ROOT + 1) << 12, pte(page(k + 1)))
        for n in range(STREAM):
            for port in range(PORTS):
                length = 4 * (port + 1)
                case.write_one_of(port, key, BASE + offset, length, [page(k), page(k + 1)])
                offset += length
        case.delay(LEAD + STEP * k)
        case.invalidate(INDEX)
        case.wait_idle()
        case.write(k % PORTS, key, BASE + offset, 4)
        case.wait_idle()
        assert offset + 4 <= (k % 2 + 1) * PAGE // 2
    case.unstuck()

    case.scrub_races_min = 1
    case.ecc_expect[R_ECC_CORRECTED] = [ROUNDS << 16, 0xFFFF0000]
    case.ecc_expect[R_ECC_DOUBLE] = 0
