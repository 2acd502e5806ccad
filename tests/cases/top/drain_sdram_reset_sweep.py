# ============================================================================
# drain_sdram_reset_sweep.py : SDRAM resets swept across drain stripe reads
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.host_stream import HostStream

STEP_NS = 40                 # one reference period, the PLL's loss detection step
ROUNDS = 76                  # holds from 0 to 3 us after the drains
DOUBLE_ROUNDS = 24           # two holds, 0 to 5.75 us apart
SETTLE_NS = 12000
FIRST_PAGE = 0x2332

# four drains 1 KB apart in one page, of 256 to 768 bytes
LENGTHS = (256, 512, 768, 512)


def drains(stream, page):
    for k, length in enumerate(LENGTHS):
        stream.drain((page << 12) + 0x400 * k, length)


def hold(aborts, ns):
    aborts.ref_clock(REF_SDRAM, False)
    aborts.wait_reset(SDRAM, 1)
    aborts.wait_ns(ns)
    aborts.ref_clock(REF_SDRAM, True)
    aborts.wait_reset(SDRAM, 0)


def build(case):
    aborts = Aborts(case)
    stream = HostStream(case)
    case.timeout_us = 4000
    start(case)

    # the first drain starts once the drain guard after power-up has run out
    stream.drain(0x2331000, 256)
    stream.wait_record(REC_DRAIN)
    aborts.wait_ns(SETTLE_NS)

    # PLL LL loses its reference a step later in each round, for 1 to 4 us.
    # The loss of lock is seen on the reference period, so the sweep puts the
    # assertion at every point of the stripe reads, the last cycles before a
    # stripe is retired among them.
    for r in range(ROUNDS):
        drains(stream, FIRST_PAGE + r)
        if r:
            aborts.wait_ns(STEP_NS * r)
        hold(aborts, 1000 + 1000 * (r % 4))
        aborts.wait_ns(SETTLE_NS)

    # two holds close together
    for r in range(DOUBLE_ROUNDS):
        drains(stream, FIRST_PAGE + ROUNDS + r)
        aborts.wait_ns(125 * r + 130)
        hold(aborts, 1000)
        aborts.wait_ns(250 * r)
        hold(aborts, 1000 + 1000 * (r % 3))
        aborts.wait_ns(SETTLE_NS)
