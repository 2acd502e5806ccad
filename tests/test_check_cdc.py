# ============================================================================
# test_check_cdc.py : crossing check against a routed log and netlists
# ============================================================================

import json
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = pathlib.Path(os.environ.get("CHECK_CDC_SCRIPT", ROOT / "scripts" / "check_cdc.py"))
LOG = ROOT / "tests" / "cases" / "pnr" / "run2_seed2.txt"
PLAN = "doc/clocks.rst"
TX_ROW = ("core_clk    tx_clk      port enable to the transmitter                      "
          "``cdc_sync``, level\n")
RESPONSE_ROW = "sdram_clk   core_clk    walker read data, fence acknowledgements"


@pytest.fixture
def tree(tmp_path):
    (tmp_path / "doc").mkdir()
    shutil.copy(ROOT / PLAN, tmp_path / PLAN)
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "top.sv").write_text(
        "module top;\n  cdc_sync #(.WIDTH($bits(x))) u_enable (.clk(c), .d(d), .q(q));\nendmodule\n")
    shutil.copy(LOG, tmp_path / "pnr.txt")
    return tmp_path


def edit(root, name, old, new):
    path = root / name
    text = path.read_text()
    assert old in text, f"{old!r} not in {name}"
    path.write_text(text.replace(old, new, 1))


def plan_with_tx_row(root):
    text = (root / PLAN).read_text()
    if "core_clk    tx_clk" not in text:
        edit(root, PLAN, "core_clk    rx_clk[n]   port enable", TX_ROW + "core_clk    rx_clk[n]   port enable")


def check(root, *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), str(root / "pnr.txt"), "--root", str(root), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# routed delays
def test_run2_crossings_pass_with_tx_enable_listed(tree):
    plan_with_tx_row(tree)
    status, out = check(tree)
    assert status == 0, out
    assert "sdram_clk    core_clk          4.62     11.11  pass" in out


def test_unlisted_crossing_fails(tree):
    lines = (tree / PLAN).read_text().splitlines(keepends=True)
    (tree / PLAN).write_text("".join(line for line in lines if not line.startswith("core_clk    tx_clk")))
    status, out = check(tree)
    assert status == 1, out
    assert ("core_clk -> tx_clk: routed path not in the clock plan, "
            "ends at g_port[0].u_tx.u_enable.meta_TRELLIS_FF_Q.M") in out


def test_delay_over_bound_fails(tree):
    plan_with_tx_row(tree)
    edit(tree, "pnr.txt", "-> posedge $glbnet$core_clk                : 4.62 ns",
         "-> posedge $glbnet$core_clk                : 11.50 ns")
    status, out = check(tree)
    assert status == 1, out
    assert "sdram_clk -> core_clk: 11.50 ns, bound 11.11 ns" in out


def test_missing_report_fails(tree):
    plan_with_tx_row(tree)
    edit(tree, "pnr.txt", "Info: Max delay posedge $glbnet$core_clk                 -> posedge $glbnet$bridge_clk"
         "              : 0.97 ns\n", "")
    status, out = check(tree)
    assert status == 1, out
    assert "core_clk -> bridge_clk: no routed report" in out


def test_unreadable_plan_fails(tree):
    edit(tree, PLAN, "5 Clock crossings", "5 Crossings")
    status, out = check(tree)
    assert status == 1, out
    assert "section 5 Clock crossings not found" in out


def test_unknown_plan_clock_fails(tree):
    edit(tree, PLAN, RESPONSE_ROW, "sdram_clk   host_clk    walker read data, fence acknowledgements")
    status, out = check(tree)
    assert status == 1, out
    assert "unknown clock 'host_clk'" in out


def test_unfinished_log_fails(tree):
    edit(tree, "pnr.txt", "Info: Routing complete.", "Info: Routing..")
    status, out = check(tree)
    assert status == 1, out
    assert "routing did not finish" in out


# netlist
def flop(clock, data, output, src="rtl/top.sv:3.3"):
    return {"type": "TRELLIS_FF", "attributes": {"src": src}, "parameters": {},
            "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [clock], "DI": [data], "Q": [output]}}


def netlist(capture_name):
    cells = {
        "port_enable_TRELLIS_FF_Q": flop(2, 10, 11),
        capture_name: flop(3, 12, 13),
        "invert": {"type": "LUT4", "attributes": {}, "parameters": {},
                   "port_directions": {"A": "input", "Z": "output"},
                   "connections": {"A": [11], "Z": [12]}},
    }
    nets = {"core_clk": {"bits": [2]}, "tx_clk": {"bits": [3]}, "enable": {"bits": [11]}}
    return {"modules": {"top": {"attributes": {"top": "1"}, "cells": cells, "netnames": nets}}}


@pytest.mark.parametrize("capture, faults", [
    ("g_port[0].u_tx.u_enable.meta_TRELLIS_FF_Q", 0),
    ("g_port[0].u_tx.enabled_TRELLIS_FF_Q", 1),
])
def test_netlist_synchronizer(tree, capture, faults):
    plan_with_tx_row(tree)
    path = tree / "netlist.json"
    path.write_text(json.dumps(netlist(capture)))
    status, out = check(tree, "--netlist", str(path))
    assert status == faults, out
    if faults:
        assert "core_clk -> tx_clk: 1 inputs outside the synchronizer library" in out


def test_netlist_unknown_cell_fails(tree):
    plan_with_tx_row(tree)
    design = netlist("g_port[0].u_tx.u_enable.meta_TRELLIS_FF_Q")
    design["modules"]["top"]["cells"]["invert"]["type"] = "MULT18X18D"
    path = tree / "netlist.json"
    path.write_text(json.dumps(design))
    status, out = check(tree, "--netlist", str(path))
    assert status == 1, out
    assert "no rule for MULT18X18D output Z" in out
