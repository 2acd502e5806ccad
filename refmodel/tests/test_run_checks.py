# ============================================================================
# test_run_checks.py : pool, event and register checks on made-up runs
# ============================================================================

import io
import json
import os

import pytest

from atbara_ref import pool_check, records_check
from atbara_ref.case import Case
from atbara_ref.ecc import R_ECC_DOUBLE
from atbara_ref.formats import *

RING_BASE = 32256
ROOT, LEAF = 32000, 32001
PAGES = [100, 101, 102]


def build(folder, ring=False):
    case = Case("made_up")
    case.reg_write(R_RING_BASE, RING_BASE | (int(ring) << 31))
    case.map_pages(ROOT, None, [LEAF], 0, PAGES)
    case.region(5, 1 << 32, 3 * PAGE, 0x55, ROOT)
    case.write(0, (5 << 12) | 0x55, (1 << 32) + 0x7F0, 600)
    case.wait_idle()
    case.flip_region(5, [1, 2])
    case.write(1, (5 << 12) | 0x55, (1 << 32) + 0x10, 64)
    case.wait_idle()
    case.reg_read(R_ECC_DOUBLE)
    case.write_one_of(2, (5 << 12) | 0x55, (1 << 32) + 0x2000, 16, [PAGES[2], 200])
    case.write_files(str(folder))
    return case


def fake_run(folder, case, racing_page):
    """testbench files as a correct card would leave them"""
    exact, groups = pool_check.read_expected(os.path.join(folder, "expect_pool.txt"))
    for word, (value, mask) in groups[0][racing_page].items():
        exact[word] = (value, mask)
    records = []
    with open(os.path.join(folder, "expect_records.json")) as f:
        setup = json.load(f)
    for sequence, e in enumerate(setup["events"]):
        records.append(("events", [(2 << 28) | (e[0] << 24) | (e[1] << 16) | e[2], sequence] + e[3:] + [0]))
    for port in range(PORTS):
        for c in case.expected[port]:
            w0 = (1 << 28) | (c.port << 26) | (c.status << 22) | c.write_id
            words = [w0, len(records), c.key, c.va >> 32, c.va & 0xFFFFFFFF, c.length, c.placed, 0]
            records.append(("cpl", words))
    ring = {}
    for base in setup["ring_bases"]:
        for name, words in records:
            for i, w in enumerate(words):
                ring[((base << 12) + 32 * words[1] + 4 * i) >> 2] = (w, 0xF)
    with open(os.path.join(folder, "pool.txt"), "w") as f:
        for word, (value, mask) in sorted({**exact, **ring}.items()):
            f.write(f"{word << 2:07x} {value:08x} {mask:x}\n")
    for name in ("events", "cpl"):
        with open(os.path.join(folder, f"{name}.txt"), "w") as f:
            for kind, words in records:
                if kind == name:
                    f.write(" ".join(f"{w:08x}" for w in words) + "\n")
    with open(os.path.join(folder, "reads.txt"), "w") as f:
        for ordinal, addr, expect in setup["reads"]:
            value = expect[0] if isinstance(expect, list) else expect
            f.write(f"{addr:04x} {value or 0:08x}\n")
    with open(os.path.join(folder, "stream.txt"), "w") as f:
        f.write("2585.0 marker_run 128 absorbed 0\n")
        f.write("summary marker_runs 1 voided 0 bridge_resets 0 core_resets 1 resent 0\n")


def run_checks(folder):
    errors = []
    out = io.StringIO()
    pool_check.check(str(folder), errors.append, out)
    records_check.check(str(folder), errors.append, out)
    return errors


@pytest.mark.parametrize("ring", [False, True])
def test_correct_run_passes(tmp_path, ring, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    case = build(tmp_path, ring)
    fake_run(tmp_path, case, 1)
    assert run_checks(tmp_path) == []


def test_model_counts_the_double_bit_read(tmp_path):
    case = build(tmp_path)
    assert case.expected[1][0].status == ST_ECC
    assert case.card.ecc.double == [1, 0]


@pytest.mark.parametrize("plant", ["pool_value", "pool_missing", "pool_stray", "event_missing",
                                   "read_value", "ecc_count", "stream_reset"])
def test_planted_fault_fails(tmp_path, plant, monkeypatch):
    case = build(tmp_path)
    fake_run(tmp_path, case, 0)
    monkeypatch.setenv("CHECK_PLANT", plant)
    assert run_checks(tmp_path)


def test_racing_write_on_both_pages_fails(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    case = build(tmp_path)
    fake_run(tmp_path, case, 0)
    _, groups = pool_check.read_expected(os.path.join(tmp_path, "expect_pool.txt"))
    with open(os.path.join(tmp_path, "pool.txt"), "a") as f:
        for word, (value, mask) in groups[0][1].items():
            f.write(f"{word << 2:07x} {value:08x} {mask:x}\n")
    assert any("racing write" in e for e in run_checks(tmp_path))


def test_ring_word_differing_from_host_record_fails(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    case = build(tmp_path, ring=True)
    fake_run(tmp_path, case, 0)
    lines = open(os.path.join(tmp_path, "pool.txt")).read().splitlines()
    ring_first = f"{RING_BASE << 12:07x}"
    lines = [l[:8] + "deadbeef" + l[16:] if l.startswith(ring_first) else l for l in lines]
    open(os.path.join(tmp_path, "pool.txt"), "w").write("\n".join(lines) + "\n")
    assert any("ring slot 0" in e for e in run_checks(tmp_path))
