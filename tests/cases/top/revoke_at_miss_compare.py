# ============================================================================
# revoke_at_miss_compare.py : revoke accepted as a miss reaches its compare
# ============================================================================

from common import *
from atbara_ref.outcomes import *
from atbara_ref.races import RaceRegion

ROUNDS = 30
FIRST = 240                   # bridge cycles, host offset of the first round
STEP = 2


def build(case):
    start(case)
    case.timeout_us = 10_000
    outcomes = Outcomes(case)

    region = RaceRegion(case, index=1508, alias=331, tag=0x2B4, base=0x24 << 32, rounds=ROUNDS,
                        tables=(TABLE_BASE + 70,), first_page=2600)
    region.map_alternating()
    region.register()
    region.register_alias()
    region.prewrite(256)
    outcomes.probe(LOG_SWEEPS)

    # The four misses of a round reach the tag compare within about 60 bridge
    # cycles of each other, and the host offset steps through that window by
    # two cycles a round, so some round accepts the revoke in the cycle of a
    # compare.
    for k in range(ROUNDS):
        region.round_revoke(k, FIRST + STEP * k, outcomes)

    outcomes.need("compare_at_accept", ">=", 1)
    region.dump()
