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
