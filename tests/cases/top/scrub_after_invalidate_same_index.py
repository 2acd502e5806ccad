# ============================================================================
# scrub_after_invalidate_same_index.py : scrub raced by the invalidate sweep
# ============================================================================

from common import *
from atbara_ref.outcomes import *
from atbara_ref.ecc import R_ECC_CORRECTED, R_ECC_DOUBLE

INDEX = 2982                  # cache entry 2 for page 0, early in the sweep
TAG = 0x730
BASE = 0xC0 << 32
ROOT = TABLE_BASE + 220
ROUNDS = 12
STREAM = 16                   # writes per port and round
STUCK_BIT = 0                 # reserved field, zero in every entry written


def page(k):
    return 24000 + 37 * k


def build(case):
    start(case)
    outcomes = Outcomes(case)
    key = (INDEX << 12) | TAG
    entry = cache_index(INDEX, 0)

    case.map_pages(ROOT, None, [ROOT + 1], 0, [page(0)])
    case.region(INDEX, BASE, PAGE, TAG, ROOT)
    case.write(0, key, BASE + PAGE // 2, 4)
    case.wait_idle()

    # A stuck bit in the entry of page 0 makes every read of it a corrected
    # read with a scrub behind it. Each round moves page 0 and invalidates
    # the region while all four ports hit the entry with writes of 4 to 16
    # bytes. The sweep's read of the entry is aimed 2 to 4 cycles ahead of
    # the lookup four frames after the 24th to 27th one, on the same port.
    # Stream bytes may go to the old or the new page, and the write after
    # the acknowledgement must go to the new page. Rounds alternate between
    # the page halves, so no byte is written twice.
    case.stuck_cache(entry, STUCK_BIT)
    for k in range(ROUNDS):
        offset = (k % 2) * PAGE // 2
        case.pte_write((ROOT + 1) << 12, pte(page(k + 1)))
        for n in range(STREAM):
            for port in range(PORTS):
                length = 4 * (port + 1)
                case.write_one_of(port, key, BASE + offset, length, [page(k), page(k + 1)])
                offset += length

        # Upstream records share the bridge bus with the command and moved
        # its host path by up to 0.5 us from round to round, so the host
        # stops reading from before the invalidate until it is accepted.
        outcomes.host_reading(False)
        outcomes.fire(EV_COMPARE, index=entry, count=24 + k % 4, target=EV_COMPARE,
                      target_index=entry, nth=4, effect=EV_SWEEP, effect_index=entry,
                      offset=-2 - k % 3)
        case.invalidate(INDEX, wait=False)
        outcomes.fire(EV_ACCEPT, index=INDEX)
        outcomes.host_reading(True)
        case.wait_acks()
        case.wait_idle()
        case.write(k % PORTS, key, BASE + offset, 4)
        case.wait_idle()
        assert offset + 4 <= (k % 2 + 1) * PAGE // 2
    case.unstuck()

    case.scrub_races_min = 1
    case.ecc_expect[R_ECC_CORRECTED] = [ROUNDS << 16, 0xFFFF0000]
    case.ecc_expect[R_ECC_DOUBLE] = 0
