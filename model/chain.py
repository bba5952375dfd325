# Link board chain

from collections import defaultdict

import numpy as np

from model import array, calib, lanes, packet, splitter, window

BOARDS = 4
LANES = 16

# Every word reaches its window builder 6 crossings after its last character,
# the longest receive path of the latency budget.
RX_LATENCY = 6

# A domain reset lasts 256 clk_sdram cycles of 10 ns, 103 crossings.
SDRAM_CYCLE_PS = 10000
CROSSING_PS = 25000

ID_VALUE = {"A": 0x52504C41, "B": 0x52504C42}
VERSION_VALUE = 0x00010000

REG_ID = 0x000
REG_VERSION = 0x001
REG_CONTROL = 0x002
REG_STATUS = 0x003
REG_RESYNCS = 0x004
REG_SCRATCH = 0x006
REG_BUS_TIMEOUTS = 0x007
REG_FRAMES_SENT = 0x103
REG_CLOSE_DELAY = 0x200
REG_LINK_WINDOW = 0x201
REG_SPLIT_LIMIT = 0x202
REG_PAIR_WINDOW = 0x203
REG_POS_SHIFT = 0x204
REG_CORE_CONFIG = 0x205
# Core revision in CORE_CONFIG: 2 is the core of release 1.1. The core of release 1.0 has no
# CORE_CONFIG and reads 0 there.
CORE_REVISION = 2

BOARD_BASE = 0x01000
BOARD_STRIDE = 0x1000
TABLE_BASE = 0x10000
TABLE_STRIDE = 0x4000
HIST_BASE = 0x20000
HIST_STRIDE = 0x2000

LANE_WORDS = 4
LANE_LOSSES = 5
LANE_OVERFLOWS = 6
LANE_MARKERS = 7

# Arrivals within this many crossings of an instant that depends on cycle
# timing (a resync, the end of a histogram clear, a timeout) are refused.
GUARD = 4

# A hit of a lane that still owes a marker is refused from WINDOW_END_BEFORE
# steps before the end of its stale window to WINDOW_END_AFTER steps after it.
# The last bit ends within the crossing before the model's receive crossing, the
# receive path takes 5.00 to 7.83 crossings, and a builder step begins 0.5
# crossings after its crossing edge. A hit that the model takes in step s
# therefore reaches the builder in step s - 3 to s + 1.
WINDOW_END_BEFORE = 1
WINDOW_END_AFTER = 2

# The lane FIFO write port reopens about one crossing after a clk_core reset
# ends, once the handshake is over, and a word enters the FIFO 3.67 to 5.0
# crossings before the step in which the model delivers it. Arrivals up to this
# many steps after the end of the reset are therefore refused.
RESET_END_AFTER = 6

DOMAINS = ("rx0", "rx1", "rx2", "rx3", "core", "out", "sdram", "eth")


class Unpredictable(Exception):
    """An outcome that depends on the exact arrival cycle."""


