# ============================================================================
# pte_write_then_invalidate_then_miss.py : page move, invalidate, then a miss
# ============================================================================

from common import *
from atbara_ref.outcomes import *
from atbara_ref.races import RaceRegion

ROUNDS = 10
STEP = 30                     # core cycles added to the aim per round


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

    # The first page-table write is aimed 0 to 270 core cycles past the
    # first miss of the round, so the walk reads of the four misses land on
    # both sides of the host's writes of their leaf entries.
    for k in range(ROUNDS):
        def aim(k=k):
            outcomes.fire(EV_FRAME, index=region.index, target=EV_MISS, target_index=region.index,
                          effect=EV_PTE, offset=STEP * k)
        region.round_invalidate(k, aim, outcomes)

    outcomes.need("sweeps", ">=", ROUNDS)
    region.dump()
