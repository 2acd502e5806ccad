# ============================================================================
# walk_bound_during_drain.py : walk time while the host drains pages
# ============================================================================

from common import *
from atbara_ref.outcomes import *

MISSES = 24
PAGES = 128
DRAINED = range(20000, 20200)    # pages that no write touches


def build(case):
    start(case)
    outcomes = Outcomes(case)

    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES))
        case.region(16 + port, (port + 1) << 32, PAGES * PAGE, 0x100 + port, root)
    key = [((16 + port) << 12) | (0x100 + port) for port in range(PORTS)]
    base = [(port + 1) << 32 for port in range(PORTS)]
    outcomes.probe(LOG_WALKS | LOG_MISSES)

    # Every port misses two pages apart while the host drains whole pages, so
    # walker reads meet drain stripe reads in both channels.
    for n in range(MISSES):
        for port in range(PORTS):
            case.write(port, key[port], base[port] + 2 * n * PAGE + 0x300, 256)
    for ppn in DRAINED:
        case.host([(HC_DRAIN << 24) | (ppn << 9), PAGE])
    case.wait_idle()

    # bounds of the specification, section 8.3
    outcomes.walk_bound_us = 0.94
    outcomes.demand_wait_us = 4.71
    for port in range(PORTS):
        for ppn in data_pages(port, 4):
            case.dump_page(ppn)
