# ============================================================================
# records_check.py : events, register read data and ECC counters
# ============================================================================

import json
import os
from collections import Counter
from .formats import *
from .ecc import EV_CORE_RESET, R_ECC_CORRECTED, R_ECC_DOUBLE

EVENT_NAMES = {0x01: "EV_ECC_DOUBLE", 0x02: "EV_DESC_REFUSED", 0x03: "EV_PORT_LOST", 0x04: "EV_PORT_UP",
               0x05: "EV_CORE_RESET", 0x06: "EV_BAD_COMMAND", 0x07: "EV_BRIDGE_RESET"}
FIELD_NAMES = ("source", "code", "info", "w2", "w3", "w4", "w5", "w6")


def read_lines(path):
    with open(path) as f:
        return [[int(x, 16) for x in line.split()] for line in f if line.strip()]


def event_fields(words):
    w0 = words[0]
    return ((w0 >> 24) & 0xF, (w0 >> 16) & 0xFF, w0 & 0xFFFF) + tuple(words[2:7])


def describe(fields):
    name = EVENT_NAMES.get(fields[1], f"code {fields[1]:#x}")
    words = " ".join(f"{w:x}" for w in fields[3:])
    info = "any" if fields[2] is None else f"{fields[2]:#x}"
    return f"{name} source {fields[0]} info {info} words {words}"


def same_event(got, expected):
    """fields equal, where an expected None takes any value"""
    return all(e is None or g == e for g, e in zip(got, expected))


def plant(setup):
    """CHECK_PLANT faults that must make this check fail"""
    name = os.environ.get("CHECK_PLANT", "")
    if name == "event_missing" and setup["events"]:
        setup["events"].pop()
    elif name == "read_value":
        for read in setup["reads"]:
            if isinstance(read[2], int):
                read[2] ^= 1
                break
    elif name == "stream_reset":
        setup["bridge_resets"] = setup.get("bridge_resets", 0) + 1
    elif name == "ecc_count":
        for read in reversed(setup["reads"]):
            if read[1] == R_ECC_DOUBLE and isinstance(read[2], int):
                read[2] += 1
                break


def matches(value, expect):
    if expect is None:
        return True
    if isinstance(expect, list):
        low, high = expect
        return value >= low and (high is None or value <= high)
    return value == expect


