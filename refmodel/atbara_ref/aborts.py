# ============================================================================
# aborts.py : resets, link losses and aborted writes in top-level cases
# ============================================================================

import json
import os
from .formats import *
from .case_checks import host_commands
from .ecc import SOURCE_HOST

EV_PORT_LOST, EV_PORT_UP, EV_CORE_RESET = 0x03, 0x04, 0x05
PORT_EVENTS = (EV_PORT_LOST, EV_PORT_UP, EV_CORE_RESET)

# EV_PORT_LOST cause bits
CAUSE_STOPPED, CAUSE_FREQUENCY, CAUSE_INBAND, CAUSE_INTERRUPT = 1, 2, 4, 8

# reset domains as the testbench names them
RX0, RX1, RX2, RX3, TX, CORE, SDRAM, BRIDGE = range(8)

# reference clocks
REF_TX, REF_CORE, REF_SDRAM, REF_BRIDGE = range(4)

INBAND_UP = 0xDD             # link up, 1000 Mb/s, full duplex
INBAND_DOWN = 0xDC
INBAND_100 = 0xDB            # link up at 100 Mb/s

OP_RXC, OP_DRIFT, OP_INBAND, OP_PHY_INT, OP_DROP_ACKS, OP_REF, OP_WAIT_RESET, OP_RESTART, \
    OP_TIMEOUT, OP_WAIT_SETTLED, OP_WAIT_NS, OP_PAUSE, OP_POWER_UP_CHECKS = range(0x10, 0x1D)
OP_RNR_MODE = 0x1D           # w1 1 the sender ignores RNR

R_ID = 0x0000
R_RING_PRODUCER = 0x0008


