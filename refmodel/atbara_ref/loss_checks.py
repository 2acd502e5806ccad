# ============================================================================
# loss_checks.py : loss register, quiesce order and SYNC-closed writes
# ============================================================================

import json
import os
from .formats import *
from .aborts import EV_PORT_LOST, EV_PORT_UP, EV_CORE_RESET
from .case_checks import host_commands
from . import abort_check

R_TIMESTAMP = 0x0009
RP_LOSS_STATE = 0x010C
CORE_MHZ = 90.0
DEFAULTS = {"state_reads": [], "acks": [], "ack_baseline": None, "acks_late": 0, "closes": [],
            "closes_counted": 0, "closes_before": 0}


class LossChecks:
    """expectations judged against the EV_PORT_LOST events of the run"""

    def __init__(self, case):
        self.case = case
        self.state_reads = []       # (read ordinal, port, loss indices, cleared causes, subtracted)
        self.acks = []              # (port, loss index, read before, read after)
        self.ack_baseline = None    # (read before, read after) around a command with no loss
        self.acks_late = 0
        self.closes = []            # (port, write id, loss index, bytes placed before the close)
        self.closes_counted = 0
        self.closes_before = 0
        plain = case.write_files

        def write_files(folder):
            plain(folder)
            self._write(folder)

        case.write_files = write_files

    def _read(self, addr):
        ordinal = sum(1 for c in host_commands(self.case.script) if c[0] >> 24 == HC_REG_READ)
        self.case.reg_read(addr, None, wait=False)
        return ordinal

    # ------------------------------------------------------------------------
    # expectations
    # ------------------------------------------------------------------------
    def read_state(self, port, losses, cleared=0, subtracted=0):
        """RP_LOSS_STATE of the port must hold the losses named by their place among
        the port's EV_PORT_LOST events, less the cause bits cleared and the count
        subtracted by the host since"""
        ordinal = self._read(RP_LOSS_STATE + 0x20 * port)
        self.state_reads.append((ordinal, port, list(losses), cleared, subtracted))
        return ordinal

    def timestamp(self):
        return self._read(R_TIMESTAMP)

    def ack_after_loss(self, port, loss, before, after):
        """the command between the two R_TIMESTAMP reads was acknowledged after the
        loss's EV_PORT_LOST and every ST_ABORTED completion of it"""
        self.acks.append((port, loss, before, after))

    def baseline(self, before, after):
        """the same command with no loss, whose acknowledgement time a loss's
        last abort must pass in acks_late rounds to show that it was waited for"""
        self.ack_baseline = (before, after)

    def sync_close(self, port, write_id, loss, placed):
        """a write closed by a SYNC packet shortly before the loss"""
        self.closes.append((port, write_id, loss, placed))

    def _write(self, folder):
        data = {
            "state_reads": self.state_reads,
            "acks": self.acks,
            "ack_baseline": self.ack_baseline,
            "acks_late": self.acks_late,
            "closes": self.closes,
            "closes_counted": self.closes_counted,
            "closes_before": self.closes_before,
        }
        with open(os.path.join(folder, "expect_losses.json"), "w") as f:
            json.dump(data, f)


# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------
def _port_history(records):
    """per port, its port events and completions in record order"""
    history = {p: [] for p in range(PORTS)}
    for place, r in enumerate(records):
        kind = r[0] >> 28
        if kind == REC_COMPLETION:
            port = (r[0] >> 26) & 0x3
            history[port].append(("cpl", place, (r[0] >> 22) & 0xF, r[0] & 0xFFFF, r[6], r[7]))
        elif kind == REC_EVENT and ((r[0] >> 24) & 0xF) < PORTS:
            code = (r[0] >> 16) & 0xFF
            if code in (EV_PORT_LOST, EV_PORT_UP, EV_CORE_RESET):
                port = (r[0] >> 24) & 0xF
                history[port].append(("event", place, code, r[0] & 0xFFFF, r[2], r[7]))
    return history


def _losses(history):
    """per port, each EV_PORT_LOST with the records up to the port's next event"""
    losses = {p: [] for p in range(PORTS)}
    for port, items in history.items():
        events = [k for k, item in enumerate(items) if item[0] == "event"]
        for n, k in enumerate(events):
            if items[k][2] != EV_PORT_LOST:
                continue
            start = events[n - 1] if n else -1
            end = events[n + 1] if n + 1 < len(events) else len(items)
            losses[port].append({
                "info": items[k][3], "count": items[k][4], "time": items[k][5], "place": items[k][1],
                "before": [i for i in items[start + 1:k] if i[0] == "cpl"],
                "after": [i for i in items[k + 1:end] if i[0] == "cpl"],
            })
    return losses


