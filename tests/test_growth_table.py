# ============================================================================
# test_growth_table.py : counter growth judged on good and bad logs
# ============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "growth_table.py"

LOG = """ooc: {unit}, placer static, limit 1200 s
Info: Logic utilisation before packing:
Info: \t              DP16KD:      {ebr}/    208    15%
Info: \t          TRELLIS_FF:    1385/  83640     1%
Info: \t        TRELLIS_COMB:    {luts}/  83640     1%
Info: \t        TRELLIS_RAMW:       0/  10455     0%
Info: Max frequency for clock 'clk': 146.91 MHz (PASS at 120.00 MHz)
"""

GOOD = {
    ("before", "region_table"): (1371, 32), ("after", "region_table"): (1571, 35),
    ("before", "host_block"): (4912, 5), ("after", "host_block"): (5300, 5),
}


def make(folder, figures, status=None):
    for (side, unit), (luts, ebr) in figures.items():
        (folder / f"{side}-{unit}.txt").write_text(LOG.format(unit=unit, luts=luts, ebr=ebr))
        (folder / f"{side}-{unit}.status").write_text((status or {}).get((side, unit), "0") + "\n")
    return folder


def run(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_growth_at_budget_passes(tmp_path):
    code, out = run(make(tmp_path, GOOD))
    assert code == 0, out
    assert "growth: pass" in out


def test_one_lut_over_fails(tmp_path):
    code, out = run(make(tmp_path, {**GOOD, ("after", "region_table"): (1572, 35)}))
    assert code == 1
    assert "region_table" in out and "FAIL" in out


def test_host_ebr_fails(tmp_path):
    code, out = run(make(tmp_path, {**GOOD, ("after", "host_block"): (5000, 6)}))
    assert code == 1


def test_missed_clock_fails(tmp_path):
    code, out = run(make(tmp_path, GOOD, {("after", "host_block"): "1"}))
    assert code == 1
    assert "MISSED" in out


def test_missing_figure_fails(tmp_path):
    make(tmp_path, GOOD)
    (tmp_path / "after-host_block.txt").write_text("ooc: host_block\n")
    code, out = run(tmp_path)
    assert code == 1
    assert "no luts figure" in out
