#!/usr/bin/env python3
# ============================================================================
# mutants.py : planted faults drawn, tabulated and run
# ============================================================================
"""usage:
  scripts/mutants.py draw --seed S --count N --kind rtl|constraints|flow
  scripts/mutants.py run [--jobs J] [--timeout SECONDS] [ID...]
  scripts/mutants.py mark ID --status equivalent|no-build|line-gone --reason TEXT

The committed table was drawn with seed 20:
  draw --seed 20 --count 2 --kind rtl
  draw --seed 20 --count 2 --kind constraints
  draw --seed 20 --count 2 --kind flow
"""

import argparse
import concurrent.futures
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = "tests/mutants.tsv"
WORK = "build/mutants"
COLUMNS = ["id", "kind", "file", "line", "operator", "original", "mutated",
           "check", "status", "reason"]
STATUSES = ("active", "equivalent", "no-build", "line-gone")
NEARBY = 50
MIN_ACTIVE = 3

CHECKS = {
    "rtl":         "make lint smoke",
    "lpf":         "python3 scripts/check_lpf.py constraints/atbara.lpf",
    "lpf_plan":    "make lpf",
    "flow":        "python3 scripts/check_flow.py",
}

PACKAGE_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"


class TableError(Exception):
    pass


# ============================================================================
# SystemVerilog lexing
# ============================================================================
def sv_code(line, in_comment=False):
    """Line with comments, strings and attributes blanked, and the comment state after it."""
    out = []
    i = 0
    n = len(line)
    while i < n:
        if in_comment:
            end = line.find("*/", i)
            if end < 0:
                out.append(" " * (n - i))
                i = n
            else:
                out.append(" " * (end + 2 - i))
                i = end + 2
                in_comment = False
            continue
        two = line[i:i + 2]
        if two == "//":
            out.append(" " * (n - i))
            break
        if two == "/*":
            in_comment = True
            continue
        if two == "(*" and line[i + 2:i + 3] != ")":
            end = line.find("*)", i + 2)
            stop = n if end < 0 else end + 2
            out.append(" " * (stop - i))
            i = stop
            continue
        if line[i] == '"':
            end = i + 1
            while end < n and line[end] != '"':
                end += 2 if line[end] == "\\" else 1
            stop = min(end + 1, n)
            out.append(" " * (stop - i))
            i = stop
            continue
        out.append(line[i])
        i += 1
    return "".join(out), in_comment


def depths(code):
    """Bracket depth before each character, all bracket kinds counted."""
    result = []
    depth = 0
    for ch in code:
        if ch in ")]}":
            depth -= 1
        result.append(depth)
        if ch in "([{":
            depth += 1
    return result


def bracket_depths(code):
    result = []
    depth = 0
    for ch in code:
        if ch == "]":
            depth -= 1
        result.append(depth)
        if ch == "[":
            depth += 1
    return result


