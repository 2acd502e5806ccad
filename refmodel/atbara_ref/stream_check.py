# ============================================================================
# stream_check.py : records, drains and counts across resets
# ============================================================================

import json
import os
from .formats import *
from .case_checks import host_commands
from .aborts import CORE, BRIDGE
from .host_stream import STRIPE, STRIPE_WORDS, RECORD_TYPES, drain_records

EV_CORE_RESET = 0x05
SHOWN = 8
DOMAIN_NAMES = {CORE: "core", BRIDGE: "bridge"}


def _lines(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        return None
    with open(path) as f:
        return [line.split() for line in f if line.strip()]


def _script(folder):
    with open(os.path.join(folder, "script.hex")) as f:
        return [int(line, 16) for line in f if line.strip()]


def plant(setup):
    """CHECK_PLANT faults that must make this check fail"""
    name = os.environ.get("CHECK_PLANT", "")
    if name == "stream_window":
        for need in setup["in_record"]:
            need[2] += 1000
    elif name == "stream_word" and setup["words"]:
        stripe = sorted(setup["words"])[0]
        setup["words"][stripe][0] ^= 1
    elif name == "stream_count":
        for reset in setup["resets"]:
            if reset[0] == BRIDGE and reset[2] is not None:
                reset[2] += 1
    elif name == "stream_partial":
        for drain in setup["drains"]:
            drain[2] += 4


def check(folder, fail, out):
    path = os.path.join(folder, "expect_stream.json")
    if not os.path.exists(path):
        return
    with open(path) as f:
        setup = json.load(f)
    plant(setup)
    problems = []

    def bad(message):
        problems.append(message)
        if len(problems) <= SHOWN:
            fail("stream: " + message)

    pins = _lines(folder, "pins.txt")
    if pins is None:
        bad("no pin log from the testbench")
        return

    # ------------------------------------------------------------------------
    # pin log
    # ------------------------------------------------------------------------
    records = []                     # (first time, last time, w0, w1, words)
    asserted = []                    # (time, domain, w0, sent, left)
    released = []                    # (time, domain)
    first_reads = []
    for v in pins:
        if v[0] == "record":
            records.append((float(v[1]), float(v[2]), int(v[3], 16), int(v[4], 16), int(v[5])))
        elif v[0] == "reset" and int(v[3]) == 1:
            asserted.append((float(v[1]), int(v[2]), int(v[4], 16), int(v[5]), int(v[6])))
        elif v[0] == "reset":
            released.append((float(v[1]), int(v[2])))
        elif v[0] == "first_read":
            first_reads.append(float(v[1]))

    for t0, _, w0, w1, words in records:
        if w0 >> 28 not in RECORD_TYPES:
            bad(f"record at {t0:.1f} ns begins with {w0:08x}, no record type")
        elif w0 >> 28 == REC_DRAIN and not (1 <= (w0 >> 16) & 0xFF <= STRIPE_WORDS - (w1 % STRIPE) // 4
                                             and w1 % 4 == 0):
            bad(f"drain record at {t0:.1f} ns with head {w0:08x} {w1:08x} is not within one stripe")

    # resets of the script against those seen
    resets = setup["resets"]
    seen = [a for a in asserted if a[1] in (CORE, BRIDGE)]
    if [a[1] for a in seen] != [r[0] for r in resets]:
        bad(f"resets asserted {[DOMAIN_NAMES[a[1]] for a in seen]}, "
            f"the case has {[DOMAIN_NAMES[r[0]] for r in resets]}")
        return
    times = [a[0] for a in seen]
    for k, (t, domain, w0, sent, left) in enumerate(seen):
        where = f"{sent} of {sent + left} words of a record {w0:08x} sent" if left else "at a record boundary"
        print(f"figure reset {k} {DOMAIN_NAMES[domain]} at {t:.1f} ns, {where}", file=out)

    # reset windows
    for domain, kind, least in setup["in_record"]:
        inside = sum(1 for a in seen if a[1] == domain and a[3] > 0 and a[4] > 0 and a[2] >> 28 == kind)
        print(f"figure {DOMAIN_NAMES[domain]} resets inside a record of type {kind}: {inside}", file=out)
        if inside < least:
            bad(f"{DOMAIN_NAMES[domain]} reset asserted inside a record of type {kind} {inside} times, "
                f"the case needs {least}")

    # an access waiting at each release
    releases = []
    for k, t in enumerate(times):
        release = next((r[0] for r in released if r[1] == seen[k][1] and r[0] > t), None)
        releases.append(release)
        if release is None:
            bad(f"reset {k} never released")
            continue
        read = next((r for r in first_reads if r > release), None)
        delay = None if read is None else read - release
        print(f"figure reset {k} released at {release:.1f} ns, first word read "
              f"{'never' if delay is None else f'{delay:.1f} ns later'}", file=out)
        if delay is None or delay > setup["release_bound_ns"]:
            bad(f"reset {k}: no word read within {setup['release_bound_ns']} ns of the release")

    # Records the bridge began before a core reset reached it can begin at
    # the pins while the core is held, but EV_CORE_RESET only after the release.
    for k, (t, domain, _, _, _) in enumerate(seen):
        if domain != CORE or releases[k] is None:
            continue
        held = [r for r in records if t < r[0] < releases[k]]
        print(f"figure reset {k}: {len(held)} records begun at the pins while the core was held "
              f"{[f'{r[2]:08x}' for r in held]}", file=out)
        for r in held:
            if r[2] >> 28 == REC_EVENT and (r[2] >> 16) & 0xFF == EV_CORE_RESET:
                bad(f"EV_CORE_RESET at {r[0]:.1f} ns begun at the pins before the release of reset {k}")

    # ------------------------------------------------------------------------
    # sequence numbers in pin order
    # ------------------------------------------------------------------------
    # Completions and events leave in posting order, so each record carries
    # the next number. A core reset starts a new run with four EV_CORE_RESET
    # events after every record of the old run. Records lost to a bridge
    # reset leave a gap.
    numbered = [r for r in records if r[2] >> 28 in (REC_COMPLETION, REC_EVENT)]
    previous = None
    pending = 0
    core_run = []
    gap = False
    reset_at = 0
    for t0, _, w0, w1, _ in numbered:
        while reset_at < len(seen) and seen[reset_at][0] < t0:
            if seen[reset_at][1] == CORE:
                pending += 1
            else:
                gap = True
            reset_at += 1
        is_core_event = w0 >> 28 == REC_EVENT and (w0 >> 16) & 0xFF == EV_CORE_RESET
        if core_run and len(core_run) < PORTS:
            if not is_core_event or w1 != len(core_run):
                bad(f"record {w0:08x} number {w1} at {t0:.1f} ns inside the EV_CORE_RESET run")
            core_run.append((w0 >> 24) & 0xF)
            if len(core_run) == PORTS and sorted(core_run) != list(range(PORTS)):
                bad(f"EV_CORE_RESET run at {t0:.1f} ns from sources {core_run}")
        elif is_core_event and w1 == 0 and (pending or previous is None):
            pending = max(pending - 1, 0)
            core_run = [(w0 >> 24) & 0xF]
        elif previous is not None and not (w1 == previous + 1 or (gap and w1 > previous)):
            bad(f"record {w0:08x} at {t0:.1f} ns numbered {w1} after {previous}")
        previous = w1
        gap = False
        if len(core_run) == PORTS:
            core_run = []
    if pending:
        bad(f"{pending} core resets without their EV_CORE_RESET run")
    print(f"figure numbered records at the pins {len(numbered)}", file=out)

    # ------------------------------------------------------------------------
    # the host took whole records only
    # ------------------------------------------------------------------------
    stream = _lines(folder, "stream.txt") or []
    voided = [int(v[2], 16) >> 28 for v in stream if len(v) > 2 and v[1] == "void"]
    host = {REC_COMPLETION: [], REC_EVENT: []}
    for name, kind in (("cpl.txt", REC_COMPLETION), ("events.txt", REC_EVENT)):
        for v in _lines(folder, name) or []:
            host[kind].append((int(v[0], 16), int(v[1], 16)))
    drain_lines = _lines(folder, "drain.txt") or []
    host[REC_DRAIN] = [int(v[0], 16) for v in drain_lines]
    for kind, taken in host.items():
        if kind == REC_DRAIN:
            at_pins = []
            for r in records:
                if r[2] >> 28 == REC_DRAIN:
                    at_pins.append([r[3] + 4 * k for k in range((r[2] >> 16) & 0xFF)])
        else:
            at_pins = [[(r[2], r[3])] for r in records if r[2] >> 28 == kind]
        skipped = 0
        i = 0
        for record in at_pins:
            if taken[i:i + len(record)] == record:
                i += len(record)
            else:
                skipped += 1
        if i != len(taken):
            bad(f"the host took a record of type {kind} that is not a whole record at the pins "
                f"({i} of {len(taken)} entries matched)")
        elif skipped > voided.count(kind):
            bad(f"{skipped} whole records of type {kind} at the pins never reached the host, "
                f"{voided.count(kind)} were voided")

    # ------------------------------------------------------------------------
    # drains, segment by segment between resets
    # ------------------------------------------------------------------------
    drains = setup["drains"]
    commands = host_commands(_script(folder))
    resent = []
    for v in stream:
        if len(v) > 1 and v[1] == "bridge_reset":
            resent.append([])
        elif len(v) > 2 and v[1] == "resend" and resent:
            resent[-1].append(int(v[2], 16))
    bridge_number = [sum(1 for r in resets[:k] if r[0] == BRIDGE) for k in range(len(resets))]

    def stripes(drain):
        return drain_records(drain[1], drain[2])

    bounds = [0] + [r[1] for r in resets] + [len(commands) + 1]
    limits = [float("-inf")] + times + [float("inf")]
    carried = []
    carried_open = []
    segment_drains = []
    for s in range(len(resets) + 1):
        mine = [d for d in drains if bounds[s] <= d[0] < bounds[s + 1]]
        if s > 0 and resets[s - 1][0] == BRIDGE:
            number = bridge_number[s - 1]
            words = resent[number] if number < len(resent) else []
            again = []
            for word in words:
                candidates = [d for d in carried if (HC_DRAIN << 24) | (d[1] >> 3) == word and d not in again]
                if candidates:
                    again.append(candidates[-1])
            if sorted(d[0] for d in again) != sorted(d[0] for d in carried_open):
                bad(f"after bridge reset {s - 1} the host sent again the drains at "
                    f"{[hex(d[1]) for d in again]}, the unanswered ones are {[hex(d[1]) for d in carried_open]}")
            mine = again + mine
        mine.sort(key=lambda d: d[0])
        segment_drains.append(mine)
        expected = [x for d in mine for x in stripes(d)]
        observed = [(r[3], (r[2] >> 16) & 0xFF) for r in records
                    if r[2] >> 28 == REC_DRAIN and limits[s] <= r[0] < limits[s + 1]]
        last = s == len(resets)
        if observed != expected[:len(observed)] or (last and observed != expected):
            k = next((i for i, (a, b) in enumerate(zip(observed, expected)) if a != b),
                     min(len(observed), len(expected)))
            got = f"{observed[k][0]:#x}" if k < len(observed) else "nothing"
            want = f"{expected[k][0]:#x}" if k < len(expected) else "nothing"
            bad(f"segment {s}: drain record {k} is stripe {got}, expected {want} "
                f"({len(observed)} records for {len(expected)} stripes)")
        done = len(observed)
        carried_open = []
        for d in mine:
            count = len(stripes(d))
            if done < count:
                carried_open.append(d)
            done = max(done - count, 0)
        carried = [d for d in drains if d[0] < bounds[s + 1]]
        print(f"figure segment {s}: {len(mine)} drains, {len(observed)} of {len(expected)} stripes, "
              f"{len(carried_open)} left unanswered", file=out)
        if s < len(resets) and s in setup["drain_cut"] and not carried_open:
            bad(f"reset {s} left no drain unanswered, so no drain was in flight")

    # ------------------------------------------------------------------------
    # barriers behind drains
    # ------------------------------------------------------------------------
    # An acknowledgement names its barrier by tag. One cut by a bridge reset
    # is answered in a later segment, and one sent before a core reset is
    # never answered.
    barriers = [(k, c[0] & 0xFFFF) for k, c in enumerate(commands) if c[0] >> 24 == HC_BARRIER]
    answered = set()
    acknowledged = 0
    for t0, _, w0, w1, _ in records:
        if w0 >> 28 != REC_CMD_ACK or (w0 >> 16) & 0xFF != HC_BARRIER:
            continue
        s = sum(1 for t in times if t < t0)
        if s > 0 and resets[s - 1][0] == CORE:
            answered |= {k for k, _ in barriers if k < bounds[s]}
        index = next((k for k, tag in barriers if tag == w1 & 0xFFFF and k < bounds[s + 1] and k not in answered),
                     None)
        if index is None:
            bad(f"barrier acknowledgement with tag {w1 & 0xFFFF:#06x} at {t0:.1f} ns answers no barrier")
            continue
        answered.add(index)
        acknowledged += 1
        owed = sum(len(stripes(d)) for d in segment_drains[s] if d[0] < index)
        ahead = sum(1 for r in records if r[2] >> 28 == REC_DRAIN and limits[s] <= r[0] < t0)
        if ahead < owed:
            bad(f"barrier {w1 & 0xFFFF:#06x} acknowledged at {t0:.1f} ns after {ahead} of the "
                f"{owed} drain records of the drains ahead of it")
    print(f"figure barrier acknowledgements checked against earlier drains {acknowledged}", file=out)

    # drained words against the model
    words = {int(k): v for k, v in setup["words"].items()}
    ring = [(d[1], d[1] + d[2]) for d in drains if d[3]]
    compared = 0
    wrong = 0
    differing = {}                   # stripe -> {word offset: value drained}
    for pa_text, value_text in drain_lines:
        pa, value = int(pa_text, 16), int(value_text, 16)
        stripe = pa & ~(STRIPE - 1)
        if stripe in words:
            compared += 1
            want = words[stripe][(pa % STRIPE) // 4]
            if value != want:
                wrong += 1
                differing.setdefault(stripe, {})[(pa % STRIPE) // 4] = value
                if wrong <= 4:
                    bad(f"drained word {pa:#09x} is {value:08x}, the model holds {want:08x}")
        elif not any(a <= pa < b for a, b in ring):
            bad(f"drained word {pa:#09x} lies in no drain of the case")
    if wrong > 4:
        bad(f"{wrong} drained words differ from the model")

    # a wrong stripe that holds the words of another drained stripe
    for stripe, got in list(differing.items())[:4]:
        other = next((o for o, v in words.items() if o != stripe and all(v[k] == x for k, x in got.items())), None)
        if other is not None:
            bad(f"the drain record of stripe {stripe:#09x} holds the words of stripe {other:#09x}")
    print(f"figure drained words compared {compared}", file=out)

    # ------------------------------------------------------------------------
    # EV_BRIDGE_RESET counts
    # ------------------------------------------------------------------------
    events = _lines(folder, "events.txt") or []
    counts = [int(v[0], 16) & 0xFFFF for v in events
              if (int(v[0], 16) >> 24) & 0xF == 6 and (int(v[0], 16) >> 16) & 0xFF == EV_BRIDGE_RESET]
    cuts = [int(v[2]) for v in _lines(folder, "controls.txt") or [] if v[1] == "bridge_cut"]
    bridge = [r for r in resets if r[0] == BRIDGE]
    if len(counts) != len(bridge) or len(cuts) != len(bridge):
        bad(f"{len(counts)} EV_BRIDGE_RESET events and {len(cuts)} cuts for {len(bridge)} bridge resets")
    for k, (count, host_count, reset) in enumerate(zip(counts, cuts, bridge)):
        print(f"figure bridge reset {k}: EV_BRIDGE_RESET count {count}, host expects {host_count % 65536}"
              + ("" if reset[2] is None else f", script gives {reset[2]}"), file=out)
        if count != host_count % 65536:
            bad(f"bridge reset {k}: EV_BRIDGE_RESET counts {count} commands, "
                f"{host_count % 65536} were executed")
        if reset[2] is not None and reset[2] != host_count % 65536:
            bad(f"bridge reset {k}: the host model numbers {host_count % 65536} commands, the script {reset[2]}")

    # ------------------------------------------------------------------------
    # final completions upstream
    # ------------------------------------------------------------------------
    finals = set()
    for v in _lines(folder, "cpl.txt") or []:
        w0 = int(v[0], 16)
        if (w0 >> 22) & 0xF != ST_ABORTED:
            finals.add(((w0 >> 26) & 3, w0 & 0xFFFF))
    for port, ids in setup["complete"].items():
        missing = [i for i in ids if (int(port), i) not in finals]
        if missing:
            bad(f"port {port}: writes {[hex(i) for i in missing[:8]]} have no final completion upstream")

    if len(problems) > SHOWN:
        fail(f"stream: {len(problems)} problems in all")
    print(f"stream: {len(records)} records at the pins, {len(seen)} resets, {len(problems)} problems", file=out)
