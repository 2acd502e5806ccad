#!/usr/bin/env python3
# ============================================================================
# check_hold_skew.py : hold slack with clock tree skew, interface budgets
# ============================================================================
import argparse
import json
import pathlib
import re
import sys
from collections import defaultdict
from dataclasses import dataclass

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from pnr_report import LogError, parse_log  # noqa: E402

DATABASE_ROOTS = ("/usr/local/share/trellis/database", "/usr/share/trellis/database")
DEVICE = "LFE5U-85F"
SPEED = "speed_8"

# ----------------------------------------------------------------------------
# Allowances where the device data has no figure
# ----------------------------------------------------------------------------
# Every figure here is assumed. A stage of the clock tree without a database
# delay is taken as anywhere between zero and its allowance, so two registers
# whose clock routes part at a stage see at most the allowances of the stages
# below it on the capture side.
ALLOWANCE_NS = {
    "dcc":      0.10,   # DCC cell, CLKI to CLKO
    "centre":   0.05,   # switch in the clock centre (DCC output, quadrant feed)
    "quadrant": 0.10,   # quadrant row from the centre to a spine
    "spine":    0.10,   # spine from its row to the tap row
    "branch":   0.05,   # branch from the tap to the tile
    "switch":   0.03,   # any other switch with no database figure
}

# Register data pin without a hold figure in the database (the largest slice
# data hold of the speed 8 cell data).
ASSUMED_HOLD_NS = 0.232

PIP = re.compile(r"^X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(\S+)->(-?\d+)_(-?\d+)_(\S+)$")
WIRE = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")
SLICE_BEL = re.compile(r"^X(\d+)/Y(\d+)/SLICE([ABCD])\.(FF|K)([01])$")
TILE_BEL = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")
GLOBAL_INDEX = re.compile(r"^G_(?:HPBX|VPTX|HPRX)(\d\d)00$")
EVENT = re.compile(r"^(posedge|negedge) (\S+)$")
GLOBAL_ROUTED = re.compile(r"^Info:\s+routing clock net (\S+) using global (\d+)$")
GLOBAL_PROMOTED = re.compile(r"^Info:\s+promoting clock net (\S+) to global network$")
LC_INPUT = re.compile(r"(J?[ABCDM]|CLK|LSR|CE)\d")
LC_OUTPUT = re.compile(r"J?[FQ]|CLK\d")


class CheckError(Exception):
    pass


@dataclass(frozen=True)
class Stage:
    name: str
    early: float
    late: float
    assumed: bool


# ----------------------------------------------------------------------------
# Device data
# ----------------------------------------------------------------------------
class Device:
    def __init__(self, root):
        root = pathlib.Path(root)
        timing = root / "ECP5" / "timing" / SPEED
        self.files = [timing / "interconnect.json", timing / "cells.json",
                      root / "ECP5" / DEVICE / "globals.json"]
        try:
            interconnect = json.loads(self.files[0].read_text())
            cells = json.loads(self.files[1].read_text())
            globals_info = json.loads(self.files[2].read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"timing database unreadable: {error}")

        try:
            self.pips = {name: (min(entry["delay"]) / 1000, max(entry["delay"]) / 1000,
                                min(entry["fanout"]) / 1000, max(entry["fanout"]) / 1000)
                         for name, entry in interconnect.items()}

            # hold per cell family and pin, the largest over the family's modes
            self.holds = defaultdict(dict)
            lut = []
            for name, entries in cells.items():
                family = name.split(":")[0]
                for entry in entries:
                    if entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                        hold = max(entry["hold"]) / 1000
                        self.holds[family][entry["pin"]] = max(hold, self.holds[family].get(entry["pin"], hold))
                    if family == "SLOGICB" and entry["type"] == "IOPath" and entry["to_pin"] in ("F0", "F1") \
                            and re.fullmatch(r"[ABCD][01]", str(entry["from_pin"])):
                        lut += entry["rising"] + entry["falling"]

            self.quadrants = globals_info["quadrants"]
            self.taps = {int(name[1:]): span for name, span in globals_info["taps"].items()}
            self.spines = {name: (spine["x"], spine["y"]) for name, spine in globals_info["spines"].items()}
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError(f"timing database not in the expected form: {error!r}")
        if not lut or "SLOGICB" not in self.holds:
            raise CheckError("cells.json has no SLOGICB figures")
        self.lut = (min(lut) / 1000, max(lut) / 1000)

        # input buffer, ball to fabric, per I/O standard
        self.input_buffer = {}
        for name, entries in cells.items():
            match = re.fullmatch(r"PIO:IOTYPE=(\w+)", name)
            for entry in entries if match else []:
                if entry.get("type") == "IOPath" and entry.get("from_pin") == "PAD" and entry.get("to_pin") == "PADDI":
                    delays = entry["rising"] + entry["falling"]
                    self.input_buffer[match.group(1)] = (min(delays) / 1000, max(delays) / 1000)

    def quadrant(self, x, y):
        for name, box in self.quadrants.items():
            if box["x0"] <= x <= box["x1"] and box["y0"] <= y <= box["y1"]:
                return name
        raise CheckError(f"tile ({x},{y}) is in no quadrant")

    def tap(self, x):
        for column, span in self.taps.items():
            if span["lx0"] <= x <= span["lx1"]:
                return column, "L"
            if span["rx0"] <= x <= span["rx1"]:
                return column, "R"
        raise CheckError(f"column {x} has no clock tap")

    def hold(self, family, pin):
        table = self.holds.get(family, {})
        if pin in table:
            return table[pin], False
        matches = [hold for name, hold in table.items() if re.fullmatch(re.escape(pin) + r"\d", name)]
        if matches:
            return max(matches), False
        return ASSUMED_HOLD_NS, True


