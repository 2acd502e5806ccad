# ============================================================================
# ecc_double_descriptor.py : double-bit errors in stored region descriptors
# ============================================================================

from common import *
from atbara_ref.ecc import R_ECC_DOUBLE

# two bits of one 72-bit word per port: base field, valid and tag,
# check bits, and a data bit with a check bit
FLIPS = ([3, 40], [72 + 63, 72 + 50], [64, 70], [10, 66])


def region_of(port):
    index = 96 + port
    base = ((0x90 + port) << 32) + 0x40 * port
    return index, base, ((index << 12) | (0x700 + port))


def register(case, port):
    index, base, key = region_of(port)
    case.region(index, base, 4 * PAGE, 0x700 + port, TABLE_BASE + 180 + 2 * port)


def build(case):
    start(case)

    for port in range(PORTS):
        root = TABLE_BASE + 180 + 2 * port
        case.map_pages(root, None, [root + 1], 0, data_pages(port, 4, first=300))
        register(case, port)

    for port in range(PORTS):
        index, base, key = region_of(port)
        case.write(port, key, base + 0x100, 256)
    case.wait_idle()

    # One port at a time, so that no two uncorrectable reads meet in the
    # event path. The descriptor keeps failing until it is committed again.
    for port in range(PORTS):
        index, base, key = region_of(port)
        case.flip_region(index, FLIPS[port])
        case.write(port, key, base + 0x200, 512)
        case.wait_idle()
        case.write(port, key, base + 0x800, 3000, 1000)
        case.wait_idle()
    case.reg_read(R_ECC_DOUBLE)

    for port in range(PORTS):
        register(case, port)
    for port in range(PORTS):
        index, base, key = region_of(port)
        case.write(port, key, base + 0x200, 512)
        case.write(port, key, base + 0x800, 3000, 1000)
    case.wait_idle()
