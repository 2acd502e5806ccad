# ============================================================================
# full_buffer_miss.py : misses back one port up to a full receive buffer
# ============================================================================

from common import *
from atbara_ref.outcomes import *

PAGES = 128
PORT0_WRITES = 40             # full packets, each on a page of its own
OTHER_WRITES = 120            # small writes, each a demand miss
WINDOW = 10000                # bridge cycles, 100 us


def build(case):
    start(case)
    outcomes = Outcomes(case)
    case.reg_write(R_BACKLOG_LIMIT, 0xFFFF)
    case.reg_write(R_WALK_LIMIT, 0xF)

    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES))
        case.region(16 + port, (port + 1) << 32, PAGES * PAGE, 0x100 + port, root)
    key = [((16 + port) << 12) | (0x100 + port) for port in range(PORTS)]
    base = [(port + 1) << 32 for port in range(PORTS)]
    outcomes.probe(LOG_RNR)

    # Port 0 sends full packets two pages apart, so none is prefetched and
    # each waits for a walk. Ports 1 to 3 miss on every small write, which
    # keeps the walker busy and slows port 0's walks, the only means the
    # pins offer.
    outcomes.mark(1)
    for n in range(PORT0_WRITES):
        case.write(0, key[0], base[0] + 2 * n * PAGE + 0x10, 1440)
    for n in range(OTHER_WRITES):
        for port in range(1, PORTS):
            case.write(port, key[port], base[port] + (n % 60) * 2 * PAGE + 0x40 + 64 * (n // 60), 256)
    case.delay(WINDOW)
    outcomes.mark(2)
    case.wait_idle()

    outcomes.buffer_full = [0]
    outcomes.need("rnr", ">=", 1)
    outcomes.rates = {"window": [1, 2], "ports": [1, 2, 3], "min_mb_s": 10.0}
    for port in range(PORTS):
        for ppn in data_pages(port, 4):
            case.dump_page(ppn)