def find_database(explicit):
    for root in ([explicit] if explicit else DATABASE_ROOTS):
        if pathlib.Path(root, "ECP5", "timing", SPEED).is_dir():
            return root
    raise CheckError("no Trellis timing database found (looked in " +
                     ", ".join([explicit] if explicit else DATABASE_ROOTS) + ")")


# ----------------------------------------------------------------------------
# Switch classes, after the rule Project Trellis used to fit its data
# ----------------------------------------------------------------------------
def span_class(wire):
    if wire[:1] in ("H", "V") and wire[1:3].isdigit() and len(wire) > 3:
        return f"span{wire[2]}{wire[0].lower()}{wire[3].lower()}"
    return None


def offset_suffix(source, sink):
    rows = sink[1] - source[1]
    columns = sink[0] - source[0]
    text = (f"n{-rows}" if rows < 0 else f"s{rows}" if rows > 0 else "") + \
           (f"w{-columns}" if columns < 0 else f"e{columns}" if columns > 0 else "")
    return "_" + text if text else ""


def pip_class(source, sink, source_xy, sink_xy):
    if "FCO" in source or "FCI" in sink or "F5" in source or "FX" in source or "FXA" in sink or "FXB" in sink:
        return "zero"
    if source.startswith("JCLK"):
        source = source[1:]
    if source.endswith("_SLICE") or source.startswith("MUX") or sink.endswith("_SLICE"):
        return "slice_internal"
    if source.endswith("_EBR") or sink.endswith("_EBR"):
        return "ebr_internal"
    if LC_INPUT.match(sink):
        if LC_OUTPUT.match(source):
            return f"{source[:-1].lower()}_to_{sink[:-1].lower()}"
        if span_class(source):
            return f"{span_class(source)}_to_{sink[:-1].lower()}{offset_suffix(source_xy, sink_xy)}"
        return None
    if span_class(sink):
        if LC_OUTPUT.match(source):
            return f"{source[:-1].lower()}_to_{span_class(sink)}{offset_suffix(source_xy, sink_xy)}"
        if span_class(source):
            return f"{span_class(source)}_to_{span_class(sink)}{offset_suffix(source_xy, sink_xy)}"
        return None
    if source.startswith("LSR") and sink.startswith("MUXLSR"):
        return "lsr_to_muxlsr"
    return None


# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
def split_wire(wire):
    match = WIRE.match(wire)
    if not match:
        raise CheckError(f"unparsed wire name {wire!r}")
    return int(match.group(1)), int(match.group(2)), match.group(3)


class Route:
    """One net's routing: every bound wire and the switch that drives it."""

    def __init__(self, net, text):
        self.net = net
        self.uphill = {}
        self.fanout = defaultdict(int)
        fields = text.split(";")
        if fields and fields[-1] == "":
            fields.pop()
        if len(fields) % 3 != 0 or not fields:
            raise CheckError(f"net {net}: ROUTING is not a list of wire, switch and strength")
        for index in range(0, len(fields), 3):
            wire, pip, strength = fields[index:index + 3]
            split_wire(wire)
            if not strength.isdigit():
                raise CheckError(f"net {net}: unparsed strength {strength!r}")
            if not pip:
                self.uphill[wire] = None
                continue
            match = PIP.match(pip)
            if not match:
                raise CheckError(f"net {net}: unparsed switch {pip!r}")
            x, y = int(match.group(1)), int(match.group(2))
            source = (x + int(match.group(3)), y + int(match.group(4)), match.group(5))
            sink = (x + int(match.group(6)), y + int(match.group(7)), match.group(8))
            if f"X{sink[0]}/Y{sink[1]}/{sink[2]}" != wire:
                raise CheckError(f"net {net}: switch {pip} does not drive {wire}")
            self.uphill[wire] = (pip, source, sink)
            self.fanout[f"X{source[0]}/Y{source[1]}/{source[2]}"] += 1


class Design:
    def __init__(self, path):
        try:
            data = json.loads(pathlib.Path(path).read_text())
            modules = data["modules"]
            top = modules["top"] if "top" in modules else next(iter(modules.values()))
            self.cells = top["cells"]
            netnames = top["netnames"]
        except (OSError, ValueError, KeyError, StopIteration) as error:
            raise CheckError(f"routed design unreadable: {error}")

        self.net_of_bit = {}
        self.routing = {}
        for name, net in netnames.items():
            for bit in net.get("bits", []):
                if isinstance(bit, int):
                    self.net_of_bit.setdefault(bit, name)
            if "ROUTING" in net.get("attributes", {}):
                self.routing[name] = net["attributes"]["ROUTING"]
        self.routes = {}

        self.drivers = {}
        for cell_name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    net = self.port_net(cell_name, port)
                    if net is not None:
                        self.drivers[net] = (cell_name, port)

    def port_net(self, cell_name, port):
        bits = self.cells[cell_name].get("connections", {}).get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return None
        return self.net_of_bit.get(bits[0])

    def route(self, net):
        if net not in self.routes:
            if net not in self.routing or not self.routing[net].strip():
                raise CheckError(f"net {net} has no routing in the routed design")
            self.routes[net] = Route(net, self.routing[net])
        return self.routes[net]

    def bel(self, cell_name):
        bel = self.cells[cell_name].get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            raise CheckError(f"cell {cell_name} is not placed")
        return bel


