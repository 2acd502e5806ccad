# ============================================================================
# req2_mixed.py : mixed writes on four ports until the pool fills
# ============================================================================

from stream import *
from atbara_ref.region_counters import (COUNTED_REGIONS, R_SNAP_BYTES_HI, R_SNAP_SEQUENCE,
                                        R_SNAP_VIOLATIONS, R_STALE_KEYS, count_address)

MIXED = [256, 1440, 512, 2880, 1000, 4096, 300, 1439]
OP_ORDER = 0x3C
RUN_US = 280_000              # a little shorter than the fill, about 290 ms
PERIOD_CYCLES = 5_000         # bridge cycles between counter reads


def counter_reads(case, addresses):
    """sent raw and counted here, because the builder's own read call rescans the script"""
    case.host([(HC_REG_READ << 24) | addr for addr in addresses])
    case.reads += len(addresses)
    case.counter_active = True


def build(case):
    layout = Layout()
    stream = Stream(case, layout, seed=2)
    case.script.append(OP_ORDER << 24)
    stream.setup()
    stream.consumer(2048)
    for port in range(PORTS):
        stream.phase(port, MIXED)
    stream.drain(100, 4)
    stream.start()

    # Every region in use is read throughout the fill, every fourth time
    # with a clear, and each snapshot is judged at its sequence number.
    for burst in range(RUN_US * 100 // PERIOD_CYCLES):
        addresses = []
        for port in range(PORTS):
            addresses += [count_address(16 + port, clear=burst % 4 == 3), R_SNAP_SEQUENCE, R_SNAP_VIOLATIONS]
        if burst % 8 == 7:
            addresses.append(R_STALE_KEYS)
        counter_reads(case, addresses)
        case.delay(PERIOD_CYCLES)
    stream.wait()

    # every region once the fill is over
    addresses = []
    for region in range(COUNTED_REGIONS):
        addresses += [count_address(region), R_SNAP_VIOLATIONS]
    counter_reads(case, addresses + [R_SNAP_BYTES_HI, R_STALE_KEYS])
    case.wait_reads()
    stream.sample()
    stream.check()

    line_bars(stream)
    clean_bars(stream)
    stream.bar("drain_rate_mbs", ">=", 99.0)
    stream.bar("channel0_efficiency", ">=", 0.70)
    stream.bar("channel1_efficiency", ">=", 0.70)
    stream.bar("hit_latency_max_us", "<=", 20.0)
