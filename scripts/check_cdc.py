#!/usr/bin/env python3
# ============================================================================
# check_cdc.py : clock crossings against the clock plan
# ============================================================================
import argparse
import json
import pathlib
import re
import sys
from dataclasses import dataclass

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from pnr_report import LogError, parse_log, short_name  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLAN = "doc/clocks.rst"
PORTS = 4
SYNCHRONIZERS = ("cdc_sync", "async_fifo", "cdc_count", "cdc_handshake", "reset_sync",
                 "sdram_queue", "sdram_resp_fifo")

# Both sides of these structures talk, so the plan's row also stands for the
# pointer or acknowledgement that returns.
RETURNING = ("async_fifo", "cdc_handshake")


class Unreadable(Exception):
    pass


@dataclass
class Signal:
    source: str
    destination: str
    instance: str
    content: str
    bound: float


# ============================================================================
# Clock plan
# ============================================================================
def section(text, number, title):
    match = re.search(rf"^{number} {title}\n=+\n(.*?)(?=^\d+ \S.*\n=+\n|\Z)", text, re.S | re.M)
    if not match:
        raise Unreadable(f"clock plan: section {number} {title} not found")
    return match.group(1)


def simple_table(body):
    """Rows of the first reStructuredText simple table, continuation lines joined."""
    lines = body.splitlines()
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        raise Unreadable("clock plan: table rules not found")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        cells = [line[start:end if k < len(spans) - 1 else None].strip()
                 for k, (start, end) in enumerate(spans)]
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], cells)]
    return rows


def expand(name, clocks):
    if name == "rx_clk[n]":
        return [f"rgmii{n}_rxc" for n in range(PORTS)]
    if name in ("pins", "PLL LOCK"):
        return ["<async>"]
    if name == "all":
        return sorted(clocks)
    if name == "each PLL domain":
        return ["tx_clk", "core_clk", "sdram_clk", "bridge_clk"]
    if name in clocks:
        return [name]
    raise Unreadable(f"clock plan: unknown clock '{name}' in the crossing table")


def subsection(text, number, title):
    match = re.search(rf"^{re.escape(number)} {title}\n-+\n(.*?)(?=^\d+(?:\.\d+)? \S.*\n[-=]+\n|\Z)",
                      text, re.S | re.M)
    if not match:
        raise Unreadable(f"clock plan: section {number} {title} not found")
    return match.group(1)


def read_signals(text, periods):
    """Crossings held to a bound of their own, by synchronizer instance."""
    signals = []
    for cells in simple_table(subsection(text, "5.1", "Crossings ordered by signal")):
        if len(cells) != 5:
            raise Unreadable(f"clock plan: signal row with {len(cells)} columns")
        instances = re.findall(r"``([\w.]+)``", cells[2])
        bound = re.fullmatch(r"([\d.]+) ns", cells[4])
        if not instances or not bound:
            raise Unreadable(f"clock plan: unparsed signal row '{cells[2]}', '{cells[4]}'")
        for source in expand(cells[0], periods):
            for destination in expand(cells[1], periods):
                signals += [Signal(source, destination, instance, cells[3], float(bound.group(1)))
                            for instance in instances]
    if not signals:
        raise Unreadable("clock plan: no row in the signal table")
    return signals


def read_plan(text):
    periods = {}
    for cells in simple_table(section(text, 1, "Clocks")):
        match = re.fullmatch(r"([\d.]+) MHz", cells[1])
        if not match:
            raise Unreadable(f"clock plan: unparsed frequency '{cells[1]}'")
        for name in expand(cells[0], {cells[0]: None}):
            periods[name] = 1000.0 / float(match.group(1))

    crossings = {}
    for cells in simple_table(section(text, 5, "Clock crossings")):
        if len(cells) != 4:
            raise Unreadable(f"clock plan: crossing row with {len(cells)} columns")
        structure = re.findall(r"``(\w+)``", cells[3]) or [cells[3]]
        for source in expand(cells[0], periods):
            for destination in expand(cells[1], periods):
                crossings.setdefault((source, destination), []).append((cells[2], structure[0]))
                if structure[0] in RETURNING and source != "<async>":
                    crossings.setdefault((destination, source), []).append(
                        (f"return of {cells[2]}", structure[0]))
    return periods, crossings, read_signals(text, periods)


