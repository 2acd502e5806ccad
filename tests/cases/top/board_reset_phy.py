# ============================================================================
# board_reset_phy.py : PHY_RESET_N held low through a board reset
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.board import Board

# The PHYs leave their power-up reset 10 ms after configuration.
PHY_RESET_CYCLES = 1_050_000


def build(case):
    aborts = Aborts(case)
    board = Board(case, aborts)
    board.need_phy_reset(0xF)
    case.timeout_us = 11_500
    start(case)
    case.delay(PHY_RESET_CYCLES)

    board.reset(20500)
    start(case)
    case.reg_read(R_ID)
    aborts.wait_ns(40000)