def matching_close(code, start):
    """Index of the bracket closing the one at start, or None."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = []
    for i in range(start, len(code)):
        ch = code[i]
        if ch in pairs:
            stack.append(pairs[ch])
        elif ch in ")]}":
            if not stack or stack.pop() != ch:
                return None
            if not stack:
                return i
    return None


def edit(line, start, end, text):
    return line[:start] + text + line[end:]


# ============================================================================
# SystemVerilog operators
# ============================================================================
# Each operator takes the raw line and its blanked code and returns every
# mutated line it can make, one per site.
OPERATOR_TOKEN = re.compile(
    r"===|!==|==\?|!=\?|<<<|>>>|<<=|>>=|<->|->|=>|==|!=|<<|>>|<=|>=|&&|\|\||<|>|=")
REL_FLIP = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}


def op_rel_flip(line, code):
    sites = []
    depth = depths(code)
    is_assign = code.lstrip().startswith("assign")
    seen_assign = False
    for m in OPERATOR_TOKEN.finditer(code):
        token = m.group()
        top = depth[m.start()] == 0
        if token == "=" and top:
            seen_assign = True
            continue
        if token == "<=" and top and not is_assign and not seen_assign:
            seen_assign = True
            continue
        if token in REL_FLIP:
            sites.append(edit(line, m.start(), m.end(), REL_FLIP[token]))
    return sites


def op_logic_swap(line, code):
    sites = []
    for m in re.finditer(r"(?<![&|])(&&|\|\|)(?![&|])", code):
        new = "||" if m.group() == "&&" else "&&"
        sites.append(edit(line, m.start(), m.end(), new))
    return sites


def op_invert_cond(line, code):
    sites = []
    for m in re.finditer(r"\bif\s*\(", code):
        open_at = m.end() - 1
        close_at = matching_close(code, open_at)
        if close_at is None:
            continue
        condition = line[open_at + 1:close_at]
        sites.append(edit(line, open_at, close_at + 1, f"(!({condition}))"))
    return sites


SIZED = re.compile(r"(?<![\w$'])(\d+)'([sS]?)([dDhHbB])([0-9a-fA-F_]+)(?![\w'])")
UNSIZED = re.compile(r"(?<![\w$'.])(\d+)(?![\w'.])")


def constant_sites(line, code, step):
    sites = []
    inside = bracket_depths(code)
    taken = []
    for m in SIZED.finditer(code):
        taken.append((m.start(), m.end()))
        if inside[m.start()] > 0:
            continue
        width = int(m.group(1))
        base = {"d": 10, "h": 16, "b": 2}[m.group(3).lower()]
        digits = m.group(4).replace("_", "")
        value = int(digits, base) + step
        if value < 0 or value >= 1 << width:
            continue
        if base == 10:
            text = str(value)
        elif base == 16:
            text = format(value, "x").zfill(len(digits))
            if digits.upper() == digits and any(c.isalpha() for c in digits):
                text = text.upper()
        else:
            text = format(value, "b").zfill(len(digits))
        start = m.start(4)
        sites.append(edit(line, start, m.end(4), text))
    for m in UNSIZED.finditer(code):
        if inside[m.start()] > 0 or any(a <= m.start() < b for a, b in taken):
            continue
        if code[:m.start()].rstrip().endswith("#"):
            continue
        value = int(m.group(1)) + step
        if value < 0:
            continue
        sites.append(edit(line, m.start(), m.end(), str(value)))
    return sites


def op_const_plus_one(line, code):
    return constant_sites(line, code, +1)


def op_const_minus_one(line, code):
    return constant_sites(line, code, -1)


def arm_end(code, start, depth, level):
    """End of the false arm that starts at start, or None when the line ends first."""
    nested = 0
    for i in range(start, len(code)):
        if depth[i] < level:
            return i
        if depth[i] != level:
            continue
        if code[i] in ",;":
            return i
        if code[i] == "?":
            nested += 1
        elif code[i] == ":":
            if nested == 0:
                return i
            nested -= 1
    return None


def op_ternary_swap(line, code):
    sites = []
    depth = depths(code)
    for q, ch in enumerate(code):
        if ch != "?" or (q > 0 and code[q - 1] in "'=!"):
            continue
        level = depth[q]
        nested = 0
        colon = None
        for i in range(q + 1, len(code)):
            if depth[i] < level:
                break
            if depth[i] != level:
                continue
            if code[i] == "?":
                nested += 1
            elif code[i] == ":":
                if nested == 0:
                    colon = i
                    break
                nested -= 1
            elif code[i] in ",;":
                break
        if colon is None:
            continue
        end = arm_end(code, colon + 1, depth, level)
        if end is None:
            continue
        true_arm = line[q + 1:colon]
        false_arm = line[colon + 1:end]
        if not true_arm.strip() or not false_arm.strip():
            continue
        true_text = true_arm.strip()
        false_text = false_arm.strip()
        new_true = true_arm.replace(true_text, false_text, 1)
        new_false = false_arm.replace(false_text, true_text, 1)
        sites.append(line[:q + 1] + new_true + ":" + new_false + line[end:])
    return sites


PRIMARY = re.compile(r"\s*(\d+'[sS]?[dDhHbB][0-9a-fA-F_]+|\d+|\$?[A-Za-z_][\w$]*(?:\.[A-Za-z_]\w*)*)")


def term_end(code, start):
    """End of the operand that starts at start, or None."""
    i = start
    while i < len(code) and code[i] == " ":
        i += 1
    if i < len(code) and code[i] in "({":
        close = matching_close(code, i)
        if close is None:
            return None
        i = close + 1
    else:
        m = PRIMARY.match(code, start)
        if not m:
            return None
        i = m.end()
        if code[i:i + 2] == "'(":
            i += 1
        if i < len(code) and code[i] == "(":
            close = matching_close(code, i)
            if close is None:
                return None
            i = close + 1
    while i < len(code) and code[i] == "[":
        close = matching_close(code, i)
        if close is None:
            return None
        i = close + 1
    if i < len(code) and (code[i].isalnum() or code[i] in "_$'"):
        return None
    return i


def op_drop_term(line, code):
    sites = []
    for m in re.finditer(r"\+", code):
        at = m.start()
        if code[at + 1:at + 2] in ("+", "=", ":") or code[at - 1:at] == "+":
            continue
        before = code[:at].rstrip()
        if not before or not (before[-1].isalnum() or before[-1] in "_)]}'"):
            continue
        end = term_end(code, at + 1)
        if end is None:
            continue
        # a sum cut off by the line end may go on below
        after = code[end:].lstrip()
        if not after or after[0] in "*/%":
            continue
        start = len(before)
        sites.append(line[:start] + line[end:])
    return sites


SV_OPERATORS = {
    "rel_flip":        op_rel_flip,
    "logic_swap":      op_logic_swap,
    "invert_cond":     op_invert_cond,
    "const_plus_one":  op_const_plus_one,
    "const_minus_one": op_const_minus_one,
    "ternary_swap":    op_ternary_swap,
    "drop_term":       op_drop_term,
}


# ============================================================================
# Constraint operators
# ============================================================================
LOCATE = re.compile(r'^(\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)(";.*)$')
IO_TYPE = re.compile(r"\bIO_TYPE=(LVCMOS25|LVCMOS33)\b")
FREQUENCY = re.compile(r'^(\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([0-9.]+)(\s+MHZ\s*;.*)$', re.I)


def load_balls(db_path=PACKAGE_DB):
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_lpf
    return check_lpf.load_package(db_path)


class LpfContext:
    """Balls of the package and the balls the LPF already uses."""

    def __init__(self, lines, balls):
        self.balls = balls
        self.used = set()
        for text in lines:
            m = LOCATE.match(text)
            if m:
                self.used.add(m.group(2))


def op_ball_other_bank(line, context):
    m = LOCATE.match(line)
    if not m or context is None or m.group(2) not in context.balls:
        return []
    bank = context.balls[m.group(2)]["bank"]
    free = sorted(b for b, info in context.balls.items()
                  if info["bank"] != bank and b not in context.used)
    return [m.group(1) + ball + m.group(3) for ball in free]


def op_io_type_swap(line, context):
    other = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}
    return [edit(line, m.start(1), m.end(1), other[m.group(1)]) for m in IO_TYPE.finditer(line)]


def scaled_frequency(line, factor):
    m = FREQUENCY.match(line)
    if not m:
        return []
    value = float(m.group(2)) * factor
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return [m.group(1) + text + m.group(3)]


def op_frequency_up(line, context):
    return scaled_frequency(line, 1.1)


def op_frequency_down(line, context):
    return scaled_frequency(line, 0.9)


def op_drop_locate(line, context):
    return [""] if LOCATE.match(line) else []


LPF_OPERATORS = {
    "ball_other_bank": (op_ball_other_bank, "lpf_plan"),
    "io_type_swap":    (op_io_type_swap,    "lpf"),
    "frequency_up":    (op_frequency_up,    "flow"),
    "frequency_down":  (op_frequency_down,  "flow"),
    "drop_locate":     (op_drop_locate,     "lpf"),
}


# ============================================================================
# Flow setting operators
# ============================================================================
def token_sub(pattern, replacement):
    def operator(line, context=None):
        code = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
        return [edit(line, m.start(), m.end(), m.expand(replacement))
                for m in re.finditer(pattern, code)]
    return operator


def op_allow_fail(line, context=None):
    code = line.split("#", 1)[0]
    m = re.search(r"\bnextpnr-ecp5\b", code)
    return [edit(line, m.end(), m.end(), " --timing-allow-fail")] if m else []


FLOW_OPERATORS = {
    "device_size":  token_sub(r"(?<!\S)--85k(?!\S)", "--45k"),
    "package":      token_sub(r"(?<!\S)(--package\s+)CABGA554(?!\S)", r"\g<1>CABGA381"),
    "speed":        token_sub(r"(?<!\S)(--speed\s+)8(?!\S)", r"\g<1>6"),
    "drop_lpf":     token_sub(r"(?<!\S)\s*--lpf\s+\S+", ""),
    "allow_fail":   op_allow_fail,
    "clock_figure": token_sub(r"(?<!\S)(--freq\s+)(\d+)(?!\S)", r"\g<1>1\2"),
}
FLOW_FILES = ["scripts/synth.sh", "scripts/pnr.sh", "scripts/pack.sh", "scripts/ooc.sh"]


# ============================================================================
# Eligible lines
# ============================================================================
DECLARATION = re.compile(
    r"^\s*(input|output|inout|logic|wire|reg|bit|byte|int|integer|genvar|localparam|"
    r"parameter|typedef|import|export|module|endmodule|package|endpackage|function|"
    r"endfunction|task|endtask|interface|endinterface|struct|enum|`\w+)\b")


def rtl_files(root):
    files = sorted(p for p in (root / "rtl").rglob("*.sv") if "pkg" not in p.relative_to(root / "rtl").parts[:1])
    return [p.relative_to(root).as_posix() for p in files]


def rtl_candidates(root, path):
    """(line number, text, blanked code, weight) of every eligible line."""
    result = []
    in_comment = False
    in_always = False
    started = False
    level = 0
    in_assign = False
    for number, text in enumerate((root / path).read_text().splitlines(), start=1):
        code, in_comment = sv_code(text, in_comment)
        if not code.strip():
            continue
        behavioural = False
        if re.search(r"\balways(_ff|_comb|_latch)?\b", code):
            in_always, started, level = True, False, 0
        if code.lstrip().startswith("assign"):
            in_assign = True
        if in_always:
            behavioural = True
            level += len(re.findall(r"\b(begin|case[xz]?|fork)\b", code))
            level -= len(re.findall(r"\b(end|endcase|join)\b", code))
            if level > 0:
                started = True
            if (started and level <= 0) or (not started and ";" in code):
                in_always = False
        if in_assign:
            behavioural = True
            if ";" in code:
                in_assign = False
        if DECLARATION.match(code):
            continue
        result.append((number, text, code, 4 if behavioural else 1))
    return result


def sv_sites(text, code):
    return {name: op(text, code) for name, op in SV_OPERATORS.items()}


def lpf_candidates(root, path):
    result = []
    for number, text in enumerate((root / path).read_text().splitlines(), start=1):
        if LOCATE.match(text) or FREQUENCY.match(text) or re.match(r"\s*IOBUF\b", text):
            result.append((number, text, text, 1))
    return result


FLOW_SETTING = re.compile(r"--85k|--package|--speed|--lpf|-nowidelut|FREQUENCY|--freq|\bnextpnr-ecp5\b")


def flow_candidates(root, path):
    result = []
    if not (root / path).is_file():
        return result
    for number, text in enumerate((root / path).read_text().splitlines(), start=1):
        if text.lstrip().startswith("#"):
            continue
        if FLOW_SETTING.search(text.split("#", 1)[0]):
            result.append((number, text, text, 1))
    return result


def operator_sites(kind, text, code, context=None):
    if kind == "rtl":
        return {name: (sites, "rtl") for name, sites in sv_sites(text, code).items()}
    if kind == "constraints":
        return {name: (op(text, context), check) for name, (op, check) in LPF_OPERATORS.items()}
    return {name: (op(text), "flow") for name, op in FLOW_OPERATORS.items()}


# ============================================================================
# Table
# ============================================================================
def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t").replace("\n", "\\n")


def unescape(text):
    out = []
    i = 0
    while i < len(text):
        if text[i] == "\\" and i + 1 < len(text):
            out.append({"\\": "\\", "t": "\t", "n": "\n"}.get(text[i + 1], "\\" + text[i + 1]))
            i += 2
        else:
            out.append(text[i])
            i += 1
    return "".join(out)


def parse_table(text, name=TABLE):
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise TableError(f"{name}: first line must be the header {' '.join(COLUMNS)}")
    rows = []
    for number, raw in enumerate(lines[1:], start=2):
        if not raw.strip():
            continue
        fields = raw.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError(f"{name}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, (unescape(f) for f in fields)))
        if row["status"] not in STATUSES:
            raise TableError(f"{name}:{number}: unknown status '{row['status']}'")
        if row["kind"] not in ("rtl", "constraints", "flow"):
            raise TableError(f"{name}:{number}: unknown kind '{row['kind']}'")
        if not row["line"].isdigit():
            raise TableError(f"{name}:{number}: line '{row['line']}' is not a number")
        row["line"] = int(row["line"])
        rows.append(row)
    ids = [r["id"] for r in rows]
    if len(set(ids)) != len(ids):
        raise TableError(f"{name}: duplicate row id")
    return rows


def format_row(row):
    return "\t".join(escape(str(row[c])) for c in COLUMNS)


def read_table(path):
    if not path.exists():
        return []
    return parse_table(path.read_text(), str(path))


def append_rows(path, rows):
    """Append rows, never rewriting the ones already there."""
    if not path.exists() or not path.read_text().strip():
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\t".join(COLUMNS) + "\n")
    text = path.read_text()
    if not text.endswith("\n"):
        text += "\n"
    path.write_text(text + "".join(format_row(r) + "\n" for r in rows))


IDENTITY = ("id", "kind", "file", "line", "operator", "original", "mutated")


def check_append_only(older, newer):
    """Faults where a later table lost or rewrote a row of an earlier one."""
    faults = []
    later = {r["id"]: r for r in newer}
    for row in older:
        now = later.get(row["id"])
        if now is None:
            if row["status"] in ("no-build", "line-gone"):
                continue
            faults.append(f"row {row['id']} was removed while {row['status']}")
        elif any(now[k] != row[k] for k in IDENTITY):
            faults.append(f"row {row['id']} was rewritten")
        elif row["status"] != "active" and now["status"] == "active":
            faults.append(f"row {row['id']} went back from {row['status']} to active")
    return faults


def next_id(rows):
    numbers = [int(r["id"][1:]) for r in rows if re.fullmatch(r"M\d+", r["id"])]
    return f"M{max(numbers, default=0) + 1:03d}"


# ============================================================================
# Build checks
# ============================================================================
def module_at(lines, number):
    for text in reversed(lines[:number]):
        m = re.match(r"\s*module\s+(\w+)", text)
        if m:
            return m.group(1)
    return None


def builds(root, path, lines, number):
    """True when the file as given still elaborates or parses, with the tool's message."""
    if path.endswith(".sh"):
        with tempfile.NamedTemporaryFile("w", suffix=".sh", delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
        try:
            result = subprocess.run(["bash", "-n", handle.name], capture_output=True, text=True)
        finally:
            os.unlink(handle.name)
        return result.returncode == 0, result.stderr.strip()
    if not path.endswith(".sv"):
        return True, ""

    # a package line is elaborated with every module that may import it
    module = module_at(lines, number)
    top = ["--top-module", module] if module else []
    listing = subprocess.run(["bash", "scripts/rtl_files.sh"], cwd=root, capture_output=True, text=True)
    files = listing.stdout.split()
    with tempfile.TemporaryDirectory() as scratch:
        copy = pathlib.Path(scratch) / pathlib.Path(path).name
        copy.write_text("\n".join(lines) + "\n")
        files = [str(copy) if f == path else f for f in files]
        command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTITOP", "-Itb/prim"] + top + files + ["tb/prim/ecp5_prims.sv"]
        try:
            result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            return False, "verilator timed out"
    errors = [l for l in result.stderr.splitlines() if l.startswith("%Error")]
    return result.returncode == 0, "\n".join(errors[:3])


# ============================================================================
# Draw
# ============================================================================
def weighted_order(rng, candidates):
    pool = list(candidates)
    while pool:
        pick = rng.choices(range(len(pool)), weights=[c[-1] for c in pool])[0]
        yield pool.pop(pick)


def pick(rng, kind, text, code, context=None):
    """Operator, mutated line and check for one line, or None when no operator applies."""
    sites = {name: found for name, found in operator_sites(kind, text, code, context).items() if found[0]}
    if not sites:
        return None
    operator = rng.choice(sorted(sites))
    return operator, rng.choice(sites[operator][0]), CHECKS[sites[operator][1]]


def draw(args):
    table = ROOT / args.table
    rows = read_table(table)
    rng = random.Random(f"{args.seed}/{args.kind}")
    taken = {(r["file"], r["original"]) for r in rows}

    candidates = []
    context = None
    if args.kind == "rtl":
        files = rtl_files(ROOT)
        if args.only:
            files = [f for f in files if pathlib.PurePath(f).match(args.only)]
        for path in files:
            candidates += [(path,) + c for c in rtl_candidates(ROOT, path)]
    elif args.kind == "constraints":
        path = "constraints/atbara.lpf"
        context = LpfContext((ROOT / path).read_text().splitlines(), load_balls())
        candidates = [(path,) + c for c in lpf_candidates(ROOT, path)]
    else:
        for path in FLOW_FILES:
            candidates += [(path,) + c for c in flow_candidates(ROOT, path)]
    if not candidates:
        print(f"mutants: no eligible {args.kind} line", file=sys.stderr)
        return 1

    added = []
    active = 0
    for path, number, text, code, _ in weighted_order(rng, candidates):
        if active == args.count:
            break
        if (path, text) in taken:
            continue
        picked = pick(rng, args.kind, text, code, context)
        if picked is None:
            print(f"skip {path}:{number}: no operator applies")
            continue
        operator, mutated, check = picked
        check = args.check or check

        lines = (ROOT / path).read_text().splitlines()
        lines[number - 1] = mutated
        ok, message = builds(ROOT, path, lines, number)
        status, reason = ("active", "") if ok else ("no-build", message.splitlines()[0] if message else "build failed")
        row = {"id": next_id(rows + added), "kind": args.kind, "file": path, "line": number,
               "operator": operator, "original": text, "mutated": mutated,
               "check": check, "status": status, "reason": reason}
        added.append(row)
        taken.add((path, text))
        if ok:
            active += 1
        print(f"{row['id']} {status:9} {path}:{number} {operator}")
    append_rows(table, added)
    if active < args.count:
        print(f"mutants: drew {active} of {args.count} {args.kind} rows", file=sys.stderr)
        return 1
    return 0


# ============================================================================
# Run
# ============================================================================
def git(*command):
    return subprocess.run(["git", *command], cwd=ROOT, capture_output=True, text=True, check=True).stdout


def copy_tree(dest, worktree):
    if dest.exists():
        shutil.rmtree(dest)
    dest.mkdir(parents=True)
    if worktree:
        names = git("ls-files", "-z", "--cached", "--others", "--exclude-standard").split("\0")
        for name in filter(None, names):
            source = ROOT / name
            if not source.exists() and not source.is_symlink():
                continue
            target = dest / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target, follow_symlinks=False)
    else:
        archive = subprocess.run(["git", "archive", "HEAD"], cwd=ROOT, capture_output=True, check=True).stdout
        subprocess.run(["tar", "-x", "-C", str(dest)], input=archive, check=True)


