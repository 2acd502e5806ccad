# ============================================================================
# test_mutants.py : operators and table handling of mutants.py
# ============================================================================

import importlib.util
import os
import pathlib
import random
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = pathlib.Path(os.environ.get("MUTANTS_SCRIPT", ROOT / "scripts" / "mutants.py"))

spec = importlib.util.spec_from_file_location("mutants", SCRIPT)
mutants = importlib.util.module_from_spec(spec)
spec.loader.exec_module(mutants)


def sites(name, line):
    code, _ = mutants.sv_code(line)
    return mutants.SV_OPERATORS[name](line, code)


# ============================================================================
# SystemVerilog operators
# ============================================================================
@pytest.mark.parametrize("name, line, expected", [
    ("rel_flip", "  assign hit = tag == want;", ["  assign hit = tag != want;"]),
    ("rel_flip", "      if (count >= LIMIT) stall <= 1'b1;", ["      if (count < LIMIT) stall <= 1'b1;"]),
    ("rel_flip", "      q <= a < b;", ["      q <= a >= b;"]),
    ("rel_flip", "  assign le = a <= b;", ["  assign le = a > b;"]),
    ("rel_flip", "      q <= d;  // a == b", []),
    ("rel_flip", "      x <= y >> 2;", []),
    ("logic_swap", "  assign go = valid && !stall;", ["  assign go = valid || !stall;"]),
    ("logic_swap", "  assign stop = a || b;", ["  assign stop = a && b;"]),
    ("logic_swap", "  assign m = a & b | c;", []),
    ("invert_cond", "      if (load) begin", ["      if (!(load)) begin"]),
    ("invert_cond", "      if (a && (b || c)) q <= 1'b0;", ["      if (!(a && (b || c))) q <= 1'b0;"]),
    ("invert_cond", "      if (a &&", []),
    ("const_plus_one", "      count <= count + 4'd3;", ["      count <= count + 4'd4;"]),
    ("const_plus_one", "      count <= 4'hF;", []),
    ("const_plus_one", "      data <= bus[7:0];", []),
    ("const_minus_one", "      ptr <= ptr + 8'hFF;", ["      ptr <= ptr + 8'hFE;"]),
    ("const_minus_one", "      flag <= 1'b0;", []),
    ("const_minus_one", "      wait_count <= 12;", ["      wait_count <= 11;"]),
    ("ternary_swap", "  assign y = sel ? a[3:0] : b;", ["  assign y = sel ? b : a[3:0];"]),
    ("ternary_swap", "  assign y = sel ? a : b", []),
    ("const_plus_one", "      data <= memory[4'd3];", []),
    ("drop_term", "  assign sum = a + b[2];", ["  assign sum = a;"]),
    ("drop_term", "  assign sum = a + b * c;", []),
    ("drop_term", "  assign sum = a +", []),
    ("drop_term", "  assign next = 2'(pointer + 2'(k));", ["  assign next = 2'(pointer);"]),
    ("drop_term", "  assign part = data[base +: 8];", []),
])
def test_sv_operator_changes_one_token(name, line, expected):
    assert sites(name, line) == expected


def test_comments_and_strings_are_never_mutated():
    line = '    $display("a == b && c ? d : e + 1");  // if (x == y) z = a + 1'
    for name in mutants.SV_OPERATORS:
        assert sites(name, line) == [], name


def test_block_comment_spans_lines():
    code, inside = mutants.sv_code("  /* if (a == b)")
    assert inside and "==" not in code
    code, inside = mutants.sv_code("  a == b */ assign x = y == z;", inside)
    assert not inside and code.count("==") == 1


def test_nested_ternary_swaps_one_level():
    line = "      next = run ? (go ? RUN : IDLE) : state;"
    assert sites("ternary_swap", line) == [
        "      next = run ? state : (go ? RUN : IDLE);",
        "      next = run ? (go ? IDLE : RUN) : state;",
    ]
    line = "  assign y = a ? b ? c : d : e;"
    assert sites("ternary_swap", line) == [
        "  assign y = a ? e : b ? c : d;",
        "  assign y = a ? b ? d : c : e;",
    ]


