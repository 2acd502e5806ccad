# ============================================================================
# req4_misses.py : hit latency with misses on the other ports
# ============================================================================

from stream import *


def build(case):
    layout = Layout()
    stream = Stream(case, layout, seed=4)
    stream.setup()
    case.reg_write(R_BACKLOG_LIMIT, 2944)
    case.reg_write(R_WALK_LIMIT, 2)
    stream.consumer(2048)

    # port 0 hits with the smallest writes, the others miss on every write
    stream.phase(0, [256], span=200 * PAGE)
    for port in range(1, PORTS):
        stream.phase(port, [1440], start=0x800, span=1500 * PAGE, stride=3 * PAGE,
                     hit=False)
    stream.drain(100, 4)
    stream.start()
    stream.wait()
    stream.sample()
    stream.check()

    clean_bars(stream)
    stream.bar("port0_hit_latency_us", "<=", 20.0)
