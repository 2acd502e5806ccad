# ============================================================================
# commit_at_region_check.py : commit written just after the region checks
# ============================================================================

from common import *
from atbara_ref.outcomes import *
from atbara_ref.races import RaceRegion

ROUNDS = 6


def build(case):
    start(case)
    outcomes = Outcomes(case)

    region = RaceRegion(case, index=3359, alias=313, tag=0x3A3, base=0x28 << 32, rounds=ROUNDS,
                        tables=(TABLE_BASE + 120,), first_page=4000)
    region.map_alternating()
    region.register()
    region.register_alias()
    region.prewrite(256)
    outcomes.probe(LOG_SWEEPS)

    # The commit moves the region to the other table, and its descriptor is
    # written two to four cycles after a port's region check, so that check
    # reads the old root. Its lookup reaches the cache after the sweep has
    # started and is not void, so a walk of the old table must not leave a
    # translation behind the sweep. The writes after the acknowledgement
    # must find the new pages.
    for k in range(ROUNDS):
        def aim(k=k):
            outcomes.fire(EV_FRAME, index=region.index, count=k % 4 + 1, target=EV_REGION,
                          target_index=region.index, effect=EV_DESC, effect_index=region.index,
                          offset=2 + k % 3)
        region.round_commit(k, aim)

    outcomes.need("desc_read_at_write", ">=", 1)
    region.dump()
