# ============================================================================
# counters_all_statuses.py : region counters for every completion status
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.ecc import EV_BAD_COMMAND, SOURCE_HOST
from atbara_ref.case_checks import R_VERSION
from atbara_ref.region_counters import R_SNAP_STAMP, R_STALE_KEYS, count_address

PAGES = 12
UNMAPPED = 4                  # page without a translation
ABORT_PAGE = 8                # pages 8 to 11 take the writes cut by a link loss
STATUSES = [ST_OK, ST_BAD_KEY, ST_READ_ONLY, ST_BOUNDS, ST_XLATE_FAULT, ST_ECC, ST_ABORTED]


class Group:
    """a writable region, a read-only one, an invalid one holding a tag and
    one whose descriptor takes a double-bit error, on one page table"""

    def __init__(self, case, port, first_index, tag):
        self.case = case
        self.port = port
        self.index = first_index
        self.tag = tag
        self.base = (0x30 + port) << 32
        self.pages = data_pages(port, PAGES, first=500)
        mapped = list(self.pages)
        mapped[UNMAPPED] = None
        self.root, self.leaf = table_pages(port)
        case.map_pages(self.root, None, [self.leaf], 0, mapped)

    def key(self, offset=0, tag=None):
        return ((self.index + offset) << 12) | (self.tag + offset if tag is None else tag)

    def register(self):
        case = self.case
        case.region(self.index, self.base, PAGES * PAGE, self.tag, self.root)
        case.region(self.index + 1, self.base, PAGES * PAGE, self.tag + 1, self.root, writable=False)
        case.region(self.index + 2, self.base, PAGES * PAGE, self.tag + 2, self.root, valid=False)
        case.region(self.index + 3, self.base, PAGES * PAGE, self.tag + 3, self.root)

    def write(self, key, offset, length, seg=MAX_PAYLOAD, port=None):
        return self.case.write(self.port if port is None else port, key, self.base + offset, length, seg)

    def request_faults(self):
        """ST_OK, then each status the sender's request causes"""
        self.write(self.key(), 0x100, 600)
        self.write(self.key(tag=0xFFF), 0x200, 64)                   # other tag
        self.write(self.key(1), 0x300, 64)                           # read-only
        self.write(self.key(2), 0x400, 64)                           # invalid, tag counted
        self.write(self.key(), PAGES * PAGE - 100, 200)             # out of bounds
        self.write(self.key(), 3 * PAGE + 0x800, 5000, 1000)        # fault on page 4
        self.write(self.key(), PAGE + 0x10, 128)                     # pages 1 and 2 walked
        self.case.wait_idle()
        self.write(self.key(), 2 * PAGE + 0x10, 128)
        self.case.wait_idle()


def build(case):
    aborts = Aborts(case)
    start(case)

    low = Group(case, 0, 30, 0x3A0)
    high = Group(case, 1, 0x11E, 0x3B0)           # index bits [7:0] those of region 30
    groups = (low, high)
    for group in groups:
        group.register()
        aborts.free_pages(group.pages[ABORT_PAGE:])

    for group in groups:
        group.request_faults()
    case.count_read(30, clear=True)
    case.count_read(31)
    case.count_read(32, wait=True)

    # A double-bit error in a descriptor fails the write with nothing placed,
    # one in a cached translation after the bytes of page 1. One at a time, so
    # that no two uncorrectable reads meet in the event path.
    for group in groups:
        case.flip_region(group.index + 3, [3, 40])
        group.write(group.key(3), 0x500, 256)
        case.wait_idle()
        case.flip_cache(cache_index(group.index, 2), [63, 5])
        group.write(group.key(), 2 * PAGE - 600, 1200)
        case.wait_idle()

    # A link lost with a write open aborts it with the bytes placed so far,
    # and the sender then places it again whole after SYNC.
    lost = (2, 3)
    for group, port in zip(groups, lost):
        group.write(group.key(), ABORT_PAGE * PAGE + 0x40, 8 * MAX_PAYLOAD, port=port)
    aborts.wait_ns(30000)
    for port in lost:
        aborts.inband(port, INBAND_DOWN)
        aborts.expect_loss(port, CAUSE_INBAND)
    for port in lost:
        aborts.wait_reset(RX0 + port, 1)
    aborts.wait_ns(5000)
    for port in lost:
        aborts.inband(port, INBAND_UP)
    for port in lost:
        aborts.wait_reset(RX0 + port, 0)
        aborts.restart(port)
    aborts.wait_settled()

    # a refused commit and an invalidate leave the counters and the tag alone
    case.region(low.index, low.base + 0x800, (1 << 30) - 1, 0x3AE, low.root)
    case.invalidate(low.index)
    for group in groups:
        group.write(group.key(), 0x600, 300)
    aborts.wait_settled()
    case.count_read(30, wait=True)

    # release 1.1, the counter registers are read-only, and the gap after
    # them is unmapped
    case.reg_read(R_VERSION, wait=False)
    for addr in (count_address(30), count_address(30, clear=True), R_SNAP_STAMP, R_STALE_KEYS):
        case.reg_write(addr, 0x5A5A)
        case.expect_event(SOURCE_HOST, EV_BAD_COMMAND, 3, ((HC_REG_WRITE << 24) | addr,))
    case.reg_read(0x0036)

    case.need_counters("low_statuses", ">=", STATUSES)
    case.need_counters("high_statuses", ">=", STATUSES)
    case.need_counters("stale_completions", ">=", 1)

    for group in groups:
        for ppn in group.pages:
            case.dump_page(ppn)
