# Top-level test cases

import argparse
import os
import sys
import time

import numpy as np

from model import array, calib, chain, events, fe, lanes, splitter, tdc, window
from model.events import CROSSING_PS, HIT_DTYPE

# Assumed figures. PLL A locks and the core data path runs within PLL_CROSSINGS
# of the start. Every lane
# locks within LOCK_CROSSINGS of the settings and relocks within as many
# after a reset or a loss, because the receivers sweep all 128 DELAYF taps
# (about 7,400 crossings on an idle lane). A crossing-clock stop or start is
# followed by a window of detection and PLL A relock in which the outputs are
# not defined. The loss window is 0.2 us of detection and 21.8 us of relock
# sequence plus the 1.6 us PLL lock of the behavioural model, 944 crossings.
# The return window adds the 10.24 us (410 crossings) for which the crossing
# clock must run first and the 64-cycle return step. A domain reset takes hold
# within RESET_SETTLE crossings of its DOMAIN_RESET write, which reaches the
# register bus about 1 us after the host sends it over RGMII.
PLL_CROSSINGS = 2900
SETTINGS_AT = 3000
LOCK_CROSSINGS = 8000
FIRST_RESYNC = 8200
LOSS_WINDOW = 1100
RETURN_WINDOW = 1600
RESET_CYCLES = 256
RESET_SETTLE = 64

# A case keeps the last character of every word within RECV_LIMIT crossings
# of its hit, so with the 6-crossing receive path it reaches its window
# builder at least 7 crossings before its bin closes.
RECV_LIMIT = 30

# Crossings that a host request takes in the model's estimate of END, and
# each further word of a burst read. Over RGMII the board answers a register
# request about 1.8 us after the previous one, 1.1 us to take it and 0.7 us to
# send the reply.
ACCESS_CROSSINGS = 80
WORD_CROSSINGS = 10

# The build of a table walks all 8192 entries, frozen or not, plus a few
# cycles, so the cases allow this many crossings for it
BUILD_CROSSINGS = (calib.CHANNELS * calib.CODES + 64) // 2

LANE_STATUS = 0
CLEAR_END = SETTINGS_AT + calib.CLEAR_CYCLES // 2
FIRST_PULSE = max(FIRST_RESYNC + 20, CLEAR_END + 30)


def hit_array(board, channel, crossing, time_ps, calflag=0, cluster=-1):
    """Hits with absolute crossings, times normalised into their crossing."""
    board, channel, crossing, time_ps, calflag, cluster = np.broadcast_arrays(
        board, channel, crossing, np.asarray(time_ps, np.float64), calflag, cluster)
    hits = np.zeros(board.size, HIT_DTYPE)
    hits["board"] = board.ravel()
    hits["channel"] = channel.ravel()
    hits["crossing"], hits["time_ps"] = events.normalise(crossing.ravel(), time_ps.ravel())
    hits["calflag"] = calflag.ravel()
    hits["cluster_id"] = cluster.ravel()
    hits["true_crossing"] = hits["crossing"]
    return hits


def strip_event(variant, strips, crossing, times_ns, difference_ns=2.0):
    """Hits of one particle on strips at times in ns after the crossing start.

    In variant B the two ends see t + d / 2 and t - d / 2.
    """
    strips = np.asarray(strips, np.int64)
    times = np.asarray(times_ns, np.float64) * 1000.0
    if variant == "A":
        board, channel = events.strip_channel(strips, "A")
        return hit_array(board, channel, crossing, times)
    parts = []
    for end, sign in ((0, 1.0), (1, -1.0)):
        board, channel = events.strip_channel(strips, "B", end)
        parts.append(hit_array(board, channel, crossing, times + sign * difference_ns * 500.0))
    return np.concatenate(parts)


def traffic(seed, variant, first, count, mode="normal", params=None):
    """Rated-rate events of count crossings from first."""
    hits, _ = events.generate_events(seed, count, variant, mode, first_crossing=first,
                                     params=params)
    return hits[hits["crossing"] >= first]


def pulses(rng, board, channel, count, first, spacing):
    """Test pulses of one channel, one every spacing crossings."""
    crossing = first + np.floor(np.arange(count) * spacing).astype(np.int64)
    return hit_array(board, channel, crossing, rng.uniform(0.0, CROSSING_PS, count), calflag=1)


def drop(hits, lanes_out=(), first=None, last=None, boards=None):
    """Hits without those on lanes_out or boards in crossings first to last."""
    inside = np.ones(hits.size, bool)
    if first is not None:
        inside &= hits["crossing"] >= first
    if last is not None:
        inside &= hits["crossing"] <= last
    selected = np.zeros(hits.size, bool)
    if lanes_out:
        selected |= np.isin(lanes.lane_of(hits["board"], hits["channel"]), lanes_out)
    if boards is not None:
        selected |= np.isin(hits["board"], boards)
    return hits[~(inside & selected)]


