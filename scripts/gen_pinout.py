#!/usr/bin/env python3
# ============================================================================
# gen_pinout.py : pin plan, LPF and pinout tables
# ============================================================================

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
LPF_PATH = ROOT / "constraints" / "atbara.lpf"
DOC_PATH = ROOT / "doc" / "pinout.rst"
DOC_BEGIN = ".. BEGIN GENERATED PIN TABLES"
DOC_END = ".. END GENERATED PIN TABLES"

BANK_VCCIO = {0: "2.5", 1: "2.5", 2: "3.3", 3: "3.3", 4: "3.3", 6: "3.3", 7: "3.3", 8: "3.3"}
BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "bottom"}

# ============================================================================
# Electrical classes
# ============================================================================
# name: (direction, IO_TYPE, DRIVE, SLEWRATE, PULLMODE)
# Trellis programs DRIVE on 3.3 V outputs only, so 2.5 V outputs carry none.
CLASSES = {
    "clk25":     ("in",    "LVCMOS25", None, None,   "NONE"),
    "clk33":     ("in",    "LVCMOS33", None, None,   "NONE"),
    "rgmii_in":  ("in",    "LVCMOS25", None, None,   "NONE"),
    "rgmii_out": ("out",   "LVCMOS25", None, "FAST", "NONE"),
    "mdc":       ("out",   "LVCMOS25", None, "SLOW", "NONE"),
    "mdio":      ("inout", "LVCMOS25", None, "SLOW", "UP"),
    "phy_rst":   ("out",   "LVCMOS25", None, "SLOW", "DOWN"),
    "phy_int":   ("in",    "LVCMOS25", None, None,   "UP"),
    "sd_clk":    ("out",   "LVCMOS33", 12,   "FAST", "NONE"),
    "sd_out":    ("out",   "LVCMOS33", 8,    "FAST", "NONE"),
    "sd_dq":     ("inout", "LVCMOS33", 8,    "FAST", "NONE"),
    "ft_bus":    ("inout", "LVCMOS33", 8,    "FAST", "UP"),
    "ft_out":    ("out",   "LVCMOS33", 8,    "FAST", "NONE"),
    "ft_in":     ("in",    "LVCMOS33", None, None,   "UP"),
    "ft_rst":    ("out",   "LVCMOS33", 4,    "SLOW", "DOWN"),
    "ft_slow":   ("out",   "LVCMOS33", 4,    "SLOW", "NONE"),
    "ft_wake":   ("inout", "LVCMOS33", 4,    "SLOW", "UP"),
    "board_rst": ("in",    "LVCMOS33", None, None,   "UP"),
}

# ============================================================================
# Pin plan
# ============================================================================
# Each group is (LPF section title, [(port, ball, class), ...]). Balls are
# listed in die order along their edge.


def bus(name, width, balls, cls):
    assert len(balls) == width, name
    return [(f"{name}[{i}]", ball, cls) for i, ball in enumerate(balls)]


def rgmii_rx(n, rxc, balls):
    return [(f"rgmii{n}_rxc", rxc, "rgmii_in"),
            (f"rgmii{n}_rx_ctl", balls[0], "rgmii_in")] + \
        bus(f"rgmii{n}_rxd", 4, balls[1:], "rgmii_in")


def rgmii_tx(n, balls):
    return [(f"rgmii{n}_txc", balls[0], "rgmii_out"),
            (f"rgmii{n}_tx_ctl", balls[1], "rgmii_out")] + \
        bus(f"rgmii{n}_txd", 4, balls[2:], "rgmii_out")


def sdram(prefix, balls):
    # two x16 parts: low data half, address and command, high data half
    pins = bus(f"{prefix}_dq", 16, balls[0:16], "sd_dq")
    pins += [(f"{prefix}_dqm[0]", balls[16], "sd_out"), (f"{prefix}_dqm[1]", balls[17], "sd_out")]
    pins += [(f"{prefix}_clk", balls[18], "sd_clk"),
             (f"{prefix}_cke", balls[19], "sd_out"),
             (f"{prefix}_cs_n", balls[20], "sd_out"),
             (f"{prefix}_ras_n", balls[21], "sd_out"),
             (f"{prefix}_cas_n", balls[22], "sd_out"),
             (f"{prefix}_we_n", balls[23], "sd_out")]
    pins += bus(f"{prefix}_ba", 2, balls[24:26], "sd_out")
    pins += bus(f"{prefix}_a", 13, balls[26:39], "sd_out")
    pins += [(f"{prefix}_dqm[2]", balls[39], "sd_out"), (f"{prefix}_dqm[3]", balls[40], "sd_out")]
    pins += [(f"{prefix}_dq[{16 + i}]", ball, "sd_dq") for i, ball in enumerate(balls[41:57])]
    assert len(balls) == 57, prefix
    return pins


