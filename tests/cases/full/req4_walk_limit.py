# ============================================================================
# req4_walk_limit.py : hit latency beside ports held at the walk limit
# ============================================================================

from stream import *


def build(case):
    layout = Layout()
    stream = Stream(case, layout, seed=5)
    stream.setup()
    case.reg_write(R_BACKLOG_LIMIT, 2944)
    case.reg_write(R_WALK_LIMIT, 2)
    stream.consumer(2048)

    # 256-byte writes three pages apart arrive every 2.85 us, each on a page
    # that needs a demand walk, so ports 1 to 3 run into the walk limit
    stream.phase(0, [256], span=200 * PAGE)
    for port in range(1, PORTS):
        stream.phase(port, [256], start=0x100, span=(layout.port_pages - 1) * PAGE, stride=3 * PAGE,
                     hit=False)
    stream.drain(100, 4)
    stream.start()
    stream.wait()
    stream.sample()
    stream.check()

    clean_bars(stream)
    stream.bar("port0_hit_latency_us", "<=", 20.0)
