#!/usr/bin/env python3
# ============================================================================
# check_lpf.py : LPF checks against the package database
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
DEFAULT_LPF = ROOT / "constraints" / "atbara.lpf"
DEFAULT_TOP = ROOT / "rtl" / "top" / "atbara_top.sv"
PACKAGE = "CABGA554"

BANK_VCCIO = {0: 2.5, 1: 2.5, 2: 3.3, 3: 3.3, 4: 3.3, 6: 3.3, 7: 3.3, 8: 3.3}
CONFIG_BANK = 8

IO_TYPE_VOLTS = {
    "LVCMOS33": 3.3, "LVTTL33": 3.3, "LVCMOS25": 2.5,
    "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2,
}
DRIVES = {"4", "8", "12", "16"}
SLEWRATES = {"FAST", "SLOW"}
PULLMODES = {"UP", "DOWN", "NONE"}
IOBUF_KEYS = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "HYSTERESIS", "OPENDRAIN"}
SYSCONFIG_KEYS = {
    "SLAVE_SPI_PORT", "MASTER_SPI_PORT", "SLAVE_PARALLEL_PORT", "BACKGROUND_RECONFIG",
    "DONE_EX", "DONE_OD", "DONE_PULL", "MCCLK_FREQ", "TRANSFR", "CONFIG_IOVOLTAGE",
    "CONFIG_SECURE", "WAKE_UP", "COMPRESS_CONFIG", "CONFIG_MODE", "INBUF",
}

# clock inputs and the ball function each one needs
CLOCK_FUNCTIONS = [
    (re.compile(r"ref_clk_ul$"), re.compile(r"ULC_GPLL\dT_IN$"), "a ULC_GPLL true input"),
    (re.compile(r"ref_clk_ur$"), re.compile(r"URC_GPLL\dT_IN$"), "a URC_GPLL true input"),
    (re.compile(r"ref_clk_ll$"), re.compile(r"LLC_GPLL\dT_IN$"), "an LLC_GPLL true input"),
    (re.compile(r"rgmii\d_rxc$"), re.compile(r"PCLKT\d_\d$"), "a PCLKT pin"),
    (re.compile(r"ft_clk$"), re.compile(r"LRC_GPLL0T_IN$"), "LRC_GPLL0T_IN"),
]
REQUIRED_CLOCKS = ["ref_clk_ul", "ref_clk_ur", "ref_clk_ll",
                   "rgmii0_rxc", "rgmii1_rxc", "rgmii2_rxc", "rgmii3_rxc", "ft_clk"]


class Checker:
    def __init__(self):
        self.faults = []

    def fault(self, where, text):
        self.faults.append(f"{where}: {text}")


# ============================================================================
# Inputs
# ============================================================================
def load_package(db_path):
    with open(db_path) as handle:
        db = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    balls = {}
    for ball, loc in db["packages"][PACKAGE].items():
        info = meta[(loc["row"], loc["col"], loc["pio"])]
        balls[ball] = {"bank": info["bank"], "function": info.get("function", "")}
    return balls


def ports_from_sv(path):
    """Port bits and directions of the first module header in an SV file."""
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+\w+\s*(?:import\s+[^;]*;\s*)*"
                       r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module header found in {path}")
    ports = {}
    direction = None
    width = None
    for item in header.group(1).split(","):
        item = item.strip()
        if not item:
            continue
        decl = re.fullmatch(
            r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|tri|var)\s+)*(?:signed\s+)?"
            r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)", item)
        if not decl:
            raise ValueError(f"cannot read port declaration '{item}' in {path}")
        new_dir, msb, lsb, name = decl.groups()
        if new_dir:
            direction = new_dir
            width = (int(msb), int(lsb)) if msb is not None else None
        elif msb is not None:
            width = (int(msb), int(lsb))
        if direction is None:
            raise ValueError(f"port '{name}' in {path} has no direction")
        if width is None:
            ports[name] = direction
        else:
            low, high = min(width), max(width)
            for i in range(low, high + 1):
                ports[f"{name}[{i}]"] = direction
    return ports


def ports_from_plan():
    sys.path.insert(0, str(ROOT / "scripts"))
    import gen_pinout
    return {port: gen_pinout.CLASSES[cls][0] for port, _, cls, _ in gen_pinout.pin_list()}


def parse_lpf(path, check):
    """LPF statements as (line, words). Unknown statements are faults."""
    statements = []
    pending = ""
    start_line = None
    for number, raw in enumerate(path.read_text().splitlines(), start=1):
        line = raw.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        if not pending.strip():
            start_line = number
        pending += " " + line
        while ";" in pending:
            command, pending = pending.split(";", 1)
            words = command.split()
            if words:
                statements.append((start_line, words))
            start_line = number
    if pending.strip():
        check.fault(f"{path}:{start_line}", "statement without a closing ';'")
    return statements


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


