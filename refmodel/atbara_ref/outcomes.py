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
OP_WHEN = 0x44
OP_TARGET = 0x45
OP_EFFECT = 0x46
OP_FIRE = 0x47

# probe log classes
LOG_SWEEPS, LOG_MISSES, LOG_WALKS, LOG_PTE, LOG_RNR, LOG_REFUSALS, LOG_EVENTS = 1, 2, 4, 8, 16, 32, 64

# trigger events of the probe
(EV_FRAME, EV_REGION, EV_LOOKUP, EV_MISS, EV_COMPARE, EV_ACCEPT, EV_SWEEP, EV_WALK, EV_READ,
 EV_PTE, EV_DESC, EV_QUIESCE, EV_RNR) = range(1, 14)
ANY = 0xFFFF

R_RING_PRODUCER = 0x0008
R_WALKS = 0x001A

# receive counters of port n at R_PORT_COUNTERS + 0x20 n
R_PORT_COUNTERS = 0x0100
PORT_COUNTERS = {"frames_ok": 0x0, "fcs_errors": 0x1, "hdr_errors": 0x2, "duplicates": 0x3,
                 "seq_naks": 0x4, "rnr_naks": 0x5, "bytes": 0x6, "sync_drops": 0xA,
                 "reply_drops": 0xB}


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
        self.window_needs = []       # (mark, name, relation, value)
        self.accounts = []           # (port, packets, payload bytes)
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

    def fire(self, event, port=None, index=ANY, count=1, target=0, target_index=ANY, nth=1,
             effect=0, effect_index=ANY, offset=0):
        """hold the script until the count-th event, then until the target's
        expected time plus offset core cycles, less the effect's host latency"""
        assert 1 <= count <= 255 and 1 <= nth <= 15 and -2048 <= offset < 2048
        self.op(OP_WHEN, 15 if port is None else port, (event << 16) | index)
        self.op(OP_TARGET, nth, (target << 16) | target_index)
        self.op(OP_EFFECT, 0, (effect << 16) | effect_index)
        self.op(OP_FIRE, 0, (count << 12) | (offset & 0xFFF))
        if ("trigger_timeouts", "==", 0) not in self.needs:
            self.need("trigger_timeouts", "==", 0)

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

    def need_window(self, mark, name, relation, value):
        """a bound on the window from the mark before this one up to it"""
        self.window_needs.append((mark, name, relation, value))

    def account_frames(self, port, packets, payload):
        """read the port's receive counters, which must count every frame sent once"""
        for name, offset in PORT_COUNTERS.items():
            self.reg_read(R_PORT_COUNTERS + 0x20 * port + offset, f"port{port}_{name}")
        self.accounts.append((port, packets, payload))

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
            "window_needs": self.window_needs,
            "accounts": self.accounts,
            "entries": self.entries,
            "entry_window_ns": self.entry_window_ns,
            "status_order": self.status_order,
            "revoked_misses": self.revoked_misses,
        }
        with open(os.path.join(folder, "expect_outcomes.json"), "w") as f:
            json.dump(data, f)
