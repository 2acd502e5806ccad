# ============================================================================
# test_placement.py : writes within, across and between pages
# ============================================================================

from atbara_ref.formats import (OP_FIRST, OP_LAST, OP_MIDDLE, OP_ONLY, ST_BOUNDS,
                                ST_OK, payload_byte)
from atbara_ref.model import Card, Region, Write

from pool import assert_completion, assert_pool, entry, map_pages, pattern, placed_image

# Region with an unaligned base
INDEX = 0x2C5
TAG = 0x9E1
KEY = 0x2C59E1
BASE = 0x0000_0042_1357_9800
LENGTH = 0x0030_0000
ROOT = 0x0777
LEAVES = {0: 0x0778, 1: 0x0779}
PAGES = {0: 0x1A2B, 1: 0x0C03, 2: 0x7FF0, 3: 0x0005, 4: 0x3333, 6: 0x0666,
         511: 0x2468, 512: 0x1357}


def region_card():
    card = Card()
    assert card.commit(INDEX, Region(valid=True, writable=True, tag=TAG, root=ROOT,
                                     length=LENGTH, base=BASE))
    map_pages(card, ROOT, LEAVES, PAGES)
    card.pte_write((LEAVES[0] << 12) | (5 << 3), entry(0x4444, valid=False))
    return card


# ----------------------------------------------------------------------------
# Sender segmentation
# ----------------------------------------------------------------------------

def packet_list(write):
    return [(packet.opcode, packet.va, packet.pay_len) for packet in write.packets()]


def test_packets_first_middle_last():
    write = Write(1, 7, KEY, 0x1003, 1000, 300)
    assert packet_list(write) == [(OP_FIRST, 0x1003, 300), (OP_MIDDLE, 0x112F, 300),
                                  (OP_MIDDLE, 0x125B, 300), (OP_LAST, 0x1387, 100)]


def test_packets_only_and_short_last():
    assert packet_list(Write(0, 1, KEY, 0x20, 300, 300)) == [(OP_ONLY, 0x20, 300)]
    assert packet_list(Write(0, 1, KEY, 0x20, 301, 300)) == [(OP_FIRST, 0x20, 300),
                                                             (OP_LAST, 0x14C, 1)]
    assert packet_list(Write(0, 1, KEY, 0x20, 1440)) == [(OP_ONLY, 0x20, 1440)]


# ----------------------------------------------------------------------------
# One page
# ----------------------------------------------------------------------------

def test_write_within_one_page():
    card = region_card()
    va = 0x0000_0042_1357_A100
    payload = pattern(200, 1)

    completion = card.place(Write(2, 0x1234, KEY, va, 200), payload)

    assert_completion(completion, port=2, status=ST_OK, write_id=0x1234, key=KEY, va=va,
                      length=200, placed=200)
    assert bytes(card.read_bytes(0x0C03100, 200)) == payload
    assert_pool(card, 0x0C03000, 0x0C04000, placed_image(va, payload, BASE, PAGES))


def test_default_payload_is_the_shared_pattern():
    card = region_card()
    va = 0x0000_0042_1357_C800

    completion = card.place(Write(3, 0xBEEF, KEY, va, 300))

    assert_completion(completion, status=ST_OK, placed=300)
    expected = bytes(payload_byte(3, 0xBEEF, offset) for offset in range(300))
    assert bytes(card.read_bytes(0x0005800, 300)) == expected


# ----------------------------------------------------------------------------
# Page crossings
# ----------------------------------------------------------------------------

def test_write_straddles_one_page_boundary():
    card = region_card()
    va = 0x0000_0042_1357_AFC0
    payload = pattern(100, 2)

    completion = card.place(Write(0, 0x0002, KEY, va, 100), payload)

    assert_completion(completion, status=ST_OK, placed=100, length=100, va=va)
    assert bytes(card.read_bytes(0x0C03FC0, 64)) == payload[:64]
    assert bytes(card.read_bytes(0x7FF0000, 36)) == payload[64:]

    # The following physical page is not the next virtual page
    written = placed_image(va, payload, BASE, PAGES)
    assert_pool(card, 0x0C03000, 0x0C05000, written)
    assert_pool(card, 0x7FF0000, 0x7FF1000, written)


