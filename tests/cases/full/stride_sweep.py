# ============================================================================
# stride_sweep.py : 256-byte writes at strides of 256 bytes to 64 KB
# ============================================================================

from stream import *

WRITES = 240


def build(case):
    # pages allocated contiguously, so the channel follows from the stride alone
    layout = Layout(multiplier=1, blocked=True)
    stream = Stream(case, layout, seed=2)
    stream.setup()
    stream.consumer(2048)
    stream.drain(100, 4)

    start = 0
    stream.segment()
    for k in range(9):
        stride = 256 << k
        for port in range(PORTS):
            stream.phase(port, [256], start=start, span=WRITES * stride, stride=stride)
        start += WRITES * stride
        stream.start()
        stream.wait()
        stream.segment()
        for channel in range(2):
            stream.bar(f"segment{k}_channel{channel}_write_share", ">=", 0.45)
            stream.bar(f"segment{k}_channel{channel}_write_share", "<=", 0.55)
        # From 4 KB on, every write opens a new page, and four ports ask for a
        # prefetch every 2.85 us each against 0.9 us per walk. Those writes are
        # not on cache hits, so their rates are reported without a bar.
        if stride < PAGE:
            for port in range(PORTS):
                stream.bar(f"segment{k}_port{port}_rate_share", ">=", LINE_SHARE)
    stream.sample()
    stream.check()

    clean_bars(stream)
