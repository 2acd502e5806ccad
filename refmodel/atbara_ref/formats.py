# ============================================================================
# formats.py : constants, address map and payload pattern
# ============================================================================

PORTS = 4
REGIONS = 4096
POOL_PAGES = 32768
MAX_PAYLOAD = 1440
PAGE = 4096

# opcodes
OP_ONLY, OP_FIRST, OP_MIDDLE, OP_LAST = 0x01, 0x02, 0x03, 0x04
OP_ACK, OP_NAK, OP_RNR = 0x11, 0x12, 0x13

# completion status
ST_OK = 0x0
ST_BAD_KEY = 0x1
ST_READ_ONLY = 0x2
ST_BOUNDS = 0x3
ST_XLATE_FAULT = 0x4
ST_ECC = 0x5
ST_ABORTED = 0x6
ST_PROTOCOL = 0x7

# upstream record types, the marker sent in a run after a bridge reset, and
# the filler that follows each run and each record ending in the marker value
REC_COMPLETION, REC_EVENT, REC_READ_DATA, REC_DRAIN, REC_CMD_ACK = 1, 2, 3, 4, 5
REC_FILLER = 0xE
REC_MARKER = 0xF
STREAM_MARKER = 0xF35AC3A5
MARKER_RUN = 128

# host commands
HC_REG_WRITE, HC_REG_READ, HC_PTE_WRITE, HC_DRAIN, HC_BARRIER, HC_SYNC = 1, 2, 3, 4, 5, 6
# A sync command carries the bridge reset number in bits [7:0]. SYNC_COMMAND
# is the one of reset number 0x5A, which cases use as a data value.
SYNC_PREFIX = 0x06A5C3
SYNC_COMMAND = (SYNC_PREFIX << 8) | 0x5A
EV_BRIDGE_RESET = 0x07

# registers
R_CONTROL = 0x0002
R_BACKLOG_LIMIT = 0x0004
R_WALK_LIMIT = 0x0005
R_RING_BASE = 0x0006
R_RING_CONSUMER = 0x0007
R_DESC_STAGE0 = 0x0010
R_DESC_COMMIT = 0x0014
R_INVALIDATE = 0x0015
R_PHY_CONTROL = 0x0020
R_MDIO_COMMAND = 0x0021
R_MDIO_RESULT = 0x0024
R_PHY_INT_STATUS = 0x0028

HASH_MULT = 0x0A5B
MASK64 = (1 << 64) - 1


def cache_index(region, rpn):
    return (rpn + region * HASH_MULT) & 0x1FFF


def pa_channel(pa):
    return bin((pa >> 8) & 0x7FFFF).count("1") & 1


def pa_sdram(pa):
    """(channel, bank, row, 64-bit column) of a byte address"""
    bank = (pa >> 12) & 0x3
    row = (pa >> 14) & 0x1FFF
    col = (((pa >> 9) & 0x7) << 5) | ((pa >> 3) & 0x1F)
    return pa_channel(pa), bank, row, col


def mix32(x):
    x &= 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & 0xFFFFFFFF
    x ^= x >> 12
    x = (x * 0x297A2D39) & 0xFFFFFFFF
    x ^= x >> 15
    return x


def payload_byte(port, write_id, offset):
    """byte at offset of a write's payload, shared with the testbench"""
    seed = (port * 0x9E3779B1 + write_id * 0x85EBCA6B) & 0xFFFFFFFF
    return mix32(seed + offset * 0x27D4EB2F) & 0xFF


def background_word(word_addr):
    """power-up content of a 64-bit SDRAM word, shared with the testbench"""
    lo = mix32(word_addr * 2 + 0x5A5A5A5A)
    hi = mix32(word_addr * 2 + 1 + 0x5A5A5A5A)
    return (hi << 32) | lo


def pte(ppn, valid=True, reserved=0):
    return ((1 << 63) if valid else 0) | ((reserved & ((1 << 47) - 1)) << 16) | (ppn & 0xFFFF)
