#!/usr/bin/env python3
# ============================================================================
# pnr_report.py : setup and hold figures of one routed seed
# ============================================================================
import argparse
import json
import re
import sys
from collections import Counter
from dataclasses import dataclass, field

# Largest hold time in the speed 8 cell data that nextpnr-ecp5 uses (a DP16KD
# input, 0.323 ns). The tool gives no hold slack, so the margin printed is
# the smallest same-clock arrival less this figure, with the tool's own zero
# skew on global clocks.
LARGEST_HOLD_NS = 0.323

ROUTED = "Info: Routing complete."
PROMOTED = re.compile(r"^Info:\s+promoting clock net (\S+) to global network$")
GLOBAL_ROUTE = re.compile(r"^Info:\s+routing clock net (\S+) using global (\d+)$")
CLOCK_LINE = re.compile(
    r"^(Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': "
    r"(-?[0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
RELATED_LINE = re.compile(r"^(Info|Warning|ERROR): Max frequency for\s+(?!clock)(.+)$")
CLOCK_DELAY = re.compile(r"^Info: Clock to clock delay (.+)$")
IDLE_CLOCK = re.compile(r"^Info: Clock '([^']+)' has no interior paths$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_CLOCK = re.compile(r"^(ERROR|Warning): Hold/min time violation for clock '([^']+)':$")
HOLD_PATH = re.compile(r"^(ERROR|Warning): Hold/min time violation for path '([^']+)' -> '([^']+)':$")
MAX_DELAY = re.compile(r"^Info: Max delay (.+?)\s+-> (.+?)\s*: (-?[0-9.]+) ns$")
CROSS_REPORT = re.compile(r"^Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':$")
PATH_SEGMENT = re.compile(r"^Info:\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) (Source|Net) (\S+)")
PATH_SINK = re.compile(r"^Info:\s+Sink (\S+)$")
PATH_TOTAL = re.compile(r"^Info: (-?[0-9.]+) ns logic, (-?[0-9.]+) ns routing$")


class LogError(Exception):
    pass


@dataclass
class ClockFigure:
    fmax: float
    target: float
    passed: bool


@dataclass
class CrossPath:
    source: str = ""
    sink: str = ""
    total: float = 0.0


@dataclass
class RoutedLog:
    promoted: list = field(default_factory=list)
    on_global: dict = field(default_factory=dict)
    clocks: dict = field(default_factory=dict)
    idle: set = field(default_factory=set)
    related: list = field(default_factory=list)
    hold_total: int = 0
    hold_by_clock: Counter = field(default_factory=Counter)
    hold_cross: list = field(default_factory=list)
    max_delay: dict = field(default_factory=dict)
    cross_paths: dict = field(default_factory=dict)
    errors: list = field(default_factory=list)


def short_name(clock):
    name = clock.replace("posedge ", "").replace("negedge ", "")
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def read_cross_path(lines, start):
    path = CrossPath()
    for line in lines[start:]:
        segment = PATH_SEGMENT.match(line)
        if segment:
            if segment.group(4) == "Source" and not path.source:
                path.source = segment.group(5)
            continue
        sink = PATH_SINK.match(line)
        if sink:
            path.sink = sink.group(1)
            continue
        total = PATH_TOTAL.match(line)
        if total:
            path.total = float(total.group(1)) + float(total.group(2))
            return path
    raise LogError(f"cross-domain path at line {start} has no total")


def parse_log(text):
    lines = text.splitlines()
    result = RoutedLog()

    # promoted clocks
    for line in lines:
        promoted = PROMOTED.match(line)
        if promoted:
            result.promoted.append("$glbnet$" + promoted.group(1))
        routed = GLOBAL_ROUTE.match(line)
        if routed:
            result.on_global[routed.group(1)] = int(routed.group(2))

    # routed timing section
    marks = [i for i, line in enumerate(lines) if line == ROUTED]
    if not marks:
        raise LogError("routing did not finish (no 'Routing complete')")
    section = lines[marks[-1] + 1:]

    listed_holds = 0
    for index, line in enumerate(section):
        if line.startswith("Info: Slack histogram"):
            break

        cross = CROSS_REPORT.match(line)
        if cross:
            result.cross_paths[(cross.group(1), cross.group(2))] = read_cross_path(section, index + 1)
            continue

        clock = CLOCK_LINE.match(line)
        if clock:
            name = clock.group(2)
            if name in result.clocks:
                raise LogError(f"clock {name} reported twice after routing")
            result.clocks[name] = ClockFigure(float(clock.group(3)), float(clock.group(5)),
                                              clock.group(4) == "PASS")
            continue
        if "Max frequency for" in line:
            related = RELATED_LINE.match(line)
            if not related:
                raise LogError(f"unparsed line: {line}")
            result.related.append(related.group(2))
            continue

        delay = CLOCK_DELAY.match(line)
        if delay:
            result.related.append("clock to clock delay " + delay.group(1))
            continue

        idle = IDLE_CLOCK.match(line)
        if idle:
            result.idle.add(idle.group(1))
            continue

        count = HOLD_COUNT.match(line)
        if count:
            result.hold_total = int(count.group(1))
            continue
        hold = HOLD_CLOCK.match(line)
        if hold:
            result.hold_by_clock[hold.group(2)] += 1
            listed_holds += 1
            continue
        hold = HOLD_PATH.match(line)
        if hold:
            result.hold_cross.append((hold.group(2), hold.group(3)))
            listed_holds += 1
            continue
        if "Hold/min" in line:
            raise LogError(f"unparsed line: {line}")

        delay = MAX_DELAY.match(line)
        if delay:
            result.max_delay[(delay.group(1), delay.group(2))] = float(delay.group(3))
            continue
        if line.startswith("Info: Max delay"):
            raise LogError(f"unparsed line: {line}")

        if line.startswith("ERROR:") or line.startswith("Warning:"):
            result.errors.append(line)
    else:
        raise LogError("no slack histogram after routing, the timing report is cut short")

    if listed_holds != min(10, result.hold_total):
        raise LogError(f"{result.hold_total} hold violations counted but {listed_holds} listed")
    if not result.clocks:
        raise LogError("no 'Max frequency for clock' line after routing")
    return result


