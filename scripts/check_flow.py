#!/usr/bin/env python3
# ============================================================================
# check_flow.py : device, flow options and clock figures
# ============================================================================

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SPEC = "doc/specification.rst"
LPF = "constraints/atbara.lpf"
CLOCK_GEN = "rtl/io/clock_gen.sv"
FLOW_SCRIPTS = ["scripts/pnr.sh", "scripts/pack.sh", "scripts/ooc.sh"]
NEEDS_LPF = ["scripts/pnr.sh", "scripts/pack.sh"]
FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops"]

# board clock inputs and the specification's clock each one carries
INPUT_CLOCKS = [
    (re.compile(r"ref_clk_(ul|ur|ll)$"), "ref_clk"),
    (re.compile(r"rgmii\d_rxc$"), "rx_clk[n]"),
    (re.compile(r"ft_clk$"), "bridge_clk"),
]

# ECP5 EHXPLLL limits, from the ECP5 family data sheet
PFD_MHZ = (3.125, 400.0)
VCO_MHZ = (400.0, 800.0)
TOLERANCE_MHZ = 0.01


class Unreadable(Exception):
    pass


# ============================================================================
# Specification
# ============================================================================
def read_device(text):
    flat = " ".join(text.split())
    m = re.search(r"The device is the (LFE5U-(\d+)F), speed grade (\d+), in the (\w+) package", flat)
    if not m:
        raise Unreadable(f"{SPEC}: no sentence naming the device, speed grade and package")
    return {"part": m.group(1), "size": f"--{m.group(2)}k", "speed": m.group(3), "package": m.group(4)}


def read_clocks(text):
    """Clock name to (MHz, ppm) from the clock table of section 2.1."""
    m = re.search(r"^2\.1 Clocks\n-+\n(.*?)^\d+\.\d+ ", text, re.S | re.M)
    if not m:
        raise Unreadable(f"{SPEC}: section 2.1 Clocks not found")
    clocks = {}
    for line in m.group(1).splitlines():
        row = re.match(r"(\w+(?:\[n\])?)\s+(\d+(?:\.\d+)?) MHz(?:, (\d+) ppm)?\s", line + " ")
        if row:
            clocks[row.group(1)] = (float(row.group(2)), float(row.group(3) or 0))
    for name in ("ref_clk", "rx_clk[n]", "bridge_clk"):
        if name not in clocks:
            raise Unreadable(f"{SPEC}: clock {name} not found in section 2.1")
    return clocks


# ============================================================================
# Flow scripts
# ============================================================================
def commands(text, program):
    """Each invocation of program, continuation lines joined and comments removed."""
    joined = []
    pending = ""
    for line in text.splitlines():
        if line.lstrip().startswith("#"):
            continue
        line = re.sub(r"\s#.*$", "", line)
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        joined.append(pending + line)
        pending = ""
    if pending:
        joined.append(pending)
    return [line[line.index(program):] for line in joined if re.search(rf"(?<![\w-]){program}\b", line)]


def check_scripts(root, device, faults):
    for name in FLOW_SCRIPTS:
        path = root / name
        if not path.is_file():
            raise Unreadable(f"{name} not found")
        found = commands(path.read_text(), "nextpnr-ecp5")
        if not found:
            raise Unreadable(f"{name}: no nextpnr-ecp5 command found")
        for command in found:
            words = command.split()
            if device["size"] not in words:
                faults.append(f"{name}: nextpnr-ecp5 without {device['size']} for the {device['part']}")
            others = [w for w in words if re.fullmatch(r"--(um5g-|um-)?\d+k", w) and w != device["size"]]
            if others:
                faults.append(f"{name}: nextpnr-ecp5 with {' '.join(others)}")
            for option, value in (("--package", device["package"]), ("--speed", device["speed"])):
                given = [words[i + 1] for i, w in enumerate(words[:-1]) if w == option]
                if given != [value]:
                    faults.append(f"{name}: nextpnr-ecp5 {option} {' '.join(given) or 'missing'}, "
                                  f"the specification sets {value}")
            for option in FORBIDDEN:
                if option in words:
                    faults.append(f"{name}: nextpnr-ecp5 with {option}")
            if name in NEEDS_LPF:
                lpfs = [words[i + 1] for i, w in enumerate(words[:-1]) if w == "--lpf"]
                if lpfs != [LPF]:
                    faults.append(f"{name}: nextpnr-ecp5 --lpf {' '.join(lpfs) or 'missing'}, expected {LPF}")


