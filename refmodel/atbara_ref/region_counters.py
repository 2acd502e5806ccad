# ============================================================================
# region_counters.py : byte, violation and stale-key counters
# ============================================================================

import os
from bisect import bisect_left
from .formats import *

COUNTED_REGIONS = 256

R_SNAP_BYTES_LO = 0x0030
R_SNAP_BYTES_HI = 0x0031
R_SNAP_VIOLATIONS = 0x0032
R_SNAP_SEQUENCE = 0x0033
R_SNAP_STAMP = 0x0034
R_STALE_KEYS = 0x0035
R_COUNT_BASE = 0x0400

SNAP_REGISTERS = (R_SNAP_BYTES_LO, R_SNAP_BYTES_HI, R_SNAP_VIOLATIONS, R_SNAP_SEQUENCE, R_SNAP_STAMP)
COUNT_ADDRESSES = range(R_COUNT_BASE, R_COUNT_BASE + 2 * COUNTED_REGIONS)
VIOLATIONS = (ST_BAD_KEY, ST_READ_ONLY, ST_BOUNDS, ST_XLATE_FAULT)

BYTES_MASK = (1 << 48) - 1
WORD_MASK = 0xFFFFFFFF

# R_SNAP_STAMP fields
STAMP_TAKEN = 1 << 31
STAMP_CLEARED = 1 << 24


def count_address(region, clear=False):
    return R_COUNT_BASE + 2 * region + int(clear)


def count_target(addr):
    """(region, clear) of a counter read address, or None"""
    if addr not in COUNT_ADDRESSES:
        return None
    return (addr - R_COUNT_BASE) >> 1, bool(addr & 1)


def stamp(region, cleared, resets):
    return STAMP_TAKEN | (STAMP_CLEARED if cleared else 0) | ((resets & 0xFF) << 16) | region


class RegionCounters:
    """Counters of regions 0 to 255 as the host sees them.

    Completions are taken in stream order with their sequence numbers. Each
    region keeps what it counted since its last clear, so that a snapshot can
    be cut at the sequence number that the card stamped on it.
    """

    def __init__(self):
        self.plant = os.environ.get("CHECK_PLANT", "")
        self.reset()

    def reset(self):
        if self.plant == "counter_reset_keeps_tag" and hasattr(self, "tag"):
            tags = self.tag
        else:
            tags = [0] * COUNTED_REGIONS
        self.tag = tags
        self.sequence = [[] for _ in range(COUNTED_REGIONS)]
        self.bytes = [[] for _ in range(COUNTED_REGIONS)]         # running sums since the clear
        self.violations = [[] for _ in range(COUNTED_REGIONS)]
        self.stale = 0

    # ------------------------------------------------------------------------
    # updates
    # ------------------------------------------------------------------------
    def completion(self, key, status, placed, sequence=0):
        """count one completion; returns the region it counted for, "stale" or None"""
        index, tag = (key >> 12) & 0xFFF, key & 0xFFF
        if index >= COUNTED_REGIONS:
            if self.plant != "counter_high_index":
                return None
            index &= 0xFF
        violation = status in VIOLATIONS or (self.plant == "counter_ecc_violation" and status == ST_ECC)
        if tag != self.tag[index]:
            self.stale = (self.stale + 1) & WORD_MASK
            if self.plant != "counter_stale_bytes":
                return "stale"
        last_bytes = self.bytes[index][-1] if self.bytes[index] else 0
        last_violations = self.violations[index][-1] if self.violations[index] else 0
        self.sequence[index].append(sequence)
        self.bytes[index].append(last_bytes + placed)
        self.violations[index].append(last_violations + int(violation))
        return index

    def commit(self, index, tag):
        """a commit that the card took, at its acknowledgement"""
        if index >= COUNTED_REGIONS:
            return
        self.tag[index] = tag & 0xFFF
        if self.plant != "counter_commit_keeps":
            self._clear(index, len(self.sequence[index]))

    def _clear(self, index, cut):
        """drop the first cut entries and keep the rest as counted after the clear"""
        below_bytes = self.bytes[index][cut - 1] if cut else 0
        below_violations = self.violations[index][cut - 1] if cut else 0
        self.sequence[index] = self.sequence[index][cut:]
        self.bytes[index] = [b - below_bytes for b in self.bytes[index][cut:]]
        self.violations[index] = [v - below_violations for v in self.violations[index][cut:]]

    # ------------------------------------------------------------------------
    # reads
    # ------------------------------------------------------------------------
    def _cut(self, index, below):
        if below is None:
            return len(self.sequence[index])
        if self.plant == "counter_snapshot_inclusive":
            below += 1
        return bisect_left(self.sequence[index], below)

    def snapshot(self, index, below=None, clear=False):
        """(bytes, violations) of the completions whose sequence numbers are under below,
        all of them when below is None, and the clear at the same point"""
        cut = self._cut(index, below)
        total = (self.bytes[index][cut - 1] if cut else 0, self.violations[index][cut - 1] if cut else 0)
        if clear and self.plant != "counter_clear_ignored":
            self._clear(index, cut)
        bytes_mask = (1 << 64) - 1 if self.plant == "counter_no_wrap" else BYTES_MASK
        return total[0] & bytes_mask, total[1] & WORD_MASK

    def counted(self, index):
        """completions counted since the region's last clear"""
        return len(self.sequence[index])