# ----------------------------------------------------------------------------
# Clock arrival along the routed tree
# ----------------------------------------------------------------------------
class ClockTree:
    def __init__(self, design, device):
        self.design = design
        self.device = device
        self.memo = {}

    def pin_wire(self, cell_name, port):
        cell = self.design.cells[cell_name]
        bel = self.design.bel(cell_name)
        kind = cell["type"]
        slice_bel = SLICE_BEL.match(bel)
        if slice_bel:
            x, y, letter, part, half = slice_bel.groups()
            index = "ABCD".index(letter)
            if port == "CLK":
                return f"X{x}/Y{y}/CLK{index}_SLICE"
            if port == "WCK":
                return f"X{x}/Y{y}/WCK{index}_SLICE"
            if part == "K" and port in ("A", "B", "C", "D"):
                return f"X{x}/Y{y}/{port}{2 * index + int(half)}_SLICE"
        tile = TILE_BEL.match(bel)
        if kind == "DCCA" and tile:
            return f"X0/Y0/G_{'CLKI' if port == 'CLKI' else 'CLKO'}_{tile.group(3)}"
        if tile and kind == "DP16KD":
            return f"X{tile.group(1)}/Y{tile.group(2)}/J{port}_EBR"
        if tile and kind in ("IOLOGIC", "SIOLOGIC"):
            return f"X{tile.group(1)}/Y{tile.group(2)}/J{port}{tile.group(3)[-1]}_{kind}"
        if tile and kind == "EHXPLLL":
            return f"X{tile.group(1)}/Y{tile.group(2)}/{port}_PLL"
        raise CheckError(f"no wire rule for {kind} {cell_name}.{port} at {bel}")

    def arrival(self, cell_name, port):
        """Stages from the clock root to one clock or LUT input pin."""
        net = self.design.port_net(cell_name, port)
        if net is None:
            raise CheckError(f"{cell_name}.{port} is not connected")
        return net, self.wire_stages(net, self.pin_wire(cell_name, port))

    def wire_stages(self, net, wire):
        key = (net, wire)
        if key in self.memo:
            if self.memo[key] is None:
                raise CheckError(f"net {net}: the routing loops at {wire}")
            return self.memo[key]
        self.memo[key] = None
        route = self.design.route(net)
        if wire in route.uphill and route.uphill[wire] is not None:
            pip, source, sink = route.uphill[wire]
            source_wire = f"X{source[0]}/Y{source[1]}/{source[2]}"
            stages = self.upstream(net, source_wire) + [self.switch_stage(route, pip, source, sink)]
        elif wire in route.uphill:
            stages = self.root_or_branch(net, wire)
        else:
            stages = self.implicit(net, wire)
        self.memo[key] = stages
        return stages

    def upstream(self, net, wire):
        route = self.design.route(net)
        if wire in route.uphill:
            return self.wire_stages(net, wire)
        return self.implicit(net, wire)

    def switch_stage(self, route, pip, source, sink):
        name = pip_class(source[2], sink[2], source[:2], sink[:2])
        if name == "zero":
            return Stage(pip, 0.0, 0.0, False)
        if name in self.device.pips:
            base_low, base_high, fan_low, fan_high = self.device.pips[name]
            fanout = route.fanout[f"X{source[0]}/Y{source[1]}/{source[2]}"]
            return Stage(pip, base_low + fanout * fan_low, base_high + fanout * fan_high, False)
        centre = source[:2] == (0, 0) and sink[:2] == (0, 0)
        return Stage(pip, 0.0, ALLOWANCE_NS["centre" if centre else "switch"], True)

    def root_or_branch(self, net, wire):
        x, y, base = split_wire(wire)
        index = GLOBAL_INDEX.match(base)
        if index and base.startswith("G_HPBX"):
            column, side = self.device.tap(x)
            tap = f"X{column}/Y{y}/{side}_HPBX{index.group(1)}00"
            stage = Stage(f"branch {tap} -> {wire}", 0.0, ALLOWANCE_NS["branch"], True)
            return self.upstream(net, tap) + [stage]
        return self.driver_stages(net, wire)

    def implicit(self, net, wire):
        x, y, base = split_wire(wire)
        index = GLOBAL_INDEX.match(base)
        if not index:
            raise CheckError(f"net {net}: wire {wire} has no driver in the routing")
        quadrant = self.device.quadrant(x, y)
        if base.startswith("G_VPTX"):
            column, _ = self.device.tap(x)
            spine = self.device.spines.get(f"{quadrant}{column}")
            if spine is None:
                raise CheckError(f"net {net}: no spine for tap column {column} in {quadrant}")
            source = f"X{spine[0]}/Y{spine[1]}/{base}"
            if source == wire:
                raise CheckError(f"net {net}: spine wire {wire} has no driver in the routing")
            stage = Stage(f"spine {source} -> {wire}", 0.0, ALLOWANCE_NS["spine"], True)
            return self.upstream(net, source) + [stage]
        if base.startswith("G_HPRX"):
            source = f"X0/Y0/G_{quadrant}PCLK{int(index.group(1))}"
            stage = Stage(f"quadrant {source} -> {wire}", 0.0, ALLOWANCE_NS["quadrant"], True)
            return self.upstream(net, source) + [stage]
        raise CheckError(f"net {net}: wire {wire} has no driver in the routing")

    def driver_stages(self, net, wire):
        driver = self.design.drivers.get(net)
        if driver is None:
            raise CheckError(f"net {net} has no driver cell")
        cell_name, port = driver
        kind = self.design.cells[cell_name]["type"]
        if kind == "DCCA":
            _, stages = self.arrival(cell_name, "CLKI")
            return stages + [Stage(f"DCC {cell_name}", 0.0, ALLOWANCE_NS["dcc"], True)]
        if kind == "TRELLIS_COMB" and port == "F":
            inputs = [pin for pin in ("A", "B", "C", "D") if self.design.port_net(cell_name, pin)
                      and self.design.drivers.get(self.design.port_net(cell_name, pin), ("", ""))[0]
                      not in ("$PACKER_GND", "$PACKER_VCC")]
            if len(inputs) != 1:
                raise CheckError(f"clock net {net} passes {cell_name} with {len(inputs)} live inputs")
            _, stages = self.arrival(cell_name, inputs[0])
            low, high = self.device.lut
            return stages + [Stage(f"LUT {cell_name}", low, high, False)]
        return [Stage(f"root {cell_name}.{port}", 0.0, 0.0, False)]


