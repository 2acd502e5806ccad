# ============================================================================
# check.py : compare a testbench run with the model's expectations
# ============================================================================

import os
import sys
from .formats import *
from . import outcome_check
from . import abort_check, loss_checks
from . import pool_check, records_check
from . import stream_check
from . import counter_check
from . import board


def read_records(path):
    records = []
    with open(path) as f:
        for line in f:
            if line.strip():
                records.append([int(x, 16) for x in line.split()])
    return records


def completion_fields(words):
    w0 = words[0]
    port = (w0 >> 26) & 0x3
    status = (w0 >> 22) & 0xF
    write_id = w0 & 0xFFFF
    key = words[2] & 0xFFFFFF
    va = (words[3] << 32) | words[4]
    return (port, status, write_id, key, va, words[5], words[6]), words[1], words[7]


def check(folder, out=sys.stdout):
    errors = []

    def fail(message):
        errors.append(message)

    # completions
    expected = {p: [] for p in range(PORTS)}
    with open(os.path.join(folder, "expect_cpl.txt")) as f:
        for line in f:
            v = line.split()
            expected[int(v[0])].append((int(v[0]), int(v[1], 16), int(v[2], 16), int(v[3], 16),
                                        int(v[4], 16), int(v[5], 16), int(v[6], 16)))
    got = {p: [] for p in range(PORTS)}
    sequences = []
    cpl_path = os.path.join(folder, "cpl.txt")
    if not os.path.exists(cpl_path):
        fail("no completion file from the testbench")
    else:
        for words in read_records(cpl_path):
            if len(words) != 8 or (words[0] >> 28) != REC_COMPLETION:
                fail(f"malformed completion record {words}")
                continue
            fields, seq, _ = completion_fields(words)
            got[fields[0]].append(fields)
            sequences.append(seq)
    exempt = abort_check.reconcile(folder, expected, got, sequences, fail)
    # events take numbers in between, and records_check sees that none is missed
    if any(later <= earlier for earlier, later in zip(sequences, sequences[1:])):
        fail(f"completion sequence numbers not increasing: {sequences[:16]}")
    outcome_check.resolve(folder, expected, got)
    names = ("port", "status", "write_id", "key", "va", "length", "placed")
    for port in range(PORTS):
        e, g = expected[port], got[port]
        for i in range(max(len(e), len(g))):
            if i >= len(g):
                fail(f"port {port}: completion {i} missing, expected {e[i]}")
            elif i >= len(e):
                fail(f"port {port}: unexpected completion {g[i]}")
            elif e[i] != g[i]:
                diff = [f"{n} {a:#x}!={b:#x}" for n, a, b in zip(names, g[i], e[i]) if a != b]
                fail(f"port {port}: completion {i} write {e[i][2]:#x}: " + ", ".join(diff))

    # memory
    mem_path = os.path.join(folder, "mem.txt")
    got_mem = {}
    if not os.path.exists(mem_path):
        fail("no memory dump from the testbench")
    else:
        with open(mem_path) as f:
            for line in f:
                pa, value = line.split()
                got_mem[int(pa, 16)] = int(value, 16)
    bad_words = 0
    with open(os.path.join(folder, "expect_mem.txt")) as f:
        for line in f:
            pa, value = (int(x, 16) for x in line.split())
            if pa in exempt:
                continue
            if got_mem.get(pa) != value:
                bad_words += 1
                if bad_words <= 8:
                    g = got_mem.get(pa)
                    fail(f"memory at {pa:#09x}: got {'missing' if g is None else f'{g:#018x}'}, expected {value:#018x}")
    if bad_words > 8:
        fail(f"memory: {bad_words} words differ in all")

    # acknowledgements
    misc = {}
    with open(os.path.join(folder, "expect_misc.txt")) as f:
        for line in f:
            k, *v = line.split()
            misc[k] = v
    acks_path = os.path.join(folder, "acks.txt")
    acks = len(read_records(acks_path)) if os.path.exists(acks_path) else None
    if acks is None:
        fail("no acknowledgement file from the testbench")
    elif acks != int(misc["acks"][0]):
        fail(f"command acknowledgements: got {acks}, expected {misc['acks'][0]}")

    # refused descriptors, one EV_DESC_REFUSED event each
    events_path = os.path.join(folder, "events.txt")
    refused = len(misc.get("refused", []))
    if os.path.exists(events_path):
        events = read_records(events_path)
        got_refused = sum(1 for e in events if (e[0] >> 16) & 0xFF == 0x02)
        if got_refused != refused:
            fail(f"descriptor refusals: {got_refused} events, expected {refused}")
    else:
        fail("no event file from the testbench")

    # register read data, by position in the read records
    expect_reads_path = os.path.join(folder, "expect_reads.txt")
    reads_compared = 0
    if os.path.exists(expect_reads_path):
        reads_path = os.path.join(folder, "reads.txt")
        got_reads = []
        if not os.path.exists(reads_path):
            fail("no register read file from the testbench")
        else:
            with open(reads_path) as f:
                got_reads = [tuple(int(x, 16) for x in line.split()) for line in f if line.strip()]
        with open(expect_reads_path) as f:
            for line in f:
                index, addr, value, mask = line.split()
                index, addr, value, mask = int(index), int(addr, 16), int(value, 16), int(mask, 16)
                reads_compared += 1
                if index >= len(got_reads):
                    fail(f"register read {index} of {addr:#06x} missing")
                elif got_reads[index][0] != addr or got_reads[index][1] & mask != value:
                    fail(f"register read {index}: {got_reads[index][0]:#06x} = {got_reads[index][1]:#010x}, "
                         f"expected {addr:#06x} = {value:#010x} under mask {mask:#010x}")

    # completion latency, last FCS byte at the PHY to the record at the host
    ends = {}
    latency_max = None
    hits = None
    if "hits" in misc:
        hits = {(int(h.split(":")[0]), int(h.split(":")[1], 16)) for h in misc["hits"]}
    end_path = os.path.join(folder, "write_end.txt")
    time_path = os.path.join(folder, "cpl_time.txt")
    if os.path.exists(end_path) and os.path.exists(time_path):
        with open(end_path) as f:
            for line in f:
                port, write_id, t = line.split()
                ends[(int(port), int(write_id, 16))] = float(t)
        with open(time_path) as f:
            for line in f:
                port, write_id, t = line.split()
                key = (int(port), int(write_id, 16))
                if key in ends and (hits is None or key in hits):
                    latency = (float(t) - ends[key]) / 1e6
                    latency_max = latency if latency_max is None else max(latency_max, latency)
    if "latency_us" in misc:
        limit = float(misc["latency_us"][0])
        if latency_max is None:
            fail("no completion latency could be measured")
        elif latency_max > limit:
            fail(f"completion latency {latency_max:.2f} us exceeds {limit} us")

    outcome_check.check(folder, fail, out)
    pool_words = pool_check.check(folder, fail, out)
    records_check.check(folder, fail, out)
    abort_check.check(folder, fail, got_mem, out)
    loss_checks.check(folder, fail, out)
    stream_check.check(folder, fail, out)
    counter_check.check(folder, fail, out)
    board.check(folder, fail, out)

    for message in errors:
        print("FAIL " + message, file=out)
    total = sum(len(v) for v in expected.values())
    lat = "" if latency_max is None else f", latency max {latency_max:.2f} us"
    reads = f", {reads_compared} register reads compared" if reads_compared else ""
    print(f"{folder}: {total} completions, {len(got_mem)} dumped and {pool_words} written words compared{reads}{lat}, "
          f"{len(errors)} errors", file=out)
    return not errors


if __name__ == "__main__":
    sys.exit(0 if all(check(f) for f in sys.argv[1:]) else 1)
