# ============================================================================
# quiesce_after_revoke.py : drain and reuse of a region's pages after revoke
# ============================================================================

from common import *
from atbara_ref.outcomes import *
from atbara_ref.model import Completion

OLD = 700
NEW = 701
PAGES = 3                     # per port
PACKETS = 8
KEPT = 6                      # packets whose bytes the new region leaves alone
CUT = 12                      # old packets received before the revoke


def build(case):
    start(case)
    outcomes = Outcomes(case)
    base = 0x70 << 32
    pages = {port: data_pages(port, PAGES, first=80) for port in range(PORTS)}
    every = [ppn for port in range(PORTS) for ppn in pages[port]]
    case.map_pages(TABLE_BASE + 100, None, [TABLE_BASE + 101], 0, every)
    case.map_pages(TABLE_BASE + 102, None, [TABLE_BASE + 103], 0, every)
    case.region(OLD, base, PORTS * PAGES * PAGE, 0x111, TABLE_BASE + 100)

    # One write per port over its three pages, cut by the revoke. The model
    # cannot know where, so the completion may report any whole number of
    # packets with ST_BAD_KEY, and the pages are judged by the drains.
    length = PACKETS * MAX_PAYLOAD
    old_key = (OLD << 12) | 0x111
    for port in range(PORTS):
        va = base + port * PAGES * PAGE
        write_id = 0x700 + port
        case.expected[port].append(Completion(port, ST_OK, write_id, old_key, va, length, length))
        case.script.append((0x02 << 24) | port)
        case.script.extend([write_id, old_key, va >> 32, va & 0xFFFFFFFF, length, MAX_PAYLOAD])
        outcomes.allow_prefix(port, outcomes.last_index(port), ST_BAD_KEY, MAX_PAYLOAD)
        kept = KEPT * MAX_PAYLOAD
        pieces = [[(pages[port][o // PAGE] << 12) | (o % PAGE), o, min(PAGE - o % PAGE, kept - o)]
                  for o in range(0, kept, PAGE)]
        outcomes.drains.append([port, write_id, pieces, "first"])
        outcomes.drains.append([port, write_id, pieces, "last"])
        for ppn in pages[port]:
            case.free_page(ppn, "holds a write cut by a revoke, judged by the drains")

    # The revoke is sent when the twelfth old packet arrives, and old
    # packets must arrive on both sides of its sweep start. After the
    # acknowledgement every placed byte is in the pool and no old placement
    # follows, so a drain returns exactly the bytes each completion reports.
    outcomes.fire(EV_FRAME, index=OLD, count=CUT, effect=EV_ACCEPT, effect_index=OLD)
    case.revoke(OLD)
    outcomes.need("before_effect", ">=", 1)
    outcomes.need("after_effect", ">=", 1)
    for ppn in every:
        case.host([(HC_DRAIN << 24) | (ppn << 9), PAGE])

    # A new region on the same pages. Its writes cover the old writes' last
    # two packets, placed or not, and must stay as written.
    case.region(NEW, base, PORTS * PAGES * PAGE, 0x222, TABLE_BASE + 102)
    for port in range(PORTS):
        va = base + port * PAGES * PAGE + KEPT * MAX_PAYLOAD
        case.next_id[port] = 0x710 + port
        case.write(port, (NEW << 12) | 0x222, va, (PACKETS - KEPT) * MAX_PAYLOAD)
        offset = KEPT * MAX_PAYLOAD
        pieces = []
        while offset < length:
            size = min(PAGE - offset % PAGE, length - offset)
            pieces.append([(pages[port][offset // PAGE] << 12) | (offset % PAGE),
                           offset - KEPT * MAX_PAYLOAD, size])
            offset += size
        outcomes.drains.append([port, 0x710 + port, pieces, "last"])
    case.wait_idle()
    for ppn in every:
        case.host([(HC_DRAIN << 24) | (ppn << 9), PAGE])
    case.host([(HC_BARRIER << 24) | 0x77])
    case.acks += 1
    case.wait_acks()
    case.delay(2000)
