# ============================================================================
# pool.py : page tables and expected pool bytes
# ============================================================================

from atbara_ref.formats import background_word

PAGE = 4096
VALID = 1 << 63


def key_of(index, tag):
    return (index << 12) | tag


def entry(ppn, valid=True, reserved=0):
    return (VALID if valid else 0) | (reserved << 16) | ppn


def directory_pa(root, rpn):
    return (root << 12) | (((rpn >> 9) & 0x1FF) << 3)


def leaf_pa(leaf_ppn, rpn):
    return (leaf_ppn << 12) | ((rpn & 0x1FF) << 3)


def map_pages(card, root, leaves, pages):
    """leaves maps a directory slot to its leaf PPN, pages an rpn to its PPN"""
    for slot, leaf in leaves.items():
        card.pte_write(directory_pa(root, slot << 9), entry(leaf))
    for rpn, ppn in pages.items():
        card.pte_write(leaf_pa(leaves[rpn >> 9], rpn), entry(ppn))


def physical(va, base, pages):
    rpn = (va >> 12) - (base >> 12)
    return (pages[rpn] << 12) | (va & 0xFFF)


def background_byte(pa):
    return (background_word(pa >> 3) >> (8 * (pa & 7))) & 0xFF


def pattern(length, seed):
    return bytes((seed * 29 + 7 * i + (i >> 8) * 13 + 0x5B) & 0xFF for i in range(length))


def placed_image(va, payload, base, pages):
    """PA to byte for every payload byte"""
    return {physical(va + i, base, pages): value for i, value in enumerate(payload)}


def assert_pool(card, low, high, written):
    """every byte of [low, high) holds its written value or the background"""
    actual = bytes(card.read_bytes(low, high - low))
    for offset, value in enumerate(actual):
        pa = low + offset
        expected = written.get(pa, background_byte(pa))
        assert value == expected, f"PA {pa:#09x}: {value:#04x}, expected {expected:#04x}"


def assert_completion(completion, **fields):
    for name, value in fields.items():
        actual = getattr(completion, name)
        assert actual == value, f"completion {name}: {actual:#x}, expected {value:#x}"
