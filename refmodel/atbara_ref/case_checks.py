# ============================================================================
# case_checks.py : bit errors, register reads, events and pool expectations
# ============================================================================

import json
import os
from .formats import *
from .ecc import (Event, REGION_BITS, CACHE_BITS, R_ECC_CORRECTED, R_ECC_DOUBLE, SOURCE_HOST,
                  EV_BAD_COMMAND)
from .model import Completion
from .region_counters import (COUNTED_REGIONS, COUNT_ADDRESSES, SNAP_REGISTERS, R_SNAP_BYTES_HI,
                              R_SNAP_VIOLATIONS, R_SNAP_SEQUENCE, R_SNAP_STAMP, R_STALE_KEYS,
                              count_address, count_target)

# script operations of the bit-error deposits
OP_FLIP = 0x20
OP_STUCK = 0x21
OP_UNSTUCK = 0x22
OP_READS = 0x07

TABLE_REGION = 0
TABLE_CACHE = 1

R_ID = 0x0000
R_VERSION = 0x0001
R_STATUS = 0x0003
R_RING_PRODUCER = 0x0008
R_TIMESTAMP = 0x0009
R_DESC_STAGE3 = 0x0013
R_WALKS = 0x001A

# host command lengths in words, an unknown opcode is skipped as one word
COMMAND_WORDS = {HC_REG_WRITE: 2, HC_REG_READ: 1, HC_PTE_WRITE: 3, HC_DRAIN: 2, HC_BARRIER: 1, HC_SYNC: 1}

RESET_VALUES = {R_ID: 0x41544252, R_VERSION: 0x00010003, R_CONTROL: 0, R_BACKLOG_LIMIT: 0x0900,
                R_WALK_LIMIT: 2, R_RING_BASE: 0, R_DESC_STAGE0: 0, R_DESC_STAGE0 + 1: 0,
                R_DESC_STAGE0 + 2: 0, R_DESC_STAGE3: 0, R_DESC_COMMIT: 0, R_INVALIDATE: 0,
                R_PHY_CONTROL: 0x00001300}
WRITABLE = {R_CONTROL: 0xF, R_BACKLOG_LIMIT: 0xFFFF, R_WALK_LIMIT: 0xF, R_RING_BASE: 0x80007FFF,
            R_DESC_STAGE0: 0xFFFFFFFF, R_DESC_STAGE0 + 1: 0xFFFFFFFF, R_DESC_STAGE0 + 2: 0x3FFFFFFF,
            R_DESC_STAGE3: 0xFFFFFFFF, R_PHY_CONTROL: 0x001F1F0F}
TIMING_DEPENDENT = {R_STATUS, R_RING_CONSUMER, R_RING_PRODUCER, R_TIMESTAMP, R_WALKS, R_MDIO_COMMAND}
TIMING_DEPENDENT |= {R_MDIO_RESULT + phy for phy in range(4)} | {R_PHY_INT_STATUS + phy for phy in range(4)}
# region counters, judged by the counter check against the record stream
COUNTER_REGISTERS = set(SNAP_REGISTERS) | {R_STALE_KEYS} | set(COUNT_ADDRESSES)
TIMING_DEPENDENT |= COUNTER_REGISTERS
MAPPED = set(RESET_VALUES) | TIMING_DEPENDENT | {R_ECC_CORRECTED, R_ECC_DOUBLE}
# port counters at offsets 0x00 to 0x0B and RP_LOSS_STATE at 0x0C, which reads zero until a loss
PORT_COUNTERS = {0x0100 + 0x20 * port + k for port in range(4) for k in range(13)}
MAPPED |= PORT_COUNTERS


def host_commands(script):
    """every host command of a script, in stream order, as word lists"""
    stream = []
    pc = 0
    while pc < len(script):
        op, arg = script[pc] >> 24, script[pc] & 0xFFFFFF
        if op == 0x01:
            stream.extend(script[pc + 1:pc + 1 + arg])
            pc += 1 + arg
        elif op == 0x02:
            pc += 7
        elif op in (OP_FLIP, OP_STUCK):
            pc += 2
        else:
            pc += 1
    commands = []
    i = 0
    while i < len(stream):
        size = COMMAND_WORDS.get(stream[i] >> 24, 1)
        commands.append(stream[i:i + size])
        i += size
    return commands