# ============================================================================
# Constraint and flow operators
# ============================================================================
def test_io_type_swap():
    line = 'IOBUF PORT "rgmii0_txc"     IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;'
    assert mutants.op_io_type_swap(line, None) == [line.replace("LVCMOS25", "LVCMOS33")]


def test_frequency_scaling():
    line = 'FREQUENCY PORT "ft_clk" 100 MHZ;'
    assert mutants.op_frequency_up(line, None) == ['FREQUENCY PORT "ft_clk" 110 MHZ;']
    assert mutants.op_frequency_down(line, None) == ['FREQUENCY PORT "ft_clk" 90 MHZ;']
    assert mutants.op_frequency_up('LOCATE COMP "x" SITE "A2";', None) == []


def test_ball_moves_to_a_free_ball_of_another_bank():
    balls = {"A2": {"bank": 0}, "B3": {"bank": 0}, "C4": {"bank": 1}, "D5": {"bank": 1}}
    lines = ['LOCATE COMP "a" SITE "A2";', 'LOCATE COMP "d" SITE "D5";']
    context = mutants.LpfContext(lines, balls)
    assert mutants.op_ball_other_bank(lines[0], context) == ['LOCATE COMP "a" SITE "C4";']
    assert mutants.op_drop_locate(lines[0], context) == [""]


@pytest.mark.parametrize("name, line, expected", [
    ("device_size", 'nextpnr-ecp5 --85k --package CABGA554 --speed 8 \\',
     ['nextpnr-ecp5 --45k --package CABGA554 --speed 8 \\']),
    ("package", 'nextpnr-ecp5 --85k --package CABGA554 --speed 8 \\',
     ['nextpnr-ecp5 --85k --package CABGA381 --speed 8 \\']),
    ("speed", 'nextpnr-ecp5 --85k --package CABGA554 --speed 8 \\',
     ['nextpnr-ecp5 --85k --package CABGA554 --speed 6 \\']),
    ("drop_lpf", '    --lpf constraints/atbara.lpf --pack-only \\', [' --pack-only \\']),
    ("allow_fail", '  nextpnr-ecp5 --85k \\', ['  nextpnr-ecp5 --timing-allow-fail --85k \\']),
    ("speed", '# --speed 8 in a comment', []),
    ("speed", 'nextpnr-ecp5 --speed 80', []),
])
def test_flow_operator(name, line, expected):
    assert mutants.FLOW_OPERATORS[name](line) == expected


# ============================================================================
# Draw
# ============================================================================
def test_only_applicable_operators_are_picked():
    rng = random.Random(7)
    lines = [(text, code) for path in mutants.rtl_files(ROOT)
             for _, text, code, _ in mutants.rtl_candidates(ROOT, path)]
    assert lines
    picked = 0
    for text, code in rng.sample(lines, min(300, len(lines))):
        applicable = {k for k, v in mutants.sv_sites(text, code).items() if v}
        result = mutants.pick(rng, "rtl", text, code)
        if not applicable:
            assert result is None
            continue
        operator, mutated, check = result
        assert operator in applicable
        assert mutated in mutants.SV_OPERATORS[operator](text, code)
        assert check == "make lint smoke"
        picked += 1
    assert picked


def test_declarations_and_comments_are_not_drawn(tmp_path):
    (tmp_path / "rtl" / "unit").mkdir(parents=True)
    (tmp_path / "rtl" / "pkg").mkdir()
    (tmp_path / "rtl" / "pkg" / "p.sv").write_text("package p;\n  localparam int A = 1 + 2;\nendpackage\n")
    (tmp_path / "rtl" / "unit" / "u.sv").write_text(
        "module u (input logic a, output logic y);\n"
        "  logic [3:0] count = 4'd0;\n"
        "  // assign y = a == 1'b1;\n"
        "  /* assign y = a;\n"
        "     assign y = !a; */\n"
        "\n"
        "  assign y = a == 1'b1;\n"
        "endmodule\n")
    assert mutants.rtl_files(tmp_path) == ["rtl/unit/u.sv"]
    found = mutants.rtl_candidates(tmp_path, "rtl/unit/u.sv")
    assert [(number, weight) for number, _, _, weight in found] == [(7, 4)]


