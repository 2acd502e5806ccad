# ============================================================================
# test_stream_drains.py : drain records and barriers on made-up pin logs
# ============================================================================

import io
import os

import pytest

from atbara_ref import stream_check
from atbara_ref.case import Case
from atbara_ref.formats import *
from atbara_ref.host_stream import HostStream, drain_records

PARTIAL = [(0x2100008, 1), (0x2101108, 256), (0x21027F8, 16), (0x2103000, 257), (0x7F6A070, 2047)]
TAG = 0x0100


@pytest.mark.parametrize("pa, length, records", [
    (0x1000, 256, [(0x1000, 64)]),
    (0x1008, 1, [(0x1008, 1)]),
    (0x1100, 248, [(0x1100, 62)]),
    (0x1108, 256, [(0x1108, 62), (0x1200, 2)]),
    (0x17F8, 16, [(0x17F8, 2), (0x1800, 2)]),
    (0x1000, 257, [(0x1000, 64), (0x1100, 1)]),
    (0x1020, 100, [(0x1020, 25)]),
])
def test_records_cover_the_range_within_stripes(pa, length, records):
    assert drain_records(pa, length) == records


def test_nine_records_for_2047_bytes():
    records = drain_records(0x7F6A070, 2047)
    assert len(records) == 9
    assert records[0] == (0x7F6A070, 36) and records[-1] == (0x7F6A800, 28)
    assert sum(n for _, n in records) * 4 == 0x7F6A870 - 0x7F6A070


def build(folder):
    case = Case("made_up")
    stream = HostStream(case)
    for pa, length in PARTIAL:
        stream.drain(pa, length)
    case.host([(HC_BARRIER << 24) | TAG])
    case.acks += 1
    case.wait_acks()
    case.write_files(str(folder))
    return case, stream


def pin_log(folder, stream, heads, ack_after):
    """drain records with the given heads and the acknowledgement after ack_after of them"""
    lines = []
    drained = []
    t = 1000.0
    for k, (pa, n, source) in enumerate(heads):
        if k == ack_after:
            lines.append(f"record {t:.1f} {t + 10:.1f} {(REC_CMD_ACK << 28) | (HC_BARRIER << 16):08x} {TAG:08x} 2")
            t += 20
        lines.append(f"record {t:.1f} {t + 10 * n:.1f} {(REC_DRAIN << 28) | (n << 16):08x} {pa:08x} {2 + n}")
        t += 10 * n + 20
        drained += [(pa + 4 * i, stream._word(source + 4 * i)) for i in range(n)]
    if ack_after >= len(heads):
        lines.append(f"record {t:.1f} {t + 10:.1f} {(REC_CMD_ACK << 28) | (HC_BARRIER << 16):08x} {TAG:08x} 2")
    with open(os.path.join(folder, "pins.txt"), "w") as f:
        f.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "drain.txt"), "w") as f:
        f.write("".join(f"{pa:07x} {value:08x}\n" for pa, value in drained))
    for name in ("stream.txt", "events.txt", "cpl.txt", "controls.txt"):
        open(os.path.join(folder, name), "w").close()


def errors(folder):
    found = []
    stream_check.check(str(folder), found.append, io.StringIO())
    return found


def correct_heads():
    return [(pa, n, pa) for d in PARTIAL for pa, n in drain_records(*d)]


def test_correct_run_passes(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    case, stream = build(tmp_path)
    heads = correct_heads()
    pin_log(tmp_path, stream, heads, len(heads))
    assert errors(tmp_path) == []


def test_barrier_ahead_of_the_last_drain_record_fails(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    case, stream = build(tmp_path)
    heads = correct_heads()
    pin_log(tmp_path, stream, heads, len(heads) - 1)
    assert any("acknowledged" in e for e in errors(tmp_path))


def test_whole_stripes_for_a_partial_drain_fail(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    case, stream = build(tmp_path)
    heads = [(stripe, 64, stripe) for d in PARTIAL for stripe in {pa & ~0xFF for pa, _ in drain_records(*d)}]
    pin_log(tmp_path, stream, heads, len(heads))
    assert any("drain record" in e for e in errors(tmp_path))


def test_record_across_a_stripe_boundary_fails(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    case, stream = build(tmp_path)
    heads = correct_heads()
    heads[2] = (0x2101108, 64, 0x2101108)
    pin_log(tmp_path, stream, heads, len(heads))
    assert any("not within one stripe" in e for e in errors(tmp_path))


def test_stripe_repeated_under_the_next_pa_fails(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    case, stream = build(tmp_path)
    heads = correct_heads()
    k = next(i for i, h in enumerate(heads) if h[1] == 64 and i > 0)
    heads[k + 1] = (heads[k + 1][0], heads[k + 1][1], heads[k][0])
    pin_log(tmp_path, stream, heads, len(heads))
    assert any(f"holds the words of stripe {heads[k][0]:#09x}" in e for e in errors(tmp_path))


def test_planted_partial_length_fails(tmp_path, monkeypatch):
    case, stream = build(tmp_path)
    heads = correct_heads()
    pin_log(tmp_path, stream, heads, len(heads))
    monkeypatch.setenv("CHECK_PLANT", "stream_partial")
    assert errors(tmp_path)
