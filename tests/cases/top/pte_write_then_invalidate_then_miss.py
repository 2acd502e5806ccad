# ============================================================================
# pte_write_then_invalidate_then_miss.py : page move, invalidate, then a miss
# ============================================================================

from common import *
from atbara_ref.outcomes import *
from atbara_ref.races import RaceRegion

ROUNDS = 10
STEP = 60                     # bridge cycles added to the host offset per round


def build(case):
    start(case)
    outcomes = Outcomes(case)

    region = RaceRegion(case, index=377, alias=301, tag=0x0C5, base=0x21 << 32, rounds=ROUNDS,
                        tables=(TABLE_BASE + 40,), first_page=2000)
    region.map()
    region.register()
    region.register_alias()
    region.prewrite(256)
    outcomes.probe(LOG_SWEEPS | LOG_WALKS | LOG_PTE)

    # The walk reads of the racing misses land on both sides of the host's
    # write of their leaf entry as the offset grows.
    for k in range(ROUNDS):
        region.round_invalidate(k, STEP * k, outcomes)

    outcomes.need("sweeps", ">=", ROUNDS)
    region.dump()
