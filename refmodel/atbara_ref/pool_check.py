# ============================================================================
# pool_check.py : every written SDRAM byte against the model
# ============================================================================

import json
import os
from .formats import *

RING_PAGES = 512
RECORD_BYTES = 32
SHOWN = 8


def lane_bits(mask):
    """byte lanes of a 32-bit word as a bit mask"""
    return sum(0xFF << (8 * i) for i in range(4) if mask >> i & 1)


def read_pool(path):
    """testbench record: 32-bit word address -> (value, lanes written)"""
    words = {}
    with open(path) as f:
        for line in f:
            pa, value, mask = line.split()
            words[int(pa, 16) >> 2] = (int(value, 16), int(mask, 16))
    return words


def read_expected(path):
    exact = {}
    groups = {}
    with open(path) as f:
        for line in f:
            v = line.split()
            if v[0] == "w":
                exact[int(v[1], 16) >> 2] = (int(v[2], 16), int(v[3], 16))
            elif v[0] == "a":
                member = groups.setdefault(int(v[1]), {}).setdefault(int(v[2]), {})
                word = int(v[3], 16) >> 2
                value, mask = member.get(word, (0, 0))
                member[word] = (value | int(v[4], 16), mask | int(v[5], 16))
    return exact, groups


def ring_records(folder):
    """host copies of completion and event records by sequence number, in arrival order"""
    records = {}
    for name in ("cpl.txt", "events.txt"):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            with open(path) as f:
                for line in f:
                    words = [int(x, 16) for x in line.split()]
                    if len(words) == 8:
                        records.setdefault(words[1], []).append(words)
    return records


def plant(exact, groups):
    """CHECK_PLANT faults that must make this check fail"""
    name = os.environ.get("CHECK_PLANT", "")
    words = sorted(exact)
    if name == "pool_value" and words:
        value, mask = exact[words[len(words) // 2]]
        exact[words[len(words) // 2]] = (value ^ lane_bits(mask) & 0x01010101, mask)
    elif name == "pool_missing":
        exact[(POOL_PAGES * PAGE >> 2) - 1] = (0, 0xF)
    elif name == "pool_stray" and words:
        del exact[words[0]]


def check(folder, fail, out):
    """returns the number of 32-bit words compared"""
    with open(os.path.join(folder, "expect_records.json")) as f:
        setup = json.load(f)
    path = os.path.join(folder, "pool.txt")
    if not os.path.exists(path):
        fail("no pool record from the testbench")
        return 0
    got = read_pool(path)
    exact, groups = read_expected(os.path.join(folder, "expect_pool.txt"))
    plant(exact, groups)
    total = len(got)
    problems = []

    def report(message):
        problems.append(message)
        if len(problems) <= SHOWN:
            fail("pool: " + message)

    # pages whose bytes the case cannot predict
    free = {int(k): v for k, v in setup["free_pages"].items()}
    free_words = 0
    for word in [w for w in got if (w >> 10) in free]:
        del got[word]
        free_words += 1
    for word in [w for w in exact if (w >> 10) in free]:
        del exact[word]

    # completion ring against the records the host received
    ring_words = 0
    records = ring_records(folder)
    latest = {}
    for seq in sorted(records):
        latest[seq % (RING_PAGES * PAGE // RECORD_BYTES)] = seq
    for base in setup["ring_bases"]:
        first = base * PAGE >> 2
        last = first + (RING_PAGES * PAGE >> 2)
        for word in sorted(w for w in got if first <= w < last):
            value, mask = got.pop(word)
            slot = (word - first) // (RECORD_BYTES // 4)
            index = (word - first) % (RECORD_BYTES // 4)
            if slot not in latest:
                if setup["ring_unmatched"] is None:
                    report(f"ring slot {slot} written with no record at the host")
                continue
            # A reset restarts the sequence numbers and clears R_RING_BASE, so
            # a slot can hold the record of that number from before the reset.
            candidates = records[latest[slot]]
            expect = candidates[-1][index]
            ring_words += 1
            if mask != 0xF or all(value != record[index] for record in candidates):
                report(f"ring slot {slot} word {index}: {value:08x} lanes {mask:x}, record has {expect:08x}")

    # racing writes, each on exactly one of its pages
    for group, members in sorted(groups.items()):
        complete = [m for m, words in members.items()
                    if all(w in got and got[w][1] & mask == mask and
                           (got[w][0] ^ value) & lane_bits(mask) == 0 for w, (value, mask) in words.items())]
        if len(complete) != 1:
            report(f"racing write {group}: found whole on {len(complete)} of its {len(members)} pages")
            continue
        for w, (value, mask) in members[complete[0]].items():
            got_value, got_mask = got[w]
            if got_mask & ~mask:
                got[w] = (got_value, got_mask & ~mask)
            else:
                del got[w]

    # every expected byte written with its value, and nothing else written
    wrong = 0
    for word, (value, mask) in sorted(exact.items()):
        if word not in got:
            wrong += 1
            report(f"{word << 2:07x} never written, expected {value:08x} lanes {mask:x}")
            continue
        got_value, got_mask = got.pop(word)
        if got_mask != mask or (got_value ^ value) & lane_bits(mask):
            wrong += 1
            report(f"{word << 2:07x} holds {got_value:08x} lanes {got_mask:x}, expected {value:08x} lanes {mask:x}")
    for word in sorted(got):
        value, mask = got[word]
        report(f"{word << 2:07x} written outside the expected set: {value:08x} lanes {mask:x}")

    if len(problems) > SHOWN:
        fail(f"pool: {len(problems)} differences in all")
    notes = f", {free_words} on free pages not compared" if free_words else ""
    print(f"pool: {total} words written, {len(exact)} expected, {ring_words} ring words, "
          f"{len(problems)} differences{notes}", file=out)
    for ppn, reason in sorted(free.items()):
        print(f"pool: page {ppn:#x} not compared, {reason}", file=out)
    return total