GROUPS = [
    ("Reference clocks", [
        ("ref_clk_ul", "A2", "clk25"),
        ("ref_clk_ur", "A24", "clk25"),
        ("ref_clk_ll", "W2", "clk33"),
    ]),
    ("RGMII port 0", rgmii_rx(0, "E11", ["C10", "D10", "E10", "C9", "D9"]) +
        rgmii_tx(0, ["A6", "A5", "B6", "C6", "D6", "E6"])),
    ("RGMII port 1", rgmii_rx(1, "A12", ["C11", "B11", "A11", "A10", "B10"]) +
        rgmii_tx(1, ["E8", "D8", "C8", "B8", "A9", "A8"])),
    ("RGMII port 2", rgmii_rx(2, "E13", ["C14", "B13", "B14", "A14", "A15"]) +
        rgmii_tx(2, ["A17", "B17", "C17", "D17", "E17", "C18"])),
    ("RGMII port 3", rgmii_rx(3, "D13", ["D16", "E16", "B16", "C16", "A16"]) +
        rgmii_tx(3, ["D18", "E19", "D19", "C19", "B19", "A18"])),
    ("PHY management", [
        ("phy_mdc", "C13", "mdc"),
        ("phy_mdio[0]", "A4", "mdio"),
        ("phy_int_n[0]", "B4", "phy_int"),
        ("phy_mdio[1]", "C5", "mdio"),
        ("phy_int_n[1]", "D5", "phy_int"),
        ("phy_mdio[2]", "A19", "mdio"),
        ("phy_int_n[2]", "A21", "phy_int"),
        ("phy_mdio[3]", "A22", "mdio"),
        ("phy_int_n[3]", "B21", "phy_int"),
    ] + bus("phy_reset_n", 4, ["C21", "D21", "E21", "C22"], "phy_rst")),
    ("SDRAM channel A", sdram("sda", [
        # bank 7
        "C2", "C1", "C4", "C3", "D4", "D3", "B1", "B3",
        "D2", "E1", "E3", "D1", "F2", "F1", "E4", "F3",
        "F5", "F4",
        "H5", "H6", "J6", "K6", "H4", "L5",
        "K5", "J4",
        "M6", "M4", "K4", "L4", "N6", "N5",
        # bank 6
        "H3", "J3", "H2", "H1", "K2", "J1", "K3",
        "L3", "L2",
        "M1", "K1", "L1", "N1", "N2", "N3", "M3", "P4",
        "P5", "P6", "N4", "R4", "T5", "R6", "T4", "V4",
    ])),
    ("SDRAM channel B", sdram("sdb", [
        # bank 2
        "C25", "C26", "C23", "C24", "D23", "D24", "B26", "B24",
        "D25", "E26", "E24", "D26", "F25", "F26", "E23", "F24",
        "F22", "F23",
        "H22", "H21", "J21", "K21", "H23", "L22",
        "K22", "J23",
        "M21", "M23", "K23", "L23", "N21", "N22",
        # bank 3
        "H24", "J24", "H25", "H26", "K25", "J26", "K24",
        "L24", "L25",
        "M26", "K26", "L26", "N26", "N25", "N24", "M24", "P23",
        "P22", "P21", "N23", "R23", "T22", "R21", "T23", "V23",
    ])),
    ("USB FIFO bridge", [("ft_clk", "W25", "clk33")] +
        bus("ft_data", 32, [
            # bank 3, from the corner up
            "W26", "V24", "T26", "U26", "U25", "V26", "R26", "T25",
            "P26", "P25", "P24", "R24", "U24", "T24", "W21", "W22",
            # bank 6, from the corner up
            "W1", "V3", "T1", "U1", "U2", "V1", "R1", "T2",
            "P1", "P2", "P3", "R3", "U3", "T3", "W6", "W5",
        ], "ft_bus") +
        bus("ft_be", 4, ["AF25", "AD25", "V6", "W4"], "ft_bus") + [
        ("ft_txe_n", "AA26", "ft_in"),
        ("ft_rxf_n", "AB26", "ft_in"),
        ("ft_wr_n", "AC26", "ft_out"),
        ("ft_rd_n", "AD26", "ft_out"),
        ("ft_oe_n", "AE26", "ft_out"),
        ("ft_reset_n", "AE25", "ft_rst"),
        ("ft_siwu_n", "AA25", "ft_slow"),
        ("ft_wakeup_n", "AB25", "ft_wake"),
        ("ft_gpio[0]", "AA24", "ft_wake"),
        ("ft_gpio[1]", "AB24", "ft_wake"),
    ]),
    ("Board", [("board_reset_n", "AA23", "board_rst")]),
]

