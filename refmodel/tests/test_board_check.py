# ============================================================================
# test_board_check.py : board reset, SDRAM and answer checks on made-up runs
# ============================================================================

import io
import os

import pytest

from atbara_ref import board
from atbara_ref.aborts import Aborts
from atbara_ref.case import Case

EVENTS = ["20050000 00000000", "21050000 00000001", "22050000 00000002", "23050000 00000003"]


def build(folder):
    case = Case("made_up")
    aborts = Aborts(case)
    checks = board.Board(case, aborts)
    checks.need_sdram_inits(2)
    checks.need_phy_reset(0xF)
    checks.need_ordered_answers()
    checks.reset(20500)
    checks.need_opening_stream()
    checks.drain(0x5000, 512)
    case.write_files(str(folder))
    return case


def fake_run(folder, refreshes=(8, 8), phy=(0xF, 0, 0, 0, 0, 0), first=EVENTS, markers=128, faults=0,
             drain_skew=0):
    """testbench files as a correct card would leave them, with what is given changed"""
    case = Case("made_up")
    with open(os.path.join(folder, "drain.txt"), "w") as f:
        for at in range(0x5000, 0x5000 + 512, 4):
            word = (case.card.read_word((at + drain_skew) >> 3) >> (32 * ((at >> 2) & 1))) & 0xFFFFFFFF
            f.write(f"{at:07x} {word:08x}\n")
    with open(os.path.join(folder, "sdram_init.txt"), "w") as f:
        for channel in range(2):
            for k, count in enumerate(refreshes):
                f.write(f"{channel} {200000.0 + 300000.0 * k} {count}\n")
    with open(os.path.join(folder, "controls.txt"), "w") as f:
        f.write(f"300000.0 phy_reset_n_before 0 {phy[0]}\n")
        for at, value in zip(board.PHY_POINTS_NS, phy[1:]):
            f.write(f"300000.0 phy_reset_n_at_ns {at} {value}\n")
        f.write("300100.0 violation_PHY_RESET_N f with BOARD_RESET_N low for 100.0 ns 0 0\n")
        f.write("320500.0 phy_reset_n_after_release_ns 1000 0\n")
        f.write("400000.0 answer_ack 0 259\n")
        f.write(f"900000.0 answer_faults 0 {faults}\n")
        f.write("900000.0 board_resets 0 1\n")
    with open(os.path.join(folder, "pins.txt"), "w") as f:
        f.write("markers 1875.0 128\nrecord 1955.0 1955.0 e0000001 00000000 1\n")
        f.write("board 300000.0 0\nboard 320500.0 1\n")
        f.write(f"markers 321000.0 {markers}\nrecord 322280.0 322280.0 e0000002 00000000 1\n")
        for k, words in enumerate(first):
            f.write(f"record {322300.0 + 80 * k} {322370.0 + 80 * k} {words} 8\n")


def run_check(folder):
    errors = []
    board.check(str(folder), errors.append, io.StringIO())
    return errors


def test_correct_run_passes(tmp_path):
    build(tmp_path)
    fake_run(tmp_path)
    assert run_check(tmp_path) == []


@pytest.mark.parametrize("bad, expect", [
    ({"refreshes": (8, 2)}, "after 2 AUTO REFRESH"),
    ({"refreshes": (8,)}, "initialized 1 times"),
    ({"phy": (0xF, 0, 0, 0xF, 0xF, 0xF)}, "3000 ns into the reset"),
    ({"phy": (0x0, 0, 0, 0, 0, 0)}, "before the assertion"),
    ({"phy": (0xF, 0, 0)}, "not sampled 10000 ns"),
    ({"first": ["0f0000aa 00000000"] + EVENTS[1:]}, "record 0 after reset 1"),
    ({"first": EVENTS[:3]}, "fewer than four records"),
    ({"first": ["0f0000aa 00000000"], "markers": 128}, "fewer than four records"),
    ({"markers": 64}, "run of 128 markers"),
    ({"faults": 3}, "3 answer faults"),
    ({"drain_skew": 256}, "drained words wrong"),
])
def test_planted_fault_fails(tmp_path, bad, expect):
    build(tmp_path)
    fake_run(tmp_path, **bad)
    errors = run_check(tmp_path)
    assert any(expect in e for e in errors), errors


def test_missing_logs_fail(tmp_path):
    build(tmp_path)
    fake_run(tmp_path)
    for name in ("sdram_init.txt", "pins.txt", "controls.txt"):
        os.remove(os.path.join(tmp_path, name))
        assert run_check(tmp_path)
        fake_run(tmp_path)
