# ============================================================================
# ring_full_revoke.py : full ring, revoke queued, consumer index releases
# ============================================================================

from common import *
from atbara_ref.outcomes import *
from atbara_ref.case_checks import R_ID, SOURCE_HOST, EV_BAD_COMMAND

RING_RECORDS = 65536
START_RECORDS = 8             # EV_CORE_RESET and EV_PORT_UP of each port
COMPLETIONS_BEFORE_FULL = 40
WRITES = 40
CHUNK = 16000                 # commands per host push, inside the host FIFO
REGION = 600


def build(case):
    start(case)
    case.timeout_us = 12_000
    outcomes = Outcomes(case)
    case.reg_write(R_RING_BASE, (1 << 31) | RING_BASE)

    for port in range(PORTS):
        root, leaf = table_pages(port)
        base = (0x60 + port) << 32
        case.map_pages(root, None, [leaf], 0, data_pages(port, 3))
        case.map_pages(root + 4, None, [leaf + 4], 0, data_pages(port, 3))
        case.region(REGION + port, base, 3 * PAGE, 0x60 + port, root)
        case.region(REGION + 8 + port, base, 3 * PAGE, 0x60 + port, root + 4)

    # Every alias write puts a write's bytes in place ahead of it, so memory
    # is the same whether a write was placed or refused by the revoke.
    for port in range(PORTS):
        for n in range(WRITES):
            case.next_id[port] = 0x100 + n
            case.write(port, ((REGION + 8 + port) << 12) | (0x60 + port),
                       ((0x60 + port) << 32) + 0x100 * (n % 16) + 0x1000 * (n // 16), 256)
    case.wait_idle()

    # The ring is filled with EV_BAD_COMMAND records, writes to the
    # read-only R_ID, because a host command posts a record far faster than
    # a port posts a completion.
    events = RING_RECORDS - START_RECORDS - WRITES * PORTS - COMPLETIONS_BEFORE_FULL
    left = events
    while left:
        count = min(CHUNK, left)
        case.host([(HC_REG_WRITE << 24) | R_ID, 0] * count)
        for _ in range(count):
            case.expect_event(SOURCE_HOST, EV_BAD_COMMAND, 3, ((HC_REG_WRITE << 24) | R_ID,))
        left -= count
        outcomes.reg_read(R_RING_PRODUCER, f"producer_{left}")
    outcomes.need_read("producer_0", "==", START_RECORDS + WRITES * PORTS + events)

    # The ports back up behind the full ring and answer RNR.
    outcomes.probe(LOG_SWEEPS | LOG_RNR)
    for port in range(PORTS):
        for n in range(WRITES):
            case.next_id[port] = 0x100 + n
            case.write(port, ((REGION + port) << 12) | (0x60 + port),
                       ((0x60 + port) << 32) + 0x100 * (n % 16) + 0x1000 * (n // 16), 256)
            if port == 0 and n >= 6:
                outcomes.allow(port, outcomes.last_index(port), ST_BAD_KEY, 0)
    for port in range(PORTS):
        outcomes.wait_rnr(port, 1)
    outcomes.mark(1)

    # Revoke of port 0's region, then the consumer index once the revoke's
    # sweep has started, so that the consumer write passes a revoke in
    # progress.
    case.revoke(REGION, wait=False)
    outcomes.fire(EV_ACCEPT, index=REGION)
    case.reg_write(R_RING_CONSUMER, RING_RECORDS)
    case.wait_acks()
    outcomes.mark(2)
    case.wait_idle()
    outcomes.status_order = [0]
    outcomes.need("sweeps", ">=", 1)
    outcomes.need("consumer_in_command", ">=", 1)

    for port in range(PORTS):
        for ppn in data_pages(port, 3):
            case.dump_page(ppn)
