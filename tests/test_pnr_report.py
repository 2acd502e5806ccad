# ============================================================================
# test_pnr_report.py : seed report against saved and altered logs
# ============================================================================

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = pathlib.Path(os.environ.get("PNR_REPORT_SCRIPT", ROOT / "scripts" / "pnr_report.py"))
CASES = ROOT / "tests" / "cases" / "pnr"

CLOCK_LINE = "Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 996.02 MHz (PASS at 125.00 MHz)"
HOLD_LINES = ("Info: 1 Hold/min time violations (showing 10 worst paths):\n\n"
              "ERROR: Hold/min time violation for clock '$glbnet$clk$TRELLIS_IO_IN':\n")


def report(tmp_path, case, old=None, new=None, extra=()):
    text = (CASES / case).read_text()
    if old is not None:
        assert old in text, f"{old!r} not in {case}"
        text = text.replace(old, new, 1)
    log = tmp_path / case
    log.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(log), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# saved logs
def test_clean_seed_passes(tmp_path):
    status, out = report(tmp_path, "shift_register.txt")
    assert status == 0, out
    assert "0 flagged, no slack figure from the tool" in out


def test_detailed_report_gives_margin(tmp_path):
    status, out = report(tmp_path, "shift_register.txt", extra=["--report", str(CASES / "shift_register.json")])
    assert status == 0, out
    assert "earliest arrival 0.645 ns, margin 0.322 ns" in out


def test_run2_fails_on_core_clock(tmp_path):
    status, out = report(tmp_path, "run2_seed2.txt", extra=["--status", "1"])
    assert status == 1, out
    assert "core_clk fails setup, 62.89 MHz against 90.00 MHz" in out
    assert "tx_clk_90" in out and "no paths within the clock" in out
    assert "core_clk is promoted but not routed on the global network" in out
    assert out.count("fail:") == 2


def test_run1_reports_every_failing_clock(tmp_path):
    status, out = report(tmp_path, "run1_seed3.txt", extra=["--status", "1"])
    assert status == 1, out
    for clock in ("core_clk", "sdram_clk", "rgmii1_rxc"):
        assert f"{clock} fails setup" in out


def test_stopped_run_fails(tmp_path):
    status, out = report(tmp_path, "run1_seed1_stopped.txt")
    assert status == 1, out
    assert "routing did not finish" in out


def test_related_clocks_fail(tmp_path):
    status, out = report(tmp_path, "related_clocks.txt", extra=["--status", "1"])
    assert status == 1, out
    assert "1 hold violations" in out
    assert "related clocks, figures not valid" in out
    assert "hold violation c[1] -> clk" in out


# planted faults
def test_missing_clock_line_fails(tmp_path):
    line = "Info: Max frequency for clock               '$glbnet$bridge_clk': 120.58 MHz (PASS at 100.00 MHz)\n"
    status, out = report(tmp_path, "run2_seed2.txt", line, "")
    assert status == 1, out
    assert "no figure after routing for clock bridge_clk" in out


def test_failing_clock_fails(tmp_path):
    status, out = report(tmp_path, "shift_register.txt", CLOCK_LINE,
                         CLOCK_LINE.replace("996.02 MHz (PASS", "96.02 MHz (FAIL").replace("Info:", "ERROR:"))
    assert status == 1, out
    assert "clk fails setup, 96.02 MHz against 125.00 MHz" in out


def test_hold_violation_fails(tmp_path):
    status, out = report(tmp_path, "shift_register.txt", CLOCK_LINE, HOLD_LINES + CLOCK_LINE)
    assert status == 1, out
    assert "1 hold violations" in out
    assert "1 flagged" in out


def test_hold_listing_mismatch_is_unreadable(tmp_path):
    status, out = report(tmp_path, "shift_register.txt", CLOCK_LINE,
                         HOLD_LINES.replace("Info: 1 Hold", "Info: 2 Hold") + CLOCK_LINE)
    assert status == 1, out
    assert "2 hold violations counted but 1 listed" in out


def test_unparsed_line_fails(tmp_path):
    status, out = report(tmp_path, "shift_register.txt", CLOCK_LINE, CLOCK_LINE.replace(" MHz (PASS", " MHz PASS"))
    assert status == 1, out
    assert "unparsed line" in out


def test_cut_log_fails(tmp_path):
    status, out = report(tmp_path, "shift_register.txt", "Info: Slack histogram:", "")
    assert status == 1, out
    assert "no slack histogram after routing" in out


def test_missing_routing_marker_fails(tmp_path):
    status, out = report(tmp_path, "shift_register.txt", "Info: Routing complete.", "Info: Routing..")
    assert status == 1, out
    assert "routing did not finish" in out


def test_tool_exit_status_fails(tmp_path):
    status, out = report(tmp_path, "shift_register.txt", extra=["--status", "1"])
    assert status == 1, out
    assert "nextpnr exit status 1" in out


def test_report_disagreeing_with_log_fails(tmp_path):
    data = (CASES / "shift_register.json").read_text().replace("996.0159912109375", "196.0")
    changed = tmp_path / "report.json"
    changed.write_text(data)
    status, out = report(tmp_path, "shift_register.txt", extra=["--report", str(changed)])
    assert status == 1, out
    assert "report and log differ on clk" in out


def test_unreadable_report_fails(tmp_path):
    broken = tmp_path / "report.json"
    broken.write_text("{")
    status, out = report(tmp_path, "shift_register.txt", extra=["--report", str(broken)])
    assert status == 1, out
    assert "unreadable" in out


def test_clock_left_off_the_global_network_fails(tmp_path):
    status, out = report(tmp_path, "shift_register.txt",
                         "Info:     routing clock net $glbnet$clk$TRELLIS_IO_IN using global 0\n", "")
    assert status == 1, out
    assert "clk is promoted but not routed on the global network" in out


def test_nine_clock_run_names_the_skipped_clock(tmp_path):
    status, out = report(tmp_path, "run1_seed3.txt", extra=["--status", "1"])
    assert status == 1, out
    assert "core_clk is promoted but not routed on the global network" in out
