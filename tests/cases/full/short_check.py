# ============================================================================
# short_check.py : a few pages per port through every full-length check
# ============================================================================

from stream import *


def build(case):
    layout = Layout()
    stream = Stream(case, layout, seed=3)
    stream.setup()
    stream.consumer(64)
    stream.phase(0, [256], span=8 * PAGE)
    stream.phase(1, [1440], span=8 * PAGE)
    stream.phase(2, [256, 1440, 2880, 300], span=8 * PAGE)
    stream.phase(3, [258], start=255, span=8 * PAGE, stride=1024)
    stream.drain(100, 2)
    stream.start()
    stream.wait()
    stream.sample(4)
    stream.check()

    clean_bars(stream)
    stream.bar("hit_latency_max_us", "<=", 20.0)
