# ============================================================================
# test_checks.py : key, permission and bounds checks
# ============================================================================

import pytest

from atbara_ref.formats import ST_BAD_KEY, ST_BOUNDS, ST_OK, ST_READ_ONLY
from atbara_ref.model import Card, Region, Write

from pool import assert_completion, assert_pool, entry, key_of, pattern

INDEX = 0x100
TAG = 0x5A5
KEY = 0x1005A5
BASE = 0x0000_0010_0000_0000
LENGTH = 0x8000
ROOT = 0x0400
LEAF = 0x0401
DATA = 0x0500


def region_card(**changes):
    fields = dict(valid=True, writable=True, tag=TAG, root=ROOT, length=LENGTH, base=BASE)
    fields.update(changes)
    card = Card()
    assert card.commit(INDEX, Region(**fields))
    card.pte_write(ROOT << 12, entry(LEAF))
    for rpn in range(8):
        card.pte_write((LEAF << 12) | (rpn << 3), entry(DATA + rpn))
    return card


def assert_untouched(card):
    assert_pool(card, DATA << 12, (DATA + 8) << 12, {})


def test_reference_write_passes():
    card = region_card()
    payload = pattern(64, 1)

    completion = card.place(Write(1, 0x0001, KEY, BASE + 0x20, 64), payload)

    assert_completion(completion, status=ST_OK, placed=64)
    assert bytes(card.read_bytes(0x0500020, 64)) == payload


# ----------------------------------------------------------------------------
# Key
# ----------------------------------------------------------------------------

def test_index_never_committed():
    card = region_card()

    completion = card.place(Write(0, 0x0002, 0x1015A5, BASE, 16), pattern(16, 2))

    assert_completion(completion, status=ST_BAD_KEY, placed=0, key=0x1015A5)
    assert_untouched(card)


def test_revoked_key():
    card = region_card()
    assert card.place(Write(0, 0x0003, KEY, BASE + 0x1000, 16), pattern(16, 3)).status \
        == ST_OK
    assert card.commit(INDEX, Region(valid=False, writable=True, tag=TAG, root=ROOT,
                                     length=LENGTH, base=BASE))

    completion = card.place(Write(0, 0x0004, KEY, BASE, 16), pattern(16, 4))

    assert_completion(completion, status=ST_BAD_KEY, placed=0, write_id=0x0004)
    assert_pool(card, DATA << 12, (DATA + 1) << 12, {})


def test_committed_invalid_descriptor():
    card = region_card(valid=False)

    completion = card.place(Write(0, 0x0005, KEY, BASE, 16), pattern(16, 5))

    assert_completion(completion, status=ST_BAD_KEY, placed=0)
    assert_untouched(card)


@pytest.mark.parametrize("key", [0x1005A4, 0x1005A7, 0x100DA5, 0x1004A5, 0x100000])
def test_tag_mismatch(key):
    card = region_card()

    completion = card.place(Write(2, 0x0006, key, BASE + 0x100, 32), pattern(32, 6))

    assert_completion(completion, port=2, status=ST_BAD_KEY, placed=0, key=key,
                      va=BASE + 0x100, length=32)
    assert_untouched(card)


# ----------------------------------------------------------------------------
# Permission
# ----------------------------------------------------------------------------

def test_read_only_region():
    card = region_card(writable=False)

    completion = card.place(Write(3, 0x0007, KEY, BASE + 0x1FF0, 0x20), pattern(0x20, 7))

    assert_completion(completion, port=3, status=ST_READ_ONLY, placed=0, write_id=0x0007,
                      key=KEY, va=BASE + 0x1FF0, length=0x20)
    assert_untouched(card)


# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------

def test_write_to_last_byte_passes():
    card = region_card()
    payload = pattern(10, 8)

    completion = card.place(Write(0, 0x0008, KEY, BASE + LENGTH - 10, 10), payload)

    assert_completion(completion, status=ST_OK, placed=10)
    assert bytes(card.read_bytes(0x0507FF6, 10)) == payload


def test_one_byte_past_the_end():
    card = region_card()

    completion = card.place(Write(0, 0x0009, KEY, BASE + LENGTH - 10, 11), pattern(11, 9))

    assert_completion(completion, status=ST_BOUNDS, placed=0)
    assert_untouched(card)


def test_va_one_below_base():
    card = region_card()

    for length in (1, 2, 9):
        completion = card.place(Write(0, 0x000A, KEY, BASE - 1, length), pattern(length, 10))
        assert_completion(completion, status=ST_BOUNDS, placed=0, va=BASE - 1)
    assert_untouched(card)


