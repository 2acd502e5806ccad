# ============================================================================
# prefetch_region_end.py : prefetch stays inside the region, faults dropped
# ============================================================================

from common import *
from atbara_ref.outcomes import *

SETTLE = 300                  # bridge cycles for a prefetch to finish


def key(index, port):
    return (index << 12) | (0x140 + port)


def build(case):
    start(case)
    outcomes = Outcomes(case)

    # Region E has four pages, and the entry after its last page is valid,
    # so a prefetch past the end would go unnoticed but for the walk count.
    # Region F has six pages, and its page 3 is not mapped.
    for port in range(PORTS):
        root, leaf = table_pages(port)
        e_pages = data_pages(port, 5)
        f_pages = data_pages(port, 6, first=10)
        f_pages[3] = None
        case.map_pages(root, None, [leaf], 0, e_pages)
        case.map_pages(root + 4, None, [leaf + 4], 0, f_pages)
        case.region(400 + port, (0x40 + port) << 32, 4 * PAGE, 0x140 + port, root)
        case.region(410 + port, (0x48 + port) << 32, 6 * PAGE, 0x140 + port, root + 4)

    def step(label, writes):
        for port in range(PORTS):
            for index, page, offset in writes:
                base = (0x40 + port) << 32 if index == 400 else (0x48 + port) << 32
                case.write(port, key(index + port, port), base + page * PAGE + offset, 256)
        case.wait_idle()
        case.delay(SETTLE)
        outcomes.reg_read(R_WALKS, label)

    outcomes.reg_read(R_WALKS, "start")

    # last page, ending on the region's last byte: one walk, no prefetch
    step("end", [(400, 3, PAGE - 256)])
    outcomes.need_read("end", "==", "start", 4)

    # page 2 fills and prefetches the unmapped page 3, which is dropped
    step("before_hole", [(410, 2, 0x100)])
    outcomes.need_read("before_hole", "==", "end", 8)

    # page 3 faults, fills nothing, so nothing is prefetched
    step("hole", [(410, 3, 0x100)])
    outcomes.need_read("hole", "==", "before_hole", 4)

    # page 0 fills and prefetches page 1, page 1 hits and prefetches page 2
    step("first", [(400, 0, 0x100)])
    step("second", [(400, 1, 0x100)])
    outcomes.need_read("second", "==", "hole", 12)

    # page 0 hits with page 1 cached, so no walk at all
    step("cached", [(400, 0, 0x200)])
    outcomes.need_read("cached", "==", "second")

    for port in range(PORTS):
        for ppn in data_pages(port, 5) + data_pages(port, 6, first=10):
            case.dump_page(ppn)
