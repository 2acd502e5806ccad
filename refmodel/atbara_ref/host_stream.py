# ============================================================================
# host_stream.py : drains and bridge or core resets under host traffic
# ============================================================================

import json
import os
from .formats import *
from .case_checks import host_commands
from .ecc import SOURCE_HOST
from .aborts import CORE, BRIDGE, REF_CORE

OP_PINS = 0x1E
OP_BRIDGE_CUT = 0x1F
OP_READ_BURSTS = 0x35

STRIPE = 256
STRIPE_WORDS = STRIPE // 4

# upstream record types that the pin log may hold
RECORD_TYPES = (REC_COMPLETION, REC_EVENT, REC_READ_DATA, REC_DRAIN, REC_CMD_ACK, REC_FILLER)


def drain_records(pa, length):
    """(PA, words) of the drain records of a drain, one per stripe it touches"""
    first = pa & ~3
    end = (pa + length + 3) & ~3
    records = []
    while first < end:
        last = min(end, (first & ~(STRIPE - 1)) + STRIPE)
        records.append((first, (last - first) // 4))
        first = last
    return records


# script operations that wait for an answer from the card
WAITS = (0x03, 0x04, 0x07, 0x19)


def before_first_wait(script):
    """the script up to its first operation that waits for an answer"""
    pc = 0
    while pc < len(script):
        op, arg = script[pc] >> 24, script[pc] & 0xFFFFFF
        if op in WAITS:
            break
        pc += 1 + arg if op == 0x01 else 7 if op == 0x02 else 1
    return script[:pc]


def numbered(command):
    """the card counts every command but sync commands and R_RING_CONSUMER writes"""
    if command[0] >> 8 == SYNC_PREFIX:
        return False
    return not (command[0] >> 24 == HC_REG_WRITE and command[0] & 0xFFFF == R_RING_CONSUMER)


class HostStream:
    """expectations of drains, records and commands across resets of one domain"""

    def __init__(self, case):
        self.case = case
        self.drains = []             # [command index, PA, length, ring]
        self.words = {}              # stripe PA -> expected 32-bit words
        self.resets = []             # [domain, first command after the reset, count or None]
        self.in_record = []          # [domain, record type, least]
        self.drain_cut = []          # reset numbers at which a drain must be cut
        self.complete = {}           # port -> write ids needing a final completion upstream
        self.release_bound_ns = 2000
        case.script.append(OP_PINS << 24)
        plain = case.write_files

        def write_files(folder):
            plain(folder)
            self._write(folder)

        case.write_files = write_files

    # ------------------------------------------------------------------------
    # host traffic
    # ------------------------------------------------------------------------
    def _word(self, pa):
        return (self.case.card.read_word(pa >> 3) >> (32 * ((pa >> 2) & 1))) & 0xFFFFFFFF

    def _stripe(self, stripe):
        return [self._word(stripe + 4 * k) for k in range(STRIPE_WORDS)]

    def drain(self, pa, length, ring=False):
        """a drain of [pa, pa + length), compared with the model unless it reads the ring

        Every write to the drained bytes must have completed before the drain
        is sent, and none may follow it.
        """
        assert pa % 8 == 0 and length > 0 and pa + length <= POOL_PAGES * PAGE
        index = len(host_commands(self.case.script))
        self.case.host([(HC_DRAIN << 24) | (pa >> 3), length])
        self.drains.append([index, pa, length, ring])
        if not ring:
            for first, _ in drain_records(pa, length):
                stripe = first & ~(STRIPE - 1)
                self.words[stripe] = self._stripe(stripe)

    def read_bursts(self, on, off):
        """the host reads records in bursts of on cycles every on + off cycles"""
        self.case.script += [OP_READ_BURSTS << 24, on, off]

    def wait_record(self, record_type):
        """hold the script until a record of the type begins at the pins"""
        self.case.script.append((OP_PINS << 24) | record_type)

    # ------------------------------------------------------------------------
    # resets
    # ------------------------------------------------------------------------
    def core_stop(self, aborts):
        """PLL UR loses its reference, which holds the core in reset"""
        self.resets.append([CORE, len(host_commands(self.case.script)), None])
        aborts.ref_clock(REF_CORE, False)

    def bridge_cut(self, kept):
        """the host stops after kept words of its last command and the bridge clock stops

        The case must have had the answer of the command before the last, so
        that the card has executed every command before the cut one.
        """
        commands = host_commands(self.case.script)
        first = len(commands) - 1 if kept < len(commands[-1]) else len(commands)
        # The host numbers from the sync commands it sends on the power-up
        # EV_CORE_RESET, which comes after the commands sent before the
        # script first waits for an answer.
        count = None
        if not self.resets:
            opened = len(host_commands(before_first_wait(self.case.script)))
            count = sum(1 for c in commands[opened:first] if numbered(c)) % 65536
        self.resets.append([BRIDGE, first, count])
        self.case.script += [OP_BRIDGE_CUT << 24, kept]
        # word 2 names the reset, counted from the power-up reset as 1
        self.case.bridge_resets += 1
        self.case.expect_event(SOURCE_HOST, EV_BRIDGE_RESET, None, ((self.case.bridge_resets + 1) & 0xFF,))

    # ------------------------------------------------------------------------
    # needs
    # ------------------------------------------------------------------------
    def need_in_record(self, domain, record_type, least=1):
        """at least least resets of the domain asserted inside a record of the type at the pins"""
        self.in_record.append([domain, record_type, least])

    def need_drain_cut(self):
        """the reset last begun must leave a drain unanswered"""
        self.drain_cut.append(len(self.resets) - 1)

    def need_completions(self):
        """every write queued so far must have a final completion upstream"""
        for port in range(PORTS):
            self.complete[port] = [c.write_id for c in self.case.expected[port]]

    # ------------------------------------------------------------------------
    # output
    # ------------------------------------------------------------------------
    def _write(self, folder):
        for stripe, words in self.words.items():
            if self._stripe(stripe) != words:
                raise AssertionError(f"{self.case.name}: stripe {stripe:#x} written after it was drained")
        data = {
            "drains": self.drains,
            "words": {str(k): v for k, v in self.words.items()},
            "resets": self.resets,
            "in_record": self.in_record,
            "drain_cut": self.drain_cut,
            "complete": {str(k): v for k, v in self.complete.items()},
            "release_bound_ns": self.release_bound_ns,
        }
        with open(os.path.join(folder, "expect_stream.json"), "w") as f:
            json.dump(data, f)
