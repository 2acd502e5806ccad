# ============================================================================
# abort_check.py : judge aborts, port events and loss times
# ============================================================================

import json
import os
from .formats import *
from .aborts import EV_PORT_LOST, EV_PORT_UP, EV_CORE_RESET, PORT_EVENTS

_state = {}


def load(folder):
    path = os.path.join(folder, "expect_aborts.json")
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


def _fields(words):
    w0 = words[0]
    return ((w0 >> 26) & 0x3, (w0 >> 22) & 0xF, w0 & 0xFFFF, words[2] & 0xFFFFFF,
            (words[3] << 32) | words[4], words[5], words[6])


# ----------------------------------------------------------------------------
# record stream, with records missed at the bridge taken from the ring
# ----------------------------------------------------------------------------
def _core_reset(data):
    return any([e[0] for e in v].count(EV_CORE_RESET) > 1 for v in data["port_events"].values())


def _records(folder, data, fail):
    upstream = {}
    arrival = {}
    cpl = _lines(folder, "cpl.txt") or []
    times = _lines(folder, "cpl_time.txt") or []
    events = [[int(x, 16) for x in line] for line in _lines(folder, "events.txt") or []]
    # sequence numbers start again at a core reset, so records keep the
    # order in which they arrived, events first
    if _core_reset(data):
        records = list(events)
        for i, line in enumerate(cpl):
            records.append([int(x, 16) for x in line])
            if i < len(times):
                arrival[len(records) - 1] = float(times[i][2]) / 1000.0
        return records, arrival, 0
    for i, line in enumerate(cpl):
        words = [int(x, 16) for x in line]
        upstream[words[1]] = words
        if i < len(times):
            arrival[words[1]] = float(times[i][2]) / 1000.0
    for words in events:
        upstream[words[1]] = words
    if data["ring"] is None:
        return [upstream[s] for s in sorted(upstream)], arrival, 0

    ring_ppn, producer_read = data["ring"]
    reads = _lines(folder, "reads.txt") or []
    if producer_read >= len(reads):
        fail("ring recovery: no R_RING_PRODUCER read answer")
        return [upstream[s] for s in sorted(upstream)], arrival, 0
    producer = int(reads[producer_read][1], 16)
    drained = {}
    for pa, value in _lines(folder, "drain.txt") or []:
        drained[int(pa, 16)] = int(value, 16)
    recovered = 0
    in_layout = 0
    merged = dict(upstream)
    for seq in range(producer):
        base = (ring_ppn << 12) + 32 * (seq % 65536)
        words = [drained.get(base + 4 * k) for k in range(8)]
        if None in words:
            fail(f"ring recovery: record {seq} was not drained")
            continue
        # a slot written before the ring was enabled holds no sequence number
        if words[1] != seq:
            if seq not in upstream:
                fail(f"record {seq} is missing upstream and from the ring")
            continue
        in_layout += 1
        if seq in upstream:
            if upstream[seq] != words:
                fail(f"ring record {seq} differs from the record sent upstream")
        else:
            merged[seq] = words
            recovered += 1
    if producer and in_layout == 0:
        fail(f"ring recovery: none of {producer} ring slots holds its record in the specified layout")
    return [merged[s] for s in sorted(merged)], arrival, recovered


def active(folder):
    return load(folder) is not None


