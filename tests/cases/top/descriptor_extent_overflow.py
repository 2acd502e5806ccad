# ============================================================================
# descriptor_extent_overflow.py : regions at the 2^30 extent limit
# ============================================================================

from common import *

LAST_RPN = (1 << 18) - 1


def build(case):
    start(case)

    # Each port gets an unaligned region that ends exactly at the limit. Its
    # last page has rpn 2^18 - 1, so a page number cut to 18 bits would land
    # on the first page.
    for port in range(PORTS):
        index = 80 + port
        offset = 0x123 + 0x211 * port
        base = ((0x80 + port) << 32) + offset
        root = TABLE_BASE + 160 + 4 * port
        leaves = {0: root + 1, LAST_RPN >> 9: root + 2}
        pages = data_pages(port, 4, first=200)
        case.map_pages(root, None, leaves, 0, pages[:2])
        case.map_pages(root, None, leaves, LAST_RPN - 1, pages[2:])

        # one byte past the limit is refused and leaves the old descriptor
        case.region(index, base, PAGE - offset, 0x600 + port, root)
        case.region(index, base, (1 << 30) - offset + 1, 0x610 + port, root)
        case.region(index, base, PAGE - offset, 0x620 + port, 32768)
        case.write(port, (index << 12) | (0x600 + port), base + 0x10, 64)
        case.write(port, (index << 12) | (0x610 + port), base + 0x10, 64)
        case.write(port, (index << 12) | (0x620 + port), base + 0x10, 64)
        case.wait_idle()

        case.region(index, base, (1 << 30) - offset, 0x630 + port, root)
        case.reg_read(R_DESC_STAGE0 + 2)

    for port in range(PORTS):
        index = 80 + port
        offset = 0x123 + 0x211 * port
        base = ((0x80 + port) << 32) + offset
        end = base + (1 << 30) - offset
        key = (index << 12) | (0x630 + port)
        case.write(port, key, base, 300)                          # first byte
        case.write(port, key, base + PAGE - offset - 100, 700)    # first page crossing
        case.write(port, key, end - PAGE - 250, 500)              # into the last page
        case.write(port, key, end - 300, 300)                     # up to the last byte
        case.write(port, key, end - 10, 11)                       # one byte past the end
        case.write(port, key, end - 3000, 3000, 1000)             # three packets to the end
    case.wait_idle()
