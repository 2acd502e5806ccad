# ============================================================================
# ecc.py : stored bit errors, ECC counters and expected events
# ============================================================================

from .formats import *

SOURCE_REGION_TABLE = 4
SOURCE_CACHE = 5
SOURCE_HOST = 6

EV_ECC_DOUBLE = 0x01
EV_DESC_REFUSED = 0x02
EV_PORT_LOST = 0x03
EV_PORT_UP = 0x04
EV_CORE_RESET = 0x05
EV_BAD_COMMAND = 0x06

R_ECC_CORRECTED = 0x0018
R_ECC_DOUBLE = 0x0019

REGION_WORD_BITS = 72
REGION_BITS = 144
CACHE_BITS = 72


def severity(bits, word_bits):
    """worst decode of an entry: 0 clean, 1 corrected, 2 uncorrectable"""
    flips = {}
    for b in bits:
        flips[b // word_bits] = flips.get(b // word_bits, 0) ^ (1 << (b % word_bits))
    counts = [bin(mask).count("1") for mask in flips.values()]
    if any(n >= 2 for n in counts):
        return 2
    return 1 if any(counts) else 0


class Event:
    def __init__(self, source, code, info=0, words=(0, 0, 0, 0, 0)):
        self.source = source
        self.code = code
        self.info = None if info is None else info & 0xFFFF
        self.words = tuple(list(words) + [0] * (5 - len(words)))

    def fields(self):
        return (self.source, self.code, self.info) + self.words


class EccModel:
    """bit errors the testbench deposits, and what each read of them does"""

    def __init__(self, events):
        self.events = events
        self.region_flips = {}       # region index -> flipped bit numbers
        self.cache_flips = {}        # cache index -> flipped bit numbers
        self.corrected = [0, 0]      # region table, cache
        self.double = [0, 0]

    # ------------------------------------------------------------------------
    # deposits
    # ------------------------------------------------------------------------
    def flip_region(self, index, bits):
        old = self.region_flips.get(index, [])
        self.region_flips[index] = old + list(bits)

    def flip_cache(self, cidx, bits):
        old = self.cache_flips.get(cidx, [])
        self.cache_flips[cidx] = old + list(bits)

    # ------------------------------------------------------------------------
    # reads
    # ------------------------------------------------------------------------
    def _count(self, unit, kind):
        counters = self.corrected if kind == 1 else self.double
        counters[unit] = min(counters[unit] + 1, 0xFFFF)

    def region_lookup(self, index, key, port):
        """True when the descriptor read fails with ST_ECC"""
        kind = severity(self.region_flips.get(index, []), REGION_WORD_BITS)
        if kind == 0:
            return False
        self._count(0, kind)
        if kind == 1:
            # corrected and scrubbed back
            del self.region_flips[index]
            return False
        self.events.append(Event(SOURCE_REGION_TABLE, EV_ECC_DOUBLE, index, (0, 0)))
        return True

    def region_written(self, index):
        self.region_flips.pop(index, None)

    def cache_lookup(self, cidx, key, port):
        """True when the translation read fails with ST_ECC"""
        kind = severity(self.cache_flips.get(cidx, []), CACHE_BITS)
        if kind == 0:
            return False
        self._count(1, kind)
        # a corrected word is scrubbed, an uncorrectable one invalidated
        del self.cache_flips[cidx]
        if kind == 1:
            return False
        self.events.append(Event(SOURCE_CACHE, EV_ECC_DOUBLE, cidx, (0, 0)))
        return True

    def sweep(self):
        """a commit or invalidate sweep reads every cache entry"""
        for cidx in sorted(self.cache_flips):
            kind = severity(self.cache_flips[cidx], CACHE_BITS)
            if kind:
                self._count(1, kind)
            if kind == 2:
                self.events.append(Event(SOURCE_CACHE, EV_ECC_DOUBLE, cidx, (0, 0)))
        self.cache_flips.clear()

    def reset(self):
        self.region_flips.clear()
        self.cache_flips.clear()
        self.corrected = [0, 0]
        self.double = [0, 0]

    # ------------------------------------------------------------------------
    # registers
    # ------------------------------------------------------------------------
    def register(self, addr):
        if addr == R_ECC_CORRECTED:
            return (self.corrected[1] << 16) | self.corrected[0]
        if addr == R_ECC_DOUBLE:
            return (self.double[1] << 16) | self.double[0]
        return None
