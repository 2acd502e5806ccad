# ============================================================================
# backlog_latency.py : hit latency behind misses, default and largest backlog
# ============================================================================

from common import *
from atbara_ref.outcomes import *

ROUNDS = 12
PAGES = 64
FIXED_US = 4.97               # fixed latency terms of the completion budget
STALLED_MB_S = 285.2          # rate of a stalled port beside three at line rate
WALKS_US = 4.49               # one four-port walk


def limit_us(backlog, walk_limit):
    return FIXED_US + backlog / STALLED_MB_S + (walk_limit - 1) * WALKS_US


def build(case):
    start(case)
    outcomes = Outcomes(case)

    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES))
        case.region(16 + port, (port + 1) << 32, PAGES * PAGE, 0x100 + port, root)
    key = [((16 + port) << 12) | (0x100 + port) for port in range(PORTS)]
    base = [(port + 1) << 32 for port in range(PORTS)]

    for port in range(PORTS):
        case.write(port, key[port], base[port], 1440)
    case.wait_idle()

    # Each round sends, on every port at line rate, a full packet that misses
    # two pages on, then four full packets and a small write on page 0.
    def rounds(first_page, limit):
        for n in range(ROUNDS):
            for port in range(PORTS):
                case.write(port, key[port], base[port] + (first_page + 2 * n) * PAGE + 0x40, 1440)
                for m in range(4):
                    case.write(port, key[port], base[port] + 0x60 + 1440 * m, 1440)
                small = case.write(port, key[port], base[port] + 0x20, 64)
                outcomes.limit_latency(port, small.write_id, limit)
        case.wait_idle()

    # default limits, 2,304 bytes and 2 pages: requirement 4
    rounds(2, 20.0)

    # Largest backlog limit. The budget gives F + b / R + (walk limit - 1)
    # four-port walks, 66.9 us, which requirement 4 no longer bounds.
    case.reg_write(R_BACKLOG_LIMIT, 0xFFFF)
    rounds(2 + 2 * ROUNDS, round(limit_us(16384, 2), 1))

    for port in range(PORTS):
        for ppn in data_pages(port, 2):
            case.dump_page(ppn)