# ============================================================================
# Routed delays
# ============================================================================
def clock_of(event):
    return "<async>" if event == "<async>" else short_name(event)


def check(log, periods, crossings):
    faults = []
    rows = []
    routed = {(clock_of(a), clock_of(b)): delay for (a, b), delay in log.max_delay.items()}
    paths = {(clock_of(a), clock_of(b)): path for (a, b), path in log.cross_paths.items()}
    idle = {short_name(clock) for clock in log.idle}

    # A Gray pointer steps once per source cycle, so its bits must land
    # within the shorter of the two periods.
    for pair in sorted(crossings):
        source, destination = pair
        bound = min(periods[destination], periods.get(source, periods[destination]))
        if pair not in routed:
            if destination in idle:
                rows.append((source, destination, None, bound, "no paths in the clock"))
                continue
            faults.append(f"{source} -> {destination}: no routed report")
            rows.append((source, destination, None, bound, "no report"))
            continue
        delay = routed[pair]
        if source == "<async>":
            rows.append((source, destination, delay, None, "no bound in the plan"))
            continue
        verdict = "pass" if delay < bound else "FAIL"
        if delay >= bound:
            faults.append(f"{source} -> {destination}: {delay:.2f} ns, bound {bound:.2f} ns")
        rows.append((source, destination, delay, bound, verdict))

    for pair, delay in sorted(routed.items()):
        source, destination = pair
        if destination == "<async>" or pair in crossings:
            continue
        path = paths.get(pair)
        ending = f", ends at {path.sink}" if path else ""
        faults.append(f"{source} -> {destination}: routed path not in the clock plan{ending}")
        rows.append((source, destination, delay, None, "not in plan"))
    return rows, faults


def signal_pattern(signal):
    return re.compile(rf"(^|\.){re.escape(signal.instance)}\.meta(_|\[|$)")


def check_signals(report, signals, periods):
    """Routed arrival at the first flop of each listed synchronizer instance."""
    nets = report.get("detailed_net_timings")
    if nets is None:
        raise Unreadable("report has no detailed_net_timings (nextpnr needs --detailed-timing-report)")
    rows = []
    faults = []
    for signal in signals:
        pattern = signal_pattern(signal)
        arrivals = []
        for net in nets:
            if clock_of(net.get("event", "").split(" ")[-1]) != signal.source:
                continue
            for endpoint in net.get("endpoints", []):
                if clock_of(endpoint.get("event", "").split(" ")[-1]) != signal.destination:
                    continue
                if pattern.search(endpoint.get("cell", "")):
                    arrivals.append(float(endpoint["delay"][-1]))
        bound = min(signal.bound, periods[signal.source], periods[signal.destination])
        name = f"{signal.source} -> {signal.destination} {signal.instance}"
        if not arrivals:
            faults.append(f"{name}: no routed path to the synchronizer")
            rows.append((signal, 0, None, bound, "no report"))
            continue
        delay = max(arrivals)
        if delay >= bound:
            faults.append(f"{name}: {delay:.2f} ns, bound {bound:.2f} ns")
        rows.append((signal, len(arrivals), delay, bound, "pass" if delay < bound else "FAIL"))
    return rows, faults


# ============================================================================
# Netlist
# ============================================================================
COMBINATIONAL = {
    "LUT4": ("A", "B", "C", "D"),
    "CCU2C": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
    "DELAYG": ("A",),
    "$_TBUF_": ("A", "E"),
}
CAPTURE = {
    "TRELLIS_FF": ("CLK", ("DI", "CE", "LSR", "M")),
    "ODDRX1F": ("SCLK", ("D0", "D1", "RST")),
    "IDDRX1F": ("SCLK", ("RST",)),
    "TRELLIS_DPR16X4": ("WCK", ("DI", "WAD", "WRE")),
}


def launch_clock(cell, port):
    kind = cell["type"]
    if kind == "TRELLIS_FF" and port == "Q":
        return "CLK"
    if kind == "IDDRX1F" and port in ("Q0", "Q1"):
        return "SCLK"
    if kind == "TRELLIS_DPR16X4" and port == "DO":
        return "WCK"
    if kind == "DP16KD" and port.startswith("DO"):
        return "CLKB" if pseudo_dual_port(cell) else "CLK" + port[2]
    return None


