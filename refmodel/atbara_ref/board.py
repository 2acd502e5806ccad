# ============================================================================
# board.py : board resets, SDRAM initializations and answers after resets
# ============================================================================

import json
import os
from .formats import HC_DRAIN
from .aborts import OP_REF, CORE, BRIDGE

REF_BOARD = 4                # BOARD_RESET_N on the REF control
OP_PINS = 0x1E

INIT_REFRESHES = 8
PHY_POINTS_NS = (100, 1000, 3000, 10000, 20000)


class Board:
    """expectations of board resets and of what they must restore"""

    def __init__(self, case, aborts):
        self.case = case
        self.aborts = aborts
        self.resets = 0
        self.sdram_inits = None       # initializations per channel
        self.phy_before = None        # PHY_RESET_N just ahead of the assertion
        self.phy_points = []          # sample points that must fall in a reset
        self.stream_after = []        # board resets that need the opening stream
        self.no_answer_faults = False
        self.drained = {}             # byte address -> 32-bit word of a drain after a reset
        case.script.append(OP_PINS << 24)
        plain = case.write_files

        def write_files(folder):
            plain(folder)
            self._write(folder)

        case.write_files = write_files

    def reset(self, held_ns):
        """BOARD_RESET_N low for held_ns, then every domain out of reset

        The card comes back as after configuration, so the case must open the
        ring and register its regions again.
        """
        self.resets += 1
        self.aborts._op(OP_REF, REF_BOARD, 0)
        self.aborts.wait_ns(held_ns)
        self.aborts._op(OP_REF, REF_BOARD, 1)
        self.aborts.wait_reset(BRIDGE, 0)
        self.aborts.wait_reset(CORE, 0)
        self.aborts.expect_core_reset()
        self.phy_points = [t for t in PHY_POINTS_NS if t < held_ns]

    def need_sdram_inits(self, count):
        """each channel initialized count times, each with eight AUTO REFRESH commands"""
        self.sdram_inits = count

    def need_phy_reset(self, before):
        """PHY_RESET_N at before just ahead of the board reset, low at every point inside it"""
        self.phy_before = before

    def need_opening_stream(self):
        """after the board reset last applied: 128 markers, a filler, then
        EV_CORE_RESET from ports 0 to 3 with sequence numbers 0 to 3"""
        self.stream_after.append(self.resets)

    def drain(self, pa, length):
        """a drain whose words must each arrive once with the model's value"""
        self.case.host([(HC_DRAIN << 24) | (pa >> 3), length])
        for at in range(pa, pa + length, 4):
            self.drained[at] = (self.case.card.read_word(at >> 3) >> (32 * ((at >> 2) & 1))) & 0xFFFFFFFF

    def need_ordered_answers(self):
        """after a transmit reset, no answer names a PSN behind an earlier one and
        every port that had answered answers again within 10 us of the release"""
        self.no_answer_faults = True

    def _write(self, folder):
        data = {
            "resets": self.resets,
            "sdram_inits": self.sdram_inits,
            "phy_before": self.phy_before,
            "phy_points": self.phy_points,
            "stream_after": self.stream_after,
            "no_answer_faults": self.no_answer_faults,
            "drained": {str(k): v for k, v in self.drained.items()},
        }
        with open(os.path.join(folder, "expect_board.json"), "w") as f:
            json.dump(data, f)


def _controls(folder):
    path = os.path.join(folder, "controls.txt")
    if not os.path.exists(path):
        return None
    with open(path) as f:
        return [line.split() for line in f if line.strip()]


def _pins_after(folder, board):
    """pin log lines after the release of board reset number board"""
    path = os.path.join(folder, "pins.txt")
    if not os.path.exists(path):
        return None
    lines = []
    seen = 0
    with open(path) as f:
        for line in f:
            words = line.split()
            if words[0] == "board" and words[2] == "1":
                seen += 1
                continue
            if seen == board:
                lines.append(words)
    return lines if seen >= board else None


