# ============================================================================
# drain_partial_stripes.py : drains that start or end inside a stripe
# ============================================================================

from common import *
from atbara_ref.host_stream import HostStream

FIRST_PAGE = 0x2100

# (page offset, length in bytes), each on a page of its own
DRAINS = [(0x008, 1), (0x000, 4), (0x100, 248), (0x108, 256), (0x7F8, 16),
          (0x000, 257), (0xFF8, 8), (0x020, 100), (0x3F0, 1024), (0x0A8, 3000)]


def build(case):
    stream = HostStream(case)
    case.timeout_us = 2000
    start(case)

    for k, (offset, length) in enumerate(DRAINS):
        stream.drain(((FIRST_PAGE + k) << 12) + offset, length)

    # nine records, partial at both ends, and the last 8 bytes of the pool
    stream.drain(0x7F6A070, 2047)
    stream.drain((POOL_PAGES << 12) - 8, 8)

    # The barrier brings the records ahead of its acknowledgement, and the
    # wait keeps a late record inside the run.
    case.host([(HC_BARRIER << 24) | 0x0200])
    case.acks += 1
    case.wait_acks()
    case.delay(2000)
