# ============================================================================
# torn_update_sweep.py : lookups timed against entry and descriptor rewrites
# ============================================================================

from common import *
from atbara_ref.outcomes import *
from atbara_ref.races import RaceRegion

ENTRY_ROUNDS = 40
ENTRY_FIRST = -20             # core cycles from the first miss, first round
ENTRY_STEP = 7
DESCRIPTOR_ROUNDS = 6


def build(case):
    start(case)
    outcomes = Outcomes(case)
    outcomes.probe(LOG_WALKS | LOG_PTE)

    # ------------------------------------------------------------------------
    # Leaf entries written valid while a miss walks them
    # ------------------------------------------------------------------------
    # Every racing entry starts invalid, so a walk reads the whole old word
    # (a fault) or the whole new one. A word read in halves could join the
    # new valid bit to the old PPN field (zero) and place on page 0, which
    # the pool check would show. The first page-table write is aimed from
    # 20 cycles before the first miss of the round to 253 cycles after it.
    entries = RaceRegion(case, index=340, alias=341, tag=0x7A0, base=0x25 << 32,
                         rounds=ENTRY_ROUNDS, tables=(TABLE_BASE + 80,), first_page=3000)
    pages = 8 * ENTRY_ROUNDS
    case.map_pages(entries.root, None, [entries.leaf], 0, [None] * pages)
    alias = [None] * pages
    for k in range(ENTRY_ROUNDS):
        for port in range(PORTS):
            alias[entries.rpn(k, port)] = entries.old[entries.slot(k, port)]
    case.map_pages(entries.alias_root, None, [entries.alias_leaf], 0, alias)
    entries.register()
    entries.register_alias()
    entries.prewrite(256)

    for k in range(ENTRY_ROUNDS):
        for port in range(PORTS):
            entries.write(port, entries.key(), k, 256)
            outcomes.allow(port, outcomes.last_index(port), ST_OK, 256)
        outcomes.fire(EV_FRAME, index=entries.index, target=EV_MISS, target_index=entries.index,
                      effect=EV_PTE, offset=ENTRY_FIRST + ENTRY_STEP * k)
        for port in range(PORTS):
            case.pte_write(entries.leaf_entry(k, port), pte(entries.old[entries.slot(k, port)]))
            outcomes.entries.append(entries.leaf_entry(k, port))
        case.wait_idle()

    # ------------------------------------------------------------------------
    # Descriptor extended while a write past its old end is checked
    # ------------------------------------------------------------------------
    # Round j's writes lie just past the region's end until the commit
    # extends it, so each is refused whole with ST_BOUNDS or placed whole.
    # The descriptor write is aimed at the region check of one frame.
    bounds = RaceRegion(case, index=342, alias=343, tag=0x7A1, base=0x26 << 32,
                        rounds=DESCRIPTOR_ROUNDS, tables=(TABLE_BASE + 90,), first_page=3400)
    bounds.map()
    case.region(bounds.index, bounds.base, 0, bounds.tag, bounds.root)
    bounds.register_alias()
    bounds.prewrite(256)

    for j in range(DESCRIPTOR_ROUNDS):
        for port in range(PORTS):
            bounds.write(port, bounds.key(), j, 256)
            outcomes.allow(port, outcomes.last_index(port), ST_OK, 256)
        outcomes.fire(EV_FRAME, index=bounds.index, count=j % 4 + 1, target=EV_REGION,
                      target_index=bounds.index, effect=EV_DESC, effect_index=bounds.index,
                      offset=0)
        case.region(bounds.index, bounds.base, 8 * (j + 1) * PAGE, bounds.tag, bounds.root)
        case.wait_idle()

    outcomes.need("desc_read_at_write", ">=", 1)
    entries.dump()
    bounds.dump()