class Aborts:
    """expectations of cases in which writes can end in an abort"""

    def __init__(self, case):
        self.case = case
        self.pieces = {p: [] for p in range(PORTS)}       # per write: [(pa, n)]
        self.old = {p: [] for p in range(PORTS)}          # per write: bytes before it
        self.port_events = {p: [[EV_CORE_RESET, 0], [EV_PORT_UP, 0]] for p in range(PORTS)}
        self.ring = None                                  # (ring PPN, producer read ordinal)
        self.loss_bar_us = 100.0
        self.stall_bar_us = 20.0
        plain_write = case.write
        plain_files = case.write_files

        def write(port, key, va, length, seg=MAX_PAYLOAD, hit=False):
            self._note(port, key, va, length, seg)
            return plain_write(port, key, va, length, seg, hit)

        def write_files(folder):
            plain_files(folder)
            self._write(folder)

        case.write = write
        case.write_files = write_files
        for port in range(PORTS):
            case.free_events(port, "port events are compared by the abort checker")

    # ------------------------------------------------------------------------
    # bytes a write can touch, from the model before it is placed
    # ------------------------------------------------------------------------
    def _note(self, port, key, va, length, seg):
        card = self.case.card
        pieces = []
        old = bytearray()
        # The descriptor checks below would count and report a stored bit
        # error a second time, so the ECC model is put back afterwards.
        ecc = card.ecc
        saved = (dict(ecc.region_flips), list(ecc.corrected), list(ecc.double), len(card.records))
        status, region = card.check(key, va, length)
        offset = 0
        while status == ST_OK and offset < length:
            size = min(seg, length - offset)
            if offset:
                status, region = card.check(key, va + offset, size)
                if status != ST_OK:
                    break
            at = va + offset
            left = size
            while left:
                piece = min(left, PAGE - (at % PAGE))
                ppn = card.translate(region, (at >> 12) - (region.base >> 12))
                if ppn is None:
                    status = ST_XLATE_FAULT
                    break
                pa = (ppn << 12) | (at & 0xFFF)
                pieces.append((pa, piece))
                old += card.read_bytes(pa, piece)
                at += piece
                left -= piece
            offset += size
        ecc.region_flips = saved[0]
        ecc.corrected[:] = saved[1]
        ecc.double[:] = saved[2]
        del card.records[saved[3]:]
        self.pieces[port].append(pieces)
        self.old[port].append(old.hex())

    # ------------------------------------------------------------------------
    # script operations
    # ------------------------------------------------------------------------
    def _op(self, code, unit, value=None):
        self.case.script.append((code << 24) | unit)
        if value is not None:
            self.case.script.append(value & 0xFFFFFFFF)

    def rxc(self, port, run):
        self._op(OP_RXC, port, int(run))

    def drift(self, port, ppm):
        self._op(OP_DRIFT, port, ppm)

    def inband(self, port, status):
        self._op(OP_INBAND, port, status)

    def phy_int(self, port, asserted):
        self._op(OP_PHY_INT, port, int(asserted))

    def drop_acks(self, port, count):
        self._op(OP_DROP_ACKS, port, count)

    def ref_clock(self, which, run):
        """a stopped bridge clock resets the bridge, which then posts EV_BRIDGE_RESET with
        the reset number and the number of commands executed, which is not compared here"""
        self._op(OP_REF, which, int(run))
        if which == REF_BRIDGE and not run:
            # word 2 names the reset, counted from the power-up reset as 1
            self.case.bridge_resets += 1
            self.case.expect_event(SOURCE_HOST, EV_BRIDGE_RESET, None, ((self.case.bridge_resets + 1) & 0xFF,))

    def wait_reset(self, domain, level):
        self._op(OP_WAIT_RESET, domain, int(level))

    def restart(self, port):
        self._op(OP_RESTART, port)

    def sender_timeout(self, port, ns):
        self._op(OP_TIMEOUT, port, ns)

    def wait_settled(self):
        self._op(OP_WAIT_SETTLED, 0)

    def wait_ns(self, ns):
        assert ns < (1 << 24)
        self._op(OP_WAIT_NS, ns)

    def pause(self, port, on):
        self._op(OP_PAUSE, port, int(on))

    def power_up_checks(self):
        self._op(OP_POWER_UP_CHECKS, 0)

    def read(self, addr, value=None, wait=True):
        """register read, checked against value unless it is None; returns its ordinal"""
        ordinal = sum(1 for c in host_commands(self.case.script) if c[0] >> 24 == HC_REG_READ)
        self.case.reg_read(addr, value, wait)
        return ordinal

    def free_pages(self, ppns):
        """pages that aborted writes may leave part written"""
        for ppn in ppns:
            self.case.free_page(ppn, "aborted writes, checked by the abort checker's prefix rule")

    # ------------------------------------------------------------------------
    # expected port events
    # ------------------------------------------------------------------------
    def expect_loss(self, port, causes):
        """EV_PORT_LOST with cause bits inside causes, then EV_PORT_UP"""
        self.port_events[port].append([EV_PORT_LOST, causes])
        self.port_events[port].append([EV_PORT_UP, 0])

    def expect_core_reset(self):
        self.case.core_reset_mark()
        for port in range(PORTS):
            self.port_events[port].append([EV_CORE_RESET, 0])
            self.port_events[port].append([EV_PORT_UP, 0])

    def recover_ring(self, ring_ppn, producer_read):
        # answers lost in a bridge reset are missing from the read file
        lost = sum(1 for ordinal, _ in self.case.lost_reads if ordinal < producer_read)
        self.ring = (ring_ppn, producer_read - lost)

    # ------------------------------------------------------------------------
    # output
    # ------------------------------------------------------------------------
    def _write(self, folder):
        data = {
            "pieces": {str(p): v for p, v in self.pieces.items()},
            "old": {str(p): v for p, v in self.old.items()},
            "port_events": {str(p): v for p, v in self.port_events.items()},
            "ring": self.ring,
            "loss_bar_us": self.loss_bar_us,
            "stall_bar_us": self.stall_bar_us,
        }
        with open(os.path.join(folder, "expect_aborts.json"), "w") as f:
            json.dump(data, f)