# ============================================================================
# Checks
# ============================================================================
def check(lpf_path, ports, balls, check):
    located = {}          # port -> (ball, line)
    ball_owner = {}       # ball -> port
    iobuf = {}            # port -> {key: value}
    frequency = {}        # name -> MHz
    bank_statements = {}  # bank -> volts

    for line, words in parse_lpf(lpf_path, check):
        where = f"{lpf_path}:{line}"
        verb = words[0]

        if verb == "LOCATE":
            if len(words) != 5 or words[1] != "COMP" or words[3] != "SITE":
                check.fault(where, "unparsed LOCATE statement: " + " ".join(words))
                continue
            port, ball = unquote(words[2]), unquote(words[4])
            if port not in ports:
                check.fault(where, f"LOCATE names '{port}', which is not a top-level port")
            if port in located:
                check.fault(where, f"'{port}' is located twice (also on line {located[port][1]})")
            if ball not in balls:
                check.fault(where, f"ball {ball} of '{port}' is not bonded in {PACKAGE}")
            elif ball in ball_owner:
                check.fault(where, f"ball {ball} used twice, by '{ball_owner[ball]}' and '{port}'")
            else:
                ball_owner[ball] = port
            located[port] = (ball, line)

        elif verb == "IOBUF":
            if len(words) < 4 or words[1] != "PORT":
                check.fault(where, "unparsed IOBUF statement: " + " ".join(words))
                continue
            port = unquote(words[2])
            if port not in ports:
                check.fault(where, f"IOBUF names '{port}', which is not a top-level port")
            if port in iobuf:
                check.fault(where, f"'{port}' has a second IOBUF statement")
            settings = {}
            for setting in words[3:]:
                key, eq, value = setting.partition("=")
                if not eq or key not in IOBUF_KEYS:
                    check.fault(where, f"unparsed IOBUF setting '{setting}'")
                    continue
                settings[key] = value
            iobuf[port] = settings
            io_type = settings.get("IO_TYPE")
            if io_type is not None and io_type not in IO_TYPE_VOLTS:
                check.fault(where, f"'{port}' has unknown IO_TYPE {io_type}")
            if "DRIVE" in settings and settings["DRIVE"] not in DRIVES:
                check.fault(where, f"'{port}' has illegal DRIVE {settings['DRIVE']}")
            if "SLEWRATE" in settings and settings["SLEWRATE"] not in SLEWRATES:
                check.fault(where, f"'{port}' has illegal SLEWRATE {settings['SLEWRATE']}")
            if "PULLMODE" in settings and settings["PULLMODE"] not in PULLMODES:
                check.fault(where, f"'{port}' has illegal PULLMODE {settings['PULLMODE']}")

        elif verb == "FREQUENCY":
            if len(words) != 5 or words[1] not in ("PORT", "NET"):
                check.fault(where, "unparsed FREQUENCY statement: " + " ".join(words))
                continue
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
            try:
                value = float(words[3])
            except ValueError:
                value = None
            if scale is None or value is None or value <= 0:
                check.fault(where, "unparsed FREQUENCY value: " + " ".join(words[3:]))
                continue
            name = unquote(words[2])
            if words[1] == "PORT" and name not in ports:
                check.fault(where, f"FREQUENCY PORT names '{name}', which is not a top-level port")
            frequency[name] = value * scale

        elif verb == "SYSCONFIG":
            for setting in words[1:]:
                key, eq, _ = setting.partition("=")
                if not eq or key not in SYSCONFIG_KEYS:
                    check.fault(where, f"unparsed SYSCONFIG setting '{setting}'")

        elif verb == "BANK":
            match = re.fullmatch(r"BANK (\d+) VCCIO (\d+(?:\.\d+)?) V", " ".join(words))
            if not match:
                check.fault(where, "unparsed BANK statement: " + " ".join(words))
                continue
            bank, volts = int(match.group(1)), float(match.group(2))
            if bank not in BANK_VCCIO:
                check.fault(where, f"bank {bank} does not exist")
            elif volts != BANK_VCCIO[bank]:
                check.fault(where, f"bank {bank} declared at {volts} V, the plan sets {BANK_VCCIO[bank]} V")
            bank_statements[bank] = volts

        elif verb == "BLOCK":
            if len(words) != 2 or words[1] not in ("RESETPATHS", "ASYNCPATHS"):
                check.fault(where, "unparsed BLOCK statement: " + " ".join(words))

        else:
            check.fault(where, "unparsed statement: " + " ".join(words))

    # every port placed and typed
    for port, direction in ports.items():
        if port not in located:
            check.fault(str(lpf_path), f"'{port}' has no LOCATE")
        settings = iobuf.get(port, {})
        io_type = settings.get("IO_TYPE")
        if io_type is None:
            check.fault(str(lpf_path), f"'{port}' has no IO_TYPE")
            continue
        volts = IO_TYPE_VOLTS.get(io_type)
        if direction in ("output", "out", "inout"):
            if "SLEWRATE" not in settings:
                check.fault(str(lpf_path), f"output '{port}' has no SLEWRATE")
            if volts == 3.3 and "DRIVE" not in settings:
                check.fault(str(lpf_path), f"3.3 V output '{port}' has no DRIVE")
            if volts != 3.3 and "DRIVE" in settings:
                check.fault(str(lpf_path), f"'{port}' sets DRIVE on a {volts} V output, which Trellis cannot program")
        elif "DRIVE" in settings or "SLEWRATE" in settings:
            check.fault(str(lpf_path), f"input '{port}' has DRIVE or SLEWRATE")

    # banks and voltages
    bank_use = {}
    for port, (ball, line) in located.items():
        if ball not in balls:
            continue
        bank = balls[ball]["bank"]
        bank_use.setdefault(bank, []).append(port)
        where = f"{lpf_path}:{line}"
        if bank == CONFIG_BANK:
            check.fault(where, f"'{port}' on {ball} in bank {CONFIG_BANK}, which is kept for the configuration flash")
        io_type = iobuf.get(port, {}).get("IO_TYPE")
        volts = IO_TYPE_VOLTS.get(io_type)
        if volts is not None and volts != BANK_VCCIO[bank]:
            check.fault(where, f"'{port}' is {io_type} ({volts} V) in bank {bank} at VCCIO {BANK_VCCIO[bank]} V")

    # clock pins, their frequencies and their complement balls
    for clock in REQUIRED_CLOCKS:
        if clock not in ports:
            check.fault(str(lpf_path), f"clock input '{clock}' is not a top-level port")
        elif clock not in frequency:
            check.fault(str(lpf_path), f"clock input '{clock}' has no FREQUENCY constraint")
    for port, (ball, line) in located.items():
        if ball not in balls:
            continue
        function = balls[ball]["function"]
        for name_re, function_re, wanted in CLOCK_FUNCTIONS:
            if name_re.match(port) and not function_re.match(function):
                check.fault(f"{lpf_path}:{line}", f"'{port}' on {ball} ({function or 'no function'}) needs {wanted}")
        if port in REQUIRED_CLOCKS and re.search(r"PCLKT|GPLL\dT_IN", function):
            partner = function.replace("PCLKT", "PCLKC").replace("T_IN", "C_IN")
            for other, info in balls.items():
                if info["function"] == partner and other in ball_owner:
                    check.fault(f"{lpf_path}:{line}",
                                f"'{ball_owner[other]}' on {other} is the complement of clock '{port}' on {ball}")

    return bank_use


