# ============================================================================
# case.py : test case builder for the top-level testbench
# ============================================================================
#
# A case is a script of 32-bit words read by the top-level testbench with
# $readmemh, and the expected results computed by the model.
#
#   word 0 {op[7:0], arg[23:0]}
#   0x01 HOST n       the next n words go to the host-to-card stream
#   0x02 WRITE port   the next 6 words: write_id, key, va[63:32], va[31:0],
#                     total_len, bytes per packet; queued on the port's sender
#   0x03 WAIT_IDLE    every queued write sent, acknowledged and completed
#   0x04 WAIT_ACKS n  n command acknowledgements received in all
#   0x05 DELAY n      n bridge clock cycles
#   0x06 DUMP ppn     page dumped from the SDRAM models at the end
#   0x07 READS n      n register read records received in all
#   0x00 END

import os
from .formats import *
from .model import Card, Region, Write
from .case_checks import CaseChecks

OP_END, OP_HOST, OP_WRITE, OP_WAIT_IDLE, OP_WAIT_ACKS, OP_DELAY, OP_DUMP, OP_READS = range(8)


class Case(CaseChecks):
    def __init__(self, name):
        self.name = name
        self.card = Card()
        self.script = []
        self.expected = {p: [] for p in range(PORTS)}
        self.acks = 0
        self.reads = 0
        self.dump = []
        self.next_id = [1] * PORTS
        self.refused = []
        self.latency_us = None
        self.hits = []
        self.expected_reads = []
        self.timeout_us = None
        self.commit_tags = {}         # acknowledgement tag -> [index, counted tag]
        self._checks_init()

    # ------------------------------------------------------------------------
    # host commands
    # ------------------------------------------------------------------------
    def host(self, words):
        self.script.append((OP_HOST << 24) | len(words))
        self.script.extend(w & 0xFFFFFFFF for w in words)

    def reg_write(self, addr, data):
        self.host([(HC_REG_WRITE << 24) | addr, data])

    def pte_write(self, pa, value):
        self.card.pte_write(pa, value)
        self.host([(HC_PTE_WRITE << 24) | ((pa >> 3) & 0xFFFFFF), value & 0xFFFFFFFF, value >> 32])

    def region(self, index, base, length, tag, root, writable=True, valid=True, wait=True):
        region = Region(valid, writable, tag, root, length, base)
        stage3 = (int(valid) << 31) | (int(writable) << 30) | ((tag & 0xFFF) << 16) | (root & 0xFFFF)
        self.host([(HC_REG_WRITE << 24) | R_DESC_STAGE0, base & 0xFFFFFFFF,
                   (HC_REG_WRITE << 24) | (R_DESC_STAGE0 + 1), base >> 32,
                   (HC_REG_WRITE << 24) | (R_DESC_STAGE0 + 2), length & 0x3FFFFFFF,
                   (HC_REG_WRITE << 24) | (R_DESC_STAGE0 + 3), stage3,
                   (HC_REG_WRITE << 24) | R_DESC_COMMIT, (self.acks << 16) | index])
        if self.card.commit(index, region, self.acks):
            self.commit_tags[self.acks & 0xFFFF] = [index, tag & 0xFFF]
            self.acks += 1
            if wait:
                self.wait_acks()
        else:
            self.refused.append(index)

    def revoke(self, index, wait=True):
        self.region(index, 0, 0, 0, 0, writable=False, valid=False, wait=wait)

    def map_pages(self, root, directory_ppn, leaf_ppns, first_rpn, ppns):
        """two-level table: root page holds directory entries, leaves hold PPNs"""
        for i, ppn in enumerate(ppns):
            rpn = first_rpn + i
            leaf = leaf_ppns[rpn >> 9]
            self.pte_write((root << 12) | ((rpn >> 9) << 3), pte(leaf))
            self.pte_write((leaf << 12) | ((rpn & 0x1FF) << 3), pte(ppn) if ppn is not None else 0)

    # ------------------------------------------------------------------------
    # traffic and waits
    # ------------------------------------------------------------------------
    def write(self, port, key, va, length, seg=MAX_PAYLOAD, hit=False):
        write_id = self.next_id[port]
        if hit:
            self.hits.append((port, write_id))
        self.next_id[port] = (write_id + 1) & 0xFFFF
        w = Write(port, write_id, key, va, length, seg)
        self.expected[port].append(self.card.place(w))
        self.script.append((OP_WRITE << 24) | port)
        self.script.extend([write_id, key, va >> 32, va & 0xFFFFFFFF, length, seg])
        return w

    def wait_idle(self):
        self.script.append(OP_WAIT_IDLE << 24)

    def wait_acks(self):
        self.script.append((OP_WAIT_ACKS << 24) | self.acks)

    def wait_reads(self):
        self.script.append((OP_READS << 24) | self.reads)

    def delay(self, cycles):
        self.script.append((OP_DELAY << 24) | cycles)

    def dump_page(self, ppn):
        if ppn not in self.dump:
            self.dump.append(ppn)
            self.script.append((OP_DUMP << 24) | ppn)

    # ------------------------------------------------------------------------
    # output
    # ------------------------------------------------------------------------
    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.finish_script()
        self.write_check_files(folder)
        script = self.script + [OP_END << 24]
        with open(os.path.join(folder, "script.hex"), "w") as f:
            f.write("".join(f"{w:08x}\n" for w in script))
        with open(os.path.join(folder, "expect_cpl.txt"), "w") as f:
            for port in range(PORTS):
                for c in self.expected[port]:
                    f.write("%d %x %04x %06x %016x %08x %08x\n" % c.fields())
        with open(os.path.join(folder, "expect_mem.txt"), "w") as f:
            for ppn in self.dump:
                for word in range(512):
                    pa = (ppn << 12) | (word << 3)
                    f.write(f"{pa:07x} {self.card.read_word(pa >> 3):016x}\n")
        with open(os.path.join(folder, "expect_misc.txt"), "w") as f:
            f.write(f"acks {self.acks}\nrefused {' '.join(map(str, self.refused))}\n")
            if self.latency_us is not None:
                f.write(f"latency_us {self.latency_us}\n")
            if self.hits:
                f.write("hits " + " ".join(f"{p}:{w:04x}" for p, w in self.hits) + "\n")
            if self.timeout_us is not None:
                f.write(f"timeout_us {self.timeout_us}\n")
        if self.expected_reads:
            with open(os.path.join(folder, "expect_reads.txt"), "w") as f:
                for index, addr, value, mask in self.expected_reads:
                    f.write(f"{index} {addr:04x} {value:08x} {mask:08x}\n")