def skew(launch, capture):
    """Capture late less launch early, with the shared part of the tree credited."""
    common = 0
    while common < min(len(launch), len(capture)) and launch[common] == capture[common]:
        common += 1
    early = sum(stage.early for stage in launch)
    late = sum(stage.late for stage in capture)
    credit = sum(stage.late - stage.early for stage in launch[:common])
    return early, late, credit, late - early - credit


# ----------------------------------------------------------------------------
# Launch and capture pins of the data paths
# ----------------------------------------------------------------------------
CLOCKED = {"TRELLIS_FF": "CLK", "IOLOGIC": "CLK", "SIOLOGIC": "CLK"}
RAM_WRITE = re.compile(r"^(WAD\d|WD\d?|WRE|WCK)$")
HOLD_FAMILY = {"TRELLIS_FF": "SLOGICB", "TRELLIS_COMB": "SDPRAME", "DP16KD": "DP16KD",
               "IOLOGIC": "IOLOGIC", "SIOLOGIC": "IOLOGIC"}


def clock_ports(cell):
    kind = cell["type"]
    if kind in CLOCKED:
        return [CLOCKED[kind]]
    if kind == "TRELLIS_COMB" and cell.get("connections", {}).get("WCK"):
        return ["WCK"]
    # In the 36-bit modes one port's data pins serve the other port, so a
    # block RAM pin is matched to a clock by the net it is on.
    if kind == "DP16KD":
        return ["CLKA", "CLKB"]
    return []


class Launches:
    """Clocked pins that can launch the value on a net."""

    def __init__(self, design):
        self.design = design
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = frozenset()
        driver = self.design.drivers.get(net)
        found = set()
        if driver is not None:
            cell_name, port = driver
            cell = self.design.cells[cell_name]
            found |= {(cell_name, clock) for clock in clock_ports(cell)}
            if cell["type"] in ("TRELLIS_COMB", "TRELLIS_RAMW", "CCU2C", "LUT4"):
                for pin, direction in cell.get("port_directions", {}).items():
                    if direction == "input" and not RAM_WRITE.match(pin):
                        upstream = self.design.port_net(cell_name, pin)
                        if upstream is not None:
                            found |= self.of(upstream)
        self.memo[net] = frozenset(found)
        return self.memo[net]


# ----------------------------------------------------------------------------
# Hold slack per clock
# ----------------------------------------------------------------------------
@dataclass
class Path:
    launch: str
    capture: str
    data: float
    hold: float
    early: float
    late: float
    credit: float
    skew: float
    slack: float
    hold_assumed: bool


def split_event(event, where):
    match = EVENT.match(event)
    if not match:
        raise CheckError(f"{where}: unparsed clock event {event!r}")
    return match.group(1), match.group(2)