# clock inputs, their frequency in MHz and the ball function they need
CLOCKS = {
    "ref_clk_ul":  (25.0, "ULC_GPLL1T_IN"),
    "ref_clk_ur":  (25.0, "URC_GPLL1T_IN"),
    "ref_clk_ll":  (25.0, "LLC_GPLL0T_IN"),
    "rgmii0_rxc":  (125.0125, "PCLKT"),
    "rgmii1_rxc":  (125.0125, "PCLKT"),
    "rgmii2_rxc":  (125.0125, "PCLKT"),
    "rgmii3_rxc":  (125.0125, "PCLKT"),
    "ft_clk":      (100.0, "LRC_GPLL0T_IN"),
}

SYSCONFIG = "SYSCONFIG CONFIG_IOVOLTAGE=3.3 COMPRESS_CONFIG=ON MCCLK_FREQ=62 MASTER_SPI_PORT=ENABLE SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;"


def pin_list():
    """Every top-level port bit as (port, ball, class, group title)."""
    return [(port, ball, cls, title) for title, pins in GROUPS for port, ball, cls in pins]


def port_directions():
    """Top-level port base names with their direction."""
    dirs = {}
    for port, _, cls, _ in pin_list():
        dirs[port.split("[")[0]] = CLASSES[cls][0]
    return dirs


# ============================================================================
# Package database
# ============================================================================
def load_package(db_path):
    with open(db_path) as handle:
        db = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    balls = {}
    for ball, loc in db["packages"][PACKAGE].items():
        info = meta[(loc["row"], loc["col"], loc["pio"])]
        balls[ball] = {
            "bank": info["bank"],
            "function": info.get("function", ""),
            "row": loc["row"],
            "col": loc["col"],
            "pio": loc["pio"],
        }
    return balls


def complement_of(balls, ball):
    """The C ball of a clock pair whose T ball is given, or None."""
    function = balls[ball]["function"]
    if "PCLKT" in function or ("GPLL" in function and "T_IN" in function):
        want = function.replace("PCLKT", "PCLKC").replace("T_IN", "C_IN")
        for other, info in balls.items():
            if info["function"] == want:
                return other
    return None


# ============================================================================
# LPF
# ============================================================================
def iobuf_settings(cls):
    _, io_type, drive, slew, pull = CLASSES[cls]
    settings = [f"IO_TYPE={io_type}"]
    if drive is not None:
        settings.append(f"DRIVE={drive}")
    if slew is not None:
        settings.append(f"SLEWRATE={slew}")
    settings.append(f"PULLMODE={pull}")
    return " ".join(settings)


def render_lpf(balls):
    lines = [
        "# ============================================================================",
        "# atbara.lpf : pins, I/O standards and clocks",
        "# ============================================================================",
        "# Generated by scripts/gen_pinout.py from its pin plan for LFE5U-85F-8BG554.",
        "# Edit the plan there, not this file.",
        "",
        SYSCONFIG,
        "",
        "# nextpnr ignores BANK statements and derives VCCIO from the I/O types.",
    ]
    for bank, vccio in BANK_VCCIO.items():
        lines.append(f"BANK {bank} VCCIO {vccio} V;")
    lines.append("")

    lines += [
        "# ============================================================================",
        "# Clocks",
        "# ============================================================================",
        "# PLL outputs are derived by nextpnr from these inputs. The RGMII receive",
        "# clocks are constrained at the top of their 100 ppm tolerance.",
    ]
    for port, (freq, _) in CLOCKS.items():
        value = f"{freq:.4f}".rstrip("0").rstrip(".")
        lines.append(f'FREQUENCY PORT "{port}" {value} MHZ;')
    lines.append("")

    width = max(len(port) for port, _, _, _ in pin_list()) + 2
    for title, pins in GROUPS:
        banks = sorted({balls[ball]["bank"] for _, ball, _ in pins})
        lines += [
            "# ============================================================================",
            f"# {title}, bank{'s' if len(banks) > 1 else ''} {', '.join(str(b) for b in banks)}",
            "# ============================================================================",
        ]
        for port, ball, cls in pins:
            quoted = f'"{port}"'
            lines.append(f'LOCATE COMP {quoted:<{width}} SITE "{ball}";')
        for port, ball, cls in pins:
            quoted = f'"{port}"'
            lines.append(f"IOBUF PORT {quoted:<{width}} {iobuf_settings(cls)};")
        lines.append("")
    return "\n".join(lines).rstrip("\n") + "\n"


