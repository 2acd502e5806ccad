# ============================================================================
# phy_fields.py : PHY interrupt, reset request and MDIO address at the pins
# ============================================================================

from common import *
from atbara_ref.aborts import *

R_STATUS = 0x0003
R_PORT_BASE = 0x0100
RP_LOSSES = 0x08

# PHY model (tb_mdio.sv)
OP_PHY_MODEL = 0x08
MODEL_RAISE, MODEL_ADDRESS, MODEL_STATUS_REG = 0, 1, 2
PHY_ID1 = 0x0193
REG_ID1, REG_INT_MASK, REG_INT_STATUS = 2, 18, 19
LINK_CHANGE = 0x0400
OTHER_STATUS_REG = 26
OTHER_ADDRESS = 5
RESET_VALUE = 0x00001300

# The PHYs leave their power-up reset 10 ms after configuration, and one
# frame takes at most 29 us.
PHY_RESET_CYCLES = 1_050_000
FRAME_CYCLES = 3_500
PAGES = 4


def phy_model(case, phy, kind, value):
    case.script += [(OP_PHY_MODEL << 24) | phy, (kind << 16) | value]


def phy_control(address=0, status_reg=REG_INT_STATUS, reset=0):
    return (address << 16) | (status_reg << 8) | reset


def command(write, phy, reg, data=0):
    return (int(write) << 31) | (phy << 24) | (reg << 16) | data


def result(write, sequence, reg, data, absent=False):
    return (1 << 31) | (int(write) << 29) | (sequence << 25) | (int(absent) << 24) | (reg << 16) | data


def status_result(sequence, reg, data):
    return (1 << 31) | (sequence << 25) | (reg << 16) | data


class Phys:
    """host frames through R_MDIO_COMMAND, each result read after the frame"""

    def __init__(self, case):
        self.case = case
        self.sequence = [0] * PORTS

    def frame(self, phy, write, reg, data=0, expect=None, absent=False):
        self.sequence[phy] += 1
        self.case.reg_write(R_MDIO_COMMAND, command(write, phy, reg, data))
        self.case.delay(FRAME_CYCLES)
        if write:
            self.case.reg_read(R_MDIO_RESULT + phy, result(True, self.sequence[phy], reg, 0))
        else:
            self.case.reg_read(R_MDIO_RESULT + phy, result(False, self.sequence[phy], reg, expect, absent))


def build(case):
    aborts = Aborts(case)
    phys = Phys(case)
    case.timeout_us = 12_500
    start(case)

    keys = {}
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, PAGES))
        case.region(16 + port, (port + 1) << 32, PAGES * PAGE, 0x100 + port, root)
        keys[port] = ((16 + port) << 12) | (0x100 + port)

    def write(port, n):
        case.write(port, keys[port], ((port + 1) << 32) + n * 1000, 1000)

    # A read while the PHY is still in its power-up reset finds nobody to
    # drive the turnaround bit.
    phys.frame(0, False, REG_ID1, expect=0xFFFF, absent=True)
    case.delay(PHY_RESET_CYCLES)

    for port in range(PORTS):
        write(port, 0)
    case.wait_idle()
    for phy in range(PORTS):
        phys.frame(phy, True, REG_INT_MASK, LINK_CHANGE)

    # port 1 up and idle: the interrupt is a loss, the status read clears it
    # and the port comes back
    phy_model(case, 1, MODEL_RAISE, LINK_CHANGE)
    aborts.expect_loss(1, CAUSE_INTERRUPT)
    aborts.wait_reset(RX1, 1)
    aborts.wait_reset(RX1, 0)
    case.delay(FRAME_CYCLES)
    case.reg_read(R_PHY_INT_STATUS + 1, status_result(1, REG_INT_STATUS, LINK_CHANGE))
    aborts.restart(1)
    write(1, 1)
    case.wait_idle()

    # port 2 already lost to in-band link down: the interrupt is read but is
    # no second loss
    aborts.inband(2, INBAND_DOWN)
    aborts.expect_loss(2, CAUSE_INBAND)
    aborts.wait_reset(RX2, 1)
    aborts.wait_ns(20_000)
    case.reg_read(R_STATUS, 0xB)
    phy_model(case, 2, MODEL_RAISE, LINK_CHANGE)
    case.delay(FRAME_CYCLES + 2_500)
    case.reg_read(R_PHY_INT_STATUS + 2, status_result(1, REG_INT_STATUS, LINK_CHANGE))
    case.reg_read(R_STATUS, 0xB)
    aborts.inband(2, INBAND_UP)
    aborts.wait_reset(RX2, 0)
    aborts.restart(2)
    write(2, 1)
    case.wait_idle()

    # status register number taken from R_PHY_CONTROL, port 3 up
    case.reg_write(R_PHY_CONTROL, phy_control(status_reg=OTHER_STATUS_REG))
    case.reg_read(R_PHY_CONTROL, phy_control(status_reg=OTHER_STATUS_REG))
    phy_model(case, 3, MODEL_STATUS_REG, OTHER_STATUS_REG)
    phy_model(case, 3, MODEL_RAISE, LINK_CHANGE)
    aborts.expect_loss(3, CAUSE_INTERRUPT)
    aborts.wait_reset(RX3, 1)
    aborts.wait_reset(RX3, 0)
    case.delay(FRAME_CYCLES)
    case.reg_read(R_PHY_INT_STATUS + 3, status_result(1, OTHER_STATUS_REG, LINK_CHANGE))
    aborts.restart(3)
    write(3, 1)
    case.wait_idle()

    # MDIO address taken from R_PHY_CONTROL: absent until the straps match
    case.reg_write(R_PHY_CONTROL, phy_control(address=OTHER_ADDRESS))
    phys.frame(0, False, REG_ID1, expect=0xFFFF, absent=True)
    phy_model(case, 0, MODEL_ADDRESS, OTHER_ADDRESS)
    phys.frame(0, False, REG_ID1, expect=PHY_ID1)
    case.reg_read(R_MDIO_COMMAND, command(False, 0, REG_ID1))
    case.reg_read(R_PHY_CONTROL, phy_control(address=OTHER_ADDRESS))
    phy_model(case, 0, MODEL_ADDRESS, 0)

    # PHY 2 held in reset by request: no answer, and its registers return
    # to their power-up values, so the host writes the mask again
    case.reg_write(R_PHY_CONTROL, phy_control(reset=0x4))
    case.reg_read(R_PHY_CONTROL, phy_control(reset=0x4))
    phys.frame(2, False, REG_INT_MASK, expect=0xFFFF, absent=True)
    case.reg_write(R_PHY_CONTROL, phy_control())
    phys.frame(2, False, REG_INT_MASK, expect=0x0000)
    phys.frame(2, True, REG_INT_MASK, LINK_CHANGE)
    phys.frame(2, False, REG_INT_MASK, expect=LINK_CHANGE)

    # every port up again, and one loss counted on each of ports 1 to 3
    case.reg_read(R_STATUS, 0xF)
    case.reg_read(R_PHY_INT_STATUS + 0, 0)
    for port in range(PORTS):
        case.reg_read(R_PORT_BASE + 0x20 * port + RP_LOSSES, 0 if port == 0 else 1)
    case.reg_read(R_PHY_CONTROL, RESET_VALUE)
    for port in range(PORTS):
        write(port, 2)
    case.wait_idle()
    case.wait_reads()

    for port in range(PORTS):
        for ppn in data_pages(port, PAGES):
            case.dump_page(ppn)