def analyse(design, device, report):
    nets = report.get("detailed_net_timings")
    if nets is None:
        raise CheckError("report has no detailed_net_timings (nextpnr needs --detailed-timing-report)")
    tree = ClockTree(design, device)
    launches = Launches(design)
    paths = defaultdict(list)
    unrelated = 0

    # A clock net without routing leaves its registers unclocked, so its
    # paths are counted and left out rather than stopping the check.
    unrouted = {}
    for entry in nets:
        for event in [entry.get("event", "")] + [endpoint.get("event", "") for endpoint in entry.get("endpoints", [])]:
            match = EVENT.match(event)
            if match and match.group(2) not in design.routing:
                unrouted.setdefault(match.group(2), 0)
            elif match and not design.routing[match.group(2)].strip():
                unrouted.setdefault(match.group(2), 0)

    for entry in nets:
        try:
            launch_event, driver, endpoints = entry["event"], entry["driver"], entry["endpoints"]
        except KeyError as error:
            raise CheckError(f"detailed net timing entry without {error}")
        if launch_event == "<async>":
            continue
        launch_edge, launch_clock = split_event(launch_event, driver)
        if launch_clock in unrouted:
            unrouted[launch_clock] += len(endpoints)
            continue
        net = design.port_net(driver, entry.get("port", ""))
        if net is None:
            raise CheckError(f"driver {driver}.{entry.get('port')} is not in the routed design")
        pins = sorted(pin for pin in launches.of(net) if design.port_net(*pin) == launch_clock)
        if not pins:
            raise CheckError(f"no register on {launch_clock} launches net {net}")

        for endpoint in endpoints:
            try:
                capture_event, cell_name, port = endpoint["event"], endpoint["cell"], endpoint["port"]
                data = float(endpoint["delay"][0])
            except (KeyError, IndexError, TypeError, ValueError) as error:
                raise CheckError(f"endpoint of {net} unparsed: {error}")
            if capture_event == "<async>":
                continue
            capture_edge, capture_clock = split_event(capture_event, cell_name)
            if capture_clock in unrouted:
                unrouted[capture_clock] += 1
                continue
            if capture_edge != launch_edge or capture_edge != "posedge":
                raise CheckError(f"{launch_event} -> {capture_event} at {cell_name}.{port}: "
                                 "only rising-edge paths are handled")
            cell = design.cells.get(cell_name)
            if cell is None:
                raise CheckError(f"endpoint {cell_name} is not in the routed design")
            captures = [clock for clock in clock_ports(cell) if design.port_net(cell_name, clock) == capture_clock]
            if not captures:
                raise CheckError(f"no clock pin of {cell['type']} {cell_name} is on {capture_clock}")

            family = HOLD_FAMILY.get(cell["type"])
            if family is None:
                raise CheckError(f"no hold figure for {cell['type']} {cell_name}.{port}")
            hold, hold_assumed = device.hold(family, port)

            worst = None
            for capture_port in captures:
                _, capture = tree.arrival(cell_name, capture_port)
                for pin in pins:
                    _, launch = tree.arrival(*pin)
                    if launch[0] != capture[0]:
                        continue
                    early, late, credit, spread = skew(launch, capture)
                    if worst is None or spread > worst[3]:
                        worst = (early, late, credit, spread, pin)
            if worst is None:
                unrelated += 1
                continue
            early, late, credit, spread, pin = worst
            paths[(launch_clock, capture_clock)].append(
                Path(f"{pin[0]}.{pin[1]}", f"{cell_name}.{port}", data, hold, early, late, credit,
                     spread, data - hold - spread, hold_assumed))
    return paths, unrelated, unrouted


def short_name(clock):
    return clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def judge(log, paths, unrouted, promoted, global_routes):
    failures = []
    if log.hold_total:
        failures.append(f"the tool flags {log.hold_total} hold violations")
    for clock in promoted:
        if clock not in global_routes and "$glbnet$" + clock not in global_routes:
            failures.append(f"clock {short_name(clock)} was promoted to a global but the tool never routed it "
                            "onto the global network")
    for clock, count in sorted(unrouted.items()):
        failures.append(f"clock {short_name(clock)} has no routing in the routed design, so its registers "
                        f"have no clock ({count} endpoints not checked)")
    for clock in log.clocks:
        if clock in unrouted:
            continue
        if not paths.get((clock, clock)):
            failures.append(f"clock {short_name(clock)} has no register path in the report")
    for clock in log.idle:
        if paths.get((clock, clock)):
            failures.append(f"clock {short_name(clock)} is idle in the log but has paths in the report")
    for line in log.related:
        pair = re.match(r"^posedge (\S+)\s+-> posedge (\S+)\s+:", line)
        if pair and not paths.get((pair.group(1), pair.group(2))):
            failures.append(f"related pair {line.split(':')[0].strip()} has no path checked")
    for (launch, capture), group in sorted(paths.items()):
        worst = min(group, key=lambda path: path.slack)
        if worst.slack < 0:
            negative = sum(1 for path in group if path.slack < 0)
            failures.append(f"{short_name(launch)} -> {short_name(capture)}: {negative} paths below zero, "
                            f"worst {worst.slack:.3f} ns at {worst.capture}")
    return failures


