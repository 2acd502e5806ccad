# ============================================================================
# req2_1440.py : 1,440-byte writes on four ports until the pool fills
# ============================================================================

from stream import *


def build(case):
    layout = Layout()
    stream = Stream(case, layout, seed=2)
    stream.setup()
    stream.consumer(2048)
    for port in range(PORTS):
        stream.phase(port, [1440])
    stream.drain(100, 4)
    stream.start()
    stream.wait()
    stream.sample()
    stream.check()

    line_bars(stream)
    clean_bars(stream)
    stream.bar("drain_rate_mbs", ">=", 99.0)
    stream.bar("channel0_efficiency", ">=", 0.70)
    stream.bar("channel1_efficiency", ">=", 0.70)
    stream.bar("hit_latency_max_us", "<=", 20.0)
