# ============================================================================
# barrier_behind_drains.py : barrier acknowledged after earlier drain data
# ============================================================================

from common import *
from atbara_ref.aborts import Aborts
from atbara_ref.host_stream import HostStream

PAIRS = 12


def build(case):
    aborts = Aborts(case)
    stream = HostStream(case)
    start(case)

    # A drain of eight stripes and at once a barrier, on an idle card. The
    # first pairs carry one drain, the later ones two of different lengths.
    for k in range(PAIRS):
        first = 0x7F6A000 - 0x10000 * k
        stream.drain(first, 2048)
        if k >= PAIRS // 2:
            stream.drain(first + 0x1000, 256 * k)
        case.host([(HC_BARRIER << 24) | (0x0100 + k)])
        case.acks += 1
        case.wait_acks()
        aborts.wait_ns(15000)