def table(paths, log, unrelated, unrouted, device):
    rows = ["  allowances (assumed, ns): " +
            ", ".join(f"{name} {value:.2f}" for name, value in ALLOWANCE_NS.items()),
            "  database: " + ", ".join(str(path) for path in device.files),
            f"  {'clock':22s} {'paths':>6s} {'data':>6s} {'hold':>6s} {'launch':>7s} {'capture':>7s} "
            f"{'credit':>6s} {'skew':>6s} {'slack':>7s}  worst path"]
    for (launch, capture), group in sorted(paths.items()):
        worst = min(group, key=lambda path: path.slack)
        name = short_name(launch) if launch == capture else f"{short_name(launch)}->{short_name(capture)}"
        flag = " (hold assumed)" if worst.hold_assumed else ""
        rows.append(f"  {name:22s} {len(group):6d} {worst.data:6.3f} {worst.hold:6.3f} {worst.early:7.3f} "
                    f"{worst.late:7.3f} {worst.credit:6.3f} {worst.skew:6.3f} {worst.slack:7.3f}  "
                    f"{worst.launch} -> {worst.capture}{flag}")
    for clock in sorted(log.idle):
        rows.append(f"  {short_name(clock):22s} no paths within the clock")
    for clock in sorted(unrouted):
        rows.append(f"  {short_name(clock):22s} not routed, no figure")
    assumed = sum(1 for group in paths.values() for path in group if path.hold_assumed)
    rows.append(f"  endpoints with an assumed hold time: {assumed}")
    rows.append(f"  endpoints between unrelated clocks, not a hold question: {unrelated}")
    return "\n".join(rows)


# ----------------------------------------------------------------------------
# Clock figures for the interface budgets
# ----------------------------------------------------------------------------
def total(stages):
    return sum(stage.early for stage in stages), sum(stage.late for stage in stages)


def io_figures(design, device):
    tree = ClockTree(design, device)
    rows = []

    # PLL compensation: the reference and feedback routes, and the tree to the I/O cells
    for name, cell in sorted(design.cells.items()):
        if cell["type"] != "EHXPLLL":
            continue
        clock = "$glbnet$" + (design.port_net(name, "CLKOP") or "")
        _, reference = tree.arrival(name, "CLKI")
        _, feedback = tree.arrival(name, "CLKFB")
        row = (f"  {name}: reference {total(reference)[0]:.3f} to {total(reference)[1]:.3f}, "
               f"feedback {total(feedback)[0]:.3f} to {total(feedback)[1]:.3f}")
        cells = [cell_name for cell_name, other in design.cells.items()
                 if other["type"] in ("IOLOGIC", "SIOLOGIC") and design.port_net(cell_name, "CLK") == clock]
        if cells:
            arrivals = [total(tree.arrival(cell_name, "CLK")[1]) for cell_name in cells]
            row += f", tree to {len(cells)} I/O cells {min(a[0] for a in arrivals):.3f} to " \
                   f"{max(a[1] for a in arrivals):.3f}"
        rows.append(row)

    # route into each DCC, database part only
    for name, cell in sorted(design.cells.items()):
        if cell["type"] == "DCCA" and design.port_net(name, "CLKI"):
            _, stages = tree.arrival(name, "CLKI")
            known = [stage for stage in stages if not stage.assumed]
            rows.append(f"  {name}: route to CLKI {total(known)[0]:.3f} to {total(known)[1]:.3f} from the "
                        f"database, {len(stages) - len(known)} stages assumed")

    # largest skew between the I/O cells of one clock
    clocks = defaultdict(list)
    for cell_name, cell in design.cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            clocks[design.port_net(cell_name, "CLK")].append(cell_name)
    for clock, cells in sorted(clocks.items()):
        if clock is None or not design.routing.get(clock, "").strip():
            continue
        chains = [tree.arrival(cell_name, "CLK")[1] for cell_name in cells]
        worst = max((skew(first, second)[3] for first in chains for second in chains if first is not second),
                    default=0.0)
        rows.append(f"  {short_name(clock)}: {len(cells)} I/O cells, largest skew {worst:.3f}")
    return "\n".join(rows)


# ----------------------------------------------------------------------------
# Interface budgets of the clock plan, section 3
# ----------------------------------------------------------------------------
# Figures of the bridge, the SDRAM parts, the PHYs and the board are assumed.
# The cell figures are the speed 8 data: an output register drives its ball
# 2.837 to 3.211 ns after its edge (tristate 2.876 to 3.305 ns), and an input
# register needs its data from 1.287 ns before its edge until 0.663 ns before.
BRIDGE_PERIOD_NS    = 10.0
BRIDGE_VALID_NS     = (1.0, 7.0)    # output valid after CLK (a)
BRIDGE_DISABLE_NS   = 7.0           # output disable after CLK (a)
BRIDGE_SETUP_NS     = 1.0           # (a)
BRIDGE_HOLD_NS      = 0.0           # (a)
BRIDGE_FLIGHT_NS    = 0.3           # CLK and each signal (a)
BRIDGE_CLOCK_IOTYPE = "LVCMOS33"
OUTPUT_NS           = (2.837, 3.211)
TRISTATE_NS         = (2.876, 3.305)
INPUT_SETUP_NS      = 1.287
INPUT_RELEASE_NS    = 0.663

SDRAM_SETUP_NS      = 1.597         # 6.808 - 3.711 - 1.5
SDRAM_HOLD_NS       = 2.851         # 7.5 + 3.337 - 7.186 - 0.8
SDRAM_READ_SETUP_NS = 0.627         # 30.0 - 1.287 - 28.086
SDRAM_READ_HOLD_NS  = 3.171         # 32.508 - 30.0 + 0.663