def check(folder, fail, out):
    path = os.path.join(folder, "expect_losses.json")
    if not os.path.exists(path):
        return
    with open(path) as f:
        data = {**DEFAULTS, **json.load(f)}
    records = abort_check._state.get("records")
    if records is None:
        fail("loss checks: no record stream from the abort checker")
        return
    reads = []
    reads_path = os.path.join(folder, "reads.txt")
    if os.path.exists(reads_path):
        with open(reads_path) as f:
            reads = [tuple(int(x, 16) for x in line.split()) for line in f if line.strip()]
    losses = _losses(_port_history(records))

    def read(ordinal, addr):
        if ordinal >= len(reads):
            fail(f"register read {ordinal} of {addr:#06x}: no answer")
            return None
        if reads[ordinal][0] != addr:
            fail(f"register read {ordinal}: address {reads[ordinal][0]:#06x}, expected {addr:#06x}")
            return None
        return reads[ordinal][1]

    # RP_LOSS_STATE against the events of the losses it holds
    for ordinal, port, indices, cleared, subtracted in data["state_reads"]:
        value = read(ordinal, RP_LOSS_STATE + 0x20 * port)
        if value is None:
            continue
        if any(k >= len(losses[port]) for k in indices):
            fail(f"RP_LOSS_STATE of port {port}, read {ordinal}: the run has "
                 f"{len(losses[port])} EV_PORT_LOST events, the read names loss {max(indices)}")
            continue
        causes = 0
        count = 0
        for k in indices:
            causes |= losses[port][k]["info"] & 0xF
            count += losses[port][k]["count"]
        expected = ((causes & ~cleared & 0xF) << 16) | max(0, min(count, 0xFFFF) - subtracted)
        print(f"figure loss_state port {port} read {ordinal} {value:#x} expected {expected:#x}", file=out)
        if value != expected:
            fail(f"RP_LOSS_STATE of port {port}, read {ordinal}: {value:#010x}, expected {expected:#010x} "
                 f"from losses {indices} less causes {cleared:#x} and count {subtracted}")

    # acknowledgement after the loss report and its aborts
    baseline = None
    if data["ack_baseline"] is not None:
        start = read(data["ack_baseline"][0], R_TIMESTAMP)
        stop = read(data["ack_baseline"][1], R_TIMESTAMP)
        if start is not None and stop is not None:
            baseline = stop - start
            print(f"figure quiesce with no loss: later read {baseline / CORE_MHZ:.2f} us after the command",
                  file=out)
    late = 0
    for port, k, before, after in data["acks"]:
        start = read(before, R_TIMESTAMP)
        stop = read(after, R_TIMESTAMP)
        if start is None or stop is None:
            continue
        if k >= len(losses[port]):
            fail(f"port {port}: no EV_PORT_LOST number {k} for the acknowledgement check")
            continue
        loss = losses[port][k]
        aborts = [c for c in loss["after"] if c[2] == ST_ABORTED]
        last = max([loss["time"]] + [c[5] for c in aborts])
        print(f"figure quiesce port {port} loss {k}: EV_PORT_LOST {(loss['time'] - start) / CORE_MHZ:.2f} us "
              f"and last of {len(aborts)} aborts {(last - start) / CORE_MHZ:.2f} us after the command, "
              f"later read {(stop - start) / CORE_MHZ:.2f} us", file=out)
        if loss["time"] <= start:
            fail(f"port {port} loss {k}: EV_PORT_LOST posted before the command was sent, "
                 f"so the loss did not meet a waiting command")
        if stop <= last:
            fail(f"port {port} loss {k}: the command was acknowledged before its "
                 f"{'EV_PORT_LOST' if stop <= loss['time'] else 'last ST_ABORTED completion'} "
                 f"(read after it at {stop}, record posted at {last})")
        if baseline is not None and last - start > baseline:
            late += 1
    if data["acks"]:
        print(f"figure quiesce rounds whose aborts outlasted the acknowledgement with no loss {late}",
              file=out)
    if data["acks_late"] and (baseline is None or late < data["acks_late"]):
        fail(f"{late} rounds had aborts posted after the acknowledgement time with no loss, "
             f"needs {data['acks_late']}")

    # writes closed by a SYNC packet just before a loss
    counted = 0
    before = 0
    for port, write_id, k, placed in data["closes"]:
        if k >= len(losses[port]):
            fail(f"port {port}: no EV_PORT_LOST number {k} for write {write_id:#x}")
            continue
        loss = losses[port][k]
        mine_before = [c for c in loss["before"] if c[3] == write_id]
        mine_after = [c for c in loss["after"] if c[3] == write_id]
        aborts = [c for c in mine_before + mine_after if c[2] == ST_ABORTED]
        finished = any(c[2] == ST_OK for c in mine_before + mine_after)
        if not aborts:
            fail(f"port {port} write {write_id:#x}: no ST_ABORTED completion around loss {k}")
            continue
        if len(aborts) == 1 and not finished:
            outcome = "loss before the SYNC packet"
        else:
            close = aborts[0]
            if close[4] != placed:
                fail(f"port {port} write {write_id:#x}: closed by SYNC with {close[4]} bytes placed, "
                     f"expected {placed}")
            if close in mine_after:
                counted += 1
                outcome = "closed, posted after EV_PORT_LOST"
            else:
                before += 1
                outcome = "closed, posted before EV_PORT_LOST"
        print(f"figure sync_close port {port} write {write_id:#x} loss {k}: {outcome}, "
              f"{len(aborts)} aborted, event count {loss['count']}", file=out)
    if data["closes"]:
        print(f"figure sync_close counted {counted} before {before}", file=out)
        if counted < data["closes_counted"] or before < data["closes_before"]:
            fail(f"SYNC-closed writes: {counted} posted after EV_PORT_LOST and {before} before it, "
                 f"needs {data['closes_counted']} and {data['closes_before']}")
