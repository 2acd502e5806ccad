# ============================================================================
# walks_once_per_page.py : one walk per page in sequential passes
# ============================================================================

from common import *
from atbara_ref.formats import cache_index
from atbara_ref.outcomes import *

PAGES = 48
PASSES = 2
ROUND = 800                   # bridge cycles per pair of pages
SETTLE = 300                  # bridge cycles for the last prefetch to finish


def build(case):
    start(case)
    outcomes = Outcomes(case)

    # Every pass has fresh regions whose cache entries no other page shares,
    # so no page is evicted and each one is walked exactly once.
    regions = {(port, n): 16 + 4 * n + port for n in range(PASSES) for port in range(PORTS)}
    entries = [cache_index(index, rpn) for index in regions.values() for rpn in range(PAGES)]
    assert len(set(entries)) == len(entries)
    for (port, n), index in regions.items():
        root, leaf = table_pages(port)
        root, leaf = root + 2 * n, leaf + 2 * n
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES, first=PAGES * n))
        case.region(index, ((n + 1) << 36) | ((port + 1) << 32), PAGES * PAGE, 0x100 + port, root)

    outcomes.reg_read(R_WALKS, "start")

    # Each round a port writes on an even page, which hits and offers the odd
    # page after it, and then on that odd page. The second length grows by a
    # byte (8 ns on the wire) each round, so its lookup sweeps across the
    # fill of the prefetch. The ports' first writes end 1.4 us apart.
    for n in range(PASSES):
        for pair in range(PAGES // 2):
            for port in range(PORTS):
                key = (regions[(port, n)] << 12) | (0x100 + port)
                base = ((n + 1) << 36) | ((port + 1) << 32)
                case.write(port, key, base + 2 * pair * PAGE + 0x40 * port, 1 + 180 * port)
                case.write(port, key, base + (2 * pair + 1) * PAGE + 0x40 * port, 1 + pair + 24 * n)
            case.delay(ROUND)
    case.wait_idle()
    case.delay(SETTLE)

    outcomes.reg_read(R_WALKS, "end")
    outcomes.need_read("end", "==", "start", PASSES * PORTS * PAGES)

    for (port, n), index in regions.items():
        for ppn in data_pages(port, 4, first=PAGES * n):
            case.dump_page(ppn)