TX_SKEW_LIMIT_NS    = 0.5           # PHY limit on TXC to data skew (a)
TX_CELL_SKEW_NS     = 0.034         # ODDRX1F and LVCMOS25 spread
TX_BOARD_SKEW_NS    = 0.05          # board match of TXC and data (a)

RX_SETUP_NS         = 0.648         # 1.2 - 0.552
RX_HOLD_NS          = 1.2

# I/O cells of each interface, by cell name
IO_GROUPS = [
    ("bridge",           re.compile(r"^(ft_|u_bridge_io\.)")),
    ("SDRAM a",          re.compile(r"^(sda_|u_sda_io\.)")),
    ("SDRAM b",          re.compile(r"^(sdb_|u_sdb_io\.)")),
    ("RGMII 0 transmit", re.compile(r"^rgmii0_tx")),
    ("RGMII 1 transmit", re.compile(r"^rgmii1_tx")),
    ("RGMII 2 transmit", re.compile(r"^rgmii2_tx")),
    ("RGMII 3 transmit", re.compile(r"^rgmii3_tx")),
    ("RGMII receive",    re.compile(r"^rgmii\d_rx")),
]


def io_groups(design):
    groups = defaultdict(list)
    for cell_name, cell in sorted(design.cells.items()):
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        names = [name for name, pattern in IO_GROUPS if pattern.match(cell_name)]
        if len(names) != 1:
            raise CheckError(f"I/O cell {cell_name} is in {len(names)} interface groups")
        groups[names[0]].append(cell_name)
    for name, _ in IO_GROUPS:
        if name not in groups:
            raise CheckError(f"no I/O cell of the {name} interface")
    return groups


def largest_skew(tree, cells):
    chains = [tree.arrival(cell_name, "CLK")[1] for cell_name in cells]
    return max((skew(first, second)[3] for first in chains for second in chains if first is not second),
               default=0.0)


def bridge_offset(design, device, tree, cells):
    """Range of c, bridge_clk at the I/O cells after ft_clk at its ball."""
    clocks = {design.port_net(cell_name, "CLK") for cell_name in cells}
    if len(clocks) != 1:
        raise CheckError(f"bridge I/O cells on {len(clocks)} clocks")
    clock = clocks.pop()
    plls = [name for name, cell in design.cells.items()
            if cell["type"] == "EHXPLLL" and "$glbnet$" + (design.port_net(name, "CLKOP") or "") == clock]
    if len(plls) != 1:
        raise CheckError(f"{len(plls)} PLLs drive the bridge clock {clock}")
    if BRIDGE_CLOCK_IOTYPE not in device.input_buffer:
        raise CheckError(f"cells.json has no {BRIDGE_CLOCK_IOTYPE} input buffer")
    buffer = device.input_buffer[BRIDGE_CLOCK_IOTYPE]
    reference = tree.arrival(plls[0], "CLKI")[1]
    feedback = tree.arrival(plls[0], "CLKFB")[1]

    # The PLL puts CLKFB in phase with CLKI, so the part of the tree that the
    # feedback shares with an I/O cell's clock cancels.
    low = high = None
    for cell_name in cells:
        chain = tree.arrival(cell_name, "CLK")[1]
        common = 0
        while common < min(len(chain), len(feedback)) and chain[common] == feedback[common]:
            common += 1
        early = buffer[0] + total(reference)[0] + total(chain[common:])[0] - total(feedback[common:])[1]
        late = buffer[1] + total(reference)[1] + total(chain[common:])[1] - total(feedback[common:])[0]
        low = early if low is None else min(low, early)
        high = late if high is None else max(high, late)
    return low, high, total(feedback)


def receive_offsets(design, device, tree):
    """Database delay from each receive clock ball to its DCC, zero on the dedicated path."""
    offsets = {}
    for name, cell in sorted(design.cells.items()):
        net = design.port_net(name, "CLKI") if cell["type"] == "DCCA" else None
        match = re.match(r"^(rgmii\d)_rxc", net or "")
        if match:
            stages = tree.arrival(name, "CLKI")[1]
            offsets[match.group(1)] = total([stage for stage in stages if not stage.assumed])
    return offsets


def interface_figures(design, device):
    """Clock figures of the interface budgets on this routing, in ns."""
    tree = ClockTree(design, device)
    groups = io_groups(design)
    figures = {}
    low, high, feedback = bridge_offset(design, device, tree, groups["bridge"])
    figures["c"] = (low, high)
    figures["feedback"] = feedback
    for name, cells in groups.items():
        if name != "RGMII receive":
            figures[name] = largest_skew(tree, cells)
    offsets = receive_offsets(design, device, tree)
    for port in range(4):
        if f"rgmii{port}" not in offsets:
            raise CheckError(f"no DCC for the receive clock of port {port}")
        figures[f"RGMII {port} receive"] = offsets[f"rgmii{port}"]
    return figures