def test_extent_wraps_past_two_to_the_64():
    card = region_card(base=0x1000)
    va = 0xFFFF_FFFF_FFFF_FFF8

    completion = card.place(Write(0, 0x000B, KEY, va, 0x1010), pattern(0x1010, 11))

    assert_completion(completion, status=ST_BOUNDS, placed=0, va=va, length=0x1010)
    assert_untouched(card)


def test_bounds_cover_whole_multi_packet_write():
    card = region_card()

    completion = card.place(Write(0, 0x000C, KEY, BASE + LENGTH - 3000, 3001, 1000),
                            pattern(3001, 12))

    assert_completion(completion, status=ST_BOUNDS, placed=0, length=3001)
    assert_untouched(card)


# ----------------------------------------------------------------------------
# Order of the checks
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("changes, key, status", [
    (dict(valid=False, writable=False), KEY, ST_BAD_KEY),
    (dict(writable=False), 0x1005A6, ST_BAD_KEY),
    (dict(writable=False), KEY, ST_READ_ONLY),
    (dict(writable=False, length=0x10), KEY, ST_READ_ONLY),
    (dict(length=0x10, valid=False), KEY, ST_BAD_KEY),
])
def test_check_order(changes, key, status):
    card = region_card(**changes)

    completion = card.place(Write(0, 0x000D, key, BASE + 0x8, 0x20), pattern(0x20, 13))

    assert_completion(completion, status=status, placed=0)
    assert_untouched(card)


def test_bounds_before_translation():
    card = region_card(length=0x10)
    card.pte_write(ROOT << 12, entry(LEAF, valid=False))

    completion = card.place(Write(0, 0x000E, KEY, BASE + 0x8, 0x20), pattern(0x20, 14))

    assert_completion(completion, status=ST_BOUNDS, placed=0)


# ----------------------------------------------------------------------------
# Descriptor refusal at commit
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("base, length, accepted", [
    (0x0000_0000_0000_0000, 0x3FFF_FFFF, True),
    (0x0000_0000_0000_0001, 0x3FFF_FFFF, True),
    (0x0000_0000_0000_0002, 0x3FFF_FFFF, False),
    (0x0000_0042_1357_9800, 0x3FFF_F800, True),
    (0x0000_0042_1357_9800, 0x3FFF_F801, False),
    (0x0000_0000_0000_0FFF, 0x3FFF_F001, True),
    (0x0000_0000_0000_0FFF, 0x3FFF_F002, False),
    (0xFFFF_FFFF_FFFF_F001, 0x3FFF_FFFF, True),
    (0xFFFF_FFFF_FFFF_FFFF, 0x3FFF_FFFF, False),
])
def test_extent_limit(base, length, accepted):
    card = Card()
    region = Region(valid=True, writable=True, tag=0x123, root=0x0010, length=length,
                    base=base)
    assert card.commit(0x020, region) is accepted


@pytest.mark.parametrize("root, accepted", [
    (0x0000, True), (0x7FFF, True), (0x8000, False), (0xFFFF, False),
])
def test_root_limit(root, accepted):
    card = Card()
    region = Region(valid=True, writable=True, tag=0x123, root=root, length=0x1000,
                    base=0x4000)
    assert card.commit(0x020, region) is accepted


@pytest.mark.parametrize("refused", [
    Region(valid=True, writable=True, tag=0x111, root=ROOT, length=0x3FFF_FFFF,
           base=BASE + 0x10),
    Region(valid=True, writable=True, tag=0x222, root=0x8000, length=LENGTH, base=BASE),
], ids=["extent", "root"])
def test_refused_commit_leaves_table_unchanged(refused):
    card = region_card()

    assert not card.commit(INDEX, refused)

    payload = pattern(16, 15)
    assert_completion(card.place(Write(0, 0x000F, KEY, BASE, 16), payload),
                      status=ST_OK, placed=16)
    assert bytes(card.read_bytes(0x0500000, 16)) == payload
    new_key = key_of(INDEX, refused.tag)
    assert_completion(card.place(Write(0, 0x0010, new_key, BASE, 16), pattern(16, 16)),
                      status=ST_BAD_KEY, placed=0)


def test_refused_commit_into_empty_index():
    card = Card()
    assert not card.commit(0x030, Region(valid=True, writable=True, tag=0x030, root=0x0010,
                                         length=0x4000_0000 - 0x7FF, base=0x800))
    completion = card.place(Write(0, 0x0011, 0x030030, 0x800, 16), pattern(16, 17))
    assert_completion(completion, status=ST_BAD_KEY, placed=0)
