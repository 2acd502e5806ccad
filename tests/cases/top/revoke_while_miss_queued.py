# ============================================================================
# revoke_while_miss_queued.py : revoke lands while misses wait for the walker
# ============================================================================

from common import *
from atbara_ref.outcomes import *
from atbara_ref.races import RaceRegion

ROUNDS = 8


def build(case):
    start(case)
    outcomes = Outcomes(case)

    region = RaceRegion(case, index=1131, alias=321, tag=0x5E7, base=0x23 << 32, rounds=ROUNDS,
                        tables=(TABLE_BASE + 60,), first_page=2400)
    region.map_alternating()
    region.register()
    region.register_alias()
    region.prewrite(256)
    outcomes.probe(LOG_SWEEPS)

    # Four ports miss together, and the sweep is aimed just past the miss of
    # the second, third or fourth frame, so the misses behind the first walk
    # wait in the walker's queue when it starts. Each racing write is placed
    # whole or refused with ST_BAD_KEY. The index comes back with the same
    # tag on the other table, and a walk that ran after the revoke would have
    # left a translation that the writes after it would hit.
    for k in range(ROUNDS):
        def aim(k=k):
            outcomes.fire(EV_FRAME, index=region.index, count=4 - k % 3, target=EV_MISS,
                          target_index=region.index, effect=EV_ACCEPT, effect_index=region.index,
                          offset=4)
        region.round_revoke(k, aim, outcomes)

    outcomes.need("void_queued", ">=", 1)
    region.dump()
