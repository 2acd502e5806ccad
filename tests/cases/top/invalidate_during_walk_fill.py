# ============================================================================
# invalidate_during_walk_fill.py : invalidate starts while a walk is running
# ============================================================================

from common import *
from atbara_ref.outcomes import *
from atbara_ref.races import RaceRegion

ROUNDS = 6


# The sweep is aimed 20 to 40 core cycles past the first miss, inside the
# first walk of the round.
def aim(outcomes, region, k):
    return lambda: outcomes.fire(EV_FRAME, index=region.index, target=EV_MISS,
                                 target_index=region.index, effect=EV_ACCEPT,
                                 effect_index=region.index, offset=20 + 10 * (k % 3))


def build(case):
    start(case)
    outcomes = Outcomes(case)
    outcomes.probe(LOG_SWEEPS)

    # An invalidate after a leaf move. Its host fence retires the move first,
    # so a walk still running at the sweep start has read the new entry.
    moved = RaceRegion(case, index=754, alias=311, tag=0x3A1, base=0x22 << 32, rounds=ROUNDS,
                       tables=(TABLE_BASE + 50,), first_page=2200)
    moved.map()
    moved.register()
    moved.register_alias()
    moved.prewrite(256)
    for k in range(ROUNDS):
        moved.round_invalidate(k, aim(outcomes, moved, k))

    # A commit of the same index and tag on another table sweeps the same
    # way, but the old table stays valid, so a walk running at the sweep
    # start reads an old page. Index 377 puts the entries of the early rounds
    # among the first the sweep passes, so a fill from that walk would land
    # behind the sweep and be hit by the writes after the acknowledgement.
    swapped = RaceRegion(case, index=377, alias=312, tag=0x3A2, base=0x27 << 32, rounds=ROUNDS,
                         tables=(TABLE_BASE + 110,), first_page=3600)
    swapped.map_alternating()
    swapped.register()
    swapped.register_alias()
    swapped.prewrite(256)
    for k in range(ROUNDS):
        swapped.round_commit(k, aim(outcomes, swapped, k))

    outcomes.need("void_walk", ">=", 2)
    moved.dump()
    swapped.dump()