# ----------------------------------------------------------------------------
# completions: every accepted write ends in its final completion or in aborts
# ----------------------------------------------------------------------------
def reconcile(folder, expected, got, sequences, fail):
    """replace the plain per-port compare where writes may have been aborted;
    returns the pool words left to the prefix check"""
    data = load(folder)
    _state.clear()
    if data is None:
        return set()
    records, arrival, recovered = _records(folder, data, fail)
    seqs = [r[1] for r in records]
    if _core_reset(data):
        seqs = []
    if seqs and seqs != list(range(seqs[0], seqs[0] + len(seqs))):
        missing = sorted(set(range(seqs[0], seqs[-1] + 1)) - set(seqs))
        fail(f"record sequence has {len(missing)} gaps, first {missing[:8]}")
    sequences.clear()
    for port in range(PORTS):
        got[port].clear()
    completions = []
    for k, r in enumerate(records):
        if (r[0] >> 28) == REC_COMPLETION:
            fields = _fields(r)
            got[fields[0]].append(fields)
            completions.append((r[1], fields, arrival.get(k if _core_reset(data) else r[1])))

    restarts = {}
    for port, count, first in _lines(folder, "restarts.txt") or []:
        restarts[int(port)] = (int(count), int(first))
    if len(restarts) != PORTS:
        fail("no restart file from the testbench")

    events = {str(p): v for p, v in data["port_events"].items()}
    exempt = set()
    prefix = []
    summary = {"aborted": 0, "resent": 0, "lost_to_core_reset": 0, "repeated": 0}
    for port in range(PORTS):
        expected_events = [e[0] for e in events[str(port)]]
        forgot = EV_PORT_LOST in expected_events or expected_events.count(EV_CORE_RESET) > 1
        core_reset = expected_events.count(EV_CORE_RESET) > 1
        count, first = restarts.get(port, (0, 0))
        if count == 0 and not forgot:
            continue
        by_id = {}
        for fields in got[port]:
            by_id.setdefault(fields[2], []).append(fields)
        kept_e, kept_g = [], []
        for index, e in enumerate(expected[port]):
            seen = by_id.get(e[2], [])
            aborted = [c for c in seen if c[1] == ST_ABORTED and e[1] != ST_ABORTED]
            finals = [c for c in seen if c not in aborted]
            name = f"port {port} write {e[2]:#x}"
            if finals and aborted and seen.index(finals[0]) < max(seen.index(a) for a in aborted):
                fail(f"{name}: abort after its final completion")
            for a in aborted:
                if a[3:6] != e[3:6] or a[6] > e[6]:
                    fail(f"{name}: aborted completion {a} does not fit {e}")
            summary["aborted"] += len(aborted)
            if finals:
                if any(f != e for f in finals):
                    kept_e.append(e)
                    kept_g.append(next(f for f in finals if f != e))
                    continue
                if len(finals) > 1:
                    if not forgot:
                        fail(f"{name}: {len(finals)} completions")
                    summary["repeated"] += len(finals) - 1
                if aborted:
                    summary["resent"] += 1
                kept_e.append(e)
                kept_g.append(finals[0])
                continue
            if index >= first:
                fail(f"{name}: sent again after the restart but has no final completion")
                continue
            if not aborted:
                if not core_reset:
                    fail(f"{name}: no completion")
                else:
                    summary["lost_to_core_reset"] += 1
            placed = max((a[6] for a in aborted), default=None)
            prefix.append((port, index, e, placed))
            for pa, n in data["pieces"][str(port)][index]:
                for word in range((pa >> 3), ((pa + n - 1) >> 3) + 1):
                    exempt.add(word << 3)
        # finals in arrival order stay in write order
        order = [g for g in got[port] if g in kept_g]
        seen_ids = []
        for g in order:
            if g[2] not in seen_ids:
                seen_ids.append(g[2])
        if seen_ids != [g[2] for g in kept_g]:
            fail(f"port {port}: final completions out of write order")
        expected[port][:] = kept_e
        got[port][:] = kept_g

    _state.update(records=records, completions=completions, prefix=prefix, summary=summary,
                  recovered=recovered, data=data)
    return exempt


def _longest_stall(moves, window):
    """longest time within the window that a sender with packets open waited
    for its stream to move"""
    longest = 0.0
    for (t0, open0), (t1, _) in zip(moves, moves[1:] + [(float("inf"), 0)]):
        if open0 == 0 or t1 < window[0] or t0 > window[1]:
            continue
        longest = max(longest, min(t1, window[1]) - max(t0, window[0]))
    return longest / 1000.0