def test_multi_packet_write_over_four_pages():
    card = region_card()
    va = 0x0000_0042_1357_9ABD
    payload = pattern(13001, 3)
    write = Write(1, 0x7777, KEY, va, 13001, 1437)

    packets = packet_list(write)
    assert len(packets) == 10
    assert [packet[0] for packet in packets] == [OP_FIRST] + [OP_MIDDLE] * 8 + [OP_LAST]
    assert [packet[1] for packet in packets] == [va + 1437 * k for k in range(10)]
    assert packets[-1][2] == 68

    completion = card.place(write, payload)

    assert_completion(completion, port=1, status=ST_OK, write_id=0x7777, key=KEY, va=va,
                      length=13001, placed=13001)

    # Piece ends in each data page
    spots = {0: 0x1A2BABD, 1346: 0x1A2BFFF, 1347: 0x0C03000, 5442: 0x0C03FFF,
             5443: 0x7FF0000, 9539: 0x0005000, 13000: 0x0005D85}
    for offset, pa in spots.items():
        assert bytes(card.read_bytes(pa, 1))[0] == payload[offset], hex(pa)

    written = placed_image(va, payload, BASE, PAGES)
    assert len(written) == 13001
    for ppn in (0x1A2B, 0x0C03, 0x7FF0, 0x0005):
        assert_pool(card, ppn << 12, (ppn + 1) << 12, written)


def test_write_across_leaf_pages():
    card = region_card()
    va = 0x0000_0042_1377_8F00
    payload = pattern(0x200, 4)

    completion = card.place(Write(0, 0x0511, KEY, va, 0x200), payload)

    assert_completion(completion, status=ST_OK, placed=0x200)
    assert bytes(card.read_bytes(0x2468F00, 0x100)) == payload[:0x100]
    assert bytes(card.read_bytes(0x1357000, 0x100)) == payload[0x100:]


def test_write_ending_at_page_end_stays_in_page():
    card = region_card()
    va = 0x0000_0042_1357_DF00
    payload = pattern(256, 5)

    completion = card.place(Write(0, 0x0004, KEY, va, 256), payload)

    assert_completion(completion, status=ST_OK, placed=256)
    assert bytes(card.read_bytes(0x3333F00, 256)) == payload


def test_write_starting_at_page_start_stays_in_page():
    card = region_card()
    va = 0x0000_0042_1357_F000
    payload = pattern(0x40, 6)

    completion = card.place(Write(0, 0x0006, KEY, va, 0x40), payload)

    assert_completion(completion, status=ST_OK, placed=0x40)
    assert bytes(card.read_bytes(0x0666000, 0x40)) == payload


# ----------------------------------------------------------------------------
# Edges of the address space
# ----------------------------------------------------------------------------

def top_card():
    card = Card()
    assert card.commit(0x003, Region(valid=True, writable=True, tag=0x001, root=0x0200,
                                     length=0x0010_0000, base=0xFFFF_FFFF_FFF0_0000))
    card.pte_write(0x0200000, entry(0x0201))
    card.pte_write(0x02017F8, entry(0x0100))
    return card


def test_write_ending_at_top_of_va_space():
    card = top_card()
    payload = pattern(16, 7)

    completion = card.place(Write(0, 0x0003, 0x003001, 0xFFFF_FFFF_FFFF_FFF0, 16), payload)

    assert_completion(completion, status=ST_OK, placed=16, va=0xFFFF_FFFF_FFFF_FFF0)
    assert bytes(card.read_bytes(0x0100FF0, 16)) == payload


def test_write_past_top_of_va_space():
    card = top_card()

    completion = card.place(Write(0, 0x0003, 0x003001, 0xFFFF_FFFF_FFFF_FFF0, 17),
                            pattern(17, 7))

    assert_completion(completion, status=ST_BOUNDS, placed=0)
    assert_pool(card, 0x0100000, 0x0101000, {})


def largest_card():
    card = Card()
    assert card.commit(0xFFF, Region(valid=True, writable=True, tag=0xFFF, root=0x7FFE,
                                     length=0x3FFF_F7FF, base=0x1_0000_0801))
    card.pte_write(0x7FFEFF8, entry(0x7FFD))
    card.pte_write(0x7FFDFF8, entry(0x4321))
    return card


def test_last_page_of_largest_region():
    card = largest_card()
    payload = pattern(8, 8)

    completion = card.place(Write(3, 0xFFFF, 0xFFFFFF, 0x1_3FFF_FFF8, 8), payload)

    assert_completion(completion, port=3, status=ST_OK, write_id=0xFFFF, key=0xFFFFFF,
                      placed=8)
    assert card.read_word(0x4321FF8 >> 3) == int.from_bytes(payload, "little")


def test_one_byte_past_largest_region():
    card = largest_card()

    completion = card.place(Write(3, 0xFFFF, 0xFFFFFF, 0x1_3FFF_FFF8, 9), pattern(9, 8))

    assert_completion(completion, status=ST_BOUNDS, placed=0)
