# ============================================================================
# counter_check.py : region counter reads against the record stream
# ============================================================================

import json
import os
from .formats import *
from . import abort_check
from .region_counters import (RegionCounters, COUNTED_REGIONS, R_SNAP_BYTES_LO, R_SNAP_BYTES_HI,
                              R_SNAP_VIOLATIONS, R_SNAP_SEQUENCE, R_SNAP_STAMP, R_STALE_KEYS,
                              WORD_MASK, count_target, stamp)

EV_CORE_RESET = 0x05
SHOWN = 12
ARRIVAL_PERIOD = 9            # core cycles per completion record
FIELD_NAMES = {R_SNAP_BYTES_LO: "R_SNAP_BYTES_LO", R_SNAP_BYTES_HI: "R_SNAP_BYTES_HI",
               R_SNAP_VIOLATIONS: "R_SNAP_VIOLATIONS", R_SNAP_SEQUENCE: "R_SNAP_SEQUENCE",
               R_SNAP_STAMP: "R_SNAP_STAMP", R_STALE_KEYS: "R_STALE_KEYS"}


def load(folder):
    path = os.path.join(folder, "expect_counters.json")
    if not os.path.exists(path):
        return None
    with open(path) as f:
        return json.load(f)


def _lines(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        return None
    with open(path) as f:
        return [line.split() for line in f if line.strip()]


def plant(setup):
    """CHECK_PLANT faults of the expectations that must make this check fail"""
    name = os.environ.get("CHECK_PLANT", "")
    if name == "counter_commit_tag":
        for value in setup["commits"].values():
            value[1] ^= 1
    elif name == "counter_lost_read" and setup["lost_reads"]:
        setup["lost_reads"].pop()
    elif name == "counter_need":
        for need in setup["needs"]:
            need[2] = need[2] + 1000 if isinstance(need[2], int) else need[2]


def stream_records(folder):
    """every record but drain data in the order the host took it, with the
    completions that a bridge reset lost put back from the ring"""
    lines = _lines(folder, "upstream.txt")
    if lines is None:
        return None
    records = [[int(x, 16) for x in line] for line in lines]
    data = abort_check.load(folder)
    if data is None or data.get("ring") is None or abort_check._core_reset(data):
        return records
    # the ring holds every numbered record, so a missing number is put in
    # front of the first numbered record above it
    merged, _, _ = abort_check._records(folder, data, lambda message: None)
    seen = {r[1] for r in records if r[0] >> 28 in (REC_COMPLETION, REC_EVENT)}
    missing = sorted((r[1], r) for r in merged if r[1] not in seen)
    out = []
    for record in records:
        while missing and record[0] >> 28 in (REC_COMPLETION, REC_EVENT) and missing[0][0] < record[1]:
            out.append(missing.pop(0)[1])
        out.append(record)
    out += [r for _, r in missing]
    return out


class Walk:
    """the host's view of the counters, record by record"""

    def __init__(self, setup, fail):
        self.fail = fail
        self.problems = 0
        self.model = RegionCounters()
        self.commits = {int(k): v for k, v in setup["commits"].items()}
        self.marks = [list(m) + [False] for m in setup["core_resets"]]
        self.lost = {ordinal: addr for ordinal, addr in setup["lost_reads"]}
        self.runs = 0                       # EV_CORE_RESET runs seen, power-up included
        self.resets = 0                     # core resets applied
        self.base_number = None             # core reset number at power-up, from the first stamp
        self.holding = None
        self.next_seq = 0                   # numbered records so far in this run
        self.lower = 0                      # R_SNAP_SEQUENCE can be no lower
        self.stale_lower = 0                # nor R_STALE_KEYS
        self.ordinal = 0
        self.figures = {"snapshots": 0, "clears": 0, "compared": 0, "counted": 0, "stale_completions": 0,
                        "lost_clears": 0, "stamps": 0, "stamp_steps": 0, "reset_reads_zero": 0,
                        "old_key_after_new": 0, "lost_clears_split": 0, "reset_zeroed": 0, "low_statuses": set(),
                        "high_statuses": set()}
        self.old_tags = [set() for _ in range(COUNTED_REGIONS)]
        # per region since its registration: bytes counted, answers of read-and-clears, last read
        self.sums = [[0, 0, None] for _ in range(COUNTED_REGIONS)]
        self.sum_checks = []
        self.last_stamp = None
        self.after_reset = False
        self.nonzero = set()                # regions whose last snapshot held bytes
        self.nonzero_before = set()         # the same before the last core reset
        self.reset_holding()

    def bad(self, message):
        self.problems += 1
        if self.problems <= SHOWN:
            self.fail("counters: " + message)

    def reset_holding(self):
        self.holding = {R_SNAP_BYTES_LO: 0, R_SNAP_BYTES_HI: 0, R_SNAP_VIOLATIONS: 0, R_SNAP_SEQUENCE: 0,
                        R_SNAP_STAMP: 0, "region": None}

    # ------------------------------------------------------------------------
    # core resets
    # ------------------------------------------------------------------------
    def core_reset(self):
        self.model.reset()
        for region in range(COUNTED_REGIONS):
            self.close_sum(region)
            self.old_tags[region] = set()
        self.reset_holding()
        self.resets += 1
        self.next_seq = 0
        self.lower = 0
        self.stale_lower = 0
        self.after_reset = True
        self.nonzero_before = self.nonzero
        self.nonzero = set()

    def early_reset(self, ordinal=None, ack=None):
        """an answer to a command sent after a core reset can reach the host before the
        reset's EV_CORE_RESET run, so the reset is applied there"""
        for mark in self.marks:
            if mark[2]:
                continue
            if (ordinal is not None and ordinal >= mark[0]) or (ack is not None and ack >= mark[1]):
                mark[2] = True
                self.core_reset()
            break

    def core_event(self):
        self.runs += 1
        if self.runs == 1:
            return
        mark = next((m for m in self.marks if not m[2]), None)
        if mark is not None:
            mark[2] = True
            self.core_reset()
        elif self.resets < self.runs - 1:
            self.core_reset()

    # ------------------------------------------------------------------------
    # records
    # ------------------------------------------------------------------------
    def completion(self, words):
        status = (words[0] >> 22) & 0xF
        key = words[2] & 0xFFFFFF
        result = self.model.completion(key, status, words[6], words[1])
        self.next_seq = words[1] + 1
        self.after_reset = False
        index = (key >> 12) & 0xFFF
        (self.figures["low_statuses"] if index < COUNTED_REGIONS else self.figures["high_statuses"]).add(status)
        if result == "stale":
            self.figures["stale_completions"] += 1
            if index < COUNTED_REGIONS and key & 0xFFF in self.old_tags[index] and self.model.tag[index] != 0:
                self.figures["old_key_after_new"] += 1
        elif result is not None:
            self.figures["counted"] += 1
            self.sums[result][0] += words[6]
            self.sums[result][2] = None

    def close_sum(self, region):
        """the bytes of a registration against its read-and-clears and the last read after them"""
        counted, cleared, last = self.sums[region]
        if cleared and last is not None:
            self.sum_checks.append((region, counted, cleared, last))
            if cleared + last != counted:
                self.bad(f"region {region}: read-and-clears returned {cleared} bytes and the last read "
                         f"{last}, {cleared + last} in all, the completions counted {counted}")
        self.sums[region] = [0, 0, None]

    def acknowledgement(self, words):
        opcode, tag = (words[0] >> 16) & 0xFF, words[1] & 0xFFFF
        if opcode == HC_REG_WRITE and tag in self.commits:
            self.early_reset(ack=tag)
            index, counted_tag = self.commits[tag]
            if index < COUNTED_REGIONS:
                self.old_tags[index].add(self.model.tag[index])
                self.old_tags[index].discard(counted_tag)
                self.close_sum(index)
            self.model.commit(index, counted_tag)
        self.answered()

    def answered(self):
        """A command's answer has entered the stream, so the next command's request
        is sent after every record numbered so far."""
        self.lower = self.next_seq
        self.stale_lower = self.model.stale

    def snapshot(self, region, clear, sequence, where, answer=None):
        """take a snapshot as the card must have, cut at sequence when it is known"""
        upper = self.next_seq
        if sequence is not None and not self.lower <= sequence <= upper:
            self.bad(f"{where}: R_SNAP_SEQUENCE {sequence} outside {self.lower} to {upper}, the records "
                     f"numbered before the command and before its answer")
        # Completions that waited for the answer start ahead of the answer
        # record, so without R_SNAP_SEQUENCE the cut is the latest one in
        # that window that gives the answer.
        cut = sequence
        if cut is None and answer is not None:
            seqs = [q for q in self.model.sequence[region] if self.lower <= q < upper]
            cut = upper
            for below in [upper] + sorted(seqs, reverse=True):
                if self.model.snapshot(region, below)[0] & WORD_MASK == answer:
                    cut = below
                    break
        total, violations = self.model.snapshot(region, cut, clear)
        self.figures["snapshots"] += 1
        if clear:
            self.figures["clears"] += 1
        number = (self.base_number or 0) + self.resets
        self.holding = {R_SNAP_BYTES_LO: total & WORD_MASK, R_SNAP_BYTES_HI: total >> 32,
                        R_SNAP_VIOLATIONS: violations, R_SNAP_SEQUENCE: sequence,
                        R_SNAP_STAMP: stamp(region, clear, number), "region": region}
        if answer is not None:
            self.compare(where, "R_COUNT_READ bytes[31:0]" if not clear else "R_COUNT_CLEAR bytes[31:0]",
                         answer, total & WORD_MASK, region)
            if self.after_reset:
                self.figures["reset_reads_zero"] += answer == 0
                if answer == 0 and region in self.nonzero_before:
                    self.figures["reset_zeroed"] += 1
                    self.nonzero_before.discard(region)
            if answer:
                self.nonzero.add(region)
            else:
                self.nonzero.discard(region)
        observed = answer if answer is not None else total & WORD_MASK
        if clear:
            self.sums[region][1] += observed
            self.sums[region][2] = 0
        else:
            self.sums[region][2] = observed

    def compare(self, where, field, got, want, region=None):
        self.figures["compared"] += 1
        if got != want:
            named = "" if region is None else f"region {region} "
            self.bad(f"{where}: {named}{field} {got:#x}, model {want:#x}")

    def read(self, addr, value, ordinal, sequence_after):
        where = f"read {ordinal} ({addr:#06x})"
        target = count_target(addr)
        if target is not None:
            region, clear = target
            self.snapshot(region, clear, sequence_after, where, value)
        elif addr in (R_SNAP_BYTES_LO, R_SNAP_BYTES_HI, R_SNAP_VIOLATIONS):
            self.compare(where, FIELD_NAMES[addr], value, self.holding[addr], self.holding["region"])
        elif addr == R_SNAP_SEQUENCE:
            if self.holding[R_SNAP_SEQUENCE] is not None:
                self.compare(where, "R_SNAP_SEQUENCE", value, self.holding[R_SNAP_SEQUENCE], self.holding["region"])
        elif addr == R_SNAP_STAMP:
            self.stamp(where, value)
        elif addr == R_STALE_KEYS:
            self.figures["compared"] += 1
            if not self.stale_lower <= value <= self.model.stale:
                low = "" if self.stale_lower == self.model.stale else f"{self.stale_lower:#x} to "
                self.bad(f"{where}: R_STALE_KEYS {value:#x}, model {low}{self.model.stale:#x}")
        self.answered()

    def stamp(self, where, value):
        want = self.holding[R_SNAP_STAMP]
        self.figures["stamps"] += 1
        if want == 0:
            self.compare(where, "R_SNAP_STAMP", value, 0)
            return
        number = (value >> 16) & 0xFF
        if self.base_number is None:
            self.base_number = (number - self.resets) & 0xFF
            want = (want & ~(0xFF << 16)) | (number << 16)
            self.figures["first_number"] = number
        if self.last_stamp is not None and self.last_stamp[1] != self.resets and value == want:
            self.figures["stamp_steps"] += 1
        self.last_stamp = (number, self.resets)
        self.compare(where, "R_SNAP_STAMP", value, want & WORD_MASK, self.holding["region"])

    def lost_clear(self, ordinal, addr, sequence_after):
        region, _ = count_target(addr)
        where = f"read {ordinal} ({addr:#06x}, answer lost)"
        self.figures["lost_clears"] += 1
        if sequence_after is None:
            self.bad(f"{where}: no R_SNAP_SEQUENCE read places the lost read-and-clear")
        self.snapshot(region, True, sequence_after, where)
        # counted completions on both sides of the lost clear
        if self.holding[R_SNAP_BYTES_LO] and self.model.counted(region):
            self.figures["lost_clears_split"] += 1


def _sequence_after(records, start):
    """the value of the first R_SNAP_SEQUENCE read after position start, before any other
    counter snapshot"""
    for words in records[start:]:
        if words[0] >> 28 != REC_READ_DATA:
            continue
        addr = words[0] & 0xFFFF
        if addr == R_SNAP_SEQUENCE:
            return words[1]
        if count_target(addr) is not None:
            return None
    return None


def check(folder, fail, out):
    setup = load(folder)
    if setup is None or not (setup["active"] or setup["needs"]):
        return None
    plant(setup)
    problems = []

    def bad(message):
        problems.append(message)
        fail(message)

    records = stream_records(folder)
    if records is None:
        bad("counters: no record order file (upstream.txt) from the testbench")
        return None
    walk = Walk(setup, bad)

    for position, words in enumerate(records):
        kind = words[0] >> 28
        if kind == REC_COMPLETION:
            walk.completion(words)
        elif kind == REC_EVENT:
            if (words[0] >> 16) & 0xFF == EV_CORE_RESET and (words[0] >> 24) & 0xF < PORTS and words[1] == 0:
                walk.core_event()
            walk.next_seq = words[1] + 1
        elif kind == REC_CMD_ACK:
            walk.acknowledgement(words)
        elif kind == REC_READ_DATA:
            while walk.ordinal in walk.lost:
                walk.early_reset(ordinal=walk.ordinal)
                walk.lost_clear(walk.ordinal, walk.lost[walk.ordinal], _sequence_after(records, position))
                walk.ordinal += 1
            addr = words[0] & 0xFFFF
            walk.early_reset(ordinal=walk.ordinal)
            after = _sequence_after(records, position + 1) if count_target(addr) is not None else None
            walk.read(addr, words[1], walk.ordinal, after)
            walk.ordinal += 1
    for ordinal in sorted(o for o in walk.lost if o >= walk.ordinal):
        walk.lost_clear(ordinal, walk.lost[ordinal], None)
    for region in range(COUNTED_REGIONS):
        walk.close_sum(region)
    walk.figures["sum_checks"] = len(walk.sum_checks)

    # the host model's own count of read-and-clears it did not send again
    stream = _lines(folder, "stream.txt") or []
    summary = next((v for v in stream if v and v[0] == "summary"), None)
    host_lost = None
    if summary is not None and "lost_clears" in summary:
        host_lost = int(summary[summary.index("lost_clears") + 1])
    if host_lost != len(setup["lost_reads"]):
        bad(f"counters: the host left {host_lost} read-and-clears unanswered, the case expects "
            f"{len(setup['lost_reads'])}")

    # figures and the case's needs
    figures = walk.figures
    arrivals = []
    for v in _lines(folder, "probe.txt") or []:
        if len(v) > 2 and v[1] == "count_arrival":
            arrivals.append(int(v[2]))
    offsets = sorted({a for a in arrivals if a < ARRIVAL_PERIOD})
    figures["arrival_offsets"] = len(offsets)
    figures["low_status_count"] = len(figures["low_statuses"])
    figures["high_status_count"] = len(figures["high_statuses"])
    figures["stale"] = walk.model.stale
    for name, relation, value in setup["needs"]:
        have = figures.get(name)
        if isinstance(value, list):
            ok = have is not None and set(value) <= set(have)
            shown = sorted(have) if have is not None else None
        else:
            ok = have is not None and {">=": have >= value, "==": have == value, "<=": have <= value}[relation]
            shown = have
        print(f"figure counters {name} {shown}", file=out)
        if not ok:
            bad(f"counters: {name} is {shown}, the case needs {relation} {value}")
    if arrivals:
        print(f"figure counters arrival offsets {offsets} of {len(arrivals)} reads", file=out)
    for region, counted, cleared, last in walk.sum_checks[:8]:
        print(f"figure counters region {region}: {cleared} bytes in read-and-clears and {last} read after "
              f"them, {counted} counted", file=out)
    print(f"counters: {figures['snapshots']} snapshots ({figures['clears']} cleared, {figures['lost_clears']} "
          f"answers lost), {figures['compared']} values compared, {figures['counted']} completions counted, "
          f"{figures['stale_completions']} stale, core reset number {figures.get('first_number', 'not read')} "
          f"at the first stamp, {walk.resets} core resets, {len(problems)} problems", file=out)
    if walk.problems > SHOWN:
        fail(f"counters: {walk.problems} problems in all")
    return walk
