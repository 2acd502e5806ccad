# ============================================================================
# test_region_counters.py : region counter model and its stream check
# ============================================================================

import io
import json
import os

import pytest

from atbara_ref import counter_check
from atbara_ref.formats import *
from atbara_ref.region_counters import (RegionCounters, R_SNAP_BYTES_HI, R_SNAP_VIOLATIONS,
                                        R_SNAP_SEQUENCE, R_SNAP_STAMP, R_STALE_KEYS, count_address)

TAG = 0x123
OTHER = 0x456


def key(index, tag=TAG):
    return (index << 12) | tag


def counters(*tags):
    model = RegionCounters()
    for index, tag in tags:
        model.commit(index, tag)
    return model


# ----------------------------------------------------------------------------
# Model scenarios, each also run against a planted fault below
# ----------------------------------------------------------------------------
def scenario_bytes_whatever_the_status():
    model = counters((5, TAG))
    for status in range(8):
        model.completion(key(5), status, 100 + status)
    assert model.snapshot(5) == (sum(100 + s for s in range(8)), 4)


def scenario_violations_are_request_faults():
    model = counters((5, TAG))
    for status in (ST_OK, ST_ECC, ST_ABORTED, ST_PROTOCOL):
        model.completion(key(5), status, 0)
    assert model.snapshot(5) == (0, 0)
    for status in (ST_BAD_KEY, ST_READ_ONLY, ST_BOUNDS, ST_XLATE_FAULT):
        model.completion(key(5), status, 0)
    assert model.snapshot(5) == (0, 4)


def scenario_other_tag_is_stale():
    model = counters((5, TAG))
    assert model.completion(key(5, OTHER), ST_BAD_KEY, 2880) == "stale"
    assert model.snapshot(5) == (0, 0)
    assert model.stale == 1


def scenario_high_index_counts_nowhere():
    model = counters((5, TAG), (0x105 & 0xFF, TAG))
    assert model.completion(key(0x105), ST_BOUNDS, 64) is None
    assert model.snapshot(5) == (0, 0)
    assert model.stale == 0


def scenario_commit_sets_tag_and_clears():
    model = counters((7, TAG))
    model.completion(key(7), ST_OK, 512)
    model.commit(7, OTHER)
    assert model.snapshot(7) == (0, 0)
    model.completion(key(7, OTHER), ST_OK, 256)
    model.completion(key(7), ST_OK, 128)
    assert model.snapshot(7) == (256, 0)
    assert model.stale == 1


def scenario_snapshot_below_sequence():
    model = counters((9, TAG))
    for sequence in range(10, 14):
        model.completion(key(9), ST_OK, 1 << (sequence - 10), sequence)
    assert model.snapshot(9, below=12) == (3, 0)
    assert model.snapshot(9, below=10) == (0, 0)
    assert model.snapshot(9) == (15, 0)


def scenario_clear_at_the_cut():
    model = counters((9, TAG))
    for sequence in range(10, 14):
        model.completion(key(9), ST_BOUNDS, 1 << (sequence - 10), sequence)
    assert model.snapshot(9, below=12, clear=True) == (3, 2)
    assert model.snapshot(9, clear=True) == (12, 2)
    assert model.snapshot(9) == (0, 0)


def scenario_bytes_wrap_at_48_bits():
    model = counters((1, TAG))
    for _ in range(1 << 16):
        model.completion(key(1), ST_OK, 0xFFFFFFFF)
    model.completion(key(1), ST_OK, 0x10000)
    assert model.snapshot(1) == (0, 0)


def scenario_reset_clears_everything():
    model = counters((3, TAG))
    model.completion(key(3), ST_BOUNDS, 40)
    model.completion(key(3, OTHER), ST_OK, 40)
    model.reset()
    assert model.snapshot(3) == (0, 0)
    assert model.stale == 0
    assert model.completion(key(3), ST_OK, 40) == "stale"
    assert model.completion(key(3, 0), ST_OK, 40) == 3


SCENARIOS = {
    scenario_bytes_whatever_the_status: "counter_ecc_violation",
    scenario_violations_are_request_faults: "counter_ecc_violation",
    scenario_other_tag_is_stale: "counter_stale_bytes",
    scenario_high_index_counts_nowhere: "counter_high_index",
    scenario_commit_sets_tag_and_clears: "counter_commit_keeps",
    scenario_snapshot_below_sequence: "counter_snapshot_inclusive",
    scenario_clear_at_the_cut: "counter_clear_ignored",
    scenario_bytes_wrap_at_48_bits: "counter_no_wrap",
    scenario_reset_clears_everything: "counter_reset_keeps_tag",
}