# ============================================================================
# Document tables
# ============================================================================
def rst_table(header, rows):
    widths = [max(len(str(x)) for x in col) for col in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(f"{h:<{w}}" for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(f"{str(x):<{w}}" for x, w in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def render_doc_tables(balls):
    used = {ball: (port, cls) for port, ball, cls, _ in pin_list()}
    reserved = {}
    for port, ball, cls, _ in pin_list():
        if port in CLOCKS:
            comp = complement_of(balls, ball)
            if comp:
                reserved[comp] = f"complement of {port}"

    out = []
    out += ["9.1 Bank usage", "--------------", "",
            "The bonded balls of each bank and their use are counted in the following table.", ""]
    rows = []
    totals = [0, 0, 0, 0]
    for bank in sorted(BANK_VCCIO):
        in_bank = [b for b, info in balls.items() if info["bank"] == bank]
        n_used = sum(1 for b in in_bank if b in used)
        n_reserved = sum(1 for b in in_bank if b in reserved)
        if bank == 8:
            n_reserved = len(in_bank)
        n_spare = len(in_bank) - n_used - n_reserved
        totals = [t + v for t, v in zip(totals, (len(in_bank), n_used, n_reserved, n_spare))]
        rows.append((bank, BANK_SIDE[bank], f"{BANK_VCCIO[bank]} V", len(in_bank), n_used, n_reserved, n_spare))
    rows.append(("total", "", "", *totals))
    out += rst_table(("bank", "side", "VCCIO", "balls", "used", "reserved", "spare"), rows)
    out.append("")

    for number, bank in enumerate(sorted(BANK_VCCIO), start=2):
        in_bank = sorted((b for b, info in balls.items() if info["bank"] == bank),
                         key=lambda b: (balls[b]["row"], balls[b]["col"], balls[b]["pio"]))
        title = f"9.{number} Bank {bank}, {BANK_SIDE[bank]}, {BANK_VCCIO[bank]} V"
        out += [title, "-" * len(title), ""]
        if bank == 8:
            out += ["Bank 8 carries the SPI configuration flash. None of its balls is assigned.", ""]
            continue
        out += [f"The balls of bank {bank} are listed in die order in the following table.", ""]
        rows = []
        for ball in in_bank:
            function = balls[ball]["function"] or ""
            if ball in used:
                port, cls = used[ball]
                direction, io_type, drive, slew, pull = CLASSES[cls]
                rows.append((ball, port, direction, io_type, drive or "", slew or "", pull, function))
            elif ball in reserved:
                rows.append((ball, f"({reserved[ball]})", "", "", "", "", "", function))
            else:
                rows.append((ball, "(spare)", "", "", "", "", "", function))
        out += rst_table(("ball", "signal", "dir", "standard", "drive", "slew", "pull", "function"), rows)
        out.append("")
    return out


def splice_doc(text, table_lines):
    begin = text.find(DOC_BEGIN)
    end = text.find(DOC_END)
    if begin < 0 or end < 0 or end < begin:
        raise SystemExit(f"gen_pinout: markers '{DOC_BEGIN}' and '{DOC_END}' not found in {DOC_PATH}")
    head = text[:begin] + DOC_BEGIN + " (written by scripts/gen_pinout.py, do not edit)\n\n"
    return head + "\n".join(table_lines) + "\n" + text[end:]


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Write the LPF and the pinout tables.")
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    parser.add_argument("--db", default=DEFAULT_DB, help="Trellis iodb.json of the LFE5U-85F")
    args = parser.parse_args()

    try:
        balls = load_package(args.db)
    except (OSError, KeyError, ValueError) as err:
        print(f"gen_pinout: cannot read package database {args.db}: {err}", file=sys.stderr)
        return 2

    for port, ball, _, _ in pin_list():
        if ball not in balls:
            print(f"gen_pinout: {port} on {ball}, which {PACKAGE} does not bond", file=sys.stderr)
            return 1

    lpf = render_lpf(balls)
    doc = splice_doc(DOC_PATH.read_text(), render_doc_tables(balls))

    if args.check:
        stale = [p for p, text in ((LPF_PATH, lpf), (DOC_PATH, doc))
                 if not p.exists() or p.read_text() != text]
        for path in stale:
            print(f"gen_pinout: {path.relative_to(ROOT)} is out of date", file=sys.stderr)
        return 1 if stale else 0

    LPF_PATH.parent.mkdir(parents=True, exist_ok=True)
    LPF_PATH.write_text(lpf)
    DOC_PATH.write_text(doc)
    return 0


if __name__ == "__main__":
    sys.exit(main())