class Case:
    """Stimulus, model run and expected results of one case."""

    def __init__(self, name, variant, seed, title):
        self.name = name
        self.variant = variant
        self.seed = seed
        self.title = title
        self.notes = []
        self.rng = np.random.default_rng(seed)
        self.chains = tdc.make_chain(np.random.default_rng([seed, 1]), 128)
        self.drifts = [(0, 25.0)]
        self.parts = []
        self.commands = []
        self.actions = []
        self.resyncs = []
        self.skips = []
        self.expected_overflow_bins = set()
        self.host_time = 0
        self.capped = 0
        self.expected = {}
        self.end = None
        self.range_first = FIRST_RESYNC
        self.release_only = False

    # Inputs

    def add(self, hits, ready=None, exempt=False, placed=True):
        """Hits sent at their crossing plus the FE latency, or at ready.

        Placed hits must meet the margin, and generated ones (placed False)
        that miss it are left out. Exempt hits are not checked.
        """
        if ready is None:
            ready = hits["crossing"] + lanes.FE_LATENCY
        self.parts.append((hits, np.broadcast_to(np.asarray(ready, np.int64), hits.shape),
                           np.full(hits.size, exempt), np.full(hits.size, placed)))

    def add_traffic(self, hits, per_bin=6):
        """Generated hits, at most per_bin of one board in one crossing."""
        key = hits["board"].astype(np.int64) * (1 << 40) + hits["crossing"]
        order = np.lexsort((hits["time_ps"], key))
        sorted_key = key[order]
        first = np.searchsorted(sorted_key, sorted_key, side="left")
        rank = np.arange(hits.size) - first
        keep = np.zeros(hits.size, bool)
        keep[order[rank < per_bin]] = True
        self.capped += int((~keep).sum())
        self.add(hits[keep], placed=False)

    def drift(self, crossing, temperature_c):
        """Let the FE bins of every channel drift from a crossing on."""
        self.drifts.append((crossing, temperature_c))

    def note(self, text):
        self.notes.append(text)

    def _host(self, crossing, kind, *args):
        if crossing < self.host_time:
            raise ValueError(f"host command at {crossing} before the previous one")
        self.host_time = crossing
        self.commands.append((crossing, kind, args))

    def write(self, crossing, address, data):
        self._host(crossing, "W", address, data)

    def read(self, crossing, address, expect=None):
        self._host(crossing, "R", address, expect)

    def expect(self, address, value):
        """Value that the model must predict for a final read."""
        self.expected[address] = value

    def poll(self, crossing, address, mask, data, timeout):
        self._host(crossing, "P", address, mask, data, timeout)

    def reset(self, crossing, domain, access, value):
        """Domain reset and the register read in the first cycle after it ends."""
        self._host(crossing, "RESET", domain, RESET_CYCLES)
        self.actions.append((crossing, "reset", (domain, RESET_CYCLES)))
        self._host(crossing, "R", access, value, chain.reset_crossings(RESET_CYCLES))

    def resync(self, crossing):
        self.resyncs.append(crossing)
        self.commands.append((crossing, "RESYNC", ()))
        self.actions.append((crossing, "resync", ()))

    def event(self, crossing, line, action=None, *args):
        """A timed stimulus line that is not a host command."""
        self.commands.append((crossing, "LINE", (line,)))
        if action:
            self.actions.append((crossing, action, args))

    def skip(self, first, last, reason):
        self.skips.append((first, last, reason))

    # Common parts

    def begin(self, settings=()):
        """Wait for PLL A, check the variant, write settings, wait for lock and resync."""
        self.poll(40, chain.REG_STATUS, 0x11, 0x11, PLL_CROSSINGS)
        self.read(40, chain.REG_ID)

        # Give each write its own request time, so each lands close to its
        # crossing, and end with the last at SETTINGS_AT
        for index, (address, data) in enumerate(settings):
            self.write(SETTINGS_AT - ACCESS_CROSSINGS * (len(settings) - 1 - index), address, data)
        for lane in range(lanes.LANES):
            self.poll(SETTINGS_AT, chain.lane_address(lane, LANE_STATUS), 1, 1, LOCK_CROSSINGS)
        self.resync(FIRST_RESYNC)

    def final_reads(self, crossing, exclude=(), extra=()):
        """Counters and a few table entries, read after the traffic."""
        exclude = set(exclude)
        addresses = [(chain.REG_RESYNCS, "RESYNCS"), (chain.REG_BUS_TIMEOUTS, "BUS_TIMEOUTS")]
        addresses += [(0x100, "LATE_RECORDS"), (0x101, "FRAME_FULL"), (0x102, "RECORDS_WRITTEN"),
                      (0x103, "FRAMES_SENT")]
        addresses += [(0x205, "CORE_CONFIG"), (0x210, "ARRAY_DUPLICATE"), (0x211, "EXTRACT_OVERRUN"),
                      (0x212, "RECORD_QUEUE_FULL"), (0x213, "UNPAIRED"), (0x214, "CLUSTERS"),
                      (0x215, "SPLITS"), (0x216, "LATE_DROPPED"),
                      (0x217, "EXTRACT_LATE")]
        for board in range(4):
            for offset, name in ((0x10B, "HITS_IN"), (0x10C, "TEST_PULSES"),
                                 (0x109, "EMPTY_CODE_HITS"), (0x103, "CAL_STATUS"),
                                 (0x104, "CAL_FROZEN"), (0x105, "CAL_STALE"),
                                 (0x106, "CAL_BANK"), (0x108, "CAL_REFUSED"),
                                 (0x10A, "CAL_SWAPS"), (0x300, "WB_LATE"),
                                 (0x301, "WB_OVERFLOW"), (0x302, "WB_STALE"), (0x303, "WB_HITS")):
                addresses.append((chain.board_address(board, offset), name))
        for lane in range(lanes.LANES):
            for offset, name in ((chain.LANE_WORDS, "lane words"),
                                 (chain.LANE_LOSSES, "alignment losses"),
                                 (chain.LANE_OVERFLOWS, "FIFO overflows"),
                                 (chain.LANE_MARKERS, "markers")):
                addresses.append((chain.lane_address(lane, offset), name))
        for board in range(4):
            for bank in (0, 1):
                for channel in (0, 31):
                    for code in (0, 255):
                        addresses.append((chain.table_address(board, bank, channel, code), "table"))
        addresses += [(address, "extra") for address in extra]
        chosen = [address for address, name in addresses if name not in exclude]
        for address in chosen:
            self.read(crossing, address)

        # The testbench reads runs of consecutive addresses with one burst
        runs = sum(1 for index, address in enumerate(chosen)
                   if index == 0 or address != chosen[index - 1] + 1)
        self.end = crossing + ACCESS_CROSSINGS * runs + WORD_CROSSINGS * (len(chosen) - runs) + 100

    # Model run

    def _encode(self, hits):
        words = np.zeros(hits.size, np.uint32)
        starts = np.sort(np.asarray(self.resyncs, np.int64))
        epoch = np.searchsorted(starts, hits["crossing"], side="right") - 1
        if np.any(epoch < 0):
            raise ValueError(f"{self.name}: hit before the first resync")
        widths = np.stack([tdc.widths_at(self.chains, temperature).reshape(4, 32, -1)
                           for _, temperature in self.drifts])
        epochs = [crossing for crossing, _ in self.drifts]
        for index, start in enumerate(starts):
            chosen = epoch == index
            if chosen.any():
                words[chosen] = fe.encode_hits(hits[chosen], widths, resync_crossing=start,
                                               epoch_crossings=epochs)
        return words

    def run(self):
        hits = np.concatenate([part[0] for part in self.parts])
        ready = np.concatenate([part[1] for part in self.parts])
        exempt = np.concatenate([part[2] for part in self.parts])
        placed = np.concatenate([part[3] for part in self.parts])

        # Send the hits and drop those too slow for the margin
        dropped = 0
        while True:
            words = self._encode(hits)
            items = lanes.send(hits, words, self.resyncs, ready=ready)
            is_hit = items["kind"] == lanes.HIT
            tags = items["tag"][is_hit]
            slow = items["recv"][is_hit] > items["crossing"][is_hit] + RECV_LIMIT
            slow &= ~exempt[tags]
            if not slow.any():
                break
            keep = np.ones(hits.size, bool)
            keep[tags[slow]] = False
            if np.any(placed[tags[slow]]):
                raise ValueError(f"{self.name}: a placed hit misses the margin")
            dropped += int((~keep).sum())
            hits, ready, exempt, placed = hits[keep], ready[keep], exempt[keep], placed[keep]
        if self.capped:
            self.note(f"{self.capped} generated hits beyond 6 of one board in one crossing"
                      " were left out.")
        if dropped:
            self.note(f"{dropped} generated hits were left out because their lane queue was"
                      f" too long for the margin.")
        self.hits, self.items = hits, items

        # Run the model through the commands
        model = chain.Chain(self.variant, strict=True)
        for crossing, action, args in self.actions:
            model.at(crossing, action, *args)
        model.add_items(items)
        self.lines = []
        for crossing, kind, args in sorted(self.commands, key=lambda command: command[0]):
            if kind == "W":
                model.run(crossing)
                model.write(*args)
                self.lines.append((crossing, f"REG W {crossing} {args[0]:x} {args[1]:x}"))
            elif kind == "R":
                address, expect = args[0], args[1]
                if expect is None:
                    expect = self.expected.get(address)
                delay = args[2] if len(args) > 2 else 0
                model.run(crossing + delay)
                value = model.read(address)
                if expect is not None and value != expect:
                    raise AssertionError(f"{self.name}: model reads {value:x} at 0x{address:05x},"
                                         f" the case expects {expect:x}")
                self.lines.append((crossing, f"REG R {crossing} {address:x} {value:x}"))
            elif kind == "P":
                address, mask, data, timeout = args
                self.lines.append((crossing, f"REG P {crossing} {address:x} {mask:x} {data:x}"
                                             f" {timeout}"))
            elif kind == "RESET":
                self.lines.append((crossing, f"RESET {crossing} {args[0]} {args[1]}"))
            elif kind == "RESYNC":
                self.lines.append((crossing, f"RESYNC {crossing}"))
            else:
                self.lines.append((crossing, args[0]))
        model.run(self.end)
        self.model = model

        # Check that only the planned bins overflowed
        for builder in model.wb:
            for crossing in builder.overflow_bins:
                if crossing not in self.expected_overflow_bins:
                    raise chain.Unpredictable(f"{self.name}: board {builder.board} bin {crossing}"
                                              " overflows with hits of several lanes")

        # Add the lane lines in lane order
        for row in items[lanes.stimulus_order(items)]:
            if row["kind"] == lanes.HIT:
                self.lines.append((int(row["ready"]),
                                   f"HIT {row['lane']} {row['ready']} {int(row['word']):08x}"))
            else:
                self.lines.append((int(row["ready"]), f"MARK {row['lane']} {row['ready']}"))
        self.lines.append((self.end, f"END {self.end}"))
        self.lines.sort(key=lambda line: line[0])

    # Files

    def header(self, what):
        lines = [f"# Generated by model/cases.py (python3 -m model.cases), {what}.",
                 f"# Case {self.name}, variant {self.variant}, seed {self.seed}: {self.title}"]
        lines += [f"# {note}" for note in self.notes]
        return lines

    def write_files(self, out):
        folder = os.path.join(out, self.name)
        os.makedirs(folder, exist_ok=True)
        assumptions = (f"Assumed figures: FE latency {lanes.FE_LATENCY} crossings, lane lock"
                       f" within {LOCK_CROSSINGS} crossings, receive path {chain.RX_LATENCY}"
                       " crossings.")
        stimulus = self.header("stimulus") + [f"# {assumptions}"]
        stimulus += [text for _, text in self.lines]
        with open(os.path.join(folder, "stimulus.txt"), "w") as handle:
            handle.write("\n".join(stimulus) + "\n")
        with open(os.path.join(folder, "variant"), "w") as handle:
            handle.write(self.variant + "\n")

        # Mark the cases that only the release set runs
        if self.release_only:
            with open(os.path.join(folder, "set"), "w") as handle:
                handle.write("release\n")

        # Frames in the checked range
        frames = self.model.frames()
        last = self.end - 10
        lines = self.header("expected frames") + [f"RANGE {self.range_first} {last}"]
        skipped = set()
        marks = {}
        for first, final, reason in self.skips:
            marks[first] = (final, reason)
            skipped.update(range(first, final + 1))
        for slot in range(self.range_first, last + 1):
            if slot in marks:
                final, reason = marks[slot]
                lines += [f"# {reason}", f"SKIP {slot} {final}"]
            if slot in skipped:
                continue
            records = frames.get(slot)
            if records:
                lines.append(f"FRAME {slot} " + " ".join(f"{record:03x}" for record in records))
        if any(slot > last for slot in frames):
            raise AssertionError(f"{self.name}: frames after the checked range")
        with open(os.path.join(folder, "frames.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

        # Calibrated hits by board
        lines = self.header("expected calibrated hits")
        for board in range(4):
            lines += [f"CAL {board} {word:08x}" for hit_board, word, _, _ in self.model.calhits
                      if hit_board == board]
        with open(os.path.join(folder, "calhits.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return folder


# Cases

def case_normal(variant):
    case = Case(f"normal_{variant.lower()}", variant, 101,
                "rated-rate traffic with channel offsets of both signs")
    offsets = [(0, 1, 1000), (1, 2, -1000), (2, 3, 8191), (3, 4, -8192), (0, 17, -3000)]
    settings = [(chain.board_address(board, calib.REG_OFFSET + channel), value & 0x3FFF)
                for board, channel, value in offsets]
    case.begin(settings)
    first = FIRST_RESYNC + 20
    case.add_traffic(traffic(case.seed, variant, first, 2000))
    for board in range(4):
        case.expect(chain.board_address(board, window.REG_LATE), 0)
    case.expect(0x100, 0)
    case.final_reads(first + 2000 + 100)
    return case


def case_table_swap(variant="A"):
    case = Case(f"table_swap_{variant.lower()}", variant, 102,
                "table swap at a host-written crossing M with a cluster straddling lanes")
    board, channels = 0, (8, 9, 10, 11)
    quiet = [board] if variant == "A" else [board, board + 1]
    enable = sum(1 << channel for channel in channels)
    control = (11 << 8) | 1
    case.begin([(chain.board_address(board, calib.REG_ENABLE), enable),
                (chain.board_address(board, calib.REG_CONTROL), control)])

    # Fill the histograms of four channels, one per lane
    first_pulse = FIRST_PULSE
    count = (1 << 11) + 4
    for channel in channels:
        case.add(pulses(case.rng, board, channel, count, first_pulse, 3.4))
    last_pulse = first_pulse + int(count * 3.4)
    case.add_traffic(drop(traffic(case.seed, variant, FIRST_RESYNC + 20, 700), boards=[board]))
    case.note(f"Board {board} channels 8 to 11 take {count} test pulses each from crossing"
              f" {first_pulse}, 4 more than the 2^11 that freeze them.")

    # Arm the swap after the build
    case.poll(last_pulse + 40, chain.board_address(board, calib.REG_STATUS), 7, 4, BUILD_CROSSINGS + 1000)
    write_at = last_pulse + BUILD_CROSSINGS + 300
    swap = write_at + 300
    m = (swap - FIRST_RESYNC) & 0xFFF
    case.write(write_at, chain.board_address(board, calib.REG_SWAP_XING), m)
    case.write(write_at + 50, chain.table_address(board, 0, 8, 0), 0x1FFF)
    case.note(f"M is {m}, absolute crossing {swap}. The table write to the old bank"
              " during the pending swap is refused.")

    # Traffic around M with straddling clusters on strips 8 to 11
    background = traffic(case.seed + 1, variant, swap - 150, 400)
    case.add_traffic(drop(background, boards=quiet, first=swap - 12, last=swap + 12))
    for crossing in (swap - 5, swap - 1, swap, swap + 4):
        hits = strip_event(variant, [8, 9, 10, 11], crossing, [12.0, 13.5, 12.5, 14.0])
        late_lanes = np.isin(hits["channel"] % 4, (2, 3))
        ready = hits["crossing"] + lanes.FE_LATENCY + np.where(late_lanes, 14, 0)
        case.add(hits, ready)
    case.note("Lanes 2 and 3 of board 0 send the straddling clusters 14 crossings after"
              " lanes 0 and 1.")
    if variant == "B":
        case.note("Board 1 reads end B of the same strips, so it is kept free of traffic around"
                  " M as well, and its lanes 2 and 3 are late in the same way.")

    # Cool the FE so that hits fall on codes that were empty at the build
    cold = swap + 60
    case.drift(cold, 10.0)
    for channel in channels:
        count = 120
        crossing = cold + 10 + np.arange(count) * 4
        times = case.rng.uniform(0.0, CROSSING_PS, count)
        case.add(hit_array(board, channel, crossing, times), placed=False)
    case.note(f"From crossing {cold} the FE bins drift to 10 C, and channels 8 to 11 take 120"
              " hits each, some on codes that were empty when the table was built.")

    for offset, value in ((calib.REG_BANK, enable), (calib.REG_SWAPS, 1), (calib.REG_REFUSED, 1),
                          (calib.REG_FROZEN, enable), (calib.REG_STALE, 0),
                          (calib.REG_SWAP_XING, m)):
        case.expect(chain.board_address(board, offset), value)
    case.expect(chain.table_address(board, 0, 8, 0), 8)
    extra = [chain.board_address(board, calib.REG_SWAP_XING)]
    for channel in channels:
        codes = sorted(set(range(0, 256, 8)) | set(range(196, 224)))
        extra += [chain.table_address(board, 1, channel, code) for code in codes]
    extra += [chain.table_address(board, 0, 8, code) for code in (0, 1, 100)]
    extra += [chain.hist_address(board, 8, code) for code in range(0, 256, 4)]
    case.final_reads(cold + 10 + 480 + 100, extra=extra)
    return case


def case_test_pulses(variant="A"):
    case = Case(f"test_pulses_{variant.lower()}", variant, 103,
                "test pulses mixed into rated-rate traffic")
    case.begin()
    first, count = FIRST_RESYNC + 20, 2000
    case.add_traffic(traffic(case.seed, variant, first, count))
    rate = fe.TEST_PULSE_RATE_HZ * CROSSING_PS * 1e-12
    parts = []
    for board in range(4):
        for channel in range(32):
            number = case.rng.poisson(rate * count)
            crossing = first + case.rng.integers(0, count, number)
            parts.append(hit_array(board, channel, crossing,
                                   case.rng.uniform(0.0, CROSSING_PS, number), calflag=1))
    case.add_traffic(np.concatenate(parts))
    case.note("Test pulses at 50 kHz a channel, uniform in time. None reaches a frame.")
    case.final_reads(first + count + 100)
    return case


def case_dead_channel(variant="A"):
    case = Case(f"dead_channel_{variant.lower()}", variant, 104,
                "short calibration run with a dead channel and one below the count at timeout")
    board = 2
    live, dead, short = (16, 18, 19), 17, 21
    enable = sum(1 << channel for channel in live + (dead, short))
    count = (1 << 11) + 4
    first_pulse = FIRST_PULSE
    timeout = first_pulse + int(count * 3.4) + 150 - CLEAR_END
    control = (11 << 8) | 2 | 1
    case.begin([(chain.board_address(board, calib.REG_ENABLE), enable),
                (chain.board_address(board, calib.REG_TIMEOUT), timeout),
                (chain.board_address(board, calib.REG_CONTROL), control)])

    # Fill three channels, leave one short and one dead
    for channel in live:
        case.add(pulses(case.rng, board, channel, count, first_pulse, 3.4))
    case.add(pulses(case.rng, board, short, 1000, first_pulse, 3.4))
    timeout_at = CLEAR_END + timeout
    case.note(f"Channels 16, 18 and 19 of board {board} freeze, channel 21 gets 1000 pulses"
              f" and channel 17 none. The timeout ends the run at about crossing {timeout_at}.")

    # Keep board 2 quiet until the automatic swap is surely over
    build_max = BUILD_CROSSINGS
    quiet_end = timeout_at + build_max + 2 * window.DELAY_DEFAULT + 100
    case.add_traffic(drop(traffic(case.seed, variant, FIRST_RESYNC + 20, 600), boards=[board]))
    case.poll(timeout_at + 20, chain.board_address(board, calib.REG_STATUS), 7, 0, BUILD_CROSSINGS + 1000)
    case.add_traffic(traffic(case.seed + 1, variant, quiet_end, 400))
    case.note(f"Board {board} carries no physics hit from the run until crossing {quiet_end},"
              " so nothing depends on the automatic M.")

    frozen = sum(1 << channel for channel in live)
    for offset, value in ((calib.REG_STALE, (1 << dead) | (1 << short)), (calib.REG_FROZEN, frozen),
                          (calib.REG_BANK, frozen), (calib.REG_SWAPS, 1), (calib.REG_STATUS, 0)):
        case.expect(chain.board_address(board, offset), value)
    for code in range(0, 256, 16):
        case.expect(chain.hist_address(board, dead, code), 0)
    extra = [chain.hist_address(board, short, code) for code in range(0, 256, 2)]
    extra += [chain.hist_address(board, dead, code) for code in range(0, 256, 16)]
    extra += [chain.table_address(board, 1, 16, code) for code in range(0, 256, 4)]
    extra += [chain.table_address(board, 0, dead, code) for code in range(0, 256, 32)]
    extra += [chain.table_address(board, 1, short, code) for code in range(0, 256, 32)]
    case.final_reads(quiet_end + 500, extra=extra)
    return case


FRAME_FULL_GROUPS = {
    "A": ([[3], [15], [27], [40], [52], [64], [77], [90], [101], [115]],
          [[3, 4], [15], [27], [40, 41], [52], [64], [77, 78], [90], [101], [115, 116], [6],
           [18]]),
    "B": ([[1], [7], [13], [19], [25], [35], [41], [47], [53], [59]],
          [[1, 2], [7], [13], [19, 20], [25], [35], [41, 42], [47], [53], [59, 60], [4],
           [38]]),
}


def case_frame_full(variant):
    case = Case(f"frame_full_{variant.lower()}", variant, 105,
                "more than 8 clusters in one crossing")
    case.begin()
    base = FIRST_RESYNC + 100
    singles, groups = FRAME_FULL_GROUPS[variant]

    # Ten clusters, then twelve with two-strip ones, then exactly eight
    for crossing, chosen in ((base, singles), (base + 20, groups), (base + 40, singles[:8])):
        times = 11.0 + case.rng.uniform(0.0, 3.0, len(chosen))
        case.add(np.concatenate([strip_event(variant, strips, crossing, [time] * len(strips))
                                 for strips, time in zip(chosen, times)]))
    case.note("Crossings with 10, 12 and 8 clusters. The first 8 records of each frame by"
              " first strip are kept and the rest count in FRAME_FULL.")
    case.expect(0x101, 6)
    case.expect(0x102, 24)
    case.final_reads(base + 200)
    return case


def case_bin_full(variant):
    case = Case(f"bin_full_{variant.lower()}", variant, 106,
                "8 hits of one board in one bin, a full bin and a run longer than C")
    case.begin()
    base = FIRST_RESYNC + 100
    board = 1
    spread = lambda count: 10.0 + case.rng.uniform(0.0, 2.0, count)

    def board_hits(channels, crossing):
        strips = [32 * board + channel for channel in channels]
        if variant == "B":
            strips = [32 * (board // 2) + channel for channel in channels]
        return strip_event(variant, strips, crossing, spread(len(strips)))

    # One 8-strip cluster and 8 single strips from board 1
    case.add(board_hits(range(8), base))
    case.add(board_hits(range(0, 16, 2), base + 20))

    # A ninth hit that finds the bin full, sent 12 crossings after the others
    if variant == "A":
        full = base + 40
        channels = (0, 2, 4, 6, 9, 11, 13, 15, 17)
        hits = board_hits(channels, full)
        late = hits["channel"] == 17
        case.add(hits, hits["crossing"] + lanes.FE_LATENCY + np.where(late, 12, 0))
        case.expected_overflow_bins.add(full)
        case.skip(full - 1 + 64, full + 1 + 64,
                  "which hit the full bin drops depends on the lane phases")
        case.note("Every hit of the full bin is a cluster of its own, so the counters do not"
                  " depend on which one is dropped.")

    # Nine linked strips across two boards
    case.add(strip_event(variant, range(28, 37), base + 60, spread(9)))
    case.note("The 9 strips of the last event are cut into clusters of C strips from the"
              " lowest one.")
    case.expect(chain.board_address(board, window.REG_OVERFLOW), 1 if variant == "A" else 0)
    case.expect(0x214, 19 if variant == "A" else 13)
    case.final_reads(base + 200)
    return case


def case_lane_realign(variant="A"):
    case = Case(f"lane_realign_{variant.lower()}", variant, 107,
                "one lane loses alignment in an error burst and realigns while the others run")
    case.begin()
    lane = 5
    burst = FIRST_RESYNC + 500
    back = burst + LOCK_CROSSINGS + 200
    first = FIRST_RESYNC + 20
    hits = traffic(case.seed, variant, first, burst + 600 - first)
    case.add_traffic(drop(hits, lanes_out=[lane], first=burst - 60))
    case.add_traffic(traffic(case.seed + 1, variant, back + 50, 300))
    case.event(burst, f"ERR {lane} {burst} burst", "lane_loss", lane, back)
    case.poll(burst + 100, chain.lane_address(lane, LANE_STATUS), 1, 1, LOCK_CROSSINGS)
    case.note(f"Lane {lane} carries no word from crossing {burst - 60} until {back + 50}.")
    case.expect(chain.lane_address(lane, chain.LANE_LOSSES), 1)
    case.final_reads(back + 450)
    return case


STALE_STRIPS = {
    "A": (([10, 11], [70], [100, 101]), ([20, 21, 22], [50], [90, 91])),
    "B": (([10, 11], [40], [50, 51]), ([20, 21, 22], [35], [45, 46])),
}


def case_stale_resync(variant="A"):
    case = Case(f"stale_resync_{variant.lower()}", variant, 109,
                "resync close to the old count with stale hits queued ahead of the marker")
    emptied, late = STALE_STRIPS[variant]
    case.begin()
    second = FIRST_RESYNC + 4090
    case.add_traffic(traffic(case.seed, variant, FIRST_RESYNC + 20, 500))
    case.add_traffic(traffic(case.seed + 1, variant, second - 300, 237))

    # Hits stored and then emptied by the resync
    for crossing, strips in zip((second - 40, second - 33, second - 29), emptied):
        case.add(strip_event(variant, strips, crossing, [12.0] * len(strips)))

    # Stale hits sent after the resync, ahead of the marker
    stale = []
    for crossing, strips in zip((second - 7, second - 5, second - 1), late):
        stale.append(strip_event(variant, strips, crossing, [13.0] * len(strips)))
    stale.append(hit_array(0, [0, 4, 8, 12, 16, 24], second - 3, 12000.0))
    stale = np.concatenate(stale)
    case.add(stale, exempt=True)
    case.resync(second)
    case.add_traffic(traffic(case.seed + 2, variant, second + 25, 500))
    case.note(f"The second resync comes at old count {(second - FIRST_RESYNC) & 0xFFF}. The stale"
              " hits carry old crossing numbers that look recent to the new count, and WB_STALE"
              " counts every one of them.")
    for board, count in enumerate(np.bincount(stale["board"], minlength=4)):
        case.expect(chain.board_address(board, window.REG_STALE), int(count))
    case.final_reads(second + 25 + 600)
    return case


def case_boundary(variant):
    case = Case(f"boundary_{variant.lower()}", variant, 110,
                "events near a crossing boundary")
    case.begin()
    base = FIRST_RESYNC + 100
    case.add(strip_event(variant, [40, 41, 42], base, [22.0, 24.0, 26.0]))
    case.add(strip_event(variant, [56, 57, 58, 59], base + 20, [20.0, 23.0, 27.0, 30.0]))
    case.add(strip_event(variant, [20, 21, 22, 23], base + 40, [1.0, 5.0, 9.0, 13.0]))
    case.add(strip_event(variant, [30, 31, 32], base + 60, [24.0, 26.0, 28.0]))
    case.note("Strips at 22, 24 and 26 ns stay one record. Strips at 20, 23, 27 and 30 ns are"
              " split. Strips at 1 to 13 ns spread wider than SPLIT_LIMIT in one crossing and"
              " stay whole. Strips at 24, 26 and 28 ns go to the next crossing.")
    case.expect(0x215, 1)
    case.expect(0x102, 5)
    case.final_reads(base + 200)
    return case


def array_times(case, board, channel, times_ps):
    """Array times of hits at times_ps in their crossing, with the power-up table and no offset."""
    times = np.asarray(times_ps, np.float64)
    widths = tdc.widths_at(case.chains, case.drifts[0][1]).reshape(4, 32, -1)
    words = fe.encode_times(np.full(times.size, board), np.full(times.size, channel),
                            np.zeros(times.size, np.int64), times, widths).astype(np.int64)
    entries = calib.uniform_entries()[words & 0xFF]
    return ((((words >> 8) & 7) << 11) + (entries >> 1)) >> 2


def pair_times(case, strip, accept):
    """End A and end B times of a strip whose ends meet accept(window difference, d)."""
    grid = np.arange(1500.0, 23500.0, 10.0)
    boards, channels = events.strip_channel([strip, strip], "B", [0, 1])
    time_a = array_times(case, boards[0], channels[0], grid)
    time_b = array_times(case, boards[1], channels[1], grid)
    windows = (time_a[:, None] >> 4) - (time_b[None, :] >> 4)
    chosen = np.argwhere(accept(windows, time_a[:, None] - time_b[None, :]))
    if chosen.size == 0:
        raise ValueError(f"{case.name}: no end times of strip {strip} meet the condition")
    first, second = chosen[len(chosen) // 2]
    return grid[first], grid[second]


def end_hits(strip, crossing, time_a_ps, time_b_ps=None, crossing_b=None):
    """Hits of the two ends of a variant B strip, or of end A alone."""
    parts = []
    for end, time_ps, end_crossing in ((0, time_a_ps, crossing), (1, time_b_ps, crossing_b)):
        if time_ps is not None:
            board, channel = events.strip_channel(strip, "B", end)
            parts.append(hit_array(board, channel, crossing if end_crossing is None else end_crossing,
                                   time_ps))
    return np.concatenate(parts)


def place_pair(case, strip, crossing, accept, shift, position):
    """Both ends of a strip chosen by accept, checked to give position at shift."""
    time_a, time_b = pair_times(case, strip, accept)
    case.add(end_hits(strip, crossing, time_a, time_b))
    boards, channels = events.strip_channel([strip, strip], "B", [0, 1])
    difference = int(array_times(case, boards[0], channels[0], [time_a])[0]
                     - array_times(case, boards[1], channels[1], [time_b])[0])
    if splitter.position(difference, shift) != position:
        raise AssertionError(f"{case.name}: strip {strip} gives position"
                             f" {splitter.position(difference, shift)}, not {position}")


def case_pairing():
    variant = "B"
    case = Case("pairing_b", variant, 120,
                "missing ends, both limits of PAIR_WINDOW, extreme positions and pairs across bins")
    shift = 6
    case.begin([(chain.REG_POS_SHIFT, shift)])
    base = FIRST_RESYNC + 100
    limit = array.PAIR_WINDOW_DEFAULT

    # Leave out end B of strip 5 and of the middle strip of 10 to 12
    case.add(end_hits(5, base, 12000.0))
    case.add(strip_event(variant, [10, 12], base, [12.0, 12.5]))
    case.add(end_hits(11, base, 12200.0))
    case.note("Strips 5 and 11 have end A only. Each counts one in UNPAIRED, and strips 10 and 12"
              " give a record each, since the missing strip breaks their cluster.")

    # Place ends exactly P apart and one window unit beyond, in both orders
    for strip, windows in ((20, limit), (23, -limit), (40, limit + 1), (43, -limit - 1)):
        times = pair_times(case, strip, lambda difference, _, w=windows: difference == w)
        case.add(end_hits(strip, base + 20, *times))
    case.note(f"Strips 20 and 23 have truncated end times exactly P = {limit} window units apart and"
              " pair. Strips 40 and 43 are one unit further apart, so both ends of each are"
              " dropped and counted in UNPAIRED.")

    # Reach positions 15 and 0, through the clamp and just inside it
    step = 1 << shift
    for strip, first, last in ((8, 16 * step, 24 * step), (14, -24 * step, -16 * step),
                               (50, 7 * step, 7 * step + 16), (56, -8 * step, -8 * step + 16)):
        accept = lambda w, d, first=first, last=last: (np.abs(w) <= limit) & (d >= first) & (d < last)
        place_pair(case, strip, base + 40, accept, shift, 15 if first > 0 else 0)
    case.note(f"With POS_SHIFT {shift}, strips 8 and 14 clamp to positions 15 and 0, and strips 50"
              " and 56 reach them without the clamp.")

    # Split the ends of a strip over neighbouring bins
    case.add(end_hits(30, base + 60, 24700.0, 300.0, base + 61))
    case.add(end_hits(33, base + 61, 200.0, 24800.0, base + 60))
    case.note("Strips 30 and 33 have one end at the end of a crossing and the other at the start"
              " of the next, and each pairs into one record.")

    case.expect(0x213, 6)
    case.expect(0x102, 10)
    case.final_reads(base + 200)
    return case


def case_pairing_default():
    variant = "B"
    case = Case("pairing_default_b", variant, 121,
                "positions at the default POS_SHIFT, from both limits of PAIR_WINDOW to the"
                " middle of the strip")
    case.begin()
    base = FIRST_RESYNC + 100
    limit = array.PAIR_WINDOW_DEFAULT
    shift = splitter.POS_SHIFT_DEFAULT
    step = 1 << shift

    # Place ends exactly P apart in both orders
    for strip, windows, position in ((20, limit, 15), (23, -limit, 0)):
        place_pair(case, strip, base, lambda w, _, windows=windows: w == windows, shift, position)
    case.note(f"At the default POS_SHIFT of {shift}, strips 20 and 23 have truncated end times"
              f" exactly P = {limit} window units apart and give positions 15 and 0.")

    # Straddle the last and first position steps, and the middle of the strip
    edges = ((38, 7 * step - 16, 7 * step, 14), (44, 7 * step, 7 * step + 16, 15),
             (50, -7 * step, -7 * step + 16, 1), (56, -7 * step - 16, -7 * step, 0),
             (8, 0, 16, 8), (14, -16, 0, 7))
    for strip, first, last, position in edges:
        accept = lambda w, d, first=first, last=last: (np.abs(w) <= limit) & (d >= first) & (d < last)
        place_pair(case, strip, base + (20 if strip > 31 else 40), accept, shift, position)
    case.note(f"Strips 38 and 44 lie just below and above d = {7 * step} a and give positions 14"
              f" and 15, strips 50 and 56 just above and below d = {-7 * step} a give 1 and 0,"
              " and strips 8 and 14 just above and below zero give 8 and 7.")

    case.expect(0x213, 0)
    case.expect(0x102, 8)
    case.expect(chain.REG_PAIR_WINDOW, limit)
    case.expect(chain.REG_POS_SHIFT, shift)
    case.final_reads(base + 200, extra=(chain.REG_PAIR_WINDOW, chain.REG_POS_SHIFT))
    return case


def case_reset_rx(board, variant="A"):
    case = Case(f"reset_rx{board}_{variant.lower()}", variant, 111 + board,
                f"reset of clk_rx{board} alone in mid-traffic")
    case.begin()
    reset_at = FIRST_RESYNC + 500
    back = reset_at + LOCK_CROSSINGS + 200
    first = FIRST_RESYNC + 20
    board_lanes = list(range(4 * board, 4 * board + 4))
    case.add_traffic(drop(traffic(case.seed, variant, first, reset_at + 600 - first),
                          lanes_out=board_lanes, first=reset_at - 60))
    case.add_traffic(traffic(case.seed + 1, variant, back + 50, 300))
    case.reset(reset_at, f"rx{board}", chain.lane_address(4 * board, chain.LANE_WORDS), 0)
    for lane in board_lanes:
        case.actions.append((reset_at, "lane_down", (lane, back)))
    for lane in board_lanes:
        case.poll(reset_at + 200, chain.lane_address(lane, LANE_STATUS), 1, 1, LOCK_CROSSINGS)
    case.note(f"The lanes of board {board} relock and count from zero. The reset clears their"
              " counters only. The other boards run on.")
    case.final_reads(back + 450)
    return case


def case_reset_core(variant="A"):
    case = Case(f"reset_core_{variant.lower()}", variant, 115,
                "reset of the clk_core data path alone in mid-traffic")
    case.begin([(chain.board_address(0, calib.REG_OFFSET + 0), 500)])
    reset_at = FIRST_RESYNC + 600
    resync = reset_at + 300
    first = FIRST_RESYNC + 20
    case.add_traffic(traffic(case.seed, variant, first, reset_at - 45 - first))
    case.reset(reset_at, "core", chain.REG_CLOSE_DELAY, window.DELAY_DEFAULT)
    case.resync(resync)
    case.add_traffic(traffic(case.seed + 1, variant, resync + 20, 600))
    case.skip(reset_at, reset_at + RESET_SETTLE - 1,
              "the reset takes hold a few cycles after the DOMAIN_RESET write")
    case.note("The reset clears the data path counters and settings and keeps the tables, bank"
              " bits and offsets, so board 0 channel 0 keeps its offset of 500. The outputs stay"
              " idle from the reset until 64 slots after the next resync.")
    case.note("FRAMES_SENT is not read, because frames in the skipped slots may or may not carry"
              " their records, depending on the cycle at which the reset takes hold.")
    case.final_reads(resync + 720, exclude={"FRAMES_SENT"},
                     extra=[chain.board_address(0, calib.REG_OFFSET + 0)])
    return case


def case_reset_out(variant="A"):
    case = Case(f"reset_out_{variant.lower()}", variant, 116, "reset of clk_out alone in mid-traffic")
    case.begin()
    reset_at = FIRST_RESYNC + 600
    resync = reset_at + 300
    first = FIRST_RESYNC + 20
    case.add_traffic(traffic(case.seed, variant, first, reset_at + 150 - first))
    case.reset(reset_at, "out", chain.REG_FRAMES_SENT, 0)
    case.resync(resync)
    case.add_traffic(traffic(case.seed + 1, variant, resync + 20, 600))
    case.skip(reset_at, reset_at + RESET_SETTLE - 1,
              "the reset takes hold a few cycles after the DOMAIN_RESET write")
    case.note("The core runs on through the output reset, so its counters count all traffic."
              " The outputs stay idle from the reset until 64 slots after the next resync, and"
              " FRAMES_SENT counts from the end of the reset.")
    case.final_reads(resync + 720)
    return case


def case_reset_other(domain, seed, variant="A"):
    case = Case(f"reset_{domain}_{variant.lower()}", variant, seed,
                f"reset of clk_{domain} alone in mid-traffic")
    case.begin([(chain.REG_SCRATCH, 0x5A5AC3C3)])
    reset_at = FIRST_RESYNC + 600
    first = FIRST_RESYNC + 20
    case.add_traffic(traffic(case.seed, variant, first, 1200))
    case.reset(reset_at, domain, chain.REG_SCRATCH, 0x5A5AC3C3)
    case.note(f"The clk_{domain} reset touches no part of the data path, so every slot is checked.")
    case.final_reads(first + 1300)
    return case


def release(make, *args):
    """A case that only the release set runs."""
    def build():
        case = make(*args)
        case.release_only = True
        return case
    return build


CASES = {
    "normal_a": lambda: case_normal("A"),
    "normal_b": lambda: case_normal("B"),
    "table_swap_a": case_table_swap,
    "test_pulses_a": case_test_pulses,
    "dead_channel_a": case_dead_channel,
    "frame_full_a": lambda: case_frame_full("A"),
    "frame_full_b": lambda: case_frame_full("B"),
    "bin_full_a": lambda: case_bin_full("A"),
    "bin_full_b": lambda: case_bin_full("B"),
    "lane_realign_a": case_lane_realign,
    "stale_resync_a": case_stale_resync,
    "boundary_a": lambda: case_boundary("A"),
    "boundary_b": lambda: case_boundary("B"),
    "reset_rx0_a": lambda: case_reset_rx(0),
    "reset_rx1_a": lambda: case_reset_rx(1),
    "reset_rx2_a": lambda: case_reset_rx(2),
    "reset_rx3_a": lambda: case_reset_rx(3),
    "reset_core_a": case_reset_core,
    "reset_out_a": case_reset_out,
    "reset_sdram_a": lambda: case_reset_other("sdram", 117),
    "reset_eth_a": lambda: case_reset_other("eth", 118),
    "pairing_b": case_pairing,
    "pairing_default_b": case_pairing_default,
    "table_swap_b": release(case_table_swap, "B"),
    "test_pulses_b": release(case_test_pulses, "B"),
    "dead_channel_b": release(case_dead_channel, "B"),
    "lane_realign_b": release(case_lane_realign, "B"),
    "stale_resync_b": release(case_stale_resync, "B"),
    "reset_rx0_b": release(case_reset_rx, 0, "B"),
    "reset_rx1_b": release(case_reset_rx, 1, "B"),
    "reset_rx2_b": release(case_reset_rx, 2, "B"),
    "reset_rx3_b": release(case_reset_rx, 3, "B"),
    "reset_core_b": release(case_reset_core, "B"),
    "reset_out_b": release(case_reset_out, "B"),
    "reset_sdram_b": release(case_reset_other, "sdram", 117, "B"),
    "reset_eth_b": release(case_reset_other, "eth", 118, "B"),
}

from model import cases_host  # noqa: E402

CASES.update(cases_host.CASES)

from model import cases_clock  # noqa: E402

CASES.update(cases_clock.CASES)
CASES["clock_resync_lock_b"] = release(cases_clock.case_resync_after_lock, "B")
CASES["clock_steps_b"] = release(cases_clock.case_loss_at_steps, "B")
CASES["clock_pll_stop_low_a"] = release(cases_clock.case_clock_loss, "A", "low")
CASES["clock_pll_stop_low_b"] = release(cases_clock.case_clock_loss, "B", "low")
CASES["clock_pll_stop_high_b"] = release(cases_clock.case_clock_loss, "B", "high")
CASES["clock_resync_window_a"] = release(cases_clock.case_resync_at_lock, "A", 1)
CASES["clock_resync_window_b"] = release(cases_clock.case_resync_at_lock, "B", 0)

from model import cases_meet  # noqa: E402

CASES.update(cases_meet.CASES)

from model import cases_bus  # noqa: E402

CASES.update(cases_bus.CASES)

from model import cases_span  # noqa: E402

CASES.update(cases_span.CASES)

from model import cases_stale  # noqa: E402

CASES.update(cases_stale.CASES)
CASES["stale_owed_marker_b"] = release(cases_stale.case_owed_marker, "B")
CASES["stale_short_delay_b"] = release(cases_stale.case_short_delay, "B")


def summary(case):
    model = case.model
    frames = model.frames()
    counts = {name: model.read(address) for name, address in (
        ("records", 0x102), ("full", 0x101), ("late", 0x100), ("dropped", 0x216), ("expired", 0x217),
        ("clusters", 0x214),
        ("splits", 0x215), ("duplicate", 0x210), ("unpaired", 0x213))}
    stale = sum(builder.stale for builder in model.wb)
    overflow = sum(builder.overflow for builder in model.wb)
    hits = int((case.items["kind"] == lanes.HIT).sum())
    return (f"{hits} words, {len(model.calhits)} calhits, {len(frames)} frames, "
            + ", ".join(f"{name} {value}" for name, value in counts.items())
            + f", stale {stale}, overflow {overflow}, end {case.end}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cases",
                                     description="write the top-level test cases")
    parser.add_argument("--out", required=True, help="folder of the case folders")
    parser.add_argument("--only", action="append", choices=sorted(CASES),
                        help="write only this case (repeatable)")
    args = parser.parse_args(argv)
    start = time.monotonic()
    for name in args.only or list(CASES):
        case = CASES[name]()
        case.run()
        folder = case.write_files(args.out)
        print(f"[{time.monotonic() - start:6.1f} s] {name}: {summary(case)} -> {folder}",
              flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