@pytest.mark.parametrize("scenario", SCENARIOS, ids=lambda s: s.__name__)
def test_model(scenario, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    scenario()


@pytest.mark.parametrize("scenario", SCENARIOS, ids=lambda s: s.__name__)
def test_model_fails_on_planted_fault(scenario, monkeypatch):
    monkeypatch.setenv("CHECK_PLANT", SCENARIOS[scenario])
    with pytest.raises(AssertionError):
        scenario()


# ----------------------------------------------------------------------------
# Made-up record streams for the check
# ----------------------------------------------------------------------------
class Stream:
    """upstream.txt and the case's counter expectations of a made-up run"""

    def __init__(self):
        self.lines = []
        self.sequence = 0
        self.setup = {"active": True, "commits": {}, "core_resets": [], "lost_reads": [], "needs": []}
        self.host_lost = 0
        self.core_reset(power_up=True)

    def _numbered(self, words):
        words[1] = self.sequence
        self.sequence += 1
        self.lines.append(words)

    def completion(self, key, placed, status=ST_OK, port=0):
        self._numbered([(1 << 28) | (port << 26) | (status << 22) | 0x77, 0, key, 1, 0, placed, placed, 0])

    def core_reset(self, power_up=False):
        self.sequence = 0
        for port in range(PORTS):
            self._numbered([(2 << 28) | (port << 24) | (0x05 << 16), 0, 0, 0, 0, 0, 0, 0])

    def commit(self, tag, index, counted_tag):
        self.setup["commits"][str(tag)] = [index, counted_tag]
        self.lines.append([(5 << 28) | (0x01 << 16), tag])

    def read(self, addr, value):
        self.lines.append([(3 << 28) | addr, value])

    def write(self, folder):
        with open(os.path.join(folder, "upstream.txt"), "w") as f:
            for words in self.lines:
                f.write(" ".join(f"{w:08x}" for w in words) + "\n")
        with open(os.path.join(folder, "expect_counters.json"), "w") as f:
            json.dump(self.setup, f)
        with open(os.path.join(folder, "stream.txt"), "w") as f:
            f.write(f"summary marker_runs 1 voided 0 bridge_resets 0 core_resets 1 resent 0 stale 0 "
                    f"lost_clears {self.host_lost}\n")


def run_check(folder, stream):
    stream.write(str(folder))
    errors = []
    out = io.StringIO()
    counter_check.check(str(folder), errors.append, out)
    return errors, out.getvalue()


STAMP_NUMBER = 3


def stamp(region, cleared=False, resets=0):
    return (1 << 31) | (int(cleared) << 24) | (((STAMP_NUMBER + resets) & 0xFF) << 16) | region


def traffic():
    """region 20 committed with TAG, two counted completions, a violation and a stale key"""
    s = Stream()
    s.commit(0, 20, TAG)
    s.completion(key(20), 1000)
    s.completion(key(20), 0, ST_BOUNDS)
    s.completion(key(20, OTHER), 500, ST_BAD_KEY)
    s.completion(key(300), 64)
    return s


def test_check_passes_a_correct_run(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    s = traffic()
    s.read(count_address(20), 1000)
    s.read(R_SNAP_SEQUENCE, s.sequence)
    s.read(R_SNAP_VIOLATIONS, 1)
    s.read(R_SNAP_BYTES_HI, 0)
    s.read(R_SNAP_STAMP, stamp(20))
    s.read(R_STALE_KEYS, 1)
    errors, out = run_check(tmp_path, s)
    assert errors == []
    assert "6 values compared" in out


def test_wrong_field_names_region_and_field(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    s = traffic()
    s.read(count_address(20), 1000)
    s.read(R_SNAP_VIOLATIONS, 2)
    errors, _ = run_check(tmp_path, s)
    assert len(errors) == 1 and "region 20 R_SNAP_VIOLATIONS 0x2, model 0x1" in errors[0]


def test_commit_splits_old_and_new_tag(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    s = traffic()
    s.commit(1, 20, OTHER)
    s.completion(key(20, OTHER), 300)
    s.completion(key(20), 100, ST_BAD_KEY)
    s.read(count_address(20), 300)
    s.read(R_SNAP_VIOLATIONS, 0)
    s.read(R_STALE_KEYS, 2)
    errors, _ = run_check(tmp_path, s)
    assert errors == []


def test_commit_with_wrong_tag_fails(tmp_path, monkeypatch):
    monkeypatch.setenv("CHECK_PLANT", "counter_commit_tag")
    s = traffic()
    s.read(count_address(20), 1000)
    errors, _ = run_check(tmp_path, s)
    assert any("region 20 R_COUNT_READ" in e for e in errors)


def test_completion_ahead_of_the_answer_above_the_cut(tmp_path, monkeypatch):
    """a completion that waited for the answer starts before the answer record
    and is counted after the clear"""
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    s = traffic()
    cut = s.sequence
    s.completion(key(20), 64)
    s.read(count_address(20, clear=True), 1000)
    s.read(R_SNAP_SEQUENCE, cut)
    s.read(R_SNAP_STAMP, stamp(20, cleared=True))
    s.read(count_address(20), 64)
    errors, _ = run_check(tmp_path, s)
    assert errors == []


def test_sequence_outside_the_command_fails(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    s = traffic()
    s.read(count_address(20), 1000)
    s.read(R_SNAP_SEQUENCE, s.sequence + 1)
    errors, _ = run_check(tmp_path, s)
    assert any("R_SNAP_SEQUENCE" in e and "outside" in e for e in errors)


def test_read_and_clear_sum(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    s = traffic()
    s.read(count_address(20, clear=True), 1000)
    s.completion(key(20), 7)
    s.read(count_address(20, clear=True), 7)
    s.read(count_address(20), 0)
    errors, out = run_check(tmp_path, s)
    assert errors == []
    assert "region 20: 1007 bytes in read-and-clears and 0 read after them, 1007 counted" in out
    s.read(count_address(20, clear=True), 9)
    errors, _ = run_check(tmp_path, s)
    assert any("1016 in all, the completions counted 1007" in e for e in errors)


def test_stale_read_meeting_a_completion(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    s = traffic()
    s.read(R_SNAP_STAMP, 0)
    s.completion(key(20, OTHER), 1)
    s.read(R_STALE_KEYS, 1)
    s.read(R_STALE_KEYS, 2)
    errors, _ = run_check(tmp_path, s)
    assert errors == []
    s.read(R_STALE_KEYS, 1)
    errors, _ = run_check(tmp_path, s)
    assert any("R_STALE_KEYS 0x1, model 0x2" in e for e in errors)


def test_core_reset_answered_before_its_events(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    s = traffic()
    s.read(count_address(20), 1000)
    s.read(R_SNAP_STAMP, stamp(20))
    s.setup["core_resets"].append([2, 1])
    s.read(R_SNAP_STAMP, 0)
    s.read(count_address(20), 0)
    s.read(R_SNAP_STAMP, stamp(20, resets=1))
    s.core_reset()
    s.completion(key(20, 0), 5)
    s.read(count_address(20), 5)
    errors, out = run_check(tmp_path, s)
    assert errors == []
    assert "1 core resets" in out


def test_core_reset_number_must_step(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    s = traffic()
    s.read(count_address(20), 1000)
    s.read(R_SNAP_STAMP, stamp(20))
    s.core_reset()
    s.read(count_address(20), 0)
    s.read(R_SNAP_STAMP, stamp(20))
    errors, _ = run_check(tmp_path, s)
    assert any("R_SNAP_STAMP" in e for e in errors)


def test_lost_clear_read_back(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    s = traffic()
    cut = s.sequence
    s.setup["lost_reads"].append([0, count_address(20, clear=True)])
    s.host_lost = 1
    s.completion(key(20), 40)
    s.read(R_SNAP_BYTES_HI, 0)
    s.read(R_SNAP_VIOLATIONS, 1)
    s.read(R_SNAP_SEQUENCE, cut)
    s.read(R_SNAP_STAMP, stamp(20, cleared=True))
    s.read(count_address(20), 40)
    errors, _ = run_check(tmp_path, s)
    assert errors == []


def test_lost_clear_not_expected_fails(tmp_path, monkeypatch):
    monkeypatch.setenv("CHECK_PLANT", "counter_lost_read")
    s = traffic()
    s.setup["lost_reads"].append([0, count_address(20, clear=True)])
    s.host_lost = 1
    s.read(R_SNAP_VIOLATIONS, 1)
    s.read(R_SNAP_SEQUENCE, s.sequence)
    errors, _ = run_check(tmp_path, s)
    assert errors


def test_needs_are_applied(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    s = traffic()
    s.setup["needs"] = [["stale_completions", ">=", 1], ["low_statuses", ">=", [ST_OK, ST_BOUNDS]]]
    errors, _ = run_check(tmp_path, s)
    assert errors == []
    monkeypatch.setenv("CHECK_PLANT", "counter_need")
    errors, _ = run_check(tmp_path, s)
    assert any("stale_completions" in e for e in errors)
    s.setup["needs"] = [["low_statuses", ">=", [ST_ECC]]]
    monkeypatch.delenv("CHECK_PLANT")
    errors, _ = run_check(tmp_path, s)
    assert any("low_statuses" in e for e in errors)


def test_missing_order_file_fails(tmp_path, monkeypatch):
    monkeypatch.delenv("CHECK_PLANT", raising=False)
    s = traffic()
    s.write(str(tmp_path))
    os.remove(tmp_path / "upstream.txt")
    errors = []
    counter_check.check(str(tmp_path), errors.append, io.StringIO())
    assert errors and "upstream.txt" in errors[0]