@pytest.fixture
def tiny_repo(tmp_path, monkeypatch):
    """A git tree with one flow script, its own check and an empty table."""
    (tmp_path / "scripts").mkdir()
    (tmp_path / "tests").mkdir()
    (tmp_path / "scripts" / "pack.sh").write_text(
        "#!/usr/bin/env bash\n"
        "set -e\n"
        "nextpnr-ecp5 --85k --package CABGA554 --speed 8 \\\n"
        "  --lpf constraints/atbara.lpf --pack-only\n"
        "echo done\n")
    (tmp_path / "scripts" / "check.sh").write_text(
        "grep -q -- '--speed 8' scripts/pack.sh && grep -q -- '--lpf' scripts/pack.sh\n")
    subprocess.run(["git", "init", "-q"], cwd=tmp_path, check=True)
    monkeypatch.setattr(mutants, "ROOT", tmp_path)
    monkeypatch.setattr(mutants, "FLOW_FILES", ["scripts/pack.sh"])
    return tmp_path


def test_draw_only_appends(tiny_repo):
    table = tiny_repo / mutants.TABLE
    assert mutants.main(["draw", "--seed", "1", "--count", "1", "--kind", "flow",
                         "--check", "bash scripts/check.sh"]) == 0
    first = table.read_text()
    assert mutants.main(["draw", "--seed", "2", "--count", "1", "--kind", "flow",
                         "--check", "bash scripts/check.sh"]) == 0
    second = table.read_text()
    assert second.startswith(first)
    rows = mutants.read_table(table)
    assert [r["id"] for r in rows] == ["M001", "M002"]
    assert rows[0]["original"] != rows[1]["original"]
    for row in rows:
        assert row["mutated"] in mutants.FLOW_OPERATORS[row["operator"]](row["original"])


def test_append_only_history():
    row = {"id": "M001", "kind": "flow", "file": "f", "line": 3, "operator": "speed",
           "original": "a", "mutated": "b", "check": "c", "status": "active", "reason": ""}
    assert mutants.check_append_only([row], [row, dict(row, id="M002")]) == []
    assert mutants.check_append_only([row], [dict(row, id="M002")]) == ["row M001 was removed while active"]
    assert mutants.check_append_only([row], [dict(row, line=4)]) == ["row M001 was rewritten"]
    assert mutants.check_append_only([row], [dict(row, status="equivalent", reason="r")]) == []
    assert mutants.check_append_only([dict(row, status="line-gone")], []) == []
    assert mutants.check_append_only([dict(row, status="equivalent")], [row]) == \
        ["row M001 went back from equivalent to active"]


def test_table_round_trip_keeps_tabs_and_backslashes(tmp_path):
    row = {"id": "M001", "kind": "rtl", "file": "rtl/a.sv", "line": 9, "operator": "rel_flip",
           "original": "\tif (a == b) x = \\y;", "mutated": "\tif (a != b) x = \\y;",
           "check": "make lint smoke", "status": "active", "reason": ""}
    path = tmp_path / "table.tsv"
    mutants.append_rows(path, [row])
    assert mutants.read_table(path) == [row]


def test_mark_keeps_the_row(tiny_repo):
    mutants.main(["draw", "--seed", "1", "--count", "1", "--kind", "flow", "--check", "true"])
    table = tiny_repo / mutants.TABLE
    assert mutants.main(["mark", "M001", "--status", "equivalent", "--reason", "same netlist"]) == 0
    rows = mutants.read_table(table)
    assert len(rows) == 1 and rows[0]["status"] == "equivalent"
    assert mutants.main(["mark", "M001", "--status", "no-build", "--reason", "again"]) == 1


# ============================================================================
# Run
# ============================================================================
def test_locate_moved_line():
    lines = ["a", "b", "target", "c"]
    assert mutants.locate(lines, 3, "target") == 3
    assert mutants.locate(["x"] + lines, 3, "target") == 4
    assert mutants.locate(["a", "b", "c"], 3, "target") is None
    assert mutants.locate(["target", "x", "target"], 2, "target") is None


def flow_row(number, original, mutated, identifier="M001"):
    return {"id": identifier, "kind": "flow", "file": "scripts/pack.sh", "line": number,
            "operator": "speed", "original": original, "mutated": mutated,
            "check": "bash scripts/check.sh", "status": "active", "reason": ""}