def budgets(figures):
    """Rows of interface, item, figure and margin; a margin below zero fails."""
    rows = []
    low, high = figures["c"]
    skew_bridge = figures["bridge"]
    rows.append(("bridge", "PLL feedback route", f"{figures['feedback'][0]:.3f} to {figures['feedback'][1]:.3f}", None))
    rows.append(("bridge", "c, bridge_clk at the I/O cells after ft_clk", f"{low:.3f} to {high:.3f}", None))
    rows.append(("bridge", "bridge_clk skew between the I/O cells", f"{skew_bridge:.3f}", None))
    arrival = (BRIDGE_VALID_NS[0] + BRIDGE_FLIGHT_NS, BRIDGE_VALID_NS[1] + BRIDGE_FLIGHT_NS)
    edge = (BRIDGE_FLIGHT_NS + low, BRIDGE_FLIGHT_NS + high)
    rows.append(("bridge", "FPGA input setup", "", BRIDGE_PERIOD_NS + edge[0] - arrival[1] - INPUT_SETUP_NS))
    rows.append(("bridge", "FPGA input hold", "", arrival[0] - (edge[1] - INPUT_RELEASE_NS)))
    rows.append(("bridge", "setup at the bridge", "",
                 BRIDGE_PERIOD_NS - (edge[1] + OUTPUT_NS[1] + BRIDGE_FLIGHT_NS) - BRIDGE_SETUP_NS))
    rows.append(("bridge", "hold at the bridge", "", edge[0] + OUTPUT_NS[0] + BRIDGE_FLIGHT_NS - BRIDGE_HOLD_NS))
    rows.append(("bridge", "turnaround, FPGA release to bridge drive", "",
                 BRIDGE_PERIOD_NS + OUTPUT_NS[0] - TRISTATE_NS[1] - skew_bridge))
    rows.append(("bridge", "turnaround, bridge release to FPGA drive", "",
                 BRIDGE_PERIOD_NS + edge[0] + TRISTATE_NS[0] - (BRIDGE_DISABLE_NS + BRIDGE_FLIGHT_NS)))

    for name in ("SDRAM a", "SDRAM b"):
        spread = figures[name]
        rows.append((name, "sdram_clk skew between the I/O cells", f"{spread:.3f}", None))
        rows.append((name, "setup at the SDRAM", "", SDRAM_SETUP_NS - spread))
        rows.append((name, "hold at the SDRAM", "", SDRAM_HOLD_NS - spread))
        rows.append((name, "read setup, capture at edge 4", "", SDRAM_READ_SETUP_NS - spread))
        rows.append((name, "read hold, capture at edge 4", "", SDRAM_READ_HOLD_NS - spread))

    for port in range(4):
        name = f"RGMII {port} transmit"
        spread = figures[name]
        rows.append((name, "tx_clk skew between the port's I/O cells", f"{spread:.3f}", None))
        rows.append((name, "skew margin at the PHY", "",
                     TX_SKEW_LIMIT_NS - TX_CELL_SKEW_NS - TX_BOARD_SKEW_NS - spread))

    for port in range(4):
        name = f"RGMII {port} receive"
        early, late = figures[name]
        rows.append((name, "RXC route to its DCC, database", f"{early:.3f} to {late:.3f}", None))
        rows.append((name, "setup margin", "", RX_SETUP_NS + early))
        rows.append((name, "hold margin", "", RX_HOLD_NS - late))
    return rows


def budget_table(rows):
    lines = [f"  {'budget':18s} {'item':44s} {'figure ns':>16s} {'margin ns':>9s}"]
    for interface, item, figure, margin in rows:
        margin_text = f"{margin:9.3f}" if margin is not None else ""
        lines.append(f"  {interface:18s} {item:44s} {figure:>16s} {margin_text}".rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--database", help="Trellis database folder")
    parser.add_argument("--io", action="store_true", help="also judge the interface budgets on this routing")
    arguments = parser.parse_args()

    try:
        device = Device(find_database(arguments.database))
        with open(arguments.log) as handle:
            text = handle.read()
        log = parse_log(text)
        lines = text.splitlines()
        global_routes = {match.group(1) for match in map(GLOBAL_ROUTED.match, lines) if match}
        promoted = [match.group(1) for match in map(GLOBAL_PROMOTED.match, lines) if match]
        with open(arguments.report) as handle:
            report = json.load(handle)
        design = Design(arguments.routed)
        paths, unrelated, unrouted = analyse(design, device, report)
        extra = io_figures(design, device) if arguments.io else ""
        margins = budgets(interface_figures(design, device)) if arguments.io else []
    except (OSError, ValueError, LogError, CheckError) as error:
        print(f"  unreadable: {error}")
        print("  result: FAIL")
        return 1

    failures = judge(log, paths, unrouted, promoted, global_routes)
    failures += [f"budget {interface}, {item}: margin {margin:.3f} ns" for interface, item, _, margin in margins
                 if margin is not None and margin < 0]
    print(table(paths, log, unrelated, unrouted, device))
    if extra:
        print(extra)
    if margins:
        print(budget_table(margins))
        negative = [row for row in margins if row[3] is not None and row[3] < 0]
        print(f"  budgets: {'FAIL' if negative else 'pass'}, smallest margin "
              f"{min(row[3] for row in margins if row[3] is not None):.3f} ns")
    for failure in failures:
        print(f"  fail: {failure}")
    print(f"  result: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