# ============================================================================
# Constraints
# ============================================================================
def mhz(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def input_clock(port, clocks):
    for pattern, name in INPUT_CLOCKS:
        if pattern.match(port):
            mhz, ppm = clocks[name]
            return name, mhz, mhz * (1 + ppm * 1e-6)
    return None


def check_lpf(root, clocks, faults):
    path = root / LPF
    if not path.is_file():
        raise Unreadable(f"{LPF} not found")
    seen = set()
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        code = line.split("#", 1)[0]
        if "FREQUENCY" not in code:
            continue
        m = re.fullmatch(r'\s*FREQUENCY\s+PORT\s+"([^"]+)"\s+(\d+(?:\.\d+)?)\s+MHZ\s*;\s*', code, re.I)
        if not m:
            raise Unreadable(f"{LPF}:{number}: unparsed FREQUENCY statement")
        port, value = m.group(1), float(m.group(2))
        expected = input_clock(port, clocks)
        if expected is None:
            faults.append(f"{LPF}:{number}: FREQUENCY on '{port}', which carries no clock of the specification")
            continue
        name, nominal, top = expected
        if abs(value - top) > 1e-4:
            faults.append(f"{LPF}:{number}: '{port}' at {mhz(value)} MHz, the specification's {name} "
                          f"needs {mhz(top)} MHz")
        seen.add(port)
    for port in ("ref_clk_ul", "ref_clk_ur", "ref_clk_ll", "ft_clk",
                 "rgmii0_rxc", "rgmii1_rxc", "rgmii2_rxc", "rgmii3_rxc"):
        if port not in seen:
            faults.append(f"{LPF}: no FREQUENCY for '{port}'")


# ============================================================================
# PLLs
# ============================================================================
def check_plls(root, clocks, faults):
    path = root / CLOCK_GEN
    if not path.is_file():
        raise Unreadable(f"{CLOCK_GEN} not found")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    instances = list(re.finditer(r"\bEHXPLLL\s*#\s*\((.*?)\)\s*(\w+)\s*\((.*?)\);", text, re.S))
    if not instances:
        raise Unreadable(f"{CLOCK_GEN}: no EHXPLLL instance found")
    for m in instances:
        params = dict(re.findall(r"\.(\w+)\s*\(\s*\"?([\w.]+)\"?\s*\)", m.group(1)))
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([\w\[\]]+)\s*\)", m.group(3)))
        name = m.group(2)
        if params.get("FEEDBK_PATH") != "CLKOP":
            raise Unreadable(f"{CLOCK_GEN}: {name} feedback path {params.get('FEEDBK_PATH')} is not handled")
        try:
            ref_div, fb_div, op_div = (int(params[k]) for k in ("CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV"))
        except (KeyError, ValueError):
            raise Unreadable(f"{CLOCK_GEN}: {name} divider settings not readable")
        source = input_clock(pins.get("CLKI", ""), clocks)
        if source is None:
            faults.append(f"{CLOCK_GEN}: {name} input {pins.get('CLKI')} carries no clock of the specification")
            continue
        pfd = source[1] / ref_div
        clkop = pfd * fb_div
        vco = clkop * op_div
        if not PFD_MHZ[0] <= pfd <= PFD_MHZ[1]:
            faults.append(f"{CLOCK_GEN}: {name} PFD at {pfd:.3f} MHz")
        if not VCO_MHZ[0] <= vco <= VCO_MHZ[1]:
            faults.append(f"{CLOCK_GEN}: {name} VCO at {vco:.2f} MHz")

        outputs = {"CLKOP": clkop}
        for pin in ("CLKOS", "CLKOS2", "CLKOS3"):
            if params.get(f"{pin}_ENABLE") == "ENABLED":
                outputs[pin] = vco / int(params.get(f"{pin}_DIV", 1))
        for pin, mhz in outputs.items():
            net = pins.get(pin, "")
            clock = re.sub(r"_\d+$", "", net)
            if clock not in clocks:
                faults.append(f"{CLOCK_GEN}: {name} {pin} drives {net}, which is no clock of the specification")
            elif abs(mhz - clocks[clock][0]) > TOLERANCE_MHZ:
                faults.append(f"{CLOCK_GEN}: {name} {pin} gives {net} {mhz:.3f} MHz, "
                              f"the specification sets {clocks[clock][0]:g} MHz")
    return len(instances)


def main():
    parser = argparse.ArgumentParser(description="Check the flow's device, options and clock figures.")
    parser.add_argument("--root", default=str(ROOT), help="tree to check")
    args = parser.parse_args()
    root = pathlib.Path(args.root)

    faults = []
    try:
        text = (root / SPEC).read_text()
        device = read_device(text)
        clocks = read_clocks(text)
        check_scripts(root, device, faults)
        check_lpf(root, clocks, faults)
        plls = check_plls(root, clocks, faults)
    except (OSError, Unreadable) as err:
        print(f"check_flow: {err}", file=sys.stderr)
        return 2

    if faults:
        for fault in faults:
            print(f"check_flow: {fault}")
        print(f"check_flow: {len(faults)} fault(s)")
        return 1
    print(f"check_flow: {device['part']} speed {device['speed']} {device['package']}, "
          f"{len(FLOW_SCRIPTS)} flow scripts, LPF clocks and {plls} PLLs pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
