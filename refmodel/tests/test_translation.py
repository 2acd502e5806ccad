# ============================================================================
# test_translation.py : page-table walk and translation faults
# ============================================================================

import pytest

from atbara_ref.formats import ST_OK, ST_XLATE_FAULT
from atbara_ref.model import Card, Region, Write

from pool import assert_completion, assert_pool, entry, pattern

KEY = 0x0C00C0
BASE = 0x0000_2000_0000_0000
ROOT = 0x1000
LEAF = 0x1001
DATA = 0x2000


def bare_card():
    card = Card()
    assert card.commit(0x0C0, Region(valid=True, writable=True, tag=0x0C0, root=ROOT,
                                     length=0x0010_0000, base=BASE))
    return card


def place(card, va, length, seed, seg=1440):
    payload = pattern(length, seed)
    return card.place(Write(1, 0x0C00 + seed, KEY, va, length, seg), payload), payload


def test_walk_reference():
    card = bare_card()
    card.pte_write(0x1000000, entry(LEAF))
    card.pte_write(0x1001000, entry(DATA))

    completion, payload = place(card, BASE + 0x10, 32, 1)

    assert_completion(completion, status=ST_OK, placed=32)
    assert bytes(card.read_bytes(0x2000010, 32)) == payload


# ----------------------------------------------------------------------------
# Entry validity and PPN range
# ----------------------------------------------------------------------------

def test_directory_entry_not_valid():
    card = bare_card()
    card.pte_write(0x1000000, entry(LEAF, valid=False))
    card.pte_write(0x1001000, entry(DATA))

    completion, _ = place(card, BASE + 0x10, 32, 2)

    assert_completion(completion, status=ST_XLATE_FAULT, placed=0, va=BASE + 0x10,
                      length=32, key=KEY)
    assert_pool(card, DATA << 12, (DATA + 1) << 12, {})


def test_leaf_entry_not_valid():
    card = bare_card()
    card.pte_write(0x1000000, entry(LEAF))
    card.pte_write(0x1001000, entry(DATA, valid=False))

    completion, _ = place(card, BASE + 0x10, 32, 3)

    assert_completion(completion, status=ST_XLATE_FAULT, placed=0)
    assert_pool(card, DATA << 12, (DATA + 1) << 12, {})


def test_directory_ppn_last_pool_page():
    card = bare_card()
    card.pte_write(0x1000000, entry(0x7FFF))
    card.pte_write(0x7FFF000, entry(DATA))

    completion, payload = place(card, BASE + 0x10, 32, 4)

    assert_completion(completion, status=ST_OK, placed=32)
    assert bytes(card.read_bytes(0x2000010, 32)) == payload


def test_directory_ppn_outside_pool():
    card = bare_card()
    card.pte_write(0x1000000, entry(0x8000))
    card.pte_write(0x0000000, entry(DATA))

    completion, _ = place(card, BASE + 0x10, 32, 5)

    assert_completion(completion, status=ST_XLATE_FAULT, placed=0)
    assert_pool(card, DATA << 12, (DATA + 1) << 12, {})


def test_leaf_ppn_last_pool_page():
    card = bare_card()
    card.pte_write(0x1000000, entry(LEAF))
    card.pte_write(0x1001000, entry(0x7FFF))

    completion, payload = place(card, BASE + 0x10, 32, 6)

    assert_completion(completion, status=ST_OK, placed=32)
    assert bytes(card.read_bytes(0x7FFF010, 32)) == payload


@pytest.mark.parametrize("ppn", [0x8000, 0x8001, 0xFFFF])
def test_leaf_ppn_outside_pool(ppn):
    card = bare_card()
    card.pte_write(0x1000000, entry(LEAF))
    card.pte_write(0x1001000, entry(ppn))

    completion, _ = place(card, BASE + 0x10, 32, 7)

    assert_completion(completion, status=ST_XLATE_FAULT, placed=0)
    assert_pool(card, (ppn & 0x7FFF) << 12, ((ppn & 0x7FFF) + 1) << 12, {})


@pytest.mark.parametrize("bit", [16, 17, 40, 62])
@pytest.mark.parametrize("level", ["directory", "leaf"])
def test_reserved_bit_set(level, bit):
    card = bare_card()
    reserved = 1 << (bit - 16)
    card.pte_write(0x1000000, entry(LEAF, reserved=reserved if level == "directory" else 0))
    card.pte_write(0x1001000, entry(DATA, reserved=reserved if level == "leaf" else 0))

    completion, _ = place(card, BASE + 0x10, 32, 8)

    assert_completion(completion, status=ST_XLATE_FAULT, placed=0)
    assert_pool(card, DATA << 12, (DATA + 1) << 12, {})


# ----------------------------------------------------------------------------
# Partial writes
# ----------------------------------------------------------------------------

def partial_card():
    card = bare_card()
    card.pte_write(0x1000000, entry(LEAF))
    card.pte_write(0x1001000, entry(DATA))
    card.pte_write(0x1001008, entry(DATA + 1, reserved=1 << 24))
    card.pte_write(0x1001010, entry(DATA + 2))
    card.pte_write(0x1001018, entry(DATA + 3))
    return card


def test_fault_in_third_packet():
    card = partial_card()
    va = BASE + 0x200
    write = Write(2, 0x0333, KEY, va, 12000, 1500)
    assert [packet.va - va for packet in write.packets()] == [0, 1500, 3000, 4500, 6000,
                                                              7500, 9000, 10500]
    payload = pattern(12000, 9)

    completion = card.place(write, payload)

    assert_completion(completion, port=2, status=ST_XLATE_FAULT, write_id=0x0333, key=KEY,
                      va=va, length=12000, placed=3584)
    assert bytes(card.read_bytes(0x2000200, 3584)) == payload[:3584]
    written = {0x2000200 + offset: payload[offset] for offset in range(3584)}
    assert_pool(card, DATA << 12, (DATA + 4) << 12, written)


def test_fault_in_second_piece_of_one_packet():
    card = partial_card()
    completion, payload = place(card, BASE + 0xFF0, 0x20, 10)

    assert_completion(completion, status=ST_XLATE_FAULT, placed=16, length=0x20)
    assert bytes(card.read_bytes(0x2000FF0, 16)) == payload[:16]
    assert_pool(card, (DATA + 1) << 12, (DATA + 3) << 12, {})


def test_next_write_after_a_fault():
    card = partial_card()
    assert place(card, BASE + 0x0FF0, 0x20, 11)[0].status == ST_XLATE_FAULT

    completion, payload = place(card, BASE + 0x2000, 0x20, 12)

    assert_completion(completion, status=ST_OK, placed=0x20)
    assert bytes(card.read_bytes(0x2002000, 0x20)) == payload
