# ============================================================================
# stopped_rxc_cause.py : stopped receive clock reported as bit 0 alone
# ============================================================================

from common import *
from atbara_ref.aborts import *
from atbara_ref.loss_checks import RP_LOSS_STATE

PORT = 0
WINDOW_NS = 16000
STEP_NS = 500
POINTS = WINDOW_NS // STEP_NS

# The frequency window restarts when the clock returns, so a stop at a fixed
# time after the return lands at a known point of the window. The stops are
# taken in the third window, well after the port has come up, and 500 ns
# apart, so some stop falls in any stretch of the window longer than that.
FIRST_NS = 2 * WINDOW_NS + 250


def build(case):
    aborts = Aborts(case)
    start(case)
    aborts.wait_ns(40000)

    loss_state = RP_LOSS_STATE + 0x20 * PORT
    for point in range(-1, POINTS):
        aborts.rxc(PORT, False)
        aborts.expect_loss(PORT, CAUSE_STOPPED)
        aborts.wait_reset(RX0 + PORT, 1)
        aborts.wait_ns(2000)
        aborts.rxc(PORT, True)

        # causes of the loss, then cleared for the next one
        case.reg_read(loss_state, CAUSE_STOPPED << 16, wait=False, mask=0x000F0000)
        case.reg_write(loss_state, 0x000FFFFF)

        # the first loss only sets the phase
        if point < POINTS - 1:
            aborts.wait_ns(FIRST_NS + STEP_NS * (point + 1))
    aborts.wait_reset(RX0 + PORT, 0)
    aborts.wait_ns(20000)
