# ============================================================================
# tiny_packets_backlog.py : one-byte packets fill the descriptor FIFO first
# ============================================================================

from common import *
from atbara_ref.outcomes import *

FILLERS = 30                  # writes per other port to fill the record path
CLOSED = 20                   # port 0 writes ahead of the long one
PACKETS = 200


def build(case):
    start(case)
    outcomes = Outcomes(case)
    case.reg_write(R_BACKLOG_LIMIT, 0xFFFF)
    case.reg_write(R_WALK_LIMIT, 0xF)

    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.map_pages(root, None, [leaf], 0, data_pages(port, 2))
        case.region(16 + port, (port + 1) << 32, 2 * PAGE, 0x100 + port, root)
    key = [((16 + port) << 12) | (0x100 + port) for port in range(PORTS)]

    # The host stops reading, so records back up into the engines. The other
    # ports' completions nearly fill the record path (64 records in the
    # bridge FIFO, two staged, eight in each fence list), then port 0's first
    # writes fill its fence list, and its engine stops before the long write.
    outcomes.probe(LOG_RNR)
    outcomes.host_reading(False)
    for port in range(1, PORTS):
        for n in range(FILLERS):
            case.write(port, key[port], ((port + 1) << 32) + 16 * n, 1)
    case.delay(6000)
    for n in range(CLOSED):
        case.write(0, key[0], (1 << 32) + 16 * n, 1)

    # One write of 200 one-byte packets. The buffer, the backlog and the
    # walk limits leave room, so the 64-slot descriptor FIFO is what refuses.
    case.write(0, key[0], (1 << 32) + 0x1000, PACKETS, seg=1)
    outcomes.wait_rnr(0, 1)
    outcomes.mark(1)
    outcomes.host_reading(True)
    case.wait_idle()

    outcomes.need("rnr", ">=", 1)
    outcomes.need("buffer_peak0", "<", 360)
    for port in range(PORTS):
        for ppn in data_pages(port, 2):
            case.dump_page(ppn)