# ----------------------------------------------------------------------------
# everything else: prefix bytes, events, reads, loss times, other ports
# ----------------------------------------------------------------------------
def check(folder, fail, got_mem, out):
    data = _state.get("data")
    if data is None:
        return
    summary = _state["summary"]

    # an aborted write holds its first placed bytes and nothing after them
    for port, index, e, placed in _state["prefix"]:
        pieces = data["pieces"][str(port)][index]
        old = bytes.fromhex(data["old"][str(port)][index])
        seen = bytearray()
        missing = False
        for pa, n in pieces:
            for i in range(n):
                word = got_mem.get((pa + i) & ~7)
                if word is None:
                    missing = True
                    break
                seen.append((word >> (8 * ((pa + i) & 7))) & 0xFF)
        if missing:
            fail(f"port {port} write {e[2]:#x}: its pages were not dumped")
            continue
        new = bytes(payload_byte(port, e[2], i) for i in range(len(seen)))
        first_new_miss = next((i for i in range(len(seen)) if seen[i] != new[i]), len(seen))
        last_old_miss = max((i for i in range(len(seen)) if seen[i] != old[i]), default=-1)
        if placed is None:
            if last_old_miss >= first_new_miss:
                fail(f"port {port} write {e[2]:#x}: pool bytes are not a placed prefix")
        elif any(seen[i] != new[i] for i in range(placed)) or last_old_miss >= placed:
            fail(f"port {port} write {e[2]:#x}: pool bytes do not match {placed} bytes placed")

    # port events, in order per port
    records = _state["records"]
    got_events = {p: [] for p in range(PORTS)}
    for r in records:
        if (r[0] >> 28) == REC_EVENT and ((r[0] >> 24) & 0xF) < PORTS and ((r[0] >> 16) & 0xFF) in PORT_EVENTS:
            got_events[(r[0] >> 24) & 0xF].append(((r[0] >> 16) & 0xFF, r[0] & 0xFFFF, r[2], r[1]))
    aborted_by_seq = [(seq, fields[0]) for seq, fields, _ in _state["completions"] if fields[1] == ST_ABORTED]
    names = {EV_PORT_LOST: "EV_PORT_LOST", EV_PORT_UP: "EV_PORT_UP", EV_CORE_RESET: "EV_CORE_RESET"}
    for port in range(PORTS):
        want = data["port_events"][str(port)]
        have = got_events[port]
        if [w[0] for w in want] != [h[0] for h in have]:
            fail(f"port {port} events: got {[names[h[0]] for h in have]}, "
                 f"expected {[names[w[0]] for w in want]}")
            continue
        for k, ((code, mask), (_, info, count, seq)) in enumerate(zip(want, have)):
            if code != EV_PORT_LOST:
                continue
            if info == 0 or info & ~mask:
                fail(f"port {port} EV_PORT_LOST cause bits {info:#x}, expected within {mask:#x}")
            end = have[k + 1][3] if k + 1 < len(have) else 1 << 40
            aborts = sum(1 for s, p in aborted_by_seq if p == port and seq < s < end)
            if count != aborts:
                fail(f"port {port} EV_PORT_LOST reports {count} writes aborted, {aborts} followed it")

    # loss to the last aborted completion, and the other ports meanwhile
    controls = _lines(folder, "controls.txt") or []
    onsets = []
    for v in controls:
        t, kind = float(v[0]), v[1]
        if len(v) != 4 or kind.startswith("violation"):
            continue
        unit, value = int(v[2]), int(v[3])
        if ((kind == "rxc" and value == 0) or (kind == "inband" and value != 0xDD) or
                (kind == "phy_int" and value == 1) or (kind == "drift_ppm" and abs(value) > 20000)):
            onsets.append((t, unit, kind))
    arrivals = {p: [] for p in range(PORTS)}
    aborts = {p: [] for p in range(PORTS)}
    for seq, fields, t in _state["completions"]:
        if t is None:
            continue
        arrivals[fields[0]].append(t)
        if fields[1] == ST_ABORTED:
            aborts[fields[0]].append(t)
    progress = {p: [] for p in range(PORTS)}
    for v in _lines(folder, "progress.txt") or []:
        progress[int(v[0])].append((float(v[1]), int(v[2])))
    figures = []
    for k, (t, port, kind) in enumerate(onsets):
        later = [o[0] for o in onsets[k + 1:] if o[1] == port]
        stop = later[0] if later else float("inf")
        mine = [a for a in aborts[port] if t <= a < stop]
        if not mine:
            figures.append(f"{kind} port {port}: no open write aborted")
            continue
        loss_us = (max(mine) - t) / 1000.0
        window = (t, max(max(mine), t + 20000.0))
        gaps = []
        for other in range(PORTS):
            if other == port:
                continue
            gap = _longest_stall(progress[other], window)
            gaps.append(gap)
            if gap > data["stall_bar_us"]:
                fail(f"port {other} made no progress for {gap:.1f} us during the loss of port {port}")
        figures.append(f"{kind} port {port}: last abort {loss_us:.1f} us after the loss, "
                       f"{len(mine)} aborted, other ports' longest gap "
                       f"{max(gaps) if gaps else 0.0:.1f} us")
        if loss_us > data["loss_bar_us"]:
            fail(f"port {port}: last aborted completion {loss_us:.1f} us after the loss")

    for line in figures:
        print("figure " + line, file=out)
    print(f"figure aborted {summary['aborted']} resent {summary['resent']} "
          f"repeated {summary['repeated']} lost_to_core_reset {summary['lost_to_core_reset']} "
          f"ring_recovered {_state['recovered']}", file=out)
