# ============================================================================
# model.py : region checks, two-level walk, split and byte placement
# ============================================================================

from dataclasses import dataclass, field
from .formats import *
from .ecc import EccModel, Event, EV_CORE_RESET, EV_PORT_UP, EV_DESC_REFUSED, SOURCE_HOST


@dataclass
class Region:
    valid: bool = False
    writable: bool = False
    tag: int = 0
    root: int = 0
    length: int = 0
    base: int = 0


@dataclass
class Packet:
    opcode: int
    va: int
    pay_len: int


@dataclass
class Write:
    port: int
    write_id: int
    key: int
    va: int
    total_len: int
    seg: int = MAX_PAYLOAD

    def packets(self):
        """segmentation used by the sender: seg bytes per packet"""
        if self.total_len <= self.seg:
            return [Packet(OP_ONLY, self.va, self.total_len)]
        out = []
        offset = 0
        while offset < self.total_len:
            size = min(self.seg, self.total_len - offset)
            if offset == 0:
                op = OP_FIRST
            elif offset + size == self.total_len:
                op = OP_LAST
            else:
                op = OP_MIDDLE
            out.append(Packet(op, (self.va + offset) & MASK64, size))
            offset += size
        return out


@dataclass
class Completion:
    port: int
    status: int
    write_id: int
    key: int
    va: int
    length: int
    placed: int

    def fields(self):
        return (self.port, self.status, self.write_id, self.key, self.va, self.length, self.placed)


class Card:
    def __init__(self):
        self.regions = [Region() for _ in range(REGIONS)]
        self.mem = {}                 # 64-bit word address -> value
        self.events = []
        self.written = {}             # 64-bit word address -> byte lanes written
        self.records = [Event(p, EV_CORE_RESET) for p in range(PORTS)]
        self.records += [Event(p, EV_PORT_UP) for p in range(PORTS)]
        self.ecc = EccModel(self.records)

    # ------------------------------------------------------------------------
    # memory
    # ------------------------------------------------------------------------
    def read_word(self, word):
        return self.mem.get(word, background_word(word))

    def write_bytes(self, pa, data):
        for i, b in enumerate(data):
            addr = pa + i
            word = addr >> 3
            lane = addr & 7
            old = self.read_word(word)
            self.mem[word] = (old & ~(0xFF << (8 * lane)) & MASK64) | (b << (8 * lane))
            self.written[word] = self.written.get(word, 0) | (1 << lane)

    def pte_write(self, pa, value):
        self.mem[pa >> 3] = value & MASK64
        self.written[pa >> 3] = 0xFF

    def read_bytes(self, pa, n):
        return bytes((self.read_word((pa + i) >> 3) >> (8 * ((pa + i) & 7))) & 0xFF for i in range(n))

    # ------------------------------------------------------------------------
    # host
    # ------------------------------------------------------------------------
    def commit(self, index, region, tag=0):
        """descriptor commit, False when refused"""
        if region.valid and (region.base % PAGE) + region.length > (1 << 30):
            self.events.append(("desc_refused", index, 1))
            self.records.append(Event(SOURCE_HOST, EV_DESC_REFUSED, index, (tag, 1)))
            return False
        if region.valid and region.root >= POOL_PAGES:
            self.events.append(("desc_refused", index, 2))
            self.records.append(Event(SOURCE_HOST, EV_DESC_REFUSED, index, (tag, 2)))
            return False
        self.regions[index] = region
        self.ecc.region_written(index)
        self.ecc.sweep()
        return True

    def invalidate(self, index):
        self.ecc.sweep()

    # ------------------------------------------------------------------------
    # walk
    # ------------------------------------------------------------------------
    def _entry(self, pa):
        value = self.read_word(pa >> 3)
        valid = value >> 63
        reserved = (value >> 16) & ((1 << 47) - 1)
        ppn = value & 0xFFFF
        if not valid or reserved or ppn >= POOL_PAGES:
            return None
        return ppn

    def translate(self, region, rpn):
        directory = self._entry((region.root << 12) | (((rpn >> 9) & 0x1FF) << 3))
        if directory is None:
            return None
        return self._entry((directory << 12) | ((rpn & 0x1FF) << 3))

    # ------------------------------------------------------------------------
    # placement of one write, packet by packet
    # ------------------------------------------------------------------------
    def check(self, key, va, length, port=0):
        region = self.regions[(key >> 12) & 0xFFF]
        if self.ecc.region_lookup((key >> 12) & 0xFFF, key, port):
            return ST_ECC, region
        if not region.valid or region.tag != (key & 0xFFF):
            return ST_BAD_KEY, region
        if not region.writable:
            return ST_READ_ONLY, region
        if va < region.base or va + length > region.base + region.length:
            return ST_BOUNDS, region
        return ST_OK, region

    def place(self, write, payload=None):
        if payload is None:
            payload = bytes(payload_byte(write.port, write.write_id, i) for i in range(write.total_len))
        packets = write.packets()
        placed = 0
        status = ST_OK
        offset = 0
        for number, packet in enumerate(packets):
            if number == 0:
                status, region = self.check(write.key, write.va, write.total_len, write.port)
            else:
                status, region = self.check(write.key, packet.va, packet.pay_len, write.port)
            if status != ST_OK:
                break
            # split at 4 KB
            va = packet.va
            remaining = packet.pay_len
            while remaining:
                piece = min(remaining, PAGE - (va % PAGE))
                rpn = (va >> 12) - (region.base >> 12)
                if self.ecc.cache_lookup(cache_index((write.key >> 12) & 0xFFF, rpn), write.key, write.port):
                    status = ST_ECC
                    break
                ppn = self.translate(region, rpn)
                if ppn is None:
                    status = ST_XLATE_FAULT
                    break
                pa = (ppn << 12) | (va & 0xFFF)
                self.write_bytes(pa, payload[offset:offset + piece])
                placed += piece
                offset += piece
                va += piece
                remaining -= piece
            if status != ST_OK:
                break
        return Completion(write.port, status, write.write_id, write.key, write.va, write.total_len, placed)
