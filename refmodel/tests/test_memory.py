# ============================================================================
# test_memory.py : pool image, byte order and PTE encoding
# ============================================================================

from atbara_ref.formats import background_word, pte
from atbara_ref.model import Card

from pool import background_byte

WORDS = [0x0000000, 0x0000001, 0x0000002, 0x0123456, 0x0ABCDEF, 0x0FFFFFE, 0x0FFFFFF]


def test_unwritten_words_read_as_background():
    card = Card()
    for word in WORDS:
        assert card.read_word(word) == background_word(word), hex(word)


def test_unwritten_bytes_are_little_endian_background():
    card = Card()
    for word in WORDS:
        expected = background_word(word).to_bytes(8, "little")
        assert bytes(card.read_bytes(word << 3, 8)) == expected, hex(word)


def test_unaligned_read_spans_words():
    card = Card()
    pa = (0x0123456 << 3) + 5
    expected = bytes(background_byte(pa + offset) for offset in range(12))
    assert bytes(card.read_bytes(pa, 12)) == expected


def test_background_is_not_uniform():
    values = {background_word(word) for word in range(64)}
    assert len(values) > 32


def test_pte_write_stores_one_word():
    card = Card()
    value = 0x8000_0000_0000_4321
    card.pte_write(0x1234568, value)

    assert card.read_word(0x1234568 >> 3) == value
    assert bytes(card.read_bytes(0x1234568, 8)) == bytes([0x21, 0x43, 0, 0, 0, 0, 0, 0x80])
    assert card.read_word((0x1234568 >> 3) - 1) == background_word((0x1234568 >> 3) - 1)
    assert card.read_word((0x1234568 >> 3) + 1) == background_word((0x1234568 >> 3) + 1)


def test_pte_encoding():
    assert pte(0x0000) == 0x8000_0000_0000_0000
    assert pte(0x7FFF) == 0x8000_0000_0000_7FFF
    assert pte(0x1234, valid=False) == 0x0000_0000_0000_1234
    assert pte(0x0001, reserved=1) == 0x8000_0000_0001_0001
    assert pte(0x0001, reserved=1 << 46) == 0xC000_0000_0000_0001
