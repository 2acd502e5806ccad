# ============================================================================
# host_read_pause.py : host pauses reading with drains outstanding
# ============================================================================

from stream import *


def build(case):
    layout = Layout()
    stream = Stream(case, layout, seed=18)
    stream.setup()
    stream.consumer(2048)
    for port in range(PORTS):
        stream.phase(port, [1440], span=240 * PAGE)

    # reads stop for 50 us in every 250 us while four drains wait
    stream.reads(20000, 5000)
    stream.drain(100, 4)
    stream.start()
    stream.wait()
    stream.sample()
    stream.check()

    clean_bars(stream)
    line_bars(stream)
