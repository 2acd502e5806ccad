# ============================================================================
# outcomes.py : race outcomes, probe needs and register reads for cases
# ============================================================================

import json
import os
from .formats import *
from .model import Completion
from .case_checks import host_commands

# script operations of the race probe
OP_WAIT_RNR = 0x40
OP_HOST_READING = 0x41
OP_MARK = 0x42
OP_PROBE = 0x43

# probe log classes
LOG_SWEEPS, LOG_MISSES, LOG_WALKS, LOG_PTE, LOG_RNR = 1, 2, 4, 8, 16

R_RING_PRODUCER = 0x0008
R_WALKS = 0x001A


class Outcomes:
    """expectations that the plain completion and memory compare cannot hold"""

    def __init__(self, case):
        self.case = case
        self.alternatives = []       # (port, index, fields)
        self.needs = []              # (total name, relation, value)
        self.read_labels = []
        self.read_needs = []         # (label, relation, value or label, offset)
        self.latency = []            # (port, write_id, limit in µs)
        self.walk_bound_us = None
        self.demand_wait_us = None
        self.rates = None
        self.drains = []             # (port, write id, pieces, first or last drain)
        self.buffer_full = []
        self.entries = []            # page-table entries rewritten under walks
        self.entry_window_ns = 1000
        self.status_order = []       # ports whose failed writes end their stream
        self.revoked_misses = None   # region whose misses at a revoke must fail
        plain = case.write_files

        def write_files(folder):
            plain(folder)
            self.write(folder)

        case.write_files = write_files

    # ------------------------------------------------------------------------
    # script operations
    # ------------------------------------------------------------------------
    def op(self, code, port=0, value=0):
        self.case.script.append((code << 24) | (port << 20) | (value & 0xFFFFF))

    def probe(self, mask):
        self.op(OP_PROBE, value=mask)

    def mark(self, number):
        self.op(OP_MARK, value=number)

    def wait_rnr(self, port, count):
        self.op(OP_WAIT_RNR, port, count)

    def host_reading(self, on):
        self.op(OP_HOST_READING, value=int(on))

    def reg_read(self, addr, label, wait=True):
        """a read whose value is judged against other reads, not the model"""
        ordinal = sum(1 for c in host_commands(self.case.script) if c[0] >> 24 == HC_REG_READ)
        self.read_labels.append((label, ordinal))
        self.case.reg_read(addr, expect=None, wait=wait)

    # ------------------------------------------------------------------------
    # expectations
    # ------------------------------------------------------------------------
    def last_index(self, port):
        return len(self.case.expected[port]) - 1

    def allow(self, port, index, status, placed):
        c = self.case.expected[port][index]
        alt = Completion(c.port, status, c.write_id, c.key, c.va, c.length, placed)
        self.alternatives.append((port, index, alt.fields()))

    def allow_prefix(self, port, index, status, packet_bytes):
        """the write may stop with status at any packet boundary"""
        c = self.case.expected[port][index]
        placed = 0
        while placed < c.length:
            self.allow(port, index, status, placed)
            placed += packet_bytes

    def need(self, name, relation, value):
        self.needs.append((name, relation, value))

    def need_read(self, label, relation, value, offset=0):
        self.read_needs.append((label, relation, value, offset))

    def limit_latency(self, port, write_id, limit_us):
        self.latency.append((port, write_id, limit_us))

    # ------------------------------------------------------------------------
    # output
    # ------------------------------------------------------------------------
    def write(self, folder):
        data = {
            "alternatives": [[p, i, list(f)] for p, i, f in self.alternatives],
            "needs": self.needs,
            "read_labels": self.read_labels,
            "read_needs": self.read_needs,
            "latency": self.latency,
            "walk_bound_us": self.walk_bound_us,
            "demand_wait_us": self.demand_wait_us,
            "rates": self.rates,
            "drains": self.drains,
            "buffer_full": self.buffer_full,
            "entries": self.entries,
            "entry_window_ns": self.entry_window_ns,
            "status_order": self.status_order,
            "revoked_misses": self.revoked_misses,
        }
        with open(os.path.join(folder, "expect_outcomes.json"), "w") as f:
            json.dump(data, f)
