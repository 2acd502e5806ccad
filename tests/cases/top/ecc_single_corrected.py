# ============================================================================
# ecc_single_corrected.py : single-bit errors corrected, counted and scrubbed
# ============================================================================

from common import *
from atbara_ref.ecc import R_ECC_CORRECTED, R_ECC_DOUBLE

# one bit per port: word 1 data, reserved zero, a check bit, the parity bit
REGION_BITS = (100, 2, 70, 143)
CACHE_BITS = (20, 63, 66, 71)


def region_of(port):
    index = 112 + port
    base = ((0xB0 + port) << 32) + 0x8
    return index, base, (index << 12) | (0x720 + port)


def write_all(case, offset, length):
    for port in range(PORTS):
        index, base, key = region_of(port)
        case.write(port, key, base + offset, length)
    case.wait_idle()


def build(case):
    start(case)

    for port in range(PORTS):
        index, base, key = region_of(port)
        root = TABLE_BASE + 200 + 2 * port
        case.map_pages(root, None, [root + 1], 0, data_pages(port, 4, first=500))
        case.region(index, base, 4 * PAGE, 0x720 + port, root)
    write_all(case, 0x1000, 256)

    # descriptors: corrected once, then scrubbed
    for port in range(PORTS):
        index, base, key = region_of(port)
        case.flip_region(index, [REGION_BITS[port]])
    write_all(case, 0x1100, 256)
    write_all(case, 0x1200, 256)
    case.reg_read(R_ECC_CORRECTED)

    # translations: corrected once, then scrubbed
    for port in range(PORTS):
        index, base, key = region_of(port)
        case.flip_cache(cache_index(index, 1), [CACHE_BITS[port]])
    write_all(case, 0x1300, 512)
    write_all(case, 0x1500, 512)
    case.reg_read(R_ECC_CORRECTED)

    # A sweep for another region corrects and scrubs the entry, and a sweep
    # for its own region corrects and invalidates it. Neither leaves an
    # error for the lookups after it.
    index, base, key = region_of(0)
    case.flip_cache(cache_index(index, 1), [33])
    case.region(127, 0x7F << 32, PAGE, 0x7FF, TABLE_BASE + 200)
    index, base, key = region_of(1)
    case.flip_cache(cache_index(index, 1), [40])
    case.invalidate(index)
    write_all(case, 0x1700, 256)

    # one bit in each word of a descriptor is one corrected read
    index, base, key = region_of(2)
    case.flip_region(index, [5, 77])
    write_all(case, 0x1800, 1440)
    case.reg_read(R_ECC_CORRECTED)
    case.reg_read(R_ECC_DOUBLE)
