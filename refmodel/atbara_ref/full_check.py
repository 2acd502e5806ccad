# ============================================================================
# full_check.py : judge a full-length run against its bars and the model
# ============================================================================

import operator
import os
import sys

from . import counter_check

OPS = {">=": operator.ge, "<=": operator.le, "==": operator.eq, ">": operator.gt, "<": operator.lt}


def read_report(path):
    figures = {}
    with open(path) as f:
        for line in f:
            name, *values = line.split()
            figures[name] = values
    return figures


def check(folder, out=sys.stdout):
    errors = []

    # testbench status
    status_path = os.path.join(folder, "tb_status.txt")
    if not os.path.exists(status_path):
        errors.append("no testbench status")
    else:
        status = read_report(status_path)
        if status.get("failures") != ["0"]:
            errors.append(f"testbench failures {status.get('failures')}")

    # bars
    report_path = os.path.join(folder, "full_report.txt")
    figures = read_report(report_path) if os.path.exists(report_path) else None
    if figures is None:
        errors.append("no full-length report")
    with open(os.path.join(folder, "expect_full.txt")) as f:
        bars = [line.split()[1:] for line in f if line.startswith("bar ")]
    if not bars:
        errors.append("no bars in the case")
    if os.environ.get("FULL_CHECK_PLANT") == "bar":
        # a planted bar that no run can meet shows the bars are applied
        bars.append(["port0_rate_share", ">=", "1.5"])
    for name, op, limit in bars:
        if figures is None:
            break
        if name not in figures:
            errors.append(f"{name}: not in the report")
            continue
        value = float(figures[name][0])
        verdict = OPS[op](value, float(limit))
        print(f"{'PASS' if verdict else 'MISS'} {name} {value:g} {op} {limit}", file=out)
        if not verdict:
            errors.append(f"{name} {value:g}, bar {op} {limit}")

    # sampled pages against the model
    expected = {}
    with open(os.path.join(folder, "expect_mem.txt")) as f:
        for line in f:
            pa, value = line.split()
            expected[int(pa, 16)] = int(value, 16)
    got = {}
    mem_path = os.path.join(folder, "mem.txt")
    if os.path.exists(mem_path):
        with open(mem_path) as f:
            for line in f:
                pa, value = line.split()
                got[int(pa, 16)] = int(value, 16)
    elif expected:
        errors.append("no memory dump")
    wrong = [pa for pa, value in expected.items() if got.get(pa) != value]
    for pa in wrong[:8]:
        errors.append(f"model compare at {pa:#09x}: got {got.get(pa, 'missing')}, expected {expected[pa]:#018x}")
    print(f"model compare: {len(expected)} words, {len(wrong)} differ", file=out)
    if len(wrong) > 8:
        errors.append(f"model compare: {len(wrong)} words differ in all")

    # region counters, when the case reads them
    counter_check.check(folder, errors.append, out)

    for message in errors:
        print("FAIL " + message, file=out)
    print(f"{folder}: {len(bars)} bars, {len(expected)} model words, {len(errors)} errors", file=out)
    return not errors


if __name__ == "__main__":
    sys.exit(0 if all(check(f) for f in sys.argv[1:]) else 1)
