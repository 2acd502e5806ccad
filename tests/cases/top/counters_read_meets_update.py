# ============================================================================
# counters_read_meets_update.py : snapshots swept across completion starts
# ============================================================================

from common import *
from atbara_ref.outcomes import Outcomes
from atbara_ref.region_counters import R_STALE_KEYS

INDEX = 40
TAG = 0x140
BASE = 0x40 << 32
PAGES = 8                     # two per port
WRITES = 320                  # per port, about 260 us at line rate
LENGTHS = (1, 1, 64, 1, 1, 200)
ROUNDS = 120
LOG_COUNTER_READS = 0x80


def build(case):
    outcomes = Outcomes(case)
    start(case)

    root, leaf = table_pages(0)
    pages = [ppn for port in range(PORTS) for ppn in data_pages(port, 2, first=600)]
    case.map_pages(root, None, [leaf], 0, pages)
    case.region(INDEX, BASE, PAGES * PAGE, TAG, root)
    outcomes.probe(LOG_COUNTER_READS)

    # Tiny writes on four ports keep a completion starting every 18 core
    # cycles or so. Every seventh write is out of bounds and every eleventh
    # carries another tag, so violations and stale keys grow as well.
    key = (INDEX << 12) | TAG
    for n in range(WRITES):
        for port in range(PORTS):
            length = LENGTHS[(n + port) % len(LENGTHS)]
            va = BASE + 2 * port * PAGE + (n * 61) % (2 * PAGE - 256)
            if n % 7 == 3:
                va = BASE + PAGES * PAGE - 1
                length = 2
            write_key = (INDEX << 12) | 0x0EE if n % 11 == 5 else key
            case.write(port, write_key, va, length)
    case.delay(3000)

    # The host command arrives at a different offset from the last
    # completion start each round, because the bridge and core clocks
    # differ and the wait steps through 19 values. A round takes well under
    # 100 bridge cycles, so the reads never queue up in the card.
    for k in range(ROUNDS):
        case.delay(100 + (7 * k) % 19)
        case.count_read(INDEX, clear=k % 4 != 3)
        if k % 10 == 9:
            case.counter_reads([R_STALE_KEYS])
    case.wait_idle()
    case.count_read(INDEX, wait=True)

    case.need_counters("arrival_offsets", ">=", 9)
    case.need_counters("clears", ">=", 80)
    case.need_counters("sum_checks", ">=", 1)

    for ppn in pages:
        case.dump_page(ppn)
