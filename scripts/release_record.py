#!/usr/bin/env python3
# ============================================================================
# release_record.py : release record from the stage logs
# ============================================================================
"""Writes the release record from build/release. Exits nonzero when a stage
has no status or log, when a log has no line that its stage must print, or
when any stage misses its bar. The record is written in every case."""

import argparse
import pathlib
import re
import sys

STAGES = ["ci", "top", "full", "jitter", "coverage", "netlist", "icarus", "model",
          "unit-mutants", "ooc", "growth", "pnr", "bitstream"]

BARS = {
    "ci": "every CI group passes",
    "top": "every top-level case passes against the model",
    "full": "every full-length case passes its bars",
    "jitter": "the short set and link_loss pass with synchronizer jitter",
    "coverage": "90% of the RTL's lines",
    "netlist": "smoke passes on the synthesized netlist",
    "icarus": "no unknown control output after reset (300 µs)",
    "model": "both models pass and every planted fault is caught",
    "unit-mutants": "every planted fault of the placement bench is caught",
    "ooc": "every unit a third above its clock",
    "growth": "region table at most 200 LUTs and 3 EBRs, host unit 450 LUTs and no EBR above release 1.0",
    "pnr": "every clock, setup and hold, on the committed seed and two of the three others",
    "bitstream": "the committed seed's routed design packs",
}

MODEL_LINE = r"^(\w+)\s+(pass|fail)\s+(\w+)\s+\d+ states"


# ============================================================================
# Log readers
# ============================================================================
def counts(text):
    found = re.findall(r"^(\d+) passed, (\d+) failed", text, re.M)
    if not found:
        return None
    passed, failed = found[-1]
    return int(passed), int(failed)


def lines_of(text, pattern):
    return [line.rstrip() for line in text.splitlines() if re.search(pattern, line)]


def read_pnr(text, committed):
    seeds = {}
    seed = None
    for line in text.splitlines():
        match = re.match(r"seed (\d+): nextpnr exit (\d+)", line)
        if match:
            seed = match.group(1)
            seeds[seed] = {"exit": int(match.group(2)), "lines": [], "result": None}
            continue
        if seed is None:
            continue
        if re.match(r"\s+(bridge_clk|core_clk|sdram_clk|tx_clk|rgmii\d_rxc)\s", line):
            seeds[seed]["lines"].append(line.strip())
        match = re.match(r"\s+verdict: (\w+)", line)
        if match:
            seeds[seed]["result"] = match.group(1)
        match = re.match(r"\s+crossings: (\w+)", line)
        if match:
            seeds[seed]["crossings"] = match.group(1)
        match = re.match(r"\s+I/O budgets: (\w+), smallest margin (-?[\d.]+) ns", line)
        if match:
            seeds[seed]["budgets"] = f"{match.group(1)}, smallest margin {match.group(2)} ns"
        match = re.match(r"\s+(bridge clock offset c: .*|budget fault: .*)", line)
        if match:
            seeds[seed]["lines"].append(match.group(1))
    keys = re.search(r"pnr: synth (\w+), pnr (\w+)", text)
    others = [s for s in seeds if s != committed and seeds[s]["result"] == "pass"]
    met = seeds.get(committed, {}).get("result") == "pass" and len(others) >= 2
    return seeds, keys, met


