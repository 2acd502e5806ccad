# ============================================================================
# ecc_double_translation.py : double-bit errors in cached translations
# ============================================================================

from common import *
from atbara_ref.ecc import R_ECC_DOUBLE

# page whose entry is hit, two bits of the 72-bit word, and the write that
# reads it as (offset from the region base, length)
TARGETS = (
    (1, [21, 30], 0x1000 + 0x80, 256),           # PPN field, write inside the page
    (2, [63, 5], 0x2000 - 600, 1200),            # valid bit, write from page 1 into page 2
    (3, [64, 71], 0x3000 + 0x10, 700),           # check bits of an entry the prefetch filled
    (2, [0, 1], 0x2000 + 0x400, 64),             # reserved bits
)


def region_of(port):
    index = 104 + port
    base = (0xA0 + port) << 32
    return index, base, (index << 12) | (0x710 + port)


def build(case):
    start(case)

    for port in range(PORTS):
        index, base, key = region_of(port)
        root = TABLE_BASE + 190 + 2 * port
        case.map_pages(root, None, [root + 1], 0, data_pages(port, 6, first=400))
        case.region(index, base, 6 * PAGE, 0x710 + port, root)

    # pages 1 and 2 walked, page 3 filled by the prefetch behind page 2
    for port in range(PORTS):
        index, base, key = region_of(port)
        case.write(port, key, base + 0x1000, 128)
    case.wait_idle()
    for port in range(PORTS):
        index, base, key = region_of(port)
        case.write(port, key, base + 0x2000, 128)
    case.wait_idle()

    # One port at a time, so that no two uncorrectable reads meet in the
    # event path. The entry is invalidated, and the write after it walks.
    for port in range(PORTS):
        index, base, key = region_of(port)
        rpn, bits, offset, length = TARGETS[port]
        case.flip_cache(cache_index(index, rpn), bits)
        case.write(port, key, base + offset, length)
        case.wait_idle()
        case.write(port, key, base + offset, length)
        case.wait_idle()
    case.reg_read(R_ECC_DOUBLE)

    for port in range(PORTS):
        index, base, key = region_of(port)
        case.write(port, key, base + 0x1000 + 0x600, 2000)
    case.wait_idle()