def hold_arrivals(report):
    nets = report.get("detailed_net_timings")
    if nets is None:
        return None
    arrivals = {}
    for net in nets:
        launch = net.get("event", "")
        if launch == "<async>":
            continue
        for endpoint in net["endpoints"]:
            if endpoint["event"] != launch:
                continue
            clock = launch.split(" ", 1)[1]
            arrival = float(endpoint["delay"][0])
            arrivals[clock] = min(arrivals.get(clock, arrival), arrival)
    return arrivals


def judge(log, report=None, exit_status=0):
    failures = []

    # The tool routes at most eight clocks that drive logic onto the global
    # network and skips the next one silently, which leaves it unrouted.
    for clock in log.promoted:
        if clock not in log.on_global:
            failures.append(f"{short_name(clock)} is promoted but not routed on the global network")
    for clock in log.promoted:
        if clock not in log.clocks and clock not in log.idle:
            failures.append(f"no figure after routing for clock {short_name(clock)}")
    for clock, figure in log.clocks.items():
        if not figure.passed:
            failures.append(f"{short_name(clock)} fails setup, {figure.fmax:.2f} MHz "
                            f"against {figure.target:.2f} MHz")
        if not clock.startswith("$glbnet$"):
            failures.append(f"{short_name(clock)} is not on a global clock net")

    # The tool adds the delay between related clocks with the wrong sign,
    # so a design with such a pair has no valid figure for it.
    for line in log.related:
        failures.append(f"related clocks, figures not valid: {line}")

    if log.hold_total:
        failures.append(f"{log.hold_total} hold violations")
    for line in log.errors:
        failures.append(f"tool message: {line}")

    arrivals = None
    if report is not None:
        for clock, figure in report.get("fmax", {}).items():
            if clock in log.clocks and abs(log.clocks[clock].fmax - figure["achieved"]) > 0.01:
                failures.append(f"report and log differ on {short_name(clock)}")
        arrivals = hold_arrivals(report)

    if exit_status != 0 and not failures:
        failures.append(f"nextpnr exit status {exit_status}")
    return failures, arrivals


def table(log, arrivals):
    rows = [f"  {'clock':12s} {'target':>8s} {'Fmax':>8s} {'setup':>6s}  hold"]
    for clock in sorted(log.clocks):
        figure = log.clocks[clock]
        flagged = log.hold_by_clock.get(clock, 0)
        if arrivals is not None and clock in arrivals:
            margin = arrivals[clock] - LARGEST_HOLD_NS
            hold = f"{flagged} flagged, earliest arrival {arrivals[clock]:.3f} ns, margin {margin:.3f} ns"
        else:
            hold = f"{flagged} flagged, no slack figure from the tool"
        rows.append(f"  {short_name(clock):12s} {figure.target:8.2f} {figure.fmax:8.2f} "
                    f"{'pass' if figure.passed else 'FAIL':>6s}  {hold}")
    for clock in sorted(log.idle):
        rows.append(f"  {short_name(clock):12s} {'':8s} {'':8s} {'':>6s}  no paths within the clock")
    rows.append("  I/O paths    not analysed for hold by the tool, judged by the interface budgets")
    for launch, capture in log.hold_cross:
        rows.append(f"  hold violation {short_name(launch)} -> {short_name(capture)}")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--report", help="nextpnr --report JSON")
    parser.add_argument("--status", type=int, default=0, help="nextpnr exit status")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as handle:
            log = parse_log(handle.read())
        report = None
        if arguments.report:
            with open(arguments.report) as handle:
                report = json.load(handle)
    except (OSError, ValueError, LogError) as error:
        print(f"  unreadable: {error}")
        print("  result: FAIL")
        return 1

    failures, arrivals = judge(log, report, arguments.status)
    print(table(log, arrivals))
    for failure in failures:
        print(f"  fail: {failure}")
    print(f"  result: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
