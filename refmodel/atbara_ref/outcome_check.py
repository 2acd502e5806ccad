# ============================================================================
# outcome_check.py : judge race outcomes, probe totals and register reads
# ============================================================================

import json
import os
from .formats import payload_byte, background_word
from .outcomes import PORT_COUNTERS

BUFFER_WORDS = 4096
LARGEST_PAYLOAD_WORDS = 360
FULL_WORDS = BUFFER_WORDS - LARGEST_PAYLOAD_WORDS    # a buffer above this refuses every frame


DEFAULTS = {"alternatives": [], "needs": [], "read_labels": [], "read_needs": [], "latency": [],
            "walk_bound_us": None, "demand_wait_us": None, "rates": None, "drains": [],
            "buffer_full": [], "window_needs": [], "accounts": [], "entries": [],
            "entry_window_ns": 1000, "ring": None,
            "status_order": [], "revoked_misses": None}


def load(folder):
    path = os.path.join(folder, "expect_outcomes.json")
    if not os.path.exists(path):
        return None
    with open(path) as f:
        return {**DEFAULTS, **json.load(f)}


def resolve(folder, expected, got):
    """take a completion the case allows in place of the model's"""
    data = load(folder)
    if data is None:
        return
    for port, index, fields in data["alternatives"]:
        fields = tuple(fields)
        if index < len(got[port]) and index < len(expected[port]) and tuple(got[port][index]) == fields:
            expected[port][index] = fields


def relation_holds(left, relation, right):
    return {">=": left >= right, "<=": left <= right, "==": left == right, ">": left > right,
            "<": left < right}[relation]


def probe_lines(folder):
    path = os.path.join(folder, "probe.txt")
    if not os.path.exists(path):
        return None
    with open(path) as f:
        return [line.split() for line in f if line.strip()]


