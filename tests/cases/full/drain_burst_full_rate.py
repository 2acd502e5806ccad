# ============================================================================
# drain_burst_full_rate.py : host reading in bursts beside four ports at line rate
# ============================================================================

from stream import *


def build(case):
    layout = Layout()
    stream = Stream(case, layout, seed=1)
    stream.setup()
    stream.consumer(2048)
    for port in range(PORTS):
        stream.phase(port, [1440], span=240 * PAGE)

    # the host takes drain data whenever it can, in bursts at the bridge's
    # 400 MB/s, with four drains always outstanding
    stream.reads(2000, 2000)
    stream.drain(0, 4)
    stream.start()
    stream.wait()
    stream.sample()
    stream.check()

    clean_bars(stream)
    line_bars(stream)
    stream.bar("drain_rate_mbs", ">=", 99.0)

    # The completion latency bound holds only while the bridge accepts data,
    # so the latency of this run, with reads stopped for 20 us at a time, is
    # reported without a bar.
