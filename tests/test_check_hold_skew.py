# ============================================================================
# test_check_hold_skew.py : hold skew and budget checks on altered runs
# ============================================================================

import json
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = pathlib.Path(os.environ.get("HOLD_SKEW_SCRIPT", ROOT / "scripts" / "check_hold_skew.py"))
CASES = ROOT / "tests" / "cases" / "pnr"
RUNS = ROOT / "build" / "holdskew" / "cases"


@pytest.fixture(scope="module", autouse=True)
def placed_runs():
    # the test design is placed and routed here, so no tool output is kept
    # in the repository
    result = subprocess.run(["bash", str(CASES / "holdskew_make.sh"), str(RUNS)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr

PLL_CLOCK = "$glbnet$pll_clk"


def copy_case(tmp_path, variant):
    files = {}
    for kind in ("routed.json", "report.json", "log"):
        source = RUNS / f"holdskew_{variant}.{kind}"
        files[kind] = tmp_path / source.name
        shutil.copy(source, files[kind])
    return files


def check(files, extra=()):
    result = subprocess.run([sys.executable, str(SCRIPT), str(files["routed.json"]),
                             "--log", str(files["log"]), "--report", str(files["report.json"]), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edit_json(path, change):
    data = json.loads(path.read_text())
    change(data)
    path.write_text(json.dumps(data))


def replace_text(path, old, new):
    text = path.read_text()
    assert old in text, f"{old!r} not in {path.name}"
    path.write_text(text.replace(old, new, 1))


# saved runs
def test_clean_design_passes(tmp_path):
    status, out = check(copy_case(tmp_path, "clean"))
    assert status == 0, out
    assert "pll_clk" in out and "late_clk" in out
    assert "result: pass" in out


def test_planted_skew_fails(tmp_path):
    status, out = check(copy_case(tmp_path, "plant"))
    assert status == 1, out
    assert "rx_clk -> late_clk: 1 paths below zero" in out
    assert "rx_third_TRELLIS_FF_Q.CLK -> rx_capture_TRELLIS_FF_Q.M" in out


def test_allowances_are_printed_as_assumed(tmp_path):
    status, out = check(copy_case(tmp_path, "clean"))
    assert "allowances (assumed, ns)" in out
    assert "interconnect.json" in out and "globals.json" in out


# The test design has none of the card's interfaces, so the budgets cannot
# be judged on it and the check fails.
def test_io_without_interfaces_fails(tmp_path):
    status, out = check(copy_case(tmp_path, "clean"), ["--io"])
    assert status == 1, out
    assert "I/O cell ddr_in$tr_io$IOL is in 0 interface groups" in out


# interface budgets on the figures of the committed seed of the release netlist
SEED_FIGURES = {
    "c": (0.403, 1.521), "feedback": (0.299, 0.518), "bridge": 0.420,
    "SDRAM a": 0.420, "SDRAM b": 0.420,
    "RGMII 0 transmit": 0.140, "RGMII 1 transmit": 0.370, "RGMII 2 transmit": 0.370, "RGMII 3 transmit": 0.370,
    "RGMII 0 receive": (0.0, 0.0), "RGMII 1 receive": (0.0, 0.0), "RGMII 2 receive": (0.487, 0.634),
    "RGMII 3 receive": (0.0, 0.0),
}


@pytest.fixture
def hold_skew():
    sys.path.insert(0, str(SCRIPT.parent))
    import check_hold_skew
    return check_hold_skew


def margins(module, **changes):
    return {(interface, item): margin for interface, item, _, margin in module.budgets(dict(SEED_FIGURES, **changes))
            if margin is not None}


def test_budgets_match_the_plan(hold_skew):
    found = margins(hold_skew)
    assert min(found.values()) >= 0
    assert round(found[("bridge", "FPGA input hold")], 3) == 0.142
    assert round(found[("bridge", "FPGA input setup")], 3) == 2.116
    assert round(found[("SDRAM a", "read setup, capture at edge 4")], 3) == 0.207
    assert round(found[("RGMII 2 receive", "hold margin")], 3) == 0.566
    assert round(found[("RGMII 1 transmit", "skew margin at the PHY")], 3) == 0.046


def test_late_bridge_clock_fails_input_hold(hold_skew):
    found = margins(hold_skew, c=(0.403, 1.700))
    assert round(found[("bridge", "FPGA input hold")], 3) == -0.037


def test_wide_transmit_skew_fails(hold_skew):
    found = margins(hold_skew, **{"RGMII 1 transmit": 0.450})
    assert round(found[("RGMII 1 transmit", "skew margin at the PHY")], 3) == -0.034


def test_negative_margin_fails_the_seed(tmp_path, hold_skew, monkeypatch, capsys):
    files = copy_case(tmp_path, "clean")
    monkeypatch.setattr(hold_skew, "interface_figures",
                        lambda design, device: dict(SEED_FIGURES, c=(0.403, 1.700)))
    monkeypatch.setattr(sys, "argv", ["check_hold_skew.py", str(files["routed.json"]), "--log", str(files["log"]),
                                      "--report", str(files["report.json"]), "--io"])
    status = hold_skew.main()
    out = capsys.readouterr().out
    assert status == 1, out
    assert "fail: budget bridge, FPGA input hold: margin -0.037 ns" in out
    assert "budgets: FAIL, smallest margin -0.037 ns" in out


# altered inputs
def test_short_data_path_fails(tmp_path):
    files = copy_case(tmp_path, "clean")

    def shorten(report):
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                if endpoint["event"] == "posedge " + PLL_CLOCK:
                    endpoint["delay"] = [0.05, 0.05]
                    return
    edit_json(files["report.json"], shorten)
    status, out = check(files)
    assert status == 1, out
    assert "pll_clk -> pll_clk: 1 paths below zero" in out


def test_unparsed_switch_fails(tmp_path):
    files = copy_case(tmp_path, "clean")
    replace_text(files["routed.json"], "->0_0_G_VPTX0000", "=>0_0_G_VPTX0000")
    status, out = check(files)
    assert status == 1, out
    assert "unparsed switch" in out


def test_switch_to_another_wire_fails(tmp_path):
    files = copy_case(tmp_path, "clean")
    replace_text(files["routed.json"], "0_0_G_HPRX0000->0_0_G_VPTX0000", "0_0_G_HPRX0000->0_1_G_VPTX0000")
    status, out = check(files)
    assert status == 1, out
    assert "does not drive" in out


def test_routing_not_in_triples_fails(tmp_path):
    files = copy_case(tmp_path, "clean")

    def cut(routed):
        net = routed["modules"]["top"]["netnames"][PLL_CLOCK]
        net["attributes"]["ROUTING"] = net["attributes"]["ROUTING"].rsplit(";", 2)[0]
    edit_json(files["routed.json"], cut)
    status, out = check(files)
    assert status == 1, out
    assert "not a list of wire, switch and strength" in out


def test_clock_without_routing_fails(tmp_path):
    files = copy_case(tmp_path, "clean")
    edit_json(files["routed.json"],
              lambda routed: routed["modules"]["top"]["netnames"][PLL_CLOCK].pop("attributes"))
    status, out = check(files)
    assert status == 1, out
    assert "clock pll_clk has no routing in the routed design" in out


def test_missing_spine_switch_fails(tmp_path):
    files = copy_case(tmp_path, "clean")

    def drop_spines(routed):
        net = routed["modules"]["top"]["netnames"][PLL_CLOCK]
        fields = net["attributes"]["ROUTING"].split(";")
        kept = []
        for index in range(0, len(fields) - 1, 3):
            if "G_HPRX0000->" not in fields[index + 1]:
                kept += fields[index:index + 3]
        net["attributes"]["ROUTING"] = ";".join(kept) + ";"
    edit_json(files["routed.json"], drop_spines)
    status, out = check(files)
    assert status == 1, out
    assert "has no driver in the routing" in out


def test_report_without_detail_fails(tmp_path):
    files = copy_case(tmp_path, "clean")
    edit_json(files["report.json"], lambda report: report.pop("detailed_net_timings"))
    status, out = check(files)
    assert status == 1, out
    assert "no detailed_net_timings" in out


def test_clock_without_paths_fails(tmp_path):
    files = copy_case(tmp_path, "clean")

    def drop(report):
        report["detailed_net_timings"] = [net for net in report["detailed_net_timings"]
                                          if net["event"] != "posedge " + PLL_CLOCK]
    edit_json(files["report.json"], drop)
    status, out = check(files)
    assert status == 1, out
    assert "clock pll_clk has no register path in the report" in out


def test_falling_edge_path_fails(tmp_path):
    files = copy_case(tmp_path, "clean")
    replace_text(files["report.json"], '"posedge $glbnet$pll_clk"', '"negedge $glbnet$pll_clk"')
    status, out = check(files)
    assert status == 1, out
    assert "only rising-edge paths are handled" in out


def test_unparsed_event_fails(tmp_path):
    files = copy_case(tmp_path, "clean")
    replace_text(files["report.json"], '"posedge $glbnet$pll_clk"', '"rising $glbnet$pll_clk"')
    status, out = check(files)
    assert status == 1, out
    assert "unparsed clock event" in out


def test_unparsed_log_line_fails(tmp_path):
    files = copy_case(tmp_path, "clean")
    replace_text(files["log"], "Info: Max frequency for clock '$glbnet$pll_clk'",
                 "Info: Max frequency for clock  $glbnet$pll_clk")
    status, out = check(files)
    assert status == 1, out
    assert "unparsed line" in out


def test_log_without_routing_fails(tmp_path):
    files = copy_case(tmp_path, "clean")
    replace_text(files["log"], "Info: Routing complete.", "Info: Routing stopped.")
    status, out = check(files)
    assert status == 1, out
    assert "routing did not finish" in out


def test_missing_database_fails(tmp_path):
    status, out = check(copy_case(tmp_path, "clean"), ["--database", str(tmp_path / "none")])
    assert status == 1, out
    assert "no Trellis timing database" in out
