# ============================================================================
# test_alignment.py : byte lanes and masks around one word
# ============================================================================

import pytest

from atbara_ref.formats import ST_OK, background_word
from atbara_ref.model import Card, Region, Write

from pool import entry, pattern

BASE = 0x0000_0000_8000_0000
DATA_PPN = 0x0ABC
WORD = 0x0ABC100 >> 3


def aligned_card():
    card = Card()
    assert card.commit(0x010, Region(valid=True, writable=True, tag=0x010, root=0x0100,
                                     length=0x1000, base=BASE))
    card.pte_write(0x0100000, entry(0x0101))
    card.pte_write(0x0101000, entry(DATA_PPN))
    return card


@pytest.mark.parametrize("length", range(1, 10))
@pytest.mark.parametrize("offset", range(8))
def test_word_lanes(offset, length):
    card = aligned_card()
    payload = pattern(length, offset * 16 + length)

    completion = card.place(Write(0, 0x0100 + offset, 0x010010, BASE + 0x100 + offset,
                                  length), payload)
    assert completion.status == ST_OK
    assert completion.placed == length

    # Little-endian merge into the background
    expected = {}
    for word in range(WORD - 1, WORD + 3):
        value = background_word(word)
        for lane in range(8):
            index = (word - WORD) * 8 + lane - offset
            if 0 <= index < length:
                value &= ~(0xFF << (8 * lane))
                value |= payload[index] << (8 * lane)
        expected[word] = value

    for word, value in expected.items():
        assert card.read_word(word) == value, f"word {word:#x}"
    assert bytes(card.read_bytes(0x0ABC100 + offset, length)) == payload