def locate(lines, number, original):
    """Line number that holds original, at or near number, or None when gone or ambiguous."""
    if 0 < number <= len(lines) and lines[number - 1] == original:
        return number
    low, high = max(1, number - NEARBY), min(len(lines), number + NEARBY)
    found = [n for n in range(low, high + 1) if lines[n - 1] == original]
    return found[0] if len(found) == 1 else None


def run_check(command, cwd, log, timeout):
    """Exit status of the check, or None on a time-out."""
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(["bash", "-c", command], cwd=cwd, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.monotonic() - start


def baseline(command, work, worktree, timeout, index):
    dest = work / f"base{index}" / "tree"
    copy_tree(dest, worktree)
    status, seconds = run_check(command, dest, dest.parent / "check.log", timeout)
    return status, seconds


def mutate_and_check(row, work, worktree, timeout):
    dest = work / row["id"] / "tree"
    copy_tree(dest, worktree)
    path = dest / row["file"]
    if not path.is_file():
        return "line-gone", f"{row['file']} is not in the tree", 0.0
    lines = path.read_text().splitlines()
    number = locate(lines, row["line"], row["original"])
    if number is None:
        return "line-gone", f"line {row['line']} of {row['file']} no longer holds the original text", 0.0
    note = "" if number == row["line"] else f"found at line {number}"

    lines[number - 1] = row["mutated"]
    path.write_text("\n".join(lines) + "\n")
    ok, message = builds(dest, row["file"], lines, number)
    if not ok:
        return "no-build", message.splitlines()[0] if message else "build failed", 0.0

    status, seconds = run_check(row["check"], dest, work / row["id"] / "check.log", timeout)
    if status is None:
        return "error", f"check timed out after {timeout} s", seconds
    if status in (126, 127) or status < 0:
        return "error", f"check could not run (exit {status})", seconds
    if status == 0:
        return "MISSED", note, seconds
    return "caught", (note + f" exit {status}").strip(), seconds


def table_history(path):
    """Every committed version of the table, oldest first."""
    try:
        commits = git("log", "--format=%H", "--", path).split()
    except subprocess.CalledProcessError:
        return []
    versions = []
    for commit in reversed(commits):
        try:
            versions.append((commit[:10], parse_table(git("show", f"{commit}:{path}"), f"{commit[:10]}:{path}")))
        except subprocess.CalledProcessError:
            continue
    return versions


def run(args):
    faults = []
    if args.worktree:
        rows = read_table(ROOT / args.table)
    else:
        if args.table != TABLE:
            print("mutants: --table needs --worktree", file=sys.stderr)
            return 2
        try:
            committed = git("show", f"HEAD:{TABLE}")
        except subprocess.CalledProcessError:
            print(f"mutants: {TABLE} is not committed", file=sys.stderr)
            return 1
        if (ROOT / TABLE).read_text() != committed:
            faults.append(f"{TABLE} differs from the committed table, commit it before the run")
        rows = parse_table(committed)
        versions = table_history(TABLE)
        for (old_name, older), (new_name, newer) in zip(versions, versions[1:]):
            faults += [f"{new_name}: {f}" for f in check_append_only(older, newer)]

    active = [r for r in rows if r["status"] == "active"]
    if args.ids:
        active = [r for r in active if r["id"] in args.ids]
    kinds = {r["kind"] for r in active}
    if not args.ids:
        if len(active) < MIN_ACTIVE:
            faults.append(f"{len(active)} active rows, at least {MIN_ACTIVE} are needed")
        if not kinds & {"constraints", "flow"}:
            faults.append("no active constraints or flow row")

    work = ROOT / WORK
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    # unmutated tree must pass every check
    commands = sorted({r["check"] for r in active})
    broken = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(baseline, c, work, args.worktree, args.timeout, i): c
                   for i, c in enumerate(commands)}
        for future in concurrent.futures.as_completed(futures):
            command = futures[future]
            status, seconds = future.result()
            if status != 0:
                why = "timed out" if status is None else f"exit {status}"
                broken[command] = why
                print(f"error   base  {command}: fails on the unmutated tree ({why}, {seconds:.0f} s)")
            else:
                print(f"ok      base  {command} ({seconds:.0f} s)")

    # one copy per row
    runnable = [r for r in active if r["check"] not in broken]
    for row in active:
        if row["check"] in broken:
            failed += 1
            print(f"error   {row['id']}  {row['kind']:11} {row['file']}:{row['line']} {row['operator']}: "
                  f"check fails on the unmutated tree")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(mutate_and_check, r, work, args.worktree, args.timeout): r for r in runnable}
        for future in concurrent.futures.as_completed(futures):
            row = futures[future]
            try:
                verdict, note, seconds = future.result()
            except Exception as err:  # noqa: BLE001
                verdict, note, seconds = "error", f"{type(err).__name__}: {err}", 0.0
            where = f"{row['id']}  {row['kind']:11} {row['file']}:{row['line']} {row['operator']}"
            print(f"{verdict:7} {where} ({seconds:.0f} s){': ' + note if note else ''}")
            if verdict == "caught":
                passed += 1
            else:
                failed += 1
                if verdict in ("no-build", "line-gone"):
                    print(f"        mark {row['id']} {verdict} in {TABLE} and draw another row")

    for fault in faults:
        print(f"mutants: {fault}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or faults else 0


# ============================================================================
# Mark
# ============================================================================
def mark(args):
    path = ROOT / args.table
    rows = read_table(path)
    text = path.read_text().splitlines()
    for index, row in enumerate(rows):
        if row["id"] == args.id:
            break
    else:
        print(f"mutants: no row {args.id}", file=sys.stderr)
        return 1
    if row["status"] != "active":
        print(f"mutants: row {args.id} is already {row['status']}", file=sys.stderr)
        return 1
    if not args.reason.strip():
        print("mutants: a reason is required", file=sys.stderr)
        return 1
    row["status"], row["reason"] = args.status, args.reason
    for number, raw in enumerate(text):
        if raw.split("\t", 1)[0] == args.id:
            text[number] = format_row(row)
    path.write_text("\n".join(text) + "\n")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Planted faults of the design, constraints and flow.",
                                     usage=__doc__)
    parser.add_argument("--table", default=TABLE)
    commands = parser.add_subparsers(dest="command", required=True)

    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--kind", choices=("rtl", "constraints", "flow"), required=True)
    draw_parser.add_argument("--only", help="glob that limits the RTL files drawn from")
    draw_parser.add_argument("--check", help="check command instead of the kind's own")

    run_parser = commands.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--worktree", action="store_true",
                            help="copy the working tree instead of HEAD and read the table from it")
    run_parser.add_argument("ids", nargs="*")

    mark_parser = commands.add_parser("mark")
    mark_parser.add_argument("id")
    mark_parser.add_argument("--status", choices=STATUSES[1:], required=True)
    mark_parser.add_argument("--reason", required=True)

    args = parser.parse_args(argv)
    try:
        return {"draw": draw, "run": run, "mark": mark}[args.command](args)
    except TableError as err:
        print(f"mutants: {err}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
