# ============================================================================
# revoke_at_miss_compare.py : revoke accepted as a miss reaches its compare
# ============================================================================

from common import *
from atbara_ref.outcomes import *
from atbara_ref.races import RaceRegion

ROUNDS = 12
OFFSETS = (0, -1, 1)          # core cycles from the aimed compare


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

    # Each round aims the revoke's acceptance at the tag compare of the first
    # to fourth frame's miss. The frame's header leads its compare by about
    # 2.6 us, far more than the revoke's host path, and both are measured in
    # the run, so the aim holds when either path gains stages. The first
    # round has no measurement yet and cannot be expected to hit.
    for k in range(ROUNDS):
        def aim(k=k):
            outcomes.fire(EV_FRAME, index=region.index, count=k % 4 + 1, target=EV_MISS,
                          target_index=region.index, effect=EV_ACCEPT, effect_index=region.index,
                          offset=OFFSETS[k // 4 % 3])
        region.round_revoke(k, aim, outcomes)

    outcomes.need("compare_at_accept", ">=", 1)
    region.dump()
