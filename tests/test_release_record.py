# ============================================================================
# test_release_record.py : release record on good and bad stage logs
# ============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "release_record.py"

PNR = """seed 1: nextpnr exit 0
  bridge_clk     100.00   108.93   pass  0 flagged
  result: pass
  bridge clock offset c: 0.403 to 1.521
  I/O budgets: pass, smallest margin 0.142 ns
  crossings: pass
  verdict: pass
seed 2: nextpnr exit 0
  result: pass
  verdict: pass
seed 3: nextpnr exit 0
  result: pass
  verdict: pass
seed 4: nextpnr exit 1
  result: FAIL
  verdict: FAIL
pnr: synth 0123456789abcdef, pnr fedcba9876543210, router1
pnr: passed
"""

LOGS = {
    "ci": "PASS lint (3 s)\n11 passed, 0 failed\n",
    "top": "PASS smoke (20 s)\n1 passed, 0 failed\n",
    "full": "PASS req2_256 (60 s)\n1 passed, 0 failed\n",
    "jitter": "PASS smoke (40 s)\n1 passed, 0 failed\nPASS link_loss (300 s)\n1 passed, 0 failed\n",
    "growth": ("unit             LUTs  after  growth  budget  EBR  after  growth  budget  result\n"
               "region_table     1371   1500    +129     200   32     34      +2       3  pass\n"
               "host_block       4912   5300    +388     450    5      5      +0       0  pass\n"
               "growth: pass\n"),
    "coverage": "total                               100       95   95.0%\n",
    "netlist": "PASS smoke (90 s)\n1 passed, 0 failed\n",
    "icarus": "PASS smoke (300 s)\n1 passed, 0 failed\n",
    "model": ("transport        pass  ok       5262949 states    34557682 rules    61s  no error\n"
              "lookup_bug1      fail  ok          3587 states       11639 rules     0s  invariant failed\n"),
    "unit-mutants": "44 of 44 mutants caught\n",
    "ooc": "PASS placement\n  Info: Max frequency for clock 'clk': 150.00 MHz\n1 passed, 0 failed\n",
    "pnr": PNR,
    "bitstream": "0" * 64 + "  build/release/atbara.bit\n",
}


def make(tmp, logs, statuses=None):
    folder = tmp / "release"
    folder.mkdir()
    for name, text in logs.items():
        (folder / f"{name}.log").write_text(text)
        status = (statuses or {}).get(name, 0)
        (folder / f"{name}.status").write_text(f"{status} 100 160\n")
    (folder / "commit.txt").write_text("abcdef0123456789\n")
    (folder / "version.txt").write_text("1.0\n")
    (folder / "start.txt").write_text("start\n")
    (folder / "end.txt").write_text("end\n")
    return folder


def run(folder, tmp):
    record = tmp / "record.md"
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder), str(record)],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, record.read_text()


def test_all_met(tmp_path):
    code, text = run(make(tmp_path, LOGS), tmp_path)
    assert code == 0, text
    assert "Every stage met its bar." in text
    assert "fedcba9876543210" in text


def test_missing_stage_fails(tmp_path):
    logs = dict(LOGS)
    del logs["coverage"]
    code, text = run(make(tmp_path, logs), tmp_path)
    assert code == 1
    assert "coverage: no status or log" in text


def test_failed_case_is_a_miss(tmp_path):
    logs = dict(LOGS, top="PASS smoke (20 s)\nFAIL race (30 s)\n1 passed, 1 failed\n")
    code, text = run(make(tmp_path, logs, {"top": 1}), tmp_path)
    assert code == 1
    assert "| top |" in text and "MISS" in text


def test_pnr_needs_two_other_seeds(tmp_path):
    logs = dict(LOGS, pnr=PNR.replace("seed 3: nextpnr exit 0\n  result: pass\n  verdict: pass",
                                      "seed 3: nextpnr exit 1\n  result: FAIL\n  verdict: FAIL"))
    code, text = run(make(tmp_path, logs), tmp_path)
    assert code == 1
    assert "- pnr" in text


def test_crossing_fault_fails_the_seed(tmp_path):
    logs = dict(LOGS, pnr=PNR.replace("  crossings: pass\n  verdict: pass",
                                      "  crossing fault: core_clk -> tx_clk\n  crossings: FAIL\n  verdict: FAIL"))
    code, text = run(make(tmp_path, logs), tmp_path)
    assert code == 1
    assert "- pnr" in text


def test_budget_figures_are_recorded(tmp_path):
    code, text = run(make(tmp_path, LOGS), tmp_path)
    assert code == 0, text
    assert "I/O budgets pass, smallest margin 0.142 ns" in text
    assert "bridge clock offset c: 0.403 to 1.521" in text


def test_budget_fault_fails_the_seed(tmp_path):
    logs = dict(LOGS, pnr=PNR.replace(
        "  I/O budgets: pass, smallest margin 0.142 ns\n  crossings: pass\n  verdict: pass",
        "  I/O budgets: FAIL, smallest margin -0.204 ns\n"
        "  budget fault: RGMII 1 transmit, skew margin at the PHY: margin -0.204 ns\n"
        "  crossings: pass\n  verdict: FAIL"))
    code, text = run(make(tmp_path, logs), tmp_path)
    assert code == 1
    assert "- pnr" in text
    assert "budget fault: RGMII 1 transmit" in text


def test_seed_without_verdict_fails(tmp_path):
    logs = dict(LOGS, pnr=PNR.replace("seed 2: nextpnr exit 0\n  result: pass\n  verdict: pass",
                                      "seed 2: nextpnr exit 0\n  result: pass"))
    code, text = run(make(tmp_path, logs), tmp_path)
    assert code == 1
    assert "seed 2 has no verdict" in text


def test_growth_over_budget_is_a_miss(tmp_path):
    logs = dict(LOGS, growth=LOGS["growth"].replace("growth: pass", "growth: FAIL"))
    code, text = run(make(tmp_path, logs, {"growth": 1}), tmp_path)
    assert code == 1
    assert "- growth" in text


def test_jitter_needs_both_runs(tmp_path):
    logs = dict(LOGS, jitter="PASS smoke (40 s)\n1 passed, 0 failed\n")
    code, text = run(make(tmp_path, logs), tmp_path)
    assert code == 1
    assert "jitter: expected a pass count" in text


def test_low_coverage_is_a_miss(tmp_path):
    logs = dict(LOGS, coverage="total                               100       80   80.0%\n")
    code, text = run(make(tmp_path, logs), tmp_path)
    assert code == 1
    assert "- coverage" in text


def test_unparsed_log_fails(tmp_path):
    logs = dict(LOGS, top="nothing useful here\n")
    code, text = run(make(tmp_path, logs), tmp_path)
    assert code == 1
    assert "top: no pass count" in text


def test_model_run_not_as_expected_is_a_miss(tmp_path):
    logs = dict(LOGS, model=LOGS["model"].replace("fail  ok ", "fail  WRONG "))
    code, text = run(make(tmp_path, logs), tmp_path)
    assert code == 1
    assert "- model" in text


def test_uncaught_mutant_is_a_miss(tmp_path):
    logs = dict(LOGS, **{"unit-mutants": "43 of 44 mutants caught\n"})
    code, text = run(make(tmp_path, logs), tmp_path)
    assert code == 1
    assert "- unit-mutants" in text
