# ============================================================================
# one_bank_lockstep.py : four ports in lockstep on different rows of one bank
# ============================================================================

from stream import *


def build(case):
    # every data page in bank 0, so each port's run opens its own row
    layout = Layout(data_pages=8000, multiplier=1, step=4)
    stream = Stream(case, layout, seed=13)
    stream.setup()
    stream.consumer(2048)

    # 258 bytes from one byte before a stripe boundary, the most runs per byte
    for port in range(PORTS):
        stream.phase(port, [258], start=255, span=256 * PAGE - 255, stride=512)
    stream.drain(100, 4)
    stream.start()
    stream.wait()
    stream.sample()
    stream.check()

    clean_bars(stream)
    line_bars(stream)
    stream.bar("drain_rate_mbs", ">=", 99.0)
    stream.bar("channel0_efficiency", ">=", 0.70)
    stream.bar("channel1_efficiency", ">=", 0.70)