def run_rows(repo, rows, capsys):
    mutants.append_rows(repo / mutants.TABLE, rows)
    status = mutants.main(["run", "--worktree", "--jobs", "2", "--timeout", "60"])
    return status, capsys.readouterr().out


SPEED = "nextpnr-ecp5 --85k --package CABGA554 --speed 8 \\"
LPF_LINE = "  --lpf constraints/atbara.lpf --pack-only"


def test_run_catches_and_reports(tiny_repo, capsys):
    rows = [flow_row(3, SPEED, SPEED.replace("--speed 8", "--speed 6"), "M001"),
            flow_row(4, LPF_LINE, " --pack-only", "M002"),
            flow_row(5, "echo done", "echo gone", "M003")]
    status, out = run_rows(tiny_repo, rows, capsys)
    assert "caught  M001" in out and "caught  M002" in out
    assert "MISSED  M003" in out
    assert out.rstrip().endswith("2 passed, 1 failed")
    assert status == 1


def test_run_finds_a_moved_line_and_reports_a_gone_one(tiny_repo, capsys):
    script = tiny_repo / "scripts" / "pack.sh"
    script.write_text(script.read_text().replace("set -e\n", "set -e\n\n"))
    rows = [flow_row(3, SPEED, SPEED.replace("--speed 8", "--speed 6"), "M001"),
            flow_row(4, "  --lpf other.lpf", "", "M002"),
            flow_row(4, LPF_LINE, " --pack-only", "M003")]
    status, out = run_rows(tiny_repo, rows, capsys)
    assert "caught  M001" in out and "found at line 4" in out
    assert "line-gone M002" in out
    assert "caught  M003" in out
    assert status == 1


def test_run_needs_three_rows_and_a_timeout_is_an_error(tiny_repo, capsys):
    row = flow_row(3, SPEED, SPEED.replace("--speed 8", "--speed 6"))
    row["check"] = "bash scripts/check.sh || sleep 30"
    mutants.append_rows(tiny_repo / mutants.TABLE, [row])
    status = mutants.main(["run", "--worktree", "--timeout", "2"])
    out = capsys.readouterr().out
    assert status == 1
    assert "error   M001" in out and "check timed out after 2 s" in out
    assert "1 active rows, at least 3 are needed" in out
    assert out.rstrip().endswith("0 passed, 1 failed")


def test_check_that_fails_unmutated_is_an_error(tiny_repo, capsys):
    rows = [flow_row(3, SPEED, SPEED.replace("--speed 8", "--speed 6"), f"M00{i}") for i in (1, 2, 3)]
    for row in rows:
        row["check"] = "false"
    status, out = run_rows(tiny_repo, rows, capsys)
    assert status == 1
    assert out.count("check fails on the unmutated tree") == 3
    assert out.rstrip().endswith("0 passed, 3 failed")


def commit(repo, message):
    subprocess.run(["git", "add", "-A"], cwd=repo, check=True)
    subprocess.run(["git", "-c", "user.name=ci", "-c", "user.email=ci@localhost", "commit", "-q",
                    "-m", message], cwd=repo, check=True)


def test_committed_run_refuses_an_uncommitted_or_rewritten_table(tiny_repo, capsys):
    rows = [flow_row(3, SPEED, SPEED.replace("--speed 8", "--speed 6"), f"M00{i}") for i in (1, 2, 3)]
    mutants.append_rows(tiny_repo / mutants.TABLE, rows)
    commit(tiny_repo, "table")
    assert mutants.main(["run", "--jobs", "2"]) == 0
    assert capsys.readouterr().out.rstrip().endswith("3 passed, 0 failed")

    table = tiny_repo / mutants.TABLE
    table.write_text("\n".join(table.read_text().splitlines()[:-1]) + "\n")
    assert mutants.main(["run", "--jobs", "2"]) == 1
    assert "differs from the committed table" in capsys.readouterr().out

    commit(tiny_repo, "drop a row")
    assert mutants.main(["run", "--jobs", "2"]) == 1
    out = capsys.readouterr().out
    assert "row M003 was removed while active" in out
    assert "2 active rows, at least 3 are needed" in out