# In the 36-bit pseudo dual-port mode every read pin belongs to CLKB and every
# write pin to CLKA, whatever its letter, as nextpnr-ecp5 times them.
def pseudo_dual_port(cell):
    return int(str(cell["parameters"].get("DATA_WIDTH_A", "0")), 2) == 36


def dp16kd_capture(cell, port):
    match = re.fullmatch(r"(?:DI|AD|CE|CS|WE|OCE|RST)([AB])\d*", port)
    if not match:
        return None
    if pseudo_dual_port(cell):
        read = port in ("OCEB", "CEB") or re.fullmatch(r"ADB([5-9]|1[0-3])", port)
        return "CLKB" if read else "CLKA"
    return "CLK" + match.group(1)


def synchronizer_instances(root):
    """Instance names of the synchronizer library modules in the RTL."""
    instances = set()
    pattern = re.compile(rf"^\s*({'|'.join(SYNCHRONIZERS)})\b", re.M)
    for path in sorted((root / "rtl").rglob("*.sv")):
        text = re.sub(r"//.*", "", path.read_text())
        for match in pattern.finditer(text):
            position = match.end()
            while text[position].isspace():
                position += 1
            if text[position] == "#":
                position = text.index("(", position)
                depth = 0
                while True:
                    depth += {"(": 1, ")": -1}.get(text[position], 0)
                    position += 1
                    if depth == 0:
                        break
            name = re.match(r"\s*(\w+)\s*\(", text[position:])
            if not name:
                raise Unreadable(f"{path.relative_to(root)}: unparsed {match.group(1)} instance")
            instances.add(name.group(1))
    if not instances:
        raise Unreadable("rtl: no synchronizer instance found")
    return instances


