# ============================================================================
# counters_core_reset.py : a core reset between two snapshots in mid-traffic
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.host_stream import HostStream
from atbara_ref.region_counters import R_SNAP_BYTES_LO, R_SNAP_STAMP, R_STALE_KEYS

PAGES = 24
SIZE = 4000


def regions(case):
    keys = {}
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.region(16 + port, (port + 1) << 32, PAGES * PAGE, 0x100 + port, root)
        keys[port] = ((16 + port) << 12) | (0x100 + port)
    return keys


def build(case):
    aborts = Aborts(case)
    stream = HostStream(case)
    start(case)

    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES))
        aborts.sender_timeout(port, 30000)
        aborts.free_pages(data_pages(port, PAGES))
    keys = regions(case)

    for n in range(6):
        for port in range(PORTS):
            case.write(port, keys[port], ((port + 1) << 32) + n * SIZE, SIZE)
            # every port's third write carries another tag
            if n == 2:
                case.write(port, keys[port] ^ 0x00F, ((port + 1) << 32) + n * SIZE, 64)

    # the first snapshots, once each port has completed two writes
    aborts.wait_ns(90000)
    case.count_read(16)
    case.count_read(17, clear=True, wait=True)

    # PLL UR loses its reference in mid-traffic
    aborts.wait_ns(15000)
    stream.core_stop(aborts)
    aborts.wait_reset(CORE, 1)
    aborts.expect_core_reset()
    aborts.wait_ns(2000)

    # Waiting in the bridge chip as the core leaves reset: the holding
    # registers read zero, and the first snapshot waits for the counter
    # block's sweep and reads zero with the next core reset number.
    case.counter_reads([R_SNAP_STAMP, R_SNAP_BYTES_LO])
    case.count_read(16)
    case.count_read(18, clear=True)
    case.counter_reads([R_STALE_KEYS])
    aborts.ref_clock(REF_CORE, True)
    aborts.wait_reset(CORE, 0)
    case.wait_reads()

    # set up again once the tables are cleared, and the senders restart
    aborts.wait_ns(100000)
    start(case)
    keys = regions(case)
    for port in range(PORTS):
        aborts.restart(port)
    for n in range(6, 9):
        for port in range(PORTS):
            case.write(port, keys[port], ((port + 1) << 32) + n * SIZE, SIZE)
    aborts.wait_ns(30000)
    case.count_read(16, wait=True)
    aborts.wait_settled()
    case.count_read(16, clear=True, wait=True)

    case.need_counters("stamp_steps", ">=", 1)
    case.need_counters("reset_reads_zero", ">=", 2)
    case.need_counters("reset_zeroed", ">=", 1)
    for port in range(PORTS):
        for ppn in data_pages(port, PAGES):
            case.dump_page(ppn)
