# ============================================================================
# fence_nonblocking.py : small hit writes beside ports recovering from misses
# ============================================================================

from stream import *


def build(case):
    layout = Layout()
    stream = Stream(case, layout, seed=16)
    stream.setup()
    stream.consumer(2048)

    # each 11,520-byte write starts on a page no prefetch covers, stalls its
    # port at the admission limits and then catches up
    stream.phase(0, [256], span=300 * PAGE)
    for port in range(1, PORTS):
        stream.phase(port, [8 * 1440], span=520 * PAGE, stride=4 * PAGE, hit=False)
    stream.drain(100, 4)
    stream.start()
    stream.wait()
    stream.sample()
    stream.check()

    clean_bars(stream)
    line_bars(stream, ports=[0])
    stream.bar("port0_hit_latency_us", "<=", 20.0)