def netlist_crossings(netlist, clock_names, instances):
    module = next(m for m in netlist["modules"].values() if m.get("attributes", {}).get("top"))
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name)

    drivers = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = (cell_name, port)

    def clock_name(bit):
        for name in names.get(bit, []):
            if name in clock_names:
                return name
        return "|".join(sorted(names.get(bit, [str(bit)]), key=len)[:1])

    # launch clocks reaching each net bit
    memo = {}

    def sources(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in memo:
            if memo[bit] is None:
                raise Unreadable(f"netlist: combinational loop through {names.get(bit, [bit])[0]}")
            return memo[bit]
        memo[bit] = None
        found = set()
        driver = drivers.get(bit)
        if driver is not None:
            cell_name, port = driver
            cell = module["cells"][cell_name]
            kind = cell["type"]
            clock_port = launch_clock(cell, port)
            if clock_port:
                found.add(clock_name(cell["connections"][clock_port][0]))
                if kind == "TRELLIS_DPR16X4":
                    for other in cell["connections"]["RAD"]:
                        found |= sources(other)
            elif kind in COMBINATIONAL:
                for other_port in COMBINATIONAL[kind]:
                    for other in cell["connections"].get(other_port, []):
                        found |= sources(other)
            elif kind == "EHXPLLL" and port == "LOCK":
                found.add("<async>")
            elif kind in ("TRELLIS_IO", "EHXPLLL"):
                pass
            else:
                raise Unreadable(f"netlist: no rule for {kind} output {port} ({cell_name})")
        memo[bit] = frozenset(found)
        return memo[bit]

    crossings = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "DP16KD":
            ports = [(port, dp16kd_capture(cell, port)) for port in cell["connections"]]
        elif kind in CAPTURE:
            clock_port, inputs = CAPTURE[kind]
            ports = [(port, clock_port) for port in inputs if port in cell["connections"]]
        else:
            continue
        source_file = pathlib.Path(cell.get("attributes", {}).get("src", "").split(":")[0]).stem
        # A flop can be named after an alias of its output, so its output
        # net names count as well.
        aliases = [cell_name] + [name for bit in cell["connections"].get("Q", [])
                                 for name in names.get(bit, [])]
        hierarchy = {part for alias in aliases for part in re.sub(r"\[\d+\]", "", alias).split(".")[:-1]}
        synchronized = kind == "TRELLIS_FF" and (source_file in SYNCHRONIZERS or hierarchy & instances)
        for port, clock_port in ports:
            if clock_port is None or clock_port not in cell["connections"]:
                continue
            capture = clock_name(cell["connections"][clock_port][0])
            for bit in cell["connections"][port]:
                for launch in sources(bit):
                    if launch == capture:
                        continue
                    entry = crossings.setdefault((launch, capture), {"synchronized": 0, "bare": [], "cells": set()})
                    if synchronized:
                        entry["synchronized"] += 1
                        entry["cells"].add(cell_name)
                    else:
                        entry["bare"].append(f"{cell_name}.{port}")
    return crossings


def check_netlist(crossings, planned, signals):
    rows = []
    faults = []
    for signal in signals:
        cells = crossings.get((signal.source, signal.destination), {}).get("cells", ())
        if not any(signal_pattern(signal).search(cell) for cell in cells):
            faults.append(f"{signal.source} -> {signal.destination}: listed synchronizer "
                          f"{signal.instance} not found in the netlist")
    for pair in sorted(crossings):
        entry = crossings[pair]
        source, destination = pair
        if entry["bare"]:
            shown = ", ".join(entry["bare"][:3])
            faults.append(f"{source} -> {destination}: {len(entry['bare'])} inputs outside the "
                          f"synchronizer library, {shown}")
        if pair not in planned:
            faults.append(f"{source} -> {destination}: netlist crossing not in the clock plan")
        rows.append((source, destination, entry["synchronized"], len(entry["bare"])))
    return rows, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="routed nextpnr log")
    parser.add_argument("--root", default=str(ROOT))
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--netlist", help="synthesized JSON netlist")
    arguments = parser.parse_args()

    try:
        plan = (pathlib.Path(arguments.root) / PLAN).read_text()
        periods, crossings, signals = read_plan(plan)
        log = parse_log(pathlib.Path(arguments.log).read_text())
        with open(arguments.report) as handle:
            report = json.load(handle)
        signal_rows, signal_faults = check_signals(report, signals, periods)
    except (OSError, ValueError, KeyError, IndexError, TypeError, Unreadable, LogError) as error:
        print(f"  unreadable: {error}")
        print("  result: FAIL")
        return 1

    rows, faults = check(log, periods, crossings)
    faults += signal_faults
    netlist_rows = []
    if arguments.netlist:
        try:
            with open(arguments.netlist) as handle:
                netlist = json.load(handle)
            instances = synchronizer_instances(pathlib.Path(arguments.root))
            found = netlist_crossings(netlist, set(periods), instances)
        except (OSError, ValueError, Unreadable) as error:
            print(f"  unreadable: {error}")
            print("  result: FAIL")
            return 1
        netlist_rows, netlist_faults = check_netlist(found, crossings, signals)
        faults += netlist_faults

    print(f"  {'from':12s} {'to':12s} {'delay ns':>9s} {'bound ns':>9s}  result")
    for source, destination, delay, bound, verdict in rows:
        delay_text = f"{delay:9.2f}" if delay is not None else f"{'':9s}"
        bound_text = f"{bound:9.2f}" if bound is not None else f"{'':9s}"
        print(f"  {source:12s} {destination:12s} {delay_text} {bound_text}  {verdict}")
    print(f"  {'from':12s} {'to':12s} {'delay ns':>9s} {'bound ns':>9s}  {'result':6s} {'inputs':>6s}  synchronizer")
    for signal, count, delay, bound, verdict in signal_rows:
        delay_text = f"{delay:9.2f}" if delay is not None else f"{'':9s}"
        print(f"  {signal.source:12s} {signal.destination:12s} {delay_text} {bound:9.2f}  {verdict:6s} "
              f"{count:6d}  {signal.instance}")
    if netlist_rows:
        print(f"  {'from':12s} {'to':12s} {'synchronized':>12s} {'other':>6s}  netlist inputs")
        for source, destination, synchronized, bare in netlist_rows:
            print(f"  {source:12s} {destination:12s} {synchronized:12d} {bare:6d}")
    for fault in faults:
        print(f"  fail: {fault}")
    print(f"  result: {'FAIL' if faults else 'pass'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
