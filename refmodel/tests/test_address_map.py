# ============================================================================
# test_address_map.py : channel stripes, SDRAM address and cache index
# ============================================================================

import pytest

from atbara_ref.formats import cache_index, pa_channel, pa_sdram

POOL_PAGES = 32768


# ----------------------------------------------------------------------------
# Channel stripes
# ----------------------------------------------------------------------------

def test_eight_stripes_per_channel_in_every_page():
    for ppn in range(POOL_PAGES):
        channels = [pa_channel((ppn << 12) | (stripe << 8)) for stripe in range(16)]
        assert set(channels) <= {0, 1}
        assert sum(channels) == 8, f"PPN {ppn:#x}"


def test_stripe_lies_in_one_channel():
    for ppn in (0x0000, 0x0001, 0x0F0F, 0x2AAA, 0x5555, 0x7FFF):
        for stripe in range(16):
            pa = (ppn << 12) | (stripe << 8)
            channel = pa_channel(pa)
            for offset in (0x01, 0x07, 0x08, 0x80, 0xFF):
                assert pa_channel(pa + offset) == channel


@pytest.mark.parametrize("start", [0x0000000, 0x4000000])
@pytest.mark.parametrize("stride", [256, 512, 1024, 2048, 4096, 8192, 16384, 32768, 65536])
def test_strided_stream_is_balanced(stride, start):
    writes = 1024
    offset = 0x100 if stride > 256 else 0
    channels = [pa_channel(start + offset + stride * k) for k in range(writes)]
    assert sum(channels) == writes // 2


def test_channel_is_not_pa_bit_8():
    assert any(pa_channel(ppn << 12) == 1 for ppn in range(16))


def test_sdram_address_fields():
    for ppn in (0x0000, 0x0001, 0x0002, 0x0003, 0x0004, 0x1235, 0x7FFF):
        for offset in range(0, 4096, 8):
            pa = (ppn << 12) | offset
            column = (((offset >> 9) & 0x7) << 5) | ((offset >> 3) & 0x1F)
            assert tuple(pa_sdram(pa)) == (pa_channel(pa), ppn & 0x3, ppn >> 2, column)


def test_page_half_fills_one_row_per_channel():
    for ppn in (0x0000, 0x1235, 0x7FFF):
        places = {tuple(pa_sdram((ppn << 12) | offset)) for offset in range(0, 4096, 8)}
        assert len(places) == 512
        for channel in (0, 1):
            half = [place for place in places if place[0] == channel]
            assert len(half) == 256
            assert len({place[1:3] for place in half}) == 1
            assert {place[3] for place in half} == set(range(256))


# ----------------------------------------------------------------------------
# Translation cache index
# ----------------------------------------------------------------------------

def test_cache_index_values():
    assert cache_index(0, 0) == 0x0000
    assert cache_index(0, 0x1FFF) == 0x1FFF
    assert cache_index(1, 0) == 0x0A5B
    assert cache_index(2, 0) == 0x14B6
    assert cache_index(3, 0) == 0x1F11
    assert cache_index(4, 0) == 0x096C
    assert cache_index(1, 0x1FFF) == 0x0A5A
    assert cache_index(1, 0x2000) == 0x0A5B
    assert cache_index(4095, 0x3FFFF) == 0x05A4


def test_cache_index_uses_rpn_low_bits():
    for region in (0, 1, 0x2C5, 4095):
        for rpn in (0, 1, 0x1234, 0x1FFF):
            for high in (1, 5, 31):
                assert cache_index(region, rpn | (high << 13)) == cache_index(region, rpn)


def test_neighbouring_regions_do_not_collide():
    for region in range(4095):
        for page in range(256):
            assert cache_index(region, page) != cache_index(region + 1, page + 1)


def test_neighbouring_regions_are_far_apart():
    for region in range(4095):
        low = {cache_index(region, page) for page in range(64)}
        high = {cache_index(region + 1, page) for page in range(64)}
        assert not low & high
        assert (cache_index(region + 1, 0) - cache_index(region, 0)) % 8192 == 2651