def check(folder, fail, out):
    with open(os.path.join(folder, "expect_records.json")) as f:
        setup = json.load(f)
    plant(setup)
    errors_before = []

    def bad(message):
        errors_before.append(message)
        fail(message)

    # events, in order within each source
    free = {int(k): v for k, v in setup["free_sources"].items()}
    path = os.path.join(folder, "events.txt")
    got_events = []
    if not os.path.exists(path):
        bad("no event file from the testbench")
    else:
        got_events = [w for w in read_lines(path)]
    compared = 0
    for source in range(16):
        expected = [tuple(e) for e in setup["events"] if e[0] == source]
        got = [event_fields(w) for w in got_events if (w[0] >> 24) & 0xF == source]
        if source in free:
            print(f"events: source {source} not compared, {free[source]} ({len(got)} received)", file=out)
            continue
        for i in range(max(len(expected), len(got))):
            if i >= len(got):
                bad(f"event missing: {describe(expected[i])}")
            elif i >= len(expected):
                bad(f"unexpected event: {describe(got[i])}")
            elif not same_event(got[i], expected[i]):
                diff = [f"{n} {a:#x}!={b:#x}" for n, a, b in zip(FIELD_NAMES, got[i], expected[i])
                        if b is not None and a != b]
                bad(f"event {i} of source {source} ({describe(expected[i])}): " + ", ".join(diff))
            compared += 1

    # one sequence over completions and events
    sequences = [w[1] for w in got_events]
    cpl_path = os.path.join(folder, "cpl.txt")
    if os.path.exists(cpl_path):
        sequences += [w[1] for w in read_lines(cpl_path)]
    # Numbering restarts at every core reset, so the numbers must form one
    # run from zero per reset the card announced.
    resets = sum(1 for e in setup["events"] if e[1] == EV_CORE_RESET)
    announced = sum(1 for w in got_events if (w[0] >> 16) & 0xFF == EV_CORE_RESET) // PORTS
    if resets == PORTS and setup["ring_unmatched"] is None:
        runs = max(announced, 1)
        counts = Counter(sequences)
        top = max(counts) if counts else -1
        broken = [v for v in range(top + 1) if counts[v] > runs or (v and counts[v] > counts[v - 1])]
        if sequences and (counts[0] != runs or broken):
            bad(f"record sequence numbers are not {runs} run(s) from 0, first faults at {broken[:8]}")
    else:
        print("events: sequence numbers not compared, the case resets the bridge", file=out)

    # register read data in command order
    path = os.path.join(folder, "reads.txt")
    got_reads = read_lines(path) if os.path.exists(path) else None
    if got_reads is None:
        bad("no register read file from the testbench")
        got_reads = []
    lost = set(setup.get("lost_reads", []))
    reads = [read for read in setup["reads"] if read[0] not in lost]
    if len(got_reads) != len(reads):
        bad(f"register reads: {len(got_reads)} answers for {len(reads)} reads")
    values_compared = 0
    for (ordinal, addr, expect), (got_addr, value) in zip(reads, got_reads):
        if got_addr != addr:
            bad(f"register read {ordinal}: answer for {got_addr:#06x}, read of {addr:#06x}")
        elif not matches(value, expect):
            shown = f"[{expect[0]:#x}, {expect[1]}]" if isinstance(expect, list) else f"{expect:#x}"
            bad(f"register read {ordinal} of {addr:#06x}: {value:#x}, expected {shown}")
        values_compared += expect is not None
    ecc = {addr: value for (_, addr, _), (_, value) in zip(reads, got_reads)
           if addr in (R_ECC_CORRECTED, R_ECC_DOUBLE)}

    # scrub race window reached
    if setup["scrub_races_min"] is not None:
        status = {}
        with open(os.path.join(folder, "tb_status.txt")) as f:
            for line in f:
                name, *values = line.split()
                status[name] = values
        if "scrub_races" not in status:
            bad("no scrub race count from the testbench")
        else:
            races = int(status["scrub_races"][0])
            stale = int(status["stale_hits"][0]) if "stale_hits" in status else None
            print(f"scrub races: {races}, stale hits {stale}", file=out)
            if races < setup["scrub_races_min"]:
                bad(f"scrub race window reached {races} times, the case needs {setup['scrub_races_min']}")
            if stale != 0:
                bad(f"lookups returned an invalidated translation: {stale}")

    # host stream: the power-up marker run, one run and one recovery per
    # bridge reset, and no stream error at the host
    path = os.path.join(folder, "stream.txt")
    summary = None
    if os.path.exists(path):
        with open(path) as f:
            for line in f:
                if line.startswith("summary "):
                    words = line.split()[1:]
                    summary = {k: int(v) for k, v in zip(words[::2], words[1::2])}
    if summary is None:
        bad("no host stream summary from the testbench")
    else:
        resets = setup.get("bridge_resets", 0)
        if summary["marker_runs"] != resets + 1 or summary["bridge_resets"] != resets:
            bad(f"host stream: {summary['marker_runs']} marker runs and {summary['bridge_resets']} recoveries "
                f"for {resets} bridge resets")
        print(f"stream: {summary['marker_runs']} marker runs, {summary['voided']} records voided, "
              f"{summary['resent']} commands sent again, {summary.get('stale', 0)} stale notices ignored", file=out)

    ecc_text = " ".join(f"{'corrected' if a == R_ECC_CORRECTED else 'double'} {v:#010x}"
                        for a, v in sorted(ecc.items()))
    print(f"records: {compared} events, {values_compared} of {len(reads)} read values compared, "
          f"ECC {ecc_text or 'not read'}, {len(errors_before)} errors", file=out)
    return compared, values_compared
