# ============================================================================
# line_rate_page_jumps.py : cached 1,440-byte writes that jump pages
# ============================================================================

from common import *
from atbara_ref.formats import cache_index
from atbara_ref.outcomes import *

PAGES = 48
SIZE = 1440
RUN = 10                      # writes from the base before the stream wraps
WRAPS = 3
SCATTERED = 12
DRAIN_PAGES = range(20000, 20016)
DRAIN_GAP = 4096              # bridge cycles per 4 KB drain, 100 MB/s
RNR_NAKS = R_PORT_COUNTERS + PORT_COUNTERS["rnr_naks"]


def build(case):
    start(case)
    outcomes = Outcomes(case)
    case.reg_write(R_RING_BASE, (1 << 31) | RING_BASE)

    # regions whose pages take cache entries of their own
    entries = [cache_index(16 + port, rpn) for port in range(PORTS) for rpn in range(PAGES)]
    assert len(set(entries)) == len(entries)
    keys, bases = [], []
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES))
        case.region(16 + port, (port + 1) << 32, PAGES * PAGE, 0x100 + port, root)
        keys.append(((16 + port) << 12) | (0x100 + port))
        bases.append((port + 1) << 32)

    # every page cached before the measured traffic
    for port in range(PORTS):
        for page in range(PAGES):
            case.write(port, keys[port], bases[port] + page * PAGE, 1)
    case.wait_idle()
    outcomes.reg_read(R_WALKS, "walks_start")
    for port in range(PORTS):
        outcomes.reg_read(RNR_NAKS + 0x20 * port, f"rnr_start{port}")

    for port in range(PORTS):
        # sequential runs from a base late in its page, so that each write
        # at the base enters a new page and crosses into the next
        base = bases[port] + 3 * PAGE + 2700 + 300 * port
        for wrap in range(WRAPS):
            for n in range(RUN):
                case.write(port, keys[port], base + n * SIZE, SIZE)

        # writes that do not follow each other in VA, a third of them crossing
        for n in range(SCATTERED):
            page = 8 + (n * 17 + port * 5) % (PAGES - 9)
            offset = (n * 1237 + port * 311 + 59) % PAGE
            case.write(port, keys[port], bases[port] + page * PAGE + offset, SIZE)

    # the host drains other pages at 100 MB/s meanwhile
    for ppn in DRAIN_PAGES:
        case.host([(HC_DRAIN << 24) | (ppn << 9), PAGE])
        case.delay(DRAIN_GAP)
    case.wait_idle()

    # no walk and no RNR on cached pages at line rate
    outcomes.reg_read(R_WALKS, "walks_end")
    outcomes.need_read("walks_end", "==", "walks_start")
    for port in range(PORTS):
        outcomes.reg_read(RNR_NAKS + 0x20 * port, f"rnr_end{port}")
        outcomes.need_read(f"rnr_end{port}", "==", f"rnr_start{port}")

    for port in range(PORTS):
        for ppn in data_pages(port, 12)[3:12]:
            case.dump_page(ppn)
