# ============================================================================
# full_buffer_miss.py : held walks back every port up to a full buffer
# ============================================================================

from common import *
from atbara_ref.outcomes import *
from atbara_ref.aborts import OP_REF, OP_WAIT_RESET, OP_WAIT_NS, OP_TIMEOUT, OP_RNR_MODE, \
    REF_SDRAM, SDRAM

SPREAD = 3                    # region pages from one write to the next
SMALL_WRITES = 60             # 256 bytes, per port
LARGE_WRITES = 24             # 1,440 bytes, per port
STORM = 3000                  # page-table writes
SCRATCH = TABLE_BASE + 100    # table pages that no walk reads
LEAD_NS = 20000               # large writes under way before the first stop
HOLDS = 2
HOLD_NS = 90000               # sdram_clk reference stopped
RUN_NS = 3000                 # between stops
IGNORING = (0, 2)             # ports whose senders ignore RNR
SENDER_TIMEOUT_NS = 20000

# At the largest walk limit a frame is admitted with at most 14 pages ahead,
# so at most 15 of the one-page 256-byte frames wait in the buffer.
SMALL_WORDS = 15 * 256 // 4


def control(case, code, unit, value):
    case.script += [(code << 24) | unit, value & 0xFFFFFFFF]


def wait_ns(case, ns):
    case.script.append((OP_WAIT_NS << 24) | ns)


def build(case):
    start(case)
    outcomes = Outcomes(case)
    case.reg_write(R_BACKLOG_LIMIT, 0xFFFF)
    case.reg_write(R_WALK_LIMIT, 0xF)

    # Every written page is a miss. The page after it, which a prefetch would
    # fetch, is mapped invalid, so it is never cached either.
    writes = SMALL_WRITES + LARGE_WRITES
    key, base = [], []
    for port in range(PORTS):
        root, leaf = table_pages(port)
        case.pte_write(root << 12, pte(leaf))
        for n, ppn in enumerate(data_pages(port, writes)):
            case.pte_write((leaf << 12) | (SPREAD * n << 3), pte(ppn))
            case.pte_write((leaf << 12) | ((SPREAD * n + 1) << 3), 0)
        case.region(16 + port, (port + 1) << 32, SPREAD * writes * PAGE, 0x100 + port, root)
        key.append(((16 + port) << 12) | (0x100 + port))
        base.append((port + 1) << 32)
    outcomes.probe(LOG_RNR | LOG_REFUSALS)

    # ------------------------------------------------------------------------
    # Small writes behind walks slowed by page-table writes
    # ------------------------------------------------------------------------
    outcomes.mark(1)
    for n in range(SMALL_WRITES):
        for port in range(PORTS):
            case.write(port, key[port], base[port] + SPREAD * n * PAGE + 0x40, 256)
    for n in range(STORM):
        case.pte_write(((SCRATCH + n % 8) << 12) | ((n // 8) % 512 << 3), n)
    case.wait_idle()

    # The read is answered after the last page-table write, so the storm
    # lies inside the window.
    case.reg_read(R_WALK_LIMIT)
    outcomes.mark(2)

    for port in range(PORTS):
        outcomes.need_window(2, f"refused{port}", ">=", 1)
        outcomes.need_window(2, f"window_peak{port}", "<=", SMALL_WORDS)

    # ------------------------------------------------------------------------
    # Full packets behind walks held by an SDRAM clock stop
    # ------------------------------------------------------------------------
    for port in IGNORING:
        control(case, OP_RNR_MODE, port, 1)
        control(case, OP_TIMEOUT, port, SENDER_TIMEOUT_NS)
    for n in range(SMALL_WRITES, writes):
        for port in range(PORTS):
            case.write(port, key[port], base[port] + SPREAD * n * PAGE + 0x100, MAX_PAYLOAD)
    wait_ns(case, LEAD_NS)

    # A stop longer than tRAS max (120 us) would hold a row open past its
    # limit, so the clock is stopped twice with a short run between.
    for _ in range(HOLDS):
        control(case, OP_REF, REF_SDRAM, 0)
        control(case, OP_WAIT_RESET, SDRAM, 1)
        wait_ns(case, HOLD_NS)
        control(case, OP_REF, REF_SDRAM, 1)
        control(case, OP_WAIT_RESET, SDRAM, 0)
        wait_ns(case, RUN_NS)
    case.wait_idle()
    outcomes.mark(3)

    outcomes.buffer_full = list(range(PORTS))
    for port in range(PORTS):
        outcomes.need_window(3, f"refused_full{port}", ">=", 1)

    # ------------------------------------------------------------------------
    # Every frame sent is counted once
    # ------------------------------------------------------------------------
    case.delay(2000)
    for port in range(PORTS):
        outcomes.account_frames(port, writes, SMALL_WRITES * 256 + LARGE_WRITES * MAX_PAYLOAD)
    for port in range(PORTS):
        for ppn in data_pages(port, writes):
            case.dump_page(ppn)
