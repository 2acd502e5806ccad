# ============================================================================
# link_loss.py : each loss cause on one port with all four at line rate
# ============================================================================

from stream import *

OP_RXC, OP_DRIFT, OP_INBAND, OP_PHY_INT, OP_WAIT_NS = 0x10, 0x11, 0x12, 0x13, 0x1A
PPM = [100, -100, 60, -35]

# cause bit of EV_PORT_LOST, the control that causes it and the one that ends it
CAUSES = [
    (1, [(OP_RXC, 0)], [(OP_RXC, 1)]),
    (2, [(OP_DRIFT, 30000)], [(OP_DRIFT, None)]),
    (4, [(OP_INBAND, 0xDC)], [(OP_INBAND, 0xDD)]),
    (8, [(OP_PHY_INT, 1)], [(OP_PHY_INT, 0)]),
]


def control(case, port, op, value):
    if value is None:
        value = PPM[port]
    case.script += [(op << 24) | port, value & 0xFFFFFFFF]


def wait_us(case, us):
    case.script.append((OP_WAIT_NS << 24) | (us * 1000))


def build(case):
    layout = Layout()
    stream = Stream(case, layout, seed=3)
    stream.setup()
    stream.consumer(2048)

    # port 0 sends writes of eight packets, so a loss always finds one open,
    # and the others single-packet writes that complete every 12.4 us
    stream.phase(0, [8 * 1440], span=400 * PAGE)
    for port in range(1, PORTS):
        stream.phase(port, [1440], span=400 * PAGE)
    stream.drain(100, 4)
    stream.start()

    # each cause in turn on port 0, with all four ports at line rate
    wait_us(case, 1000)
    for index, (cause, lose, restore) in enumerate(CAUSES):
        case.script += [(OP_LOSS << 24) | 0, cause]
        for op, value in lose:
            control(case, 0, op, value)
        wait_us(case, 300)
        for op, value in restore:
            control(case, 0, op, value)
        wait_us(case, 300)
        case.script.append((OP_REJOIN << 24) | 0)
        wait_us(case, 1000)
        stream.bar(f"loss{index}_abort_us", "<=", 100.0)
        stream.bar(f"loss{index}_abort_us", ">=", 0.0)
        stream.bar(f"loss{index}_aborted", ">=", 1)
        stream.bar(f"loss{index}_event_cause", "==", cause)
        stream.bar(f"loss{index}_event_writes_diff", "==", 0)
        for other in range(1, PORTS):
            stream.bar(f"loss{index}_port{other}_gap_us", "<=", 20.0)
            stream.bar(f"loss{index}_port{other}_rate_share", ">=", LINE_SHARE)

    stream.wait()
    stream.sample()
    stream.check()
    clean_bars(stream)
