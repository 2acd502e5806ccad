# ============================================================================
# recovery_walk_bound.py : walk time with writes queued and four ports missing
# ============================================================================

from common import *
from atbara_ref.outcomes import *

STREAM_WRITES = 12            # writes of 10 full packets on ports 0 to 2
MISSES = 24
PAGES = 128
SECOND = 64                   # first page of the second phase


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

    # Ports 0 to 2 stream at line rate, so the channels' main queues hold
    # writes when port 3's walks read through the priority lane.
    for port in range(3):
        for n in range(STREAM_WRITES):
            case.write(port, key[port], base[port] + n * 14400, 14400)
    for n in range(MISSES):
        case.write(3, key[3], base[3] + 2 * n * PAGE + 0x80, 256)
    case.wait_idle()

    # Then every port misses at once, two pages apart, out of prefetch reach.
    for n in range(MISSES):
        for port in range(PORTS):
            case.write(port, key[port], base[port] + (SECOND + 2 * n) * PAGE + 0x300, 256)
    case.wait_idle()

    # one walk, and a demand miss behind the other three ports' walks, as
    # bounded in the specification, section 8.3
    outcomes.walk_bound_us = 0.94
    outcomes.demand_wait_us = 4.71
    for port in range(PORTS):
        for ppn in data_pages(port, 4):
            case.dump_page(ppn)
