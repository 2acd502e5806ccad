# ============================================================================
# phy_registers.py : PHY identifiers and interrupt mask over MDIO
# ============================================================================

from common import *

# PHY model registers (tb_mdio.sv)
PHY_ID1 = 0x0193
PHY_ID2 = 0xDC40            # ORed with the PHY number
REG_ID1, REG_ID2, REG_INT_MASK = 2, 3, 18
LINK_CHANGE_MASK = 0x0400

# The PHYs leave their power-up reset 10 ms after configuration, and one
# frame takes at most 29 us.
PHY_RESET_CYCLES = 1_050_000
FRAME_CYCLES = 3_500


def command(write, phy, reg, data=0):
    return (int(write) << 31) | (phy << 24) | (reg << 16) | data


def result(write, sequence, reg, data=0):
    return (1 << 31) | (int(write) << 29) | (sequence << 25) | (reg << 16) | data


def frame_round(case, write, reg, data, sequence, expect_data):
    for phy in range(PORTS):
        case.reg_write(R_MDIO_COMMAND, command(write, phy, reg, data))
    case.delay(FRAME_CYCLES)
    for phy in range(PORTS):
        if write:
            case.reg_read(R_MDIO_RESULT + phy, result(True, sequence, reg), mask=0xFFFF0000)
        else:
            case.reg_read(R_MDIO_RESULT + phy, result(False, sequence, reg, expect_data(phy)))


def build(case):
    case.timeout_us = 11_500
    case.delay(PHY_RESET_CYCLES)

    frame_round(case, True, REG_INT_MASK, LINK_CHANGE_MASK, 1, None)
    frame_round(case, False, REG_ID1, 0, 2, lambda phy: PHY_ID1)
    frame_round(case, False, REG_ID2, 0, 3, lambda phy: PHY_ID2 | phy)
    frame_round(case, False, REG_INT_MASK, 0, 4, lambda phy: LINK_CHANGE_MASK)

    # no PHY interrupt was raised, and the register keeps its reset value
    for phy in range(PORTS):
        case.reg_read(R_PHY_INT_STATUS + phy, 0)
    case.reg_read(R_MDIO_COMMAND, command(False, 3, REG_INT_MASK))
    case.reg_read(R_PHY_CONTROL, 0x00001300)
    case.wait_reads()
