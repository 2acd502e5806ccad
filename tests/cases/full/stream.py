# ============================================================================
# stream.py : pool layout and streamed traffic for full-length cases
# ============================================================================

import random
from atbara_ref.formats import *
from atbara_ref.model import Write

OP_LAYOUT, OP_MAP, OP_PHASE, OP_STREAM, OP_DRAIN, OP_READS = 0x30, 0x31, 0x32, 0x33, 0x34, 0x35
OP_CONSUMER, OP_FULL_WAIT, OP_CHECK, OP_LOSS, OP_REJOIN, OP_SEGMENT = 0x36, 0x37, 0x38, 0x39, 0x3A, 0x3B

RING_PAGES = 512
RING_BASE = POOL_PAGES - RING_PAGES
LINE_SHARE = 0.99


class Layout:
    """data page x placed at ppn = (x * multiplier mod pages) * step + offset, where x is
    4 rpn + port, or port x pages per port + rpn when blocked"""

    def __init__(self, data_pages=None, multiplier=7919, step=1, offset=0, blocked=False):
        if data_pages is None:
            # every page outside the ring and the tables holds data
            data_pages = RING_BASE
            while True:
                port_pages = data_pages // 4
                leaves = -(-port_pages // 512)
                if 4 * port_pages + 4 * (1 + leaves) <= RING_BASE:
                    break
                data_pages -= 4
            data_pages = 4 * port_pages
        self.data_pages = data_pages
        self.port_pages = data_pages // 4
        self.leaves = -(-self.port_pages // 512)
        self.multiplier = multiplier % data_pages
        self.inverse = pow(self.multiplier, -1, data_pages)
        self.step = step
        self.offset = offset
        self.blocked = blocked
        self.table_base = RING_BASE - 4 * (1 + self.leaves)
        assert (data_pages - 1) * step + offset < self.table_base

    def ppn(self, port, rpn):
        x = port * self.port_pages + rpn if self.blocked else 4 * rpn + port
        return (x * self.multiplier % self.data_pages) * self.step + self.offset

    def root(self, port):
        return self.table_base + port * (1 + self.leaves)


def region_base(port):
    return (port + 1) << 32


def key(port):
    return ((16 + port) << 12) | (0x100 + port)


class Stream:
    def __init__(self, case, layout, seed=1):
        self.case = case
        self.layout = layout
        self.phases = []
        self.random = random.Random(seed)
        case.full = {"bars": [], "sample_pages": []}
        case.script += [(OP_LAYOUT << 24), layout.data_pages, layout.multiplier, layout.inverse,
                        layout.step, layout.offset, layout.table_base, RING_BASE, layout.port_pages,
                        layout.leaves, int(layout.blocked)]

    def setup(self, ports=0xF, ring=True):
        """page tables, regions and the ring"""
        case, layout = self.case, self.layout
        for port in range(PORTS):
            if not ports >> port & 1:
                continue
            root = layout.root(port)
            for k in range(layout.leaves):
                case.card.pte_write((root << 12) | (k << 3), pte(root + 1 + k))
            for rpn in range(layout.port_pages):
                leaf = root + 1 + rpn // 512
                case.card.pte_write((leaf << 12) | ((rpn % 512) << 3), pte(layout.ppn(port, rpn)))
            case.script.append((OP_MAP << 24) | port)
        for port in range(PORTS):
            if ports >> port & 1:
                case.region(16 + port, region_base(port), layout.port_pages * PAGE, 0x100 + port,
                            layout.root(port))
        case.reg_write(R_RING_BASE, ((1 << 31) if ring else 0) | RING_BASE)
        case.reg_write(R_CONTROL, ports)

    def phase(self, port, lengths, start=0, span=None, stride=0, seg=MAX_PAYLOAD, hit=True):
        """writes from region offset start over span bytes, packed when stride is 0"""
        if span is None:
            span = self.layout.port_pages * PAGE - start
        assert start + span <= self.layout.port_pages * PAGE
        first_id = self.case.next_id[port]
        count = self.count(lengths, span, stride)
        self.case.next_id[port] = (first_id + count) & 0xFFFF
        self.phases.append((port, first_id, start, span, stride, seg, lengths, count))
        self.case.script += [(OP_PHASE << 24) | port, first_id, start, span, stride, seg, int(hit),
                             len(lengths)] + list(lengths)

    @staticmethod
    def count(lengths, span, stride):
        if stride:
            return max(0, (span - lengths[0]) // stride + 1)
        cycle = sum(lengths)
        n = span // cycle * len(lengths)
        rest = span % cycle
        for length in lengths:
            if rest <= 0:
                break
            rest -= length
            n += 1
        return n

    def writes(self, phase):
        """(write id, region offset, length) of each write of a phase"""
        port, first_id, start, span, stride, seg, lengths, count = phase
        offset = start
        for n in range(count):
            length = lengths[0] if stride else lengths[n % len(lengths)]
            if stride:
                offset = start + n * stride
            length = min(length, start + span - offset)
            yield (first_id + n) & 0xFFFF, offset, length
            if not stride:
                offset += length

    def start(self):
        self.case.script.append(OP_STREAM << 24)

    def drain(self, rate_mbs=100, outstanding=2):
        self.case.script += [OP_DRAIN << 24, rate_mbs, outstanding]

    def reads(self, on_cycles, off_cycles):
        self.case.script += [OP_READS << 24, on_cycles, off_cycles]

    def consumer(self, every=2048):
        self.case.script.append((OP_CONSUMER << 24) | every)

    def wait(self):
        self.case.script.append(OP_FULL_WAIT << 24)

    def segment(self):
        self.case.script.append(OP_SEGMENT << 24)

    def bar(self, name, op, limit):
        self.case.full["bars"].append((name, op, limit))

    def sample(self, pages_per_port=6):
        """pages placed by the model and compared with the dump"""
        case, layout = self.case, self.layout
        chosen = {}
        for port in range(PORTS):
            spans = [(p[2], p[2] + p[3]) for p in self.phases if p[0] == port]
            if not spans:
                continue
            first = min(s for s, _ in spans) // PAGE
            last = (max(e for _, e in spans) - 1) // PAGE
            rpns = {first, last} | {self.random.randint(first, last) for _ in range(pages_per_port - 2)}
            chosen[port] = sorted(rpns)
        for phase in self.phases:
            port, _, _, _, _, seg, _, _ = phase
            if port not in chosen:
                continue
            wanted = set(chosen[port])
            for write_id, offset, length in self.writes(phase):
                if set(range(offset // PAGE, (offset + length - 1) // PAGE + 1)) & wanted:
                    case.card.place(Write(port, write_id, key(port), region_base(port) + offset, length, seg))
        for port, rpns in chosen.items():
            for rpn in rpns:
                case.dump_page(layout.ppn(port, rpn))
                case.full["sample_pages"].append(layout.ppn(port, rpn))

    def check(self):
        self.case.script.append(OP_CHECK << 24)


def line_bars(stream, ports=range(PORTS), share=LINE_SHARE):
    for port in ports:
        stream.bar(f"port{port}_rate_share", ">=", share)


def clean_bars(stream):
    """figures that must be zero in every full-length run"""
    for name in ("full_errors", "scan_wrong", "scan_missing", "scan_outside", "drain_words_wrong",
                 "queue_overflows"):
        stream.bar(name, "==", 0)