class CaseChecks:
    """expectations beyond completions, shared by every top-level case"""

    def _checks_init(self):
        self.reg_expect = {}             # read ordinal -> value, [low, high] or None
        self.free_sources = {}           # event source -> reason its events are not compared
        self.free_pages = {}             # PPN -> reason its bytes are not compared
        self.pool_groups = []            # each a list of alternatives, each a list of (pa, bytes)
        self.ecc_expect = {}             # end-of-run ECC register -> [low, high]
        self.scrub_races_min = None
        self.ring_unmatched = None       # reason ring records may lack a host copy
        self.bridge_resets = 0           # bridge resets the script causes
        self.end_reads = True
        self.counter_end = True          # every region read at the end of a case with writes
        self.counter_resets = []         # [reads sent, acks] at each core reset
        self.lost_reads = []             # [ordinal, address] of answers a bridge reset loses
        self.counter_needs = []          # (figure, relation, value)
        self.counter_active = False      # the case reads the region counters

    # ------------------------------------------------------------------------
    # bit errors
    # ------------------------------------------------------------------------
    def _deposit(self, op, table, entry, bits):
        second = (1 << 16) | (bits[1] << 8) if len(bits) > 1 else 0
        self.script.append((op << 24) | (table << 20) | entry)
        self.script.append(second | bits[0])

    def flip_region(self, index, bits):
        """flip one or two bits of a stored descriptor, bits 0 to 143

        Every write queued before must have completed, so wait_idle() first.
        """
        assert 1 <= len(bits) <= 2 and all(0 <= b < REGION_BITS for b in bits)
        self.card.ecc.flip_region(index, bits)
        self._deposit(OP_FLIP, TABLE_REGION, index, bits)

    def flip_cache(self, cidx, bits):
        """flip one or two bits of a stored translation, bits 0 to 71"""
        assert 1 <= len(bits) <= 2 and all(0 <= b < CACHE_BITS for b in bits)
        self.card.ecc.flip_cache(cidx, bits)
        self._deposit(OP_FLIP, TABLE_CACHE, cidx, bits)

    def stuck_cache(self, cidx, bit):
        """hold one stored bit at one, which the model does not follow"""
        self._deposit(OP_STUCK, TABLE_CACHE, cidx, [bit])

    def unstuck(self):
        self.script.append(OP_UNSTUCK << 24)

    def invalidate(self, index, wait=True):
        self.host([(HC_REG_WRITE << 24) | R_INVALIDATE, (self.acks << 16) | index])
        self.card.invalidate(index)
        self.acks += 1
        if wait:
            self.wait_acks()

    # ------------------------------------------------------------------------
    # register reads
    # ------------------------------------------------------------------------
    def model_register(self, addr):
        value = self.card.ecc.register(addr)
        if value is not None:
            return value
        if addr in TIMING_DEPENDENT:
            return None
        value = RESET_VALUES.get(addr, 0)
        for c in host_commands(self.script):
            if c[0] >> 24 == HC_REG_WRITE and len(c) > 1 and (c[0] & 0xFFFF) == addr and addr in WRITABLE:
                value = c[1] & WRITABLE[addr]
        return value

    def reg_read(self, addr, expect="model", wait=True, mask=None):
        """read a register, compared with the model, a value, [low, high], a value under a
        mask, or nothing"""
        ordinal = sum(1 for c in host_commands(self.script) if c[0] >> 24 == HC_REG_READ)
        if expect == "model":
            expect = self.model_register(addr)
        if mask is not None:
            self.expected_reads.append((ordinal, addr, expect & mask, mask))
            expect = None
        self.reg_expect[ordinal] = expect
        self.reads += 1
        if addr not in MAPPED:
            self.card.records.append(Event(SOURCE_HOST, EV_BAD_COMMAND, 2,
                                           ((HC_REG_READ << 24) | addr,)))
        self.host([(HC_REG_READ << 24) | addr])
        if wait:
            self.script.append((OP_READS << 24) | (ordinal + 1 - len(self.lost_reads)))

    # ------------------------------------------------------------------------
    # region counters
    # ------------------------------------------------------------------------
    def _reads_sent(self):
        return sum(1 for c in host_commands(self.script) if c[0] >> 24 == HC_REG_READ)

    def counter_reads(self, addresses, wait=False):
        """reads sent back to back, judged by the counter check"""
        ordinal = self._reads_sent()
        for k in range(len(addresses)):
            self.reg_expect[ordinal + k] = None
        self.reads += len(addresses)
        self.counter_active = True
        self.host([(HC_REG_READ << 24) | addr for addr in addresses])
        if wait:
            self.wait_reads()

    def count_read(self, region, clear=False, holding=(R_SNAP_SEQUENCE, R_SNAP_VIOLATIONS, R_SNAP_BYTES_HI,
                                                         R_SNAP_STAMP), wait=False):
        """a snapshot of one region, then holding registers of it"""
        self.counter_reads([count_address(region, clear)] + list(holding), wait)

    def lose_last_read(self):
        """the answer of the last read is lost in a bridge reset and never sent again"""
        ordinal = self._reads_sent() - 1
        addr = next(c[0] & 0xFFFF for c in reversed(host_commands(self.script)) if c[0] >> 24 == HC_REG_READ)
        assert count_target(addr) and count_target(addr)[1], "only a read-and-clear is left unanswered"
        self.lost_reads.append([ordinal, addr])
        self.reads -= 1
        self.reg_expect.pop(ordinal, None)

    def core_reset_mark(self):
        """reads and acknowledgements sent from here on are answered after a core reset"""
        self.counter_resets.append([self._reads_sent(), self.acks])

    def need_counters(self, figure, relation, value):
        self.counter_needs.append((figure, relation, value))

    # ------------------------------------------------------------------------
    # events and pool
    # ------------------------------------------------------------------------
    def expect_event(self, source, code, info=0, words=()):
        """an event in order within its source, info None when any value will do"""
        self.card.records.append(Event(source, code, info, words))

    def free_events(self, source, reason):
        self.free_sources[source] = reason

    def free_page(self, ppn, reason):
        self.free_pages[ppn] = reason

    def write_one_of(self, port, key, va, length, ppns, seg=MAX_PAYLOAD):
        """a write inside one page whose translation races a page move

        Its completion is the model's, and its bytes must lie on exactly one of
        the pages given, at the page offset of va.
        """
        assert (va % PAGE) + length <= PAGE
        write_id = self.next_id[port]
        self.next_id[port] = (write_id + 1) & 0xFFFF
        data = bytes(payload_byte(port, write_id, i) for i in range(length))
        self.pool_groups.append([[((ppn << 12) | (va % PAGE), data)] for ppn in ppns])
        self.expected[port].append(Completion(port, ST_OK, write_id, key, va, length, length))
        self.script.append((0x02 << 24) | port)
        self.script.extend([write_id, key, va >> 32, va & 0xFFFFFFFF, length, seg])

    # ------------------------------------------------------------------------
    # output
    # ------------------------------------------------------------------------
    def finish_script(self):
        """the ECC counters are read at the end of every case"""
        if self.end_reads:
            for addr in (R_ECC_CORRECTED, R_ECC_DOUBLE):
                if addr in self.ecc_expect:
                    self.reg_read(addr, self.ecc_expect[addr], wait=False)
                else:
                    self.reg_read(addr, wait=False)
            if self.counter_end and any(self.expected.values()):
                addresses = []
                for region in range(COUNTED_REGIONS):
                    addresses += [count_address(region), R_SNAP_VIOLATIONS]
                self.counter_reads(addresses + [R_SNAP_BYTES_HI, R_SNAP_SEQUENCE, R_SNAP_STAMP, R_STALE_KEYS])
            total = self._reads_sent() - len(self.lost_reads)
            self.script.append((OP_READS << 24) | total)
            self.end_reads = False

    def write_check_files(self, folder):
        commands = host_commands(self.script)
        reads = [c[0] & 0xFFFF for c in commands if c[0] >> 24 == HC_REG_READ]
        ring_bases = sorted({c[1] & 0x7FFF for c in commands
                             if c[0] >> 24 == HC_REG_WRITE and len(c) > 1 and (c[0] & 0xFFFF) == R_RING_BASE
                             and c[1] >> 31})
        data = {
            "events": [e.fields() for e in self.card.records],
            "free_sources": {str(k): v for k, v in self.free_sources.items()},
            "reads": [[i, addr, self.reg_expect.get(i)] for i, addr in enumerate(reads)],
            "ring_bases": ring_bases,
            "ring_unmatched": self.ring_unmatched,
            "scrub_races_min": self.scrub_races_min,
            "bridge_resets": self.bridge_resets,
            "free_pages": {str(k): v for k, v in self.free_pages.items()},
            "lost_reads": [ordinal for ordinal, _ in self.lost_reads],
        }
        with open(os.path.join(folder, "expect_records.json"), "w") as f:
            json.dump(data, f)

        counters = {
            "active": self.counter_active,
            "commits": {str(tag): value for tag, value in self.commit_tags.items()},
            "core_resets": self.counter_resets,
            "lost_reads": self.lost_reads,
            "needs": self.counter_needs,
        }
        with open(os.path.join(folder, "expect_counters.json"), "w") as f:
            json.dump(counters, f)

        # pool: model words, then the pages of racing writes
        with open(os.path.join(folder, "expect_pool.txt"), "w") as f:
            lines = []
            for word in sorted(self.card.written):
                mask = self.card.written[word]
                value = self.card.mem[word]
                for half in range(2):
                    lanes = (mask >> (4 * half)) & 0xF
                    if lanes:
                        lines.append(f"w {(word << 3) | (4 * half):07x} "
                                     f"{(value >> (32 * half)) & 0xFFFFFFFF:08x} {lanes:x}\n")
            f.write("".join(lines))
            for group, alternatives in enumerate(self.pool_groups):
                for member, pieces in enumerate(alternatives):
                    for pa, data in pieces:
                        for offset in range(0, len(data)):
                            byte_pa = pa + offset
                            f.write(f"a {group} {member} {byte_pa & ~3:07x} "
                                    f"{data[offset] << (8 * (byte_pa & 3)):08x} {1 << (byte_pa & 3):x}\n")
