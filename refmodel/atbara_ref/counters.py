# ============================================================================
# counters.py : port counters that follow from a case's traffic
# ============================================================================

from .formats import *
from .model import Write
from .outcomes import R_PORT_COUNTERS, PORT_COUNTERS

# held in the core domain and cleared by a core reset
CORE_COUNTERS = {"completions": 0x7, "losses": 0x8, "miss_stalls": 0x9}
ALL_COUNTERS = {**PORT_COUNTERS, **CORE_COUNTERS}


class Counters:
    """RP_* counters of each port as the model expects them

    Every packet of a write sent through the case counts as admitted once, and
    its payload in RP_BYTES. A case adds the frames it resends or has dropped,
    the losses and the translations that must wait, and RP_COMPLETIONS follows
    the completions the case expects.
    """

    def __init__(self, case):
        self.case = case
        self.values = {p: dict.fromkeys(ALL_COUNTERS, 0) for p in range(PORTS)}
        self.completion_base = [0] * PORTS
        plain = case.write

        def write(port, key, va, length, seg=MAX_PAYLOAD, hit=False):
            self.values[port]["frames_ok"] += len(Write(port, 0, key, va, length, seg).packets())
            self.values[port]["bytes"] += length
            return plain(port, key, va, length, seg, hit)

        case.write = write

    def add(self, port, name, count=1, payload=0):
        self.values[port][name] += count
        if name == "frames_ok":
            self.values[port]["bytes"] += payload

    def core_reset(self):
        for port in range(PORTS):
            for name in CORE_COUNTERS:
                self.values[port][name] = 0
            self.completion_base[port] = len(self.case.expected[port])

    def value(self, port, name):
        value = self.values[port][name]
        if name == "completions":
            value += len(self.case.expected[port]) - self.completion_base[port]
        return value & 0xFFFFFFFF

    def read(self, port, less=None, names=ALL_COUNTERS):
        """read the counters, each against the model less the amounts given"""
        less = less or {}
        for name in names:
            expected = (self.value(port, name) - less.get(name, 0)) & 0xFFFFFFFF
            self.case.reg_read(R_PORT_COUNTERS + 0x20 * port + ALL_COUNTERS[name], expected, wait=False)
        self.case.wait_reads()

    def account(self, outcomes, port, timing=()):
        """at the end of a run: every frame the sender sent is counted once, and each
        receive counter not named in timing equals the model"""
        outcomes.account_frames(port, self.value(port, "frames_ok"), self.value(port, "bytes"))
        for name in PORT_COUNTERS:
            if name not in timing and name not in ("frames_ok", "bytes"):
                outcomes.need_read(f"port{port}_{name}", "==", self.value(port, name))
        self.read(port, names=[n for n in CORE_COUNTERS if n not in timing])
