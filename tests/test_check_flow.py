# ============================================================================
# test_check_flow.py : flow checker against the tree and bad copies
# ============================================================================

import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECKER = pathlib.Path(os.environ.get("CHECK_FLOW_SCRIPT", ROOT / "scripts" / "check_flow.py"))
INPUTS = ["doc/specification.rst", "constraints/atbara.lpf", "rtl/io/clock_gen.sv",
          "scripts/pnr.sh", "scripts/pack.sh", "scripts/ooc.sh"]


@pytest.fixture
def tree(tmp_path):
    for name in INPUTS:
        (tmp_path / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, tmp_path / name)
    return tmp_path


def check(root):
    result = subprocess.run([sys.executable, str(CHECKER), "--root", str(root)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def replace(root, name, old, new, count=1):
    path = root / name
    text = path.read_text()
    assert old in text, f"{old!r} not in {name}"
    path.write_text(text.replace(old, new, count))


def test_tree_passes(tree):
    status, out = check(tree)
    assert status == 0, out


@pytest.mark.parametrize("name, old, new, fragment", [
    ("scripts/pack.sh", "--speed 8", "--speed 6", "--speed 6, the specification sets 8"),
    ("scripts/pnr.sh", "--package CABGA554", "--package CABGA381", "--package CABGA381"),
    ("scripts/ooc.sh", "--85k", "--45k", "without --85k"),
    ("scripts/pack.sh", "--lpf constraints/atbara.lpf", "", "--lpf missing"),
    ("scripts/pnr.sh", "nextpnr-ecp5 --85k", "nextpnr-ecp5 --timing-allow-fail --85k", "--timing-allow-fail"),
    ("constraints/atbara.lpf", '"ft_clk" 100 MHZ', '"ft_clk" 110 MHZ', "'ft_clk' at 110 MHz"),
    ("constraints/atbara.lpf", '"rgmii2_rxc" 125.0125 MHZ', '"rgmii2_rxc" 125 MHZ', "needs 125.0125 MHz"),
    ("constraints/atbara.lpf", 'FREQUENCY PORT "ref_clk_ll" 25 MHZ;', "", "no FREQUENCY for 'ref_clk_ll'"),
    ("rtl/io/clock_gen.sv", ".CLKFB_DIV       (18)", ".CLKFB_DIV       (19)", "core_clk 95.000 MHz"),
    ("rtl/io/clock_gen.sv", ".CLKFB_DIV       (5)", ".CLKFB_DIV       (4)", "tx_clk 100.000 MHz"),
    ("rtl/io/clock_gen.sv", ".CLKOP_DIV       (6)", ".CLKOP_DIV       (9)", "VCO at 900.00 MHz"),
])
def test_bad_copy_fails(tree, name, old, new, fragment):
    replace(tree, name, old, new)
    status, out = check(tree)
    assert status == 1, out
    assert fragment in out


@pytest.mark.parametrize("name, old, new, fragment", [
    ("doc/specification.rst", "speed grade 8", "grade 8", "no sentence naming the device"),
    ("doc/specification.rst", "2.1 Clocks", "2.1 Clock plan", "section 2.1 Clocks not found"),
    ("constraints/atbara.lpf", '"ft_clk" 100 MHZ', '"ft_clk" fast MHZ', "unparsed FREQUENCY"),
    ("rtl/io/clock_gen.sv", "EHXPLLL", "EHXPLL_X", "no EHXPLLL instance"),
    ("scripts/pack.sh", "nextpnr-ecp5", "nextpnr", "no nextpnr-ecp5 command"),
])
def test_unreadable_input_fails(tree, name, old, new, fragment):
    replace(tree, name, old, new, count=-1)
    status, out = check(tree)
    assert status == 2, out
    assert fragment in out