# ============================================================================
# Record
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("record")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    errors = []
    results = {}
    for name in STAGES:
        status = folder / f"{name}.status"
        log = folder / f"{name}.log"
        if not status.is_file() or not log.is_file():
            errors.append(f"{name}: no status or log")
            results[name] = {"status": None, "wall": 0, "text": ""}
            continue
        code, start, end = (int(x) for x in status.read_text().split())
        results[name] = {"status": code, "wall": end - start,
                         "text": log.read_text(errors="replace")}

    commit = (folder / "commit.txt").read_text().strip()
    version = (folder / "version.txt").read_text().strip()
    committed = pathlib.Path("constraints/seed").read_text().strip()
    out = []
    misses = []

    # stage summaries
    rows = []
    for name in STAGES:
        result = results[name]
        text = result["text"]
        figure = ""
        met = result["status"] == 0
        if name in ("ci", "top", "full", "ooc", "netlist", "icarus"):
            found = counts(text)
            if found is None:
                errors.append(f"{name}: no pass count in its log")
                met = False
            else:
                figure = f"{found[0]} passed, {found[1]} failed"
                met = met and found[1] == 0
        elif name == "jitter":
            found = re.findall(r"^(\d+) passed, (\d+) failed", text, re.M)
            if len(found) != 2:
                errors.append("jitter: expected a pass count from the short set and from link_loss")
                met = False
            else:
                passed = sum(int(p) for p, _ in found)
                failed = sum(int(f) for _, f in found)
                figure = f"{passed} passed, {failed} failed"
                met = met and failed == 0
        elif name == "growth":
            verdict = re.findall(r"^growth: (pass|FAIL)$", text, re.M)
            units = lines_of(text, r"^(region_table|host_block) ")
            if not verdict or len(units) != 2:
                errors.append("growth: no verdict or unit rows")
                met = False
            else:
                figure = "; ".join(f"{u.split()[0]} {u.split()[3]} LUTs, {u.split()[7]} EBR" for u in units)
                met = met and verdict[-1] == "pass"
        elif name == "coverage":
            total = re.findall(r"^total\s+\d+\s+\d+\s+([\d.]+)%", text, re.M)
            if not total:
                errors.append("coverage: no total line")
                met = False
            else:
                figure = f"{total[-1]}% of lines"
                met = met and float(total[-1]) >= 90.0
        elif name == "model":
            verdicts = re.findall(MODEL_LINE, text, re.M)
            if not verdicts:
                errors.append("model: no verdict lines")
                met = False
            else:
                wrong = [run for run, _, verdict in verdicts if verdict != "ok"]
                figure = f"{len(verdicts)} runs, {len(wrong)} not as expected"
                met = met and not wrong
        elif name == "unit-mutants":
            caught = re.findall(r"(\d+) of (\d+) (?:mutants |planted faults )?caught", text)
            if not caught:
                errors.append("unit-mutants: no count of caught mutants")
                met = False
            else:
                figure = f"{caught[-1][0]} of {caught[-1][1]} caught"
                met = met and caught[-1][0] == caught[-1][1]
        elif name == "pnr":
            seeds, keys, pnr_met = read_pnr(text, committed)
            if not seeds or keys is None:
                errors.append("pnr: no seed figures or keys")
                met = False
            else:
                passing = [s for s in seeds if seeds[s]["result"] == "pass"]
                figure = f"{len(passing)} of {len(seeds)} seeds pass timing, hold skew and crossings"
                met = pnr_met
                for seed in [s for s in seeds if seeds[s]["result"] is None]:
                    errors.append(f"pnr: seed {seed} has no verdict")
                    met = False
        elif name == "bitstream":
            digest = re.findall(r"^([0-9a-f]{64})\s", text, re.M)
            if not digest:
                errors.append("bitstream: no SHA-256")
                met = False
            else:
                figure = f"SHA-256 {digest[-1]}"
        if not met:
            misses.append(name)
        minutes = result["wall"] / 60
        rows.append(f"| {name} | {BARS[name]} | {'met' if met else 'MISS'} | {figure} | {minutes:.1f} min |")

    out.append(f"# Release {version}")
    out.append("")
    out.append(f"Generated by `scripts/release_record.py` from the logs of `scripts/release.sh`, "
               f"run on a clean checkout of commit {commit[:12]} with an empty build folder, "
               f"from {(folder / 'start.txt').read_text().strip()} to {(folder / 'end.txt').read_text().strip()}.")
    out.append("")
    out.append("## Stages")
    out.append("")
    out.append("Each stage is listed with its bar, its result and its wall time.")
    out.append("")
    out.append("| stage | bar | result | figure | wall |")
    out.append("|---|---|---|---|---|")
    out.extend(rows)
    out.append("")

    # per-case lines
    for name, pattern in (("top", r"^(PASS|FAIL) "), ("full", r"^(PASS|FAIL) "),
                          ("ooc", r"^(PASS|FAIL) |Max frequency|ooc:"), ("ci", r"^(PASS|FAIL) "),
                          ("model", MODEL_LINE), ("jitter", r"^(PASS|FAIL) |taken late"),
                          ("growth", r"^(unit|region_table|host_block|  before|  after|growth)")):
        picked = lines_of(results[name]["text"], pattern)
        if picked:
            out.append(f"## {name}")
            out.append("")
            out.append("```")
            out.extend(line[:160] for line in picked)
            out.append("```")
            out.append("")

    # place and route
    seeds, keys, _ = read_pnr(results["pnr"]["text"], committed)
    out.append("## Place and route")
    out.append("")
    if keys:
        out.append(f"Synthesis key {keys.group(1)}, place-and-route key {keys.group(2)}, "
                   f"committed seed {committed}.")
        out.append("")
    for seed, data in seeds.items():
        out.append(f"Seed {seed}: nextpnr exit {data['exit']}, result {data['result']}, "
                   f"crossings {data.get('crossings', 'not reported')}, "
                   f"I/O budgets {data.get('budgets', 'not reported')}.")
        out.append("")
        out.append("```")
        out.extend(data["lines"])
        out.append("```")
        out.append("")

    out.append("## Misses")
    out.append("")
    if misses or errors:
        out.append("The stages below missed their bar or could not be read.")
        out.append("")
        out.extend(f"- {name}" for name in misses)
        out.extend(f"- {error}" for error in errors)
    else:
        out.append("Every stage met its bar.")
    out.append("")

    record = pathlib.Path(args.record)
    record.parent.mkdir(parents=True, exist_ok=True)
    record.write_text("\n".join(out))
    print(f"release_record: {record}, {len(misses)} stages missed, {len(errors)} unread")
    return 1 if misses or errors else 0


if __name__ == "__main__":
    sys.exit(main())