def check(folder, fail, out):
    path = os.path.join(folder, "expect_board.json")
    if not os.path.exists(path):
        return
    with open(path) as f:
        setup = json.load(f)
    notes = []
    controls = _controls(folder)
    if controls is None:
        fail("board: no control log from the testbench")
        return
    # a violation line carries its message in the kind
    logged = {}
    for words in controls:
        logged.setdefault(" ".join(words[1:-2]), []).append((int(words[-2]), int(words[-1])))

    resets = logged.get("board_resets", [(0, 0)])[-1][1]
    if resets != setup["resets"]:
        fail(f"board: {resets} board resets applied, the case has {setup['resets']}")

    # SDRAM initializations
    if setup["sdram_inits"] is not None:
        path = os.path.join(folder, "sdram_init.txt")
        if not os.path.exists(path):
            fail("board: no SDRAM initialization log from the testbench")
        else:
            inits = {0: [], 1: []}
            with open(path) as f:
                for line in f:
                    channel, t, count = line.split()
                    inits[int(channel)].append((float(t), int(count)))
            for channel, runs in inits.items():
                if len(runs) != setup["sdram_inits"]:
                    fail(f"board: channel {channel} initialized {len(runs)} times, expected {setup['sdram_inits']}")
                for t, count in runs:
                    if count != INIT_REFRESHES:
                        fail(f"board: channel {channel} LOAD MODE at {t / 1000:.2f} us after {count} AUTO REFRESH "
                             f"commands, expected {INIT_REFRESHES}")
            notes.append("SDRAM refreshes per initialization "
                         + " ".join(f"{c}:" + ",".join(str(n) for _, n in runs) for c, runs in inits.items()))

    # PHY_RESET_N during the reset
    if setup["phy_before"] is not None:
        samples = dict(logged.get("phy_reset_n_at_ns", []))
        before = logged.get("phy_reset_n_before", [(0, None)])[-1][1]
        if before != setup["phy_before"]:
            fail(f"board: PHY_RESET_N {before} before the assertion, the case needs {setup['phy_before']:#x}")
        for point in setup["phy_points"]:
            if point not in samples:
                fail(f"board: PHY_RESET_N not sampled {point} ns into the reset")
            elif samples[point] != 0:
                fail(f"board: PHY_RESET_N {samples[point]:#x} {point} ns into the reset, expected 0")
        after = logged.get("phy_reset_n_after_release_ns", [])
        points = " ".join(f"{t}:{v:#x}" for t, v in sorted(samples.items()))
        released = f", {after[-1][1]:#x} 1 us after the release" if after else ""
        notes.append(f"PHY_RESET_N {before if before is None else hex(before)} before, then {points}{released}")

    # opening stream after a board reset
    for board in setup["stream_after"]:
        lines = _pins_after(folder, board)
        if lines is None:
            fail(f"board: no pin log after board reset {board}")
            continue
        records = [w for w in lines if w[0] in ("markers", "record")]
        shown = " ".join(w[0] if w[0] == "markers" else w[3] for w in records[:8])
        if not records or records[0][0] != "markers" or int(records[0][2]) != 128:
            fail(f"board: reset {board} not followed by a run of 128 markers: {shown}")
            continue
        if len(records) < 2 or int(records[1][3], 16) >> 28 != 0xE:
            fail(f"board: reset {board} marker run not followed by a filler: {shown}")
            continue
        if len(records) < 6:
            fail(f"board: fewer than four records after the filler of reset {board}: {shown}")
            continue
        for k in range(4):
            first, second = int(records[2 + k][3], 16), int(records[2 + k][4], 16)
            if first >> 16 != (0x2 << 12) | (k << 8) | 0x05 or second != k:
                fail(f"board: record {k} after reset {board} is {first:08x} {second:08x}, expected EV_CORE_RESET "
                     f"of port {k} with sequence number {k} ({shown})")
                break
        notes.append(f"after board reset {board}: {shown}")

    # drains after a board reset, each word once and with its value
    drained = {int(k): v for k, v in setup.get("drained", {}).items()}
    if drained:
        path = os.path.join(folder, "drain.txt")
        got = {}
        if os.path.exists(path):
            with open(path) as f:
                for line in f:
                    pa, value = (int(x, 16) for x in line.split())
                    if pa in drained:
                        got.setdefault(pa, []).append(value)
        wrong = [pa for pa, value in sorted(drained.items()) if got.get(pa) != [value]]
        for pa in wrong[:4]:
            fail(f"board: drained word {pa:#09x} arrived as {[hex(v) for v in got.get(pa, [])]}, "
                 f"expected once as {drained[pa]:#010x}")
        if len(wrong) > 4:
            fail(f"board: {len(wrong)} of {len(drained)} drained words wrong in all")
        notes.append(f"{len(drained) - len(wrong)} of {len(drained)} drained words after the reset as expected")

    # answers after a transmit reset
    if setup["no_answer_faults"]:
        faults = logged.get("answer_faults")
        answers = sum(len(v) for k, v in logged.items() if k.startswith("answer_") and k != "answer_faults")
        if faults is None:
            fail("board: no answer check result from the testbench")
        elif faults[-1][1] != 0:
            fail(f"board: {faults[-1][1]} answer faults after a transmit reset (behind an earlier answer "
                 f"or none after the release)")
        if answers == 0:
            fail("board: no answer seen after a transmit reset")
        notes.append(f"{answers} answers watched after transmit resets")

    for note in notes:
        print(f"board: {note}", file=out)
