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
LIVE = "u_sdram.u_live_seen"

# the listed synchronizers of the channel, with a routed arrival each
SIGNALS = [
    ("core_clk", "sdram_clk", "u_sdram.u_rewind_sync", 2.10),
    ("core_clk", "sdram_clk", "u_sdram.u_frozen_seen", 1.20),
    ("core_clk", "sdram_clk", "u_sdram.u_warm_seen", 1.30),
    ("sdram_clk", "core_clk", LIVE, 1.40),
    ("sdram_clk", "core_clk", "u_sdram.u_rst_seen", 1.50),
    ("sdram_clk", "core_clk", "u_sdram.u_init_seen", 1.60),
    ("sdram_clk", "core_clk", "u_sdram.u_write_queue.u_ret_sync", 1.70),
    ("sdram_clk", "core_clk", "u_sdram.u_prio_queue.u_ret_sync", 1.80),
    ("sdram_clk", "core_clk", "u_sdram.u_drain_queue.u_ret_sync", 1.90),
    ("sdram_clk", "core_clk", "u_sdram.u_resp_fifo.u_wptr_sync", 2.00),
]


def report(signals=SIGNALS):
    nets = []
    for channel in range(2):
        for source, destination, instance, delay in signals:
            nets.append({"driver": f"g_chan[{channel}].{instance}_source", "port": "Q",
                         "event": f"posedge $glbnet${source}",
                         "endpoints": [{"cell": f"g_chan[{channel}].{instance}.meta_TRELLIS_FF_Q_{bit}",
                                        "port": "M", "event": f"posedge $glbnet${destination}",
                                        "delay": [delay - 0.5, delay]} for bit in range(2)]})
    return {"fmax": {}, "detailed_net_timings": nets}


@pytest.fixture
def tree(tmp_path):
    (tmp_path / "doc").mkdir()
    shutil.copy(ROOT / PLAN, tmp_path / PLAN)
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "top.sv").write_text(
        "module top;\n  cdc_sync #(.WIDTH($bits(x))) u_enable (.clk(c), .d(d), .q(q));\nendmodule\n")
    shutil.copy(LOG, tmp_path / "pnr.txt")
    (tmp_path / "report.json").write_text(json.dumps(report()))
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
    result = subprocess.run([sys.executable, str(SCRIPT), str(root / "pnr.txt"), "--root", str(root),
                             "--report", str(root / "report.json"), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# routed delays
def test_run2_crossings_pass_with_tx_enable_listed(tree):
    plan_with_tx_row(tree)
    status, out = check(tree)
    assert status == 0, out
    assert "sdram_clk    core_clk          4.62      7.50  pass" in out
    assert "sdram_clk    core_clk          1.40      3.89  pass        4  u_sdram.u_live_seen" in out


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
         "-> posedge $glbnet$core_clk                : 8.00 ns")
    status, out = check(tree)
    assert status == 1, out
    assert "sdram_clk -> core_clk: 8.00 ns, bound 7.50 ns" in out


# A receive clock is faster than the core clock, so 9.00 ns passed a bound
# of one core period but leaves a Gray pointer step half seen.
def test_delay_over_source_period_fails(tree):
    plan_with_tx_row(tree)
    edit(tree, "pnr.txt", "-> posedge $glbnet$core_clk                : 1.54 ns",
         "-> posedge $glbnet$core_clk                : 9.00 ns")
    status, out = check(tree)
    assert status == 1, out
    assert "rgmii0_rxc -> core_clk: 9.00 ns, bound 8.00 ns" in out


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


# synchronizers listed by signal
def test_signal_over_its_bound_fails(tree):
    plan_with_tx_row(tree)
    signals = [row if row[2] != LIVE else row[:3] + (4.20,) for row in SIGNALS]
    (tree / "report.json").write_text(json.dumps(report(signals)))
    status, out = check(tree)
    assert status == 1, out
    assert "sdram_clk -> core_clk u_sdram.u_live_seen: 4.20 ns, bound 3.89 ns" in out


def test_signal_held_to_its_pair_bound(tree):
    plan_with_tx_row(tree)
    signals = [row if row[2] != "u_sdram.u_rewind_sync" else row[:3] + (8.00,) for row in SIGNALS]
    (tree / "report.json").write_text(json.dumps(report(signals)))
    status, out = check(tree)
    assert status == 1, out
    assert "core_clk -> sdram_clk u_sdram.u_rewind_sync: 8.00 ns, bound 7.50 ns" in out


def test_signal_without_routed_path_fails(tree):
    plan_with_tx_row(tree)
    (tree / "report.json").write_text(json.dumps(report([row for row in SIGNALS if row[2] != LIVE])))
    status, out = check(tree)
    assert status == 1, out
    assert "sdram_clk -> core_clk u_sdram.u_live_seen: no routed path to the synchronizer" in out


def test_report_without_detail_fails(tree):
    plan_with_tx_row(tree)
    (tree / "report.json").write_text(json.dumps({"fmax": {}}))
    status, out = check(tree)
    assert status == 1, out
    assert "no detailed_net_timings" in out


def test_unparsed_signal_bound_fails(tree):
    edit(tree, PLAN, "3.89 ns", "3.89   ")
    status, out = check(tree)
    assert status == 1, out
    assert "unparsed signal row" in out


# netlist
def flop(clock, data, output, src="rtl/top.sv:3.3"):
    return {"type": "TRELLIS_FF", "attributes": {"src": src}, "parameters": {},
            "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [clock], "DI": [data], "Q": [output]}}


def netlist(capture_name, omit=()):
    cells = {
        "port_enable_TRELLIS_FF_Q": flop(2, 10, 11),
        capture_name: flop(3, 12, 13),
        "invert": {"type": "LUT4", "attributes": {}, "parameters": {},
                   "port_directions": {"A": "input", "Z": "output"},
                   "connections": {"A": [11], "Z": [12]}},
    }
    nets = {"core_clk": {"bits": [2]}, "tx_clk": {"bits": [3]}, "enable": {"bits": [11]},
            "sdram_clk": {"bits": [4]}}
    clocks = {"core_clk": 2, "sdram_clk": 4}
    for index, (source, destination, instance, _) in enumerate(SIGNALS):
        if instance in omit:
            continue
        launch, data = 100 + 2 * index, 101 + 2 * index
        cells[f"g_chan[0].{instance}_source"] = flop(clocks[source], 99, launch)
        cells[f"g_chan[0].{instance}.meta_TRELLIS_FF_Q"] = flop(clocks[destination], launch, data,
                                                              "rtl/common/cdc_sync.sv:46.3")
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


def test_netlist_without_listed_signal_fails(tree):
    plan_with_tx_row(tree)
    path = tree / "netlist.json"
    path.write_text(json.dumps(netlist("g_port[0].u_tx.u_enable.meta_TRELLIS_FF_Q", omit=(LIVE,))))
    status, out = check(tree, "--netlist", str(path))
    assert status == 1, out
    assert "sdram_clk -> core_clk: listed synchronizer u_sdram.u_live_seen not found in the netlist" in out
