# ============================================================================
# req4_host_commands.py : hit latency with the host loading page tables
# ============================================================================

from stream import *
from atbara_ref.case_checks import R_STATUS, R_TIMESTAMP, R_WALKS
from atbara_ref.region_counters import (COUNTED_REGIONS, R_SNAP_BYTES_HI, R_SNAP_SEQUENCE,
                                        R_SNAP_VIOLATIONS, R_STALE_KEYS, count_address)

RUN_US = 10_000               # longer than the streams, about 9.1 ms
PERIOD_CYCLES = 1_500         # bridge cycles between command bursts
ENTRIES = 22                  # page-table writes per burst, 66 words
PORT_COUNTERS = 0x0100
OP_ORDER = 0x3C


def build(case):
    layout = Layout()
    stream = Stream(case, layout, seed=27)
    case.script.append(OP_ORDER << 24)
    stream.setup()
    case.reg_write(R_BACKLOG_LIMIT, 2304)
    case.reg_write(R_WALK_LIMIT, 2)
    stream.consumer(2048)

    # port 0 hits with the smallest writes, the others miss on every write
    stream.phase(0, [256], span=200 * PAGE)
    for port in range(1, PORTS):
        stream.phase(port, [1440], start=0x800, span=1500 * PAGE, stride=3 * PAGE,
                     hit=False)
    stream.drain(100, 4)
    stream.start()

    # The host rewrites the leaf entries that ports 1 to 3 walk with the
    # values they already hold, so the translations never change, and reads
    # registers between the bursts, among them a snapshot of a region's
    # counters, every third one with a clear. The reads are sent raw and
    # counted here, because the builder's own read call rescans the whole
    # script each time.
    reads = 0
    rpn = {port: 0 for port in range(1, PORTS)}
    bursts = RUN_US * 100 // PERIOD_CYCLES
    for burst in range(bursts):
        port = 1 + burst % 3
        words = []
        for _ in range(ENTRIES):
            leaf = layout.root(port) + 1 + rpn[port] // 512
            pa = (leaf << 12) | ((rpn[port] % 512) << 3)
            value = pte(layout.ppn(port, rpn[port]))
            words += [(HC_PTE_WRITE << 24) | (pa >> 3), value & 0xFFFFFFFF, value >> 32]
            rpn[port] = (rpn[port] + 1) % layout.port_pages
        addresses = [R_STATUS, R_TIMESTAMP, R_WALKS, PORT_COUNTERS + 0x20 * port,
                     count_address(16 + burst % PORTS, clear=burst % 3 == 2), R_SNAP_SEQUENCE, R_SNAP_VIOLATIONS]
        if burst % 6 == 5:
            addresses.append(R_STALE_KEYS)
        for addr in addresses:
            words.append((HC_REG_READ << 24) | addr)
            reads += 1
        case.host(words)
        case.delay(PERIOD_CYCLES)
    case.reads += reads
    case.counter_active = True
    case.wait_reads()

    stream.wait()
    words = []
    for region in range(COUNTED_REGIONS):
        words += [(HC_REG_READ << 24) | count_address(region), (HC_REG_READ << 24) | R_SNAP_VIOLATIONS]
    words += [(HC_REG_READ << 24) | R_SNAP_BYTES_HI, (HC_REG_READ << 24) | R_STALE_KEYS]
    case.host(words)
    case.reads += len(words)
    case.wait_reads()
    stream.sample()
    stream.check()

    clean_bars(stream)
    stream.bar("hit_latency_max_us", "<=", 20.0)
