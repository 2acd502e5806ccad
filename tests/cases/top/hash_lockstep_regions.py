# ============================================================================
# hash_lockstep_regions.py : neighbouring regions walked in lockstep
# ============================================================================

from common import *
from atbara_ref.outcomes import *

FIRST_INDEX = 500
PAGES = 16
RP_MISS_STALLS = 0x09


def build(case):
    start(case)
    outcomes = Outcomes(case)

    # With an XOR of index and page number, indexes 500 to 503 and pages 0 to
    # 15 all fall on the 16 entries 0x1F0 to 0x1FF, so each port would evict
    # the others. The added hash spreads them over 64 entries.
    indexes = {cache_index(FIRST_INDEX + port, rpn) for port in range(PORTS) for rpn in range(PAGES)}
    assert len(indexes) == PORTS * PAGES

    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES) + [40000])
        case.region(FIRST_INDEX + port, (0x50 + port) << 32, (PAGES + 1) * PAGE, 0x250 + port, root)

    def lockstep(offset):
        for rpn in range(PAGES):
            for port in range(PORTS):
                key = ((FIRST_INDEX + port) << 12) | (0x250 + port)
                case.write(port, key, ((0x50 + port) << 32) + rpn * PAGE + offset, 1440)
        case.wait_idle()

    lockstep(0x100)
    for port in range(PORTS):
        outcomes.reg_read(0x0100 + 0x20 * port + RP_MISS_STALLS, f"first_{port}")

    # every page is cached now, so the second pass never waits on a walk
    lockstep(0x900)
    for port in range(PORTS):
        outcomes.reg_read(0x0100 + 0x20 * port + RP_MISS_STALLS, f"second_{port}")
        outcomes.need_read(f"second_{port}", "==", f"first_{port}")

    # the entry after the last page names a PPN past the pool
    for port in range(PORTS):
        key = ((FIRST_INDEX + port) << 12) | (0x250 + port)
        case.write(port, key, ((0x50 + port) << 32) + PAGES * PAGE, 64)
    case.wait_idle()

    for port in range(PORTS):
        for ppn in data_pages(port, PAGES):
            case.dump_page(ppn)