def main():
    parser = argparse.ArgumentParser(description="Check an LPF against the package database.")
    parser.add_argument("lpf_file", nargs="?", help="LPF to check (same as --lpf)")
    parser.add_argument("--lpf", default=str(DEFAULT_LPF))
    parser.add_argument("--top", help="SystemVerilog file whose first module gives the ports")
    parser.add_argument("--db", default=DEFAULT_DB)
    args = parser.parse_args()

    try:
        balls = load_package(args.db)
    except (OSError, KeyError, ValueError) as err:
        print(f"check_lpf: cannot read package database {args.db}: {err}", file=sys.stderr)
        return 2

    lpf_path = pathlib.Path(args.lpf_file or args.lpf)
    if not lpf_path.is_file():
        print(f"check_lpf: LPF {lpf_path} not found", file=sys.stderr)
        return 2

    try:
        if args.top:
            source = f"ports of {args.top}"
            ports = ports_from_sv(pathlib.Path(args.top))
        elif DEFAULT_TOP.is_file():
            source = f"ports of {DEFAULT_TOP.relative_to(ROOT)}"
            ports = ports_from_sv(DEFAULT_TOP)
        else:
            source = "pin plan of scripts/gen_pinout.py"
            ports = ports_from_plan()
    except (OSError, ValueError) as err:
        print(f"check_lpf: {err}", file=sys.stderr)
        return 2

    checker = Checker()
    bank_use = check(lpf_path, ports, balls, checker)

    if checker.faults:
        for text in checker.faults:
            print(f"check_lpf: {text}")
        print(f"check_lpf: {len(checker.faults)} fault(s) in {lpf_path}")
        return 1

    counts = ", ".join(f"bank {b}: {len(bank_use[b])}" for b in sorted(bank_use))
    print(f"check_lpf: {lpf_path} passes for {len(ports)} port bits from the {source} ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