def check(folder, fail, out):
    data = load(folder)
    if data is None:
        return
    lines = probe_lines(folder)
    if lines is None:
        fail("no probe file from the testbench")
        return
    totals = {v[1]: int(v[2]) for v in lines if v[0] == "total"}
    if "buffer_peak0" not in totals:
        fail("probe file has no totals, the run did not finish")
        return
    events = [v for v in lines if v[0] != "total"]

    def count(name):
        if name in totals:
            return totals[name]
        return sum(1 for v in events if v[1] == name)

    # probe totals and event counts
    for name, relation, value in data["needs"]:
        got = count(name)
        print(f"figure {name} {got}", file=out)
        if not relation_holds(got, relation, value):
            fail(f"probe {name}: {got}, needs {relation} {value}")

    # register reads
    reads = []
    reads_path = os.path.join(folder, "reads.txt")
    if os.path.exists(reads_path):
        with open(reads_path) as f:
            reads = [int(line.split()[1], 16) for line in f if line.strip()]
    labels = {label: ordinal for label, ordinal in data["read_labels"]}
    if data["read_needs"] and len(reads) < len(labels):
        fail(f"register reads: {len(reads)} received, {len(labels)} expected")
    else:
        values = {label: reads[ordinal] for label, ordinal in labels.items() if ordinal < len(reads)}
        for label, relation, value, offset in data["read_needs"]:
            if label not in values or (isinstance(value, str) and value not in values):
                fail(f"register read {label}: no answer")
                continue
            right = (values[value] if isinstance(value, str) else value) + offset
            print(f"figure read {label} {values[label]:#x}", file=out)
            if not relation_holds(values[label], relation, right):
                fail(f"register read {label}: {values[label]:#x}, needs {relation} {right:#x}")

    # completion latency of chosen writes
    if data["latency"]:
        ends, arrivals = {}, {}
        with open(os.path.join(folder, "write_end.txt")) as f:
            for line in f:
                port, write_id, t = line.split()
                ends[(int(port), int(write_id, 16))] = float(t)
        with open(os.path.join(folder, "cpl_time.txt")) as f:
            for line in f:
                port, write_id, t = line.split()
                arrivals[(int(port), int(write_id, 16))] = float(t)
        worst = {}
        for port, write_id, limit in data["latency"]:
            key = (port, write_id)
            if key not in ends or key not in arrivals:
                fail(f"latency of port {port} write {write_id:#x}: no record")
                continue
            latency = (arrivals[key] - ends[key]) / 1e6
            worst[limit] = max(worst.get(limit, 0.0), latency)
            if latency > limit:
                fail(f"latency of port {port} write {write_id:#x}: {latency:.2f} us, limit {limit} us")
        for limit, value in sorted(worst.items()):
            print(f"figure latency_us {value:.2f} limit {limit}", file=out)

    # walk time and the wait of demand misses
    if data["walk_bound_us"] is not None or data["demand_wait_us"] is not None:
        walks = [(float(v[0]) - float(v[-1])) / 1e6 for v in events if v[1] == "walk_end"]
        if not walks:
            fail("no walk was logged")
        else:
            longest = max(walks)
            print(f"figure walks {len(walks)} longest_us {longest:.3f}", file=out)
            if data["walk_bound_us"] is not None and longest > data["walk_bound_us"]:
                fail(f"walk took {longest:.3f} us, bound {data['walk_bound_us']} us")
        waits = []
        pending = {}
        for v in events:
            if v[1] == "miss":
                pending.setdefault(int(v[4]), float(v[0]))
            elif v[1] == "answer":
                mask = v[2]
                for port in range(4):
                    if mask[3 - port] == "1" and port in pending:
                        waits.append((float(v[0]) - pending.pop(port)) / 1e6)
        if data["demand_wait_us"] is not None:
            if not waits:
                fail("no demand miss was answered")
            else:
                print(f"figure demand_misses {len(waits)} longest_wait_us {max(waits):.3f}", file=out)
                if max(waits) > data["demand_wait_us"]:
                    fail(f"demand miss waited {max(waits):.3f} us, bound {data['demand_wait_us']} us")

    # payload rates of chosen ports between two marks
    if data["rates"] is not None:
        rates = data["rates"]
        marks = {int(v[2]): float(v[0]) for v in events if v[1] == "mark"}
        first, last = rates["window"]
        if first not in marks or last not in marks:
            fail(f"rate window: marks {first} and {last} not both reached")
        else:
            start, stop = marks[first], marks[last]
            placed = {p: 0 for p in range(4)}
            with open(os.path.join(folder, "cpl.txt")) as f:
                records = [[int(x, 16) for x in line.split()] for line in f if line.strip()]
            with open(os.path.join(folder, "cpl_time.txt")) as f:
                times = [float(line.split()[2]) for line in f if line.strip()]
            for words, t in zip(records, times):
                if start <= t <= stop:
                    placed[(words[0] >> 26) & 3] += words[6]
            span_us = (stop - start) / 1e6
            print(f"figure rate_window_us {span_us:.1f}", file=out)
            for port in rates["ports"]:
                rate = placed[port] / span_us
                print(f"figure rate_port{port}_mb_s {rate:.1f}", file=out)
                if rate < rates["min_mb_s"]:
                    fail(f"port {port} placed {rate:.1f} MB/s in the window, needs {rates['min_mb_s']}")

    # receive buffers full, fewer free words than the largest payload
    for port in data["buffer_full"]:
        peak = totals.get(f"buffer_peak{port}", 0)
        print(f"figure buffer_peak{port} {peak} words", file=out)
        if peak <= FULL_WORDS:
            fail(f"port {port} buffer peaked at {peak} words, never above {FULL_WORDS}")

    # bounds on the windows between marks
    mark_times = {}
    for v in events:
        if v[1] == "mark":
            mark_times.setdefault(int(v[2]), float(v[0]))
    for mark, name, relation, value in data["window_needs"]:
        if mark not in mark_times:
            fail(f"window {name}: mark {mark} not reached")
            continue
        stop = mark_times[mark]
        start = max([t for t in mark_times.values() if t < stop], default=0.0)
        inside = [v for v in events if start < float(v[0]) <= stop]
        if name.startswith("window_peak"):
            got = next((int(v[3]) for v in inside if v[1] == "window_peak" and float(v[0]) == stop
                        and v[2] == name[len("window_peak"):]), None)
        elif name.startswith("refused_full"):
            got = sum(1 for v in inside if v[1] == "refuse" and v[2] == name[len("refused_full"):]
                      and int(v[3]) > FULL_WORDS)
        elif name.startswith("refused"):
            got = sum(1 for v in inside if v[1] == "refuse" and v[2] == name[len("refused"):])
        else:
            got = sum(1 for v in inside if v[1] == name)
        print(f"figure mark{mark} {name} {got}", file=out)
        if got is None or not relation_holds(got, relation, value):
            fail(f"window to mark {mark}: {name} {got}, needs {relation} {value}")

    # every frame a sender sent is counted exactly once at its port
    if data["accounts"]:
        sent = {}
        with open(os.path.join(folder, "tb_status.txt")) as f:
            for line in f:
                v = line.split()
                if v and v[0] in ("frames_sent", "rnrs", "naks"):
                    sent[v[0]] = [int(x) for x in v[1:5]]
        counters = {label: reads[ordinal] for label, ordinal in labels.items() if ordinal < len(reads)}
        for port, packets, payload in data["accounts"]:
            c = {name: counters.get(f"port{port}_{name}") for name in PORT_COUNTERS}
            if None in c.values() or "frames_sent" not in sent:
                fail(f"port {port} frame accounting: counter reads or sender totals missing")
                continue
            counted = sum(c[name] for name in PORT_COUNTERS if name not in ("bytes", "reply_drops"))
            frames = sent["frames_sent"][port]
            rnrs = sent["rnrs"][port]
            print(f"figure port{port} frames_sent {frames} admitted {c['frames_ok']} "
                  f"rnr_naks {c['rnr_naks']} seq_naks {c['seq_naks']} duplicates {c['duplicates']} "
                  f"reply_drops {c['reply_drops']} rnr_seen {rnrs}", file=out)
            if counted != frames:
                fail(f"port {port}: {frames} frames sent, {counted} counted by the port")
            if c["frames_ok"] != packets or c["bytes"] != payload:
                fail(f"port {port}: {c['frames_ok']} frames and {c['bytes']} bytes admitted, "
                     f"{packets} and {payload} sent")
            if not rnrs <= c["rnr_naks"] <= rnrs + c["reply_drops"]:
                fail(f"port {port}: {c['rnr_naks']} frames refused, {rnrs} RNR answers received "
                     f"and {c['reply_drops']} answers dropped")
            if totals.get(f"refused{port}") != c["rnr_naks"]:
                fail(f"port {port}: the probe saw {totals.get(f'refused{port}')} refusals, "
                     f"RP_RNR_NAKS reads {c['rnr_naks']}")

    # walk reads against host writes of the same page-table entry
    if data["entries"]:
        watched = set(data["entries"])
        writes = {}
        for v in events:
            if v[1] == "pte" and int(v[2], 16) in watched:
                writes.setdefault(int(v[2], 16), []).append((float(v[0]), int(v[3], 16)))
        before, after = [], []
        issued = None
        for v in events:
            if v[1] == "read_issue":
                issued = (float(v[0]), int(v[2], 16))
            elif v[1] == "read_data" and issued is not None and int(v[2], 16) in watched:
                t, pa = issued
                value = int(v[3], 16)
                earlier = [w for w in writes.get(pa, []) if w[0] < t]
                later = [w for w in writes.get(pa, []) if w[0] > t]
                if earlier:
                    after.append(t - earlier[-1][0])
                    if value != earlier[-1][1]:
                        fail(f"walk read of {pa:#09x} issued {(t - earlier[-1][0]) / 1000:.0f} ns after "
                             f"the host write returned {value:#018x}, not {earlier[-1][1]:#018x}")
                if later:
                    before.append(later[0][0] - t)
                    if value == later[0][1] and (not earlier or earlier[-1][1] != value):
                        fail(f"walk read of {pa:#09x} issued {(later[0][0] - t) / 1000:.0f} ns before "
                             f"the host write returned its value")
                issued = None
        window = data["entry_window_ns"]
        near_before = sum(1 for d in before if d <= window * 1000)
        near_after = sum(1 for d in after if d <= window * 1000)
        print(f"figure entry_reads before {len(before)} ({near_before} within {window} ns), "
              f"after {len(after)} ({near_after} within {window} ns)", file=out)
        if near_before == 0 or near_after == 0:
            fail(f"no walk read within {window} ns on each side of a host write of its entry")

    # once a port's write fails its check, no later write of it succeeds
    if data["status_order"]:
        with open(os.path.join(folder, "cpl.txt")) as f:
            records = [[int(x, 16) for x in line.split()] for line in f if line.strip()]
        for port in data["status_order"]:
            statuses = [(w[0] >> 22) & 0xF for w in records if (w[0] >> 26) & 3 == port]
            first_bad = next((i for i, st in enumerate(statuses) if st != 0), len(statuses))
            print(f"figure port{port} placed {first_bad} of {len(statuses)} before the change", file=out)
            if any(st == 0 for st in statuses[first_bad:]):
                fail(f"port {port}: a write succeeded after an earlier one failed")

    # drains issued after an acknowledgement hold exactly the placed bytes
    if data["drains"]:
        first, last = {}, {}
        path = os.path.join(folder, "drain.txt")
        if os.path.exists(path):
            with open(path) as f:
                for line in f:
                    pa, word = (int(x, 16) for x in line.split())
                    first.setdefault(pa, word)
                    last[pa] = word
        placed = {}
        with open(os.path.join(folder, "cpl.txt")) as f:
            for line in f:
                words = [int(x, 16) for x in line.split()]
                placed[((words[0] >> 26) & 3, words[0] & 0xFFFF)] = words[6]
        compared = 0
        for port, write_id, pieces, which in data["drains"]:
            drained = first if which == "first" else last
            if (port, write_id) not in placed:
                fail(f"drain check: no completion for port {port} write {write_id:#x}")
                continue
            count = placed[(port, write_id)]
            wrong = 0
            for pa, offset, length in pieces:
                for i in range(length):
                    byte_pa = pa + i
                    word = drained.get(byte_pa & ~3)
                    if word is None:
                        fail(f"drain check: {byte_pa & ~3:#09x} not drained")
                        return
                    got = (word >> (8 * (byte_pa & 3))) & 0xFF
                    if offset + i < count:
                        want = payload_byte(port, write_id, offset + i)
                    else:
                        want = (background_word(byte_pa >> 3) >> (8 * (byte_pa & 7))) & 0xFF
                    compared += 1
                    wrong += got != want
            if wrong:
                fail(f"drain check: port {port} write {write_id:#x} placed {count}, "
                     f"{wrong} drained bytes differ")
        print(f"figure drained_bytes_compared {compared}", file=out)

    # A demand miss queued or walking when a revoke's sweep starts goes back to
    # its region check, so its write must not complete with ST_OK.
    if data["revoked_misses"] is not None:
        region, base, key = data["revoked_misses"]
        caught = set()
        for v in events:
            if v[1] == "queued_at_sweep" and int(v[2]) == region:
                caught.add((int(v[4]), int(v[6])))
            elif v[1] == "void_walk" and int(v[2]) == region and v[6] == "0":
                caught.add((int(v[4]), int(v[8])))
        with open(os.path.join(folder, "cpl.txt")) as f:
            records = [[int(x, 16) for x in line.split()] for line in f if line.strip()]
        checked = 0
        for port, rpn in sorted(caught):
            va = base + rpn * 4096 + 0x100 + 0x40 * port
            first = next((w for w in records if (w[0] >> 26) & 3 == port and w[2] & 0xFFFFFF == key
                          and (w[3] << 32 | w[4]) == va), None)
            if first is None:
                fail(f"no completion for port {port} at {va:#x}, whose miss a revoke caught")
                continue
            checked += 1
            if (first[0] >> 22) & 0xF == 0:
                fail(f"port {port} write at {va:#x} placed with ST_OK although its miss was "
                     f"pending when the revoke's sweep started")
        print(f"figure misses_caught_by_revoke {checked}", file=out)
