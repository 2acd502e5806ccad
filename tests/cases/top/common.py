# ============================================================================
# common.py : card set-up shared by the top-level cases
# ============================================================================

from atbara_ref.formats import *

RING_BASE = 32256           # last 512 pages hold the completion ring
TABLE_BASE = 32000          # page tables below the ring


def start(case, ports=0xF):
    case.reg_write(R_RING_BASE, RING_BASE)
    case.reg_write(R_CONTROL, ports)


def data_pages(port, count, first=0):
    """scattered, non-sequential physical pages for a port's region"""
    return [(port * 4099 + (first + i) * 37 + 11) % 30000 for i in range(count)]


def table_pages(port):
    return TABLE_BASE + 8 * port, TABLE_BASE + 8 * port + 1


def reset_domain(aborts, domain, held_ns):
    """Hold one domain in reset from this point of the script for held_ns.

    The receive domain of a port is reset by in-band link down, the others by
    stopping their PLL's reference. The testbench host recovers the stream
    after a bridge reset by itself. After a core reset the case must set the
    card up again and restart its senders.
    """
    from atbara_ref.aborts import (RX0, RX3, TX, CORE, SDRAM, BRIDGE, REF_TX, REF_CORE, REF_SDRAM,
                                   REF_BRIDGE, INBAND_DOWN, INBAND_UP, CAUSE_INBAND)
    reference = {TX: REF_TX, CORE: REF_CORE, SDRAM: REF_SDRAM, BRIDGE: REF_BRIDGE}
    if RX0 <= domain <= RX3:
        aborts.inband(domain, INBAND_DOWN)
        aborts.expect_loss(domain, CAUSE_INBAND)
    else:
        aborts.ref_clock(reference[domain], False)
    aborts.wait_reset(domain, 1)
    if domain == CORE:
        aborts.expect_core_reset()
    aborts.wait_ns(held_ns)
    if RX0 <= domain <= RX3:
        aborts.inband(domain, INBAND_UP)
    else:
        aborts.ref_clock(reference[domain], True)
    aborts.wait_reset(domain, 0)