def reset_crossings(cycles):
    return -(-cycles * SDRAM_CYCLE_PS // CROSSING_PS)


def board_address(board, offset):
    return BOARD_BASE + BOARD_STRIDE * board + offset


def lane_address(lane, offset):
    return board_address(lane // 4, 0x010 * (lane % 4) + offset)


def table_address(board, bank, channel, code):
    return TABLE_BASE + TABLE_STRIDE * board + (bank << 13) + (channel << 8) + code


def hist_address(board, channel, code):
    return HIST_BASE + HIST_STRIDE * board + (channel << 8) + code


class Chain:
    """The board from lane items to frames, calibrated hits and registers.

    Time advances by steps, one per absolute crossing. Host actions are
    scheduled at a crossing and take effect at the start of that step. With
    strict set, every input whose outcome depends on the exact cycle raises
    Unpredictable instead of being guessed.
    """

    def __init__(self, variant="A", bins_held=array.BINS_DEFAULT, strict=True, release="1.1",
                 latency=None):
        """release "1.1" is the core of release 1.1: its record queue drops the records that
        can no longer meet their deadline and CLOSE_DELAY stops at the largest D that every
        record meets. release "1.0" is the core of release 1.0, whose late records reach the
        packet builder, with CLOSE_DELAY up to 60."""
        if release not in ("1.0", "1.1"):
            raise ValueError(f"unknown core release {release}")
        self.variant = variant
        self.strict = strict
        self.release = release
        self.bins_held = bins_held
        self.cal = [calib.CalibrationUnit(board) for board in range(BOARDS)]
        self.wb = [window.WindowBuilder(board) for board in range(BOARDS)]
        self.array = array.StripArray(variant, bins_held)
        latency = packet.SPLITTER_LATENCY if latency is None else latency
        self.packet = packet.PacketBuilder(variant, latency, drop_late=release == "1.1")
        if release == "1.1":
            self.delay_max = packet.delay_max(bins_held, latency)
        else:
            self.delay_max = window.DELAY_MAX
        self.delay = window.DELAY_DEFAULT
        self.close_delay = window.DELAY_DEFAULT
        self.resync_at = None
        self.resyncs = 0
        self.control = 0
        self.scratch = 0
        self.step = 0
        self.actions = defaultdict(list)
        self.items = []
        self.next_item = 0
        self.calhits = []
        self.quiet_slots = []
        self.core_down = None
        self.loss_hold = False
        self.out_reset_at = None
        self.idle_from = None
        self.lane_words = [0] * LANES
        self.lane_markers = [0] * LANES
        self.lane_losses = [0] * LANES
        self.lane_down = [None] * LANES
        self.guards = []
        self.resync_steps = []

    # Inputs

    def add_items(self, items):
        """Lane items from lanes.send, in any order."""
        arrival = items["recv"] + RX_LATENCY
        order = np.lexsort((items["sequence"], items["lane"], items["ready"], arrival))
        rows = zip(arrival[order].tolist(), items["lane"][order].tolist(),
                   items["kind"][order].tolist(), items["word"][order].tolist(),
                   items["tag"][order].tolist(), items["recv"][order].tolist())
        merged = self.items[self.next_item:] + list(rows)
        merged.sort(key=lambda row: row[0])
        if merged and merged[0][0] < self.step:
            raise ValueError("item arrives before the current step")
        self.items = merged
        self.next_item = 0

    def at(self, crossing, action, *args):
        if crossing < self.step:
            raise ValueError(f"action {action} at {crossing} is in the past")
        self.actions[crossing].append((action, args))
        if action == "resync":
            self.resync_steps.append(crossing)
        elif action == "clock_loss" or (action == "reset" and args[0] == "core"):
            self.guard(crossing, range(BOARDS), "at a clk_core reset")

    # Time

    @property
    def bx(self):
        if self.resync_at is None:
            return None
        return (self.step - self.resync_at) & window.CROSSING_MASK

    def run(self, until):
        """Process steps up to until - 1."""
        if until <= self.step:
            return
        items = self.items
        count = len(items)
        actions = self.actions
        units = self.cal
        builders = self.wb
        strip_array = self.array
        arrive = self._arrive
        for step in range(self.step, until):
            self.step = step
            if step in actions:
                for action, args in actions.pop(step):
                    getattr(self, "_do_" + action)(*args)
            bx = None if self.resync_at is None else (step - self.resync_at) & window.CROSSING_MASK

            # Advance calibration runs
            for unit in units:
                if unit.state != calib.IDLE:
                    unit.tick(step, bx, self.delay)

            # Take the arrivals of this step
            while self.next_item < count and items[self.next_item][0] == step:
                arrive(items[self.next_item], step, bx)
                self.next_item += 1

            # Close bins into the array
            if bx is not None:
                closing = step - self.delay
                slots = [builder.release(step) for builder in builders]
                if slots[0] or slots[1] or slots[2] or slots[3] or not strip_array.empty:
                    clusters = strip_array.step(closing, slots)
                    if clusters:
                        self.packet.add(step, clusters)
        if self.next_item < count and items[self.next_item][0] < until:
            raise AssertionError("arrival skipped")
        self.step = until

    def _arrive(self, item, step, bx):
        _, lane, kind, word, tag, recv = item
        board = lane >> 2
        down = self.lane_down[lane]
        if down is not None and down[0] - 2 * RX_LATENCY <= recv <= down[1]:
            self._unpredictable(f"lane {lane} item received at {recv} while it realigns")

        # Count and drop items well inside a crossing-clock hold, as the closed
        # FIFO read port does
        if self.loss_hold and self.core_down[0] + GUARD < step < self.core_down[1] - GUARD:
            if kind == lanes.MARKER:
                self.lane_markers[lane] += 1
            else:
                self.lane_words[lane] += 1
            return
        if self.core_down is not None:
            self._unpredictable(f"lane {lane} item arrives at {step} while clk_core is reset")
        for first, last, boards, reason in self.guards:
            if first <= step <= last and board in boards:
                self._unpredictable(f"lane {lane} item arrives at {step}, {reason}")
        for instant in self.resync_steps:
            if abs(step - instant) <= GUARD and not self._owed_across(lane, step, instant, kind):
                self._unpredictable(f"lane {lane} item arrives at {step}, at a resync")
        if kind == lanes.MARKER:
            self.lane_markers[lane] += 1
            if bx is not None:
                self.wb[board].marker(lane & 3, step)
            return
        self.lane_words[lane] += 1
        calibrated = self.cal[board].hit(word, step)
        self.calhits.append((board, calibrated, step, tag))
        if (word >> 26) & 1:
            return
        if bx is None:
            self._unpredictable(f"physics hit at {step} before a resync defines bx")
        if self.wb[board].owes_near_end(lane & 3, step, WINDOW_END_BEFORE, WINDOW_END_AFTER):
            self._unpredictable(f"lane {lane} hit arrives at {step}, at the end of a stale window")
        self.wb[board].store(lane & 3, calibrated, step, bx, tag)

    def _owed_across(self, lane, step, instant, kind=lanes.HIT):
        """Whether the lane owes a marker on both sides of the resync at instant.

        Its items then meet the same rule whichever side of the resync they
        reach the builder: a hit is stale and a marker pays one count. A swap
        that the resync would complete still makes every arrival uncertain.
        A marker needs the count before the resync to be 1 or the top value,
        because a resync from 2 sets the top value, which the marker then no
        longer pays.
        """
        board = lane >> 2
        if self.cal[board].state == calib.SWAP_PENDING or self.resync_at is None:
            return False
        builder = self.wb[board]
        owed = builder.owes(lane & 3, step)
        if kind != lanes.MARKER:
            return owed >= (2 if step >= instant else 1)
        if step < instant:
            return owed in (1, window.OWED_TOP)
        if builder.last_resync != instant:
            return False
        return owed == 2 or owed == builder.prior[lane & 3] == window.OWED_TOP

    def _unpredictable(self, text):
        if self.strict:
            raise Unpredictable(text)

    # Actions

    def _do_resync(self):
        step = self.step
        self.packet.empty(step)
        self.array.empty_bins()
        self.delay = self.close_delay
        self.resync_at = step
        self.resyncs += 1
        for builder in self.wb:
            builder.resync(step, self.delay)
        for unit in self.cal:
            unit.resync()

        # Keep the outputs idle for the crossings from before the resync, and
        # until 4 slots after a data path or read path reset that still runs
        first = step if self.idle_from is None else self.idle_from
        last = step + packet.LATENCY - 1
        for end in (self.core_down[1] if self.core_down else None, self.out_reset_at):
            if end is not None and end > step:
                last = max(last, end + 3)
        self.quiet_slots.append((first, last))
        self.idle_from = None

    def guard(self, instant, boards, reason, width=GUARD, after=None):
        """Refuse arrivals near an instant that the model knows only roughly."""
        after = width if after is None else after
        self.guards.append((instant - width, instant + after, tuple(boards), reason))

    def _do_write(self, address, data):
        self.write(address, data)

    def _do_reset(self, domain, cycles):
        if domain not in DOMAINS:
            raise ValueError(f"unknown domain {domain}")
        step = self.step
        end = step + reset_crossings(cycles)
        if domain.startswith("rx"):
            board = int(domain[2:])
            for lane in range(4 * board, 4 * board + 4):
                self.lane_words[lane] = self.lane_markers[lane] = self.lane_losses[lane] = 0
        elif domain == "core":
            self._core_reset(step, end)
        elif domain == "out":
            self._out_reset(step, end)

    def _do_lane_down(self, lane, until):
        self.lane_down[lane] = (self.step, until)

    def _do_lane_loss(self, lane, until):
        self.lane_losses[lane] += 1
        self.lane_down[lane] = (self.step, until)

    def _do_clock_loss(self, until):
        """Crossing clock lost, data path and read path held until until."""

        # Refuse a loss while a lane owes a marker, since bx and the end of the
        # stale window are not known through the loss
        if any(builder.window_open(self.step) for builder in self.wb):
            self._unpredictable(f"crossing clock lost at {self.step} in a stale window")
        self._core_reset(self.step, until)
        self._out_reset(self.step, until)
        self.resync_at = None
        self.loss_hold = True

    def _do_hold(self):
        """Drop the items that arrive well inside the clk_core reset that runs.

        Only a case that knows when its DOMAIN_RESET write takes hold may ask
        for this, as the crossing-clock loss does for its own hold.
        """
        self.loss_hold = True

    def _do_core_up(self):
        self.core_down = None
        self.loss_hold = False

    def _core_reset(self, step, end):
        """Reset of the clk_core data path.

        The core timebase keeps bx, and the window builders keep their owed
        counts and stale windows.
        """
        self.packet.empty(step)
        self.packet.reset()
        self.packet.split_limit = splitter.SPLIT_LIMIT_DEFAULT
        self.packet.pos_shift = splitter.POS_SHIFT_DEFAULT
        self.array.reset()
        self.array.link_window = array.LINK_WINDOW_DEFAULT
        self.array.pair_window = array.PAIR_WINDOW_DEFAULT
        for builder in self.wb:
            builder.reset()
        for unit in self.cal:
            unit.reset()
            unit.reset_settings()
        self.delay = self.close_delay = window.DELAY_DEFAULT
        self.core_down = (step, end)
        self.actions[end].insert(0, ("core_up", ()))
        self.guard(end, range(BOARDS), "at the end of a clk_core reset", after=RESET_END_AFTER)
        if self.idle_from is None:
            self.idle_from = step

    def _out_reset(self, step, end):
        """Reset of the clk_out read path, idle until a resync primes it."""
        self.out_reset_at = end
        if self.idle_from is None:
            self.idle_from = step

    # Registers

    def _split_board(self, address):
        board, offset = divmod(address - BOARD_BASE, BOARD_STRIDE)
        return board, offset

    def write(self, address, data):
        data &= 0xFFFFFFFF
        step, bx = self.step, self.bx
        if address == REG_CONTROL:
            self.control = data & 0x103
        elif address == REG_SCRATCH:
            self.scratch = data
        elif address == REG_CLOSE_DELAY:
            if window.DELAY_MIN <= data & 0x3F <= self.delay_max:
                self.close_delay = data & 0x3F
        elif address == REG_LINK_WINDOW:
            self.array.link_window = data & 0xFF
        elif address == REG_SPLIT_LIMIT:
            self.packet.split_limit = data & 0x3FFF
        elif address == REG_PAIR_WINDOW:
            self.array.pair_window = data & 0xFF
        elif address == REG_POS_SHIFT:
            self.packet.pos_shift = data & 0xF
        elif BOARD_BASE <= address < BOARD_BASE + BOARDS * BOARD_STRIDE:
            board, offset = self._split_board(address)
            if 0x100 <= offset < 0x300:
                unit = self.cal[board]
                unit.write(offset, data, step, bx, self.delay)
                if offset == calib.REG_CONTROL and data & 1 and unit.state == calib.CLEAR:
                    self.guard(unit.clear_end, [board], "at the end of a histogram clear")
                    if unit.timeout:
                        self.guard(unit.clear_end + unit.timeout, [board], "at a timeout")
            else:
                raise KeyError(f"no writable register at 0x{address:05x}")
        elif TABLE_BASE <= address < TABLE_BASE + BOARDS * TABLE_STRIDE:
            board, rest = divmod(address - TABLE_BASE, TABLE_STRIDE)
            self.cal[board].write_table(rest >> 13, (rest >> 8) & 0x1F, rest & 0xFF, data)
        else:
            raise KeyError(f"no writable register at 0x{address:05x}")

    def read(self, address):
        """Register value that the model predicts at the current step."""
        self.packet.commit(self.step)
        if address == REG_ID:
            return ID_VALUE[self.variant]
        if address == REG_VERSION:
            return VERSION_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_RESYNCS:
            return self.resyncs & 0xFFFFFFFF
        if address == REG_SCRATCH:
            return self.scratch
        if address == REG_BUS_TIMEOUTS:
            return 0
        if address == REG_FRAMES_SENT:
            return self.frames_sent()
        if address == REG_CLOSE_DELAY:
            return self.close_delay
        if address == REG_LINK_WINDOW:
            return self.array.link_window
        if address == REG_SPLIT_LIMIT:
            return self.packet.split_limit
        if address == REG_PAIR_WINDOW:
            return self.array.pair_window
        if address == REG_POS_SHIFT:
            return self.packet.pos_shift
        if address == REG_CORE_CONFIG:
            if self.release == "1.0":
                return 0
            return self.bins_held | array.VARIANTS[self.variant][1] << 4 | CORE_REVISION << 8
        if address in (array.REG_DUPLICATE, array.REG_UNPAIRED):
            return self.array.read(address)
        if 0x100 <= address <= 0x102 or 0x211 <= address <= 0x217:
            return self.packet.read(address)
        if BOARD_BASE <= address < BOARD_BASE + BOARDS * BOARD_STRIDE:
            board, offset = self._split_board(address)
            if offset < 0x040:
                lane, field = 4 * board + offset // 0x010, offset % 0x010
                counters = {LANE_WORDS: self.lane_words, LANE_LOSSES: self.lane_losses,
                            LANE_MARKERS: self.lane_markers}
                if field in counters:
                    return counters[field][lane] & 0xFFFFFFFF
                if field == LANE_OVERFLOWS:
                    return 0
                raise Unpredictable(f"lane register 0x{address:05x} is not modelled")
            if 0x100 <= offset < 0x300:
                return self.cal[board].read(offset)
            if 0x300 <= offset < 0x304:
                return self.wb[board].read(offset)
        if TABLE_BASE <= address < TABLE_BASE + BOARDS * TABLE_STRIDE:
            board, rest = divmod(address - TABLE_BASE, TABLE_STRIDE)
            return self.cal[board].table[rest >> 13][(rest >> 8) & 0x1F][rest & 0xFF]
        if HIST_BASE <= address < HIST_BASE + BOARDS * HIST_STRIDE:
            board, rest = divmod(address - HIST_BASE, HIST_STRIDE)
            return self.cal[board].histogram[(rest >> 8) & 0x1F][rest & 0xFF]
        raise KeyError(f"no modelled register at 0x{address:05x}")

    # Outputs

    def frames(self):
        """Records of every output slot, by absolute crossing of the slot."""
        self.packet.commit(self.step)
        result = defaultdict(list)
        for crossing, record, _ in self.packet.written_records:
            result[crossing + packet.LATENCY].append(record)
        quiet = list(self.quiet_slots)
        if self.idle_from is not None:
            quiet.append((self.idle_from, max(result, default=self.idle_from)))
        for first, last in quiet:
            for slot in range(first, last + 1):
                result.pop(slot, None)
        return dict(result)

    def frames_sent(self):
        start = self.out_reset_at if self.out_reset_at is not None else -1
        return sum(1 for slot, records in self.frames().items()
                   if records and start <= slot < self.step)
