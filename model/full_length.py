# Full-length whole-board case

import argparse
import os
import sys
import time

import numpy as np

from model import array, calib, cases, cases_span, chain, events, fe, lanes, packet, tdc, window

# Each channel sends one test pulse every PULSE_PERIOD crossings (500 kHz, as
# often as its physics hits). A lane then carries 8 of its 11.8 Mword/s, and
# a channel collects 2^17 pulses in 0.26 s. The pulser figure is assumed.
PULSE_PERIOD = 80
PULSE_SPARE = 512

# The model and the lane schedule advance in chunks of CHUNK crossings. Each
# chunk schedules its lanes again from TAIL crossings back, and the second half
# of the overlap must repeat the previous schedule exactly. A lane two thirds
# loaded can stay busy for a few hundred crossings, and the schedules agree only
# after the lane has been idle once. Hits are drawn in blocks of BLOCK
# crossings, so that any chunk size that is a multiple of it gives the same case.
CHUNK = 4000
TAIL = 2000
BLOCK = 1000

# Clusters over three crossings join the physics hits, about one every SPAN_PERIOD
# crossings on a strip drawn at random, so that the physics traffic also hits
# their strips and neighbours. Variant A takes the strip times of SPANS_A as they
# are. A variant B cluster must hit mean times exactly, so its end times are
# searched with the table that its hits will use, and a cluster within
# SPAN_SWAP_GUARD crossings of the swap crossing is left out.
SPAN_PERIOD = 300
SPAN_SWAP_GUARD = 3

# About once every SPAN_BURST_PERIOD crossings a burst of such clusters comes, four
# a crossing for SPAN_BURST_CROSSINGS crossings, each on its own board (A) or
# quarter of the strips (B). Three records an extraction cycle fill the record
# queue up to its deadline, so that late records are dropped before the port. A
# burst in variant A takes the five-strip cluster of SPAN_FIVE, which loads the
# lanes less for the same three records.
SPAN_BURST_PERIOD = 40000
SPAN_BURST_CROSSINGS = 3

# The SDRAM is ready about 8,230 crossings after power-up, so the spy starts once
# SPY_STATUS says so, and the traffic waits for the start.
SPY_START_AT = cases.FIRST_RESYNC - 200
TRAFFIC_START = cases.FIRST_RESYNC + 800
SPY_WORDS = 1 << 23
SPY_STATUS = 0x401
SPY_LIMIT = 0x402
SDRAM_READY = 0x10
READBACK_WORDS = 1 << 16
AFTER_SWAP = 400_000

# Host link time per word, in crossings, for the END estimate. The rehearsal
# read 131,072 spy words in 417,547 crossings, and a register burst of
# calibration entries takes about 10 crossings a word.
SPY_CROSSINGS_PER_WORD = 4
ENTRY_CROSSINGS_PER_WORD = 12


class FullLength:
    """Stimulus, model run and expected results of one full-length case."""

    def __init__(self, variant, out, seed=700, exponent=calib.EXPONENT_DEFAULT,
                 after_swap=AFTER_SWAP, traffic=None, spy_board=0, spy_limit=SPY_WORDS):
        self.variant = variant
        self.seed = seed
        self.exponent = exponent
        self.after_swap = after_swap
        self.traffic = traffic
        self.spy_board = spy_board
        self.spy_limit = spy_limit
        self.folder = out
        self.chains = tdc.make_chain(np.random.default_rng([seed, 1]), 128)
        self.widths = np.stack([tdc.widths_at(self.chains, 25.0).reshape(4, 32, -1)])
        self.model = chain.Chain(variant, strict=True)
        self.model.frames_sent = self._frames_sent
        self.frames_flushed = 0
        self.commands = []
        self.host_time = 0
        self.end = None
        self.pulses = (1 << exponent) + PULSE_SPARE
        channel = np.arange(128)
        self.pulse_offset = (channel * 29) % PULSE_PERIOD
        self.pulse_end = TRAFFIC_START + PULSE_PERIOD * self.pulses
        self.traffic_end = None if traffic is None else TRAFFIC_START + traffic
        self.swap = None
        self.tables = [self._active_tables(), None]
        self.span_times = {}
        self.figures = {"capped": 0, "before_chunk": 0, "discarded": 0, "pulses_sent": 0,
                        "physics_sent": 0, "queue_worst": 0, "frame_fill": [0] * 9,
                        "bin_fill": [0] * 9, "spans": 0, "span_hits": 0, "spans_left_out": 0,
                        "span_bursts": 0}
        self.spy_count = 0
        self.spy_full_at = None
        self.reads_end = None
        self.started = time.monotonic()

    # Host commands

    def _host(self, crossing, kind, *args):
        if crossing < self.host_time:
            raise ValueError(f"host command at {crossing} before the previous one")
        self.host_time = crossing
        self.commands.append((crossing, kind, args))

    def write(self, crossing, address, data):
        self._host(crossing, "W", address, data)

    def read(self, crossing, address, expect=None):
        self._host(crossing, "R", address, expect)

    def poll(self, crossing, address, mask, data, timeout):
        self._host(crossing, "P", address, mask, data, timeout)

    def line(self, crossing, text):
        self._host(crossing, "LINE", text)

    def _apply(self, crossing, kind, args):
        """Run the model to a command and give its stimulus line."""
        model = self.model
        if kind == "W":
            model.run(crossing)
            model.write(*args)
            return f"REG W {crossing} {args[0]:x} {args[1]:x}"
        if kind == "R":
            model.run(crossing)
            value = model.read(args[0])
            if args[1] is not None and value != args[1]:
                raise AssertionError(f"model reads {value:x} at 0x{args[0]:05x}, the case expects"
                                     f" {args[1]:x}")
            return f"REG R {crossing} {args[0]:x} {value:x}"
        if kind == "P":
            address, mask, data, timeout = args
            return f"REG P {crossing} {address:x} {mask:x} {data:x} {timeout}"
        return args[0]

    def _run_commands(self, until):
        """Apply every command before until, in time order."""
        lines = []
        done = 0
        for crossing, kind, args in self.commands:
            if crossing >= until:
                break
            lines.append((crossing, self._apply(crossing, kind, args)))
            done += 1
        del self.commands[:done]
        return lines

    # Inputs

    def _physics(self, first, last, carry):
        """Rated-rate hits of crossings first to last - 1, and those beyond."""
        parts = [carry]
        for block in range(first, last, BLOCK):
            rng = np.random.default_rng([self.seed, 2, block])
            hits, _ = events.generate_events(rng, min(BLOCK, last - block), self.variant,
                                             first_crossing=block)
            self.figures["before_chunk"] += int((hits["crossing"] < first).sum())
            parts.append(hits[hits["crossing"] >= first])
            parts.append(self._spans(block, min(BLOCK, last - block)))
        hits = np.concatenate(parts)
        beyond = hits["crossing"] >= last
        hits, carry = hits[~beyond], hits[beyond]

        # Keep at most one bin of hits of a board in one crossing, so that no bin overflows
        key = hits["board"].astype(np.int64) * (1 << 40) + hits["crossing"]
        order = np.lexsort((hits["time_ps"], key))
        sorted_key = key[order]
        rank = np.arange(hits.size) - np.searchsorted(sorted_key, sorted_key, side="left")
        keep = np.zeros(hits.size, bool)
        keep[order[rank < window.SLOTS_PER_BIN]] = True
        self.figures["capped"] += int((~keep).sum())
        return hits[keep], carry

    def _test_pulses(self, first, last):
        """Test pulses of every channel in crossings first to last - 1."""
        start = TRAFFIC_START + self.pulse_offset
        low = np.clip(-(-(first - start) // PULSE_PERIOD), 0, self.pulses)
        high = np.clip(-(-(last - start) // PULSE_PERIOD), 0, self.pulses)
        counts = high - low
        channel = np.repeat(np.arange(128), counts)
        index = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
        crossing = start[channel] + PULSE_PERIOD * (low[channel] + index)
        times = np.zeros(channel.size)
        for block in range(first, last, BLOCK):
            inside = (crossing >= block) & (crossing < block + BLOCK)
            rng = np.random.default_rng([self.seed, 3, block])
            times[inside] = rng.uniform(0.0, events.CROSSING_PS, int(inside.sum()))
        return cases.hit_array(channel // 32, channel % 32, crossing, times, calflag=1)

    def _schedule(self, first, hits, words, tail):
        """Lane items of new hits, scheduled after the tail of the last chunk."""
        tail_hits, tail_words, tail_start = tail
        count = tail_hits.size
        items = lanes.send(np.concatenate([tail_hits, hits]), np.concatenate([tail_words, words]),
                           [cases.FIRST_RESYNC], limit=lanes.FE_LIMIT)
        first_chunk = tail_start is None
        if not first_chunk:
            items = items[items["kind"] == lanes.HIT]

            # Check the second half of the overlap against the last schedule
            again = items[items["tag"] < count]
            checked = tail_hits["crossing"][again["tag"]] >= first - TAIL // 2
            before = tail_start[again["tag"][checked]]
            if np.any(before != again["start"][checked]):
                raise AssertionError("the lane schedule does not repeat over the chunk overlap")
            late_half = tail_hits["crossing"] >= first - TAIL // 2
            if int((tail_start[late_half] >= 0).sum()) != int(checked.sum()):
                raise AssertionError("the FE discards differ over the chunk overlap")
        new = items[(items["tag"] >= count) | (items["kind"] == lanes.MARKER)]
        new["tag"] = np.where(new["kind"] == lanes.HIT, new["tag"] - count, -1)

        # Keep the schedule of every hit for the next overlap
        start = np.full(hits.size, -1, np.int64)
        kept = new[new["kind"] == lanes.HIT]
        start[kept["tag"]] = kept["start"]
        self.figures["discarded"] += hits.size - kept.size
        self.figures["pulses_sent"] += int(hits["calflag"][kept["tag"]].sum())
        self.figures["physics_sent"] += int(kept.size - hits["calflag"][kept["tag"]].sum())
        self.figures["queue_worst"] = max(self.figures["queue_worst"],
                                          int((kept["recv"] - kept["crossing"]).max(initial=0)))
        return new, start

    # Clusters over three crossings

    def _active_tables(self):
        """Entries of the bank that every channel uses now, (4, 32, 256)."""
        return np.array([[unit.table[unit.bank[channel]][channel] for channel in range(calib.CHANNELS)]
                         for unit in self.model.cal], np.int64) & calib.ENTRY_MASK

    def _new_tables(self):
        """Entries that every channel will use after the swap, once every unit builds."""
        tables = []
        for unit in self.model.cal:
            rows = []
            for channel in range(calib.CHANNELS):
                if unit.state == calib.BUILD:
                    rows.append(unit.built[channel])
                else:
                    rows.append(unit.table[1 - unit.bank[channel]][channel])
            tables.append(rows)
        return np.array(tables, np.int64) & calib.ENTRY_MASK

    def _relative(self, strip, end, times_ps, epoch):
        """Array times of one strip end at times_ps after the start of a crossing."""
        board, channel = (int(value) for value in events.strip_channel(strip, self.variant, end))
        times = np.asarray(times_ps, np.float64)
        crossings = np.floor(times / events.CROSSING_PS).astype(np.int64)
        count = times.size
        words = fe.encode_times(np.full(count, board), np.full(count, channel), np.zeros(count, np.int64),
                                times - crossings * events.CROSSING_PS, self.widths[0]).astype(np.int64)
        entries = self.tables[epoch][board, channel, words & 0xFF]
        return (crossings << 12) + ((((words >> 8) & 7) << 11) + (entries >> 1) >> 2)

    def _pair_times(self, strip, value, epoch):
        """End times in ps of a variant B strip whose mean time r has r >> 4 equal to value."""
        key = (strip, value, epoch)
        if key not in self.span_times:
            centre = (16 * value + 8) * events.CROSSING_PS / 4096
            grid = centre + np.arange(-3000.0, 3000.0, 10.0)
            found = cases_span.pair_search(grid, self._relative(strip, 0, grid, epoch),
                                           self._relative(strip, 1, grid, epoch),
                                           lambda mean: (mean >> 4) == value)
            self.span_times[key] = None if found is None else (grid[found[0]], grid[found[1]])
        return self.span_times[key]

    def _spans(self, block, count):
        """Hits of the clusters over three crossings that start in one block."""
        strips, largest = array.VARIANTS[self.variant]
        shapes = cases_span.SPANS_A if self.variant == "A" else cases_span.SPANS_B
        rng = np.random.default_rng([self.seed, 4, block])
        number = int(rng.poisson(count / SPAN_PERIOD))
        crossings = np.sort(rng.integers(block, block + count, number)).tolist()
        firsts = rng.integers(0, strips - largest + 1, number).tolist()
        patterns = [shapes[index] for index in rng.integers(0, len(shapes), number)]

        # Add the bursts, a cluster on every board (A) or on every half of a half (B) each crossing
        rng = np.random.default_rng([self.seed, 5, block])
        starts = np.sort(rng.integers(block, block + count, int(rng.poisson(count / SPAN_BURST_PERIOD))))
        self.figures["span_bursts"] += starts.size
        for start in starts.tolist():
            for crossing in range(start, start + SPAN_BURST_CROSSINGS):
                for section in range(4):
                    if self.variant == "A":
                        pattern = cases_span.SPAN_FIVE
                        first = 32 * section + int(rng.integers(0, 33 - len(pattern)))
                    else:
                        pattern = shapes[int(rng.integers(0, len(shapes)))]
                        first = 16 * section + int(rng.integers(0, 17 - len(pattern)))
                    crossings.append(crossing)
                    firsts.append(first)
                    patterns.append(pattern)

        parts = [np.zeros(0, events.HIT_DTYPE)]
        for crossing, first, pattern in zip(crossings, firsts, patterns):
            if self.variant == "A":
                hits = cases.strip_event("A", first + np.arange(len(pattern)), crossing, pattern)
            else:
                hits = self._pair_cluster(first, crossing, pattern)
            if hits is None:
                self.figures["spans_left_out"] += 1
                continue
            parts.append(hits)
            self.figures["spans"] += 1
            self.figures["span_hits"] += hits.size
        return np.concatenate(parts)

    def _pair_cluster(self, first, crossing, pattern):
        """Both ends of every strip of a variant B cluster, or None where no table fits."""
        epoch = 0
        if self.swap is not None:
            if abs(crossing - self.swap["swap"]) <= SPAN_SWAP_GUARD:
                return None
            epoch = int(crossing > self.swap["swap"])
        hits = []
        for index, value in enumerate(pattern):
            times = self._pair_times(first + index, value, epoch)
            if times is None:
                return None
            for end, time_ps in enumerate(times):
                board, channel = events.strip_channel(first + index, "B", end)
                hits.append(cases.hit_array(board, channel, crossing, time_ps))
        return np.concatenate(hits)

    # Run

    def begin(self):
        """Wait for PLL A, start the histograms, wait for lock, start the spy and resync."""
        self.poll(40, chain.REG_STATUS, 0x11, 0x11, cases.PLL_CROSSINGS)
        self.read(40, chain.REG_ID)
        control = (self.exponent << 8) | 1
        for board in range(4):
            self.write(cases.SETTINGS_AT - cases.ACCESS_CROSSINGS * (3 - board),
                       chain.board_address(board, calib.REG_CONTROL), control)
        for lane in range(lanes.LANES):
            self.poll(cases.SETTINGS_AT, chain.lane_address(lane, cases.LANE_STATUS), 1, 1,
                      cases.LOCK_CROSSINGS)
        self.poll(SPY_START_AT, SPY_STATUS, SDRAM_READY, SDRAM_READY, TRAFFIC_START - SPY_START_AT)
        if self.spy_limit != SPY_WORDS:
            self.line(SPY_START_AT, f"REG W {SPY_START_AT} {SPY_LIMIT:x} {self.spy_limit:x}")
        self.line(SPY_START_AT, f"SPY START {SPY_START_AT} {self.spy_board}")
        self.line(cases.FIRST_RESYNC, f"RESYNC {cases.FIRST_RESYNC}")
        self.model.at(cases.FIRST_RESYNC, "resync")

    def _plan_swap(self, now):
        """Arm the swap once every unit has started its build."""
        units = self.model.cal
        if any(unit.state not in (calib.BUILD, calib.SWAP_PENDING) for unit in units):
            return
        for unit in units:
            if unit.frozen != 0xFFFFFFFF or unit.stale:
                raise AssertionError(f"board {unit.board} built with channels {unit.frozen:08x}"
                                     f" frozen")
        build_end = max(unit.build_end for unit in units)
        self.tables[1] = self._new_tables()
        for board in range(4):
            self.poll(now, chain.board_address(board, calib.REG_STATUS), 7, calib.SWAP_PENDING,
                      build_end - now + 2000)
        write_at = build_end + 300
        swap = write_at + 1000
        m = (swap - cases.FIRST_RESYNC) & window.CROSSING_MASK
        for board in range(4):
            self.write(write_at, chain.board_address(board, calib.REG_SWAP_XING), m)
        flip = swap + window.DELAY_DEFAULT
        self.swap = {"freeze": min(unit.build_end for unit in units) - (calib.CHANNELS * calib.CODES + 1) // 2,
                     "build_end": build_end, "write": write_at, "swap": swap, "m": m, "flip": flip}
        self.traffic_end = flip + self.after_swap

        # Read the histogram and the new table of the first and last channel of every board
        # while the traffic runs. A read of these takes about 10 crossings a word, too long
        # to read all 32768 of each.
        reads = flip + 200
        for board in range(4):
            for channel in (0, calib.CHANNELS - 1):
                for code in range(calib.CODES):
                    self.read(reads, chain.hist_address(board, channel, code))
                for code in range(calib.CODES):
                    self.read(reads, chain.table_address(board, 1, channel, code))
        self.reads_end = reads + 4 * 2 * 2 * calib.CODES * ENTRY_CROSSINGS_PER_WORD
        self.note(f"every unit builds by crossing {build_end}, M is {m} (absolute {swap}),"
                  f" the banks flip at {flip}, traffic ends at {self.traffic_end}")

    def _frames_sent(self):
        """FRAMES_SENT of the model, with the frames already written out."""
        return self.frames_flushed + chain.Chain.frames_sent(self.model)

    def note(self, text):
        print(f"[{time.monotonic() - self.started:7.1f} s] {text}", flush=True)

    def _frame_lines(self, before):
        """FRAME lines of every crossing below before, taken from the model."""
        written = self.model.packet.written_records
        done = [row for row in written if row[0] < before]
        self.model.packet.written_records = [row for row in written if row[0] >= before]
        frames = {}
        for crossing, record, _ in done:
            frames.setdefault(crossing, []).append(record)
        self.frames_flushed += len(frames)
        lines = []
        for crossing in sorted(frames):
            records = frames[crossing]
            self.figures["frame_fill"][len(records)] += 1
            slot = crossing + packet.LATENCY
            lines.append(f"FRAME {slot} " + " ".join(f"{record:03x}" for record in records))
        return lines

    def _bin_fill(self, items):
        """Count physics hits per board and crossing, the fill of each bin."""
        physics = items[(items["kind"] == lanes.HIT) & ((items["word"] >> 26) & 1 == 0)]
        key = (physics["lane"] // 4).astype(np.int64) * (1 << 40) + physics["crossing"]
        _, counts = np.unique(key, return_counts=True)
        return np.bincount(counts, minlength=9)

    def run(self):
        os.makedirs(self.folder, exist_ok=True)
        names = ("stimulus.txt", "frames.txt", "calhits.txt")
        files = {name: open(os.path.join(self.folder, name), "w") for name in names}
        header = (f"# Generated by model/full_length.py (python3 -m model.full_length), variant"
                  f" {self.variant}, seed {self.seed}, CAL_EXPONENT {self.exponent}.")
        for handle in files.values():
            handle.write(header + "\n")
        stimulus, frames, calhits = (files[name] for name in names)

        # Power-up, lock and resync
        self.begin()
        pending = self._run_commands(TRAFFIC_START)
        carry = np.zeros(0, events.HIT_DTYPE)
        tail = (np.zeros(0, events.HIT_DTYPE), np.zeros(0, np.uint32), None)
        bin_fill = np.zeros(9, np.int64)
        first = TRAFFIC_START
        chunks = 0
        while self.traffic_end is None or first < self.traffic_end:
            last = first + CHUNK if self.traffic_end is None else min(first + CHUNK, self.traffic_end)
            if self.swap is None and self.traffic is None and first > self.pulse_end + 20000:
                raise AssertionError("the pulses ended and no unit started its build")

            # Hits of the chunk and their lane items
            physics, carry = self._physics(first, last, carry)
            hits = np.concatenate([physics, self._test_pulses(first, last)])
            words = fe.encode_hits(hits, self.widths, resync_crossing=cases.FIRST_RESYNC,
                                   epoch_crossings=[0])
            items, start = self._schedule(first, hits, words, tail)
            keep = hits["crossing"] >= last - TAIL
            tail = (hits[keep], words[keep], start[keep])
            bin_fill += self._bin_fill(items)

            # Model run through the chunk
            self.model.add_items(items)
            pending += self._run_commands(last)
            self.model.run(last)
            if self.swap is None and self.traffic is None:
                self._plan_swap(last)
            for board, word, _, _ in self.model.calhits:
                if board == self.spy_board:
                    self.spy_count += 1
            if self.spy_full_at is None and self.spy_count >= self.spy_limit:
                self.spy_full_at = last
            calhits.write("".join(f"CAL {board} {word:08x}\n"
                                  for board, word, _, _ in self.model.calhits))
            self.model.calhits = []
            self.model.packet.commit(last)
            frames.write("".join(line + "\n" for line in self._frame_lines(last - packet.DEADLINE - 4)))

            # Stimulus lines in time order, up to the next chunk
            for row in items[lanes.stimulus_order(items)]:
                if row["kind"] == lanes.HIT:
                    pending.append((int(row["ready"]),
                                    f"HIT {row['lane']} {row['ready']} {int(row['word']):08x}"))
                else:
                    pending.append((int(row["ready"]), f"MARK {row['lane']} {row['ready']}"))
            pending.sort(key=lambda entry: entry[0])
            ready = [text for crossing, text in pending if crossing < last]
            pending = [entry for entry in pending if entry[0] >= last]
            stimulus.write("".join(text + "\n" for text in ready))

            chunks += 1
            if chunks % 100 == 0:
                units = " ".join(f"{unit.state}:{min(unit.count)}" for unit in self.model.cal)
                self.note(f"crossing {last}, {self.figures['pulses_sent']} pulses and"
                          f" {self.figures['physics_sent']} physics words sent, calibration"
                          f" state:least count {units}")
            first = last

        # Read the spy back while the traffic runs if the capture has filled by then, and
        # the counters after the traffic. The bench holds SPY STOP until the readback ends.
        readback = SPY_CROSSINGS_PER_WORD * 2 * READBACK_WORDS
        during = self.spy_full_at is not None and self.reads_end is not None
        during = during and self.spy_full_at < self.reads_end
        final = self.traffic_end + 200
        if during:
            final = max(final, self.reads_end + readback + 200)
        self.line(final - 100, f"SPY STOP {final - 100}")
        cases.Case.final_reads(self, final)
        pending += self._run_commands(self.end + 1)
        self.model.run(self.end)
        frames.write("".join(line + "\n" for line in self._frame_lines(self.end + 1)))
        calhits.write("".join(f"CAL {board} {word:08x}\n" for board, word, _, _ in self.model.calhits))
        self.spy_count += sum(1 for board, _, _, _ in self.model.calhits if board == self.spy_board)
        if not during:
            readback = SPY_CROSSINGS_PER_WORD * min(self.spy_count, 2 * READBACK_WORDS)
        end = self.end + (0 if during else readback) + 2000
        pending.sort(key=lambda entry: entry[0])
        stimulus.write("".join(text + "\n" for _, text in pending))
        stimulus.write(f"END {end}\n")
        frames.write(f"RANGE {cases.FIRST_RESYNC} {end - 10}\n")
        bin_fill[0] = 0
        self.figures["bin_fill"] = bin_fill.tolist()
        self.end = end
        for handle in files.values():
            handle.close()
        self._write_expected()
        with open(os.path.join(self.folder, "variant"), "w") as handle:
            handle.write(self.variant + "\n")
        with open(os.path.join(self.folder, "set"), "w") as handle:
            handle.write("release\n")

    def _write_expected(self):
        """Spy figures for the bench and the model's loss figures."""
        model = self.model
        spy = min(self.spy_count, self.spy_limit)
        lines = [f"# Generated by model/full_length.py, variant {self.variant}, seed {self.seed}.",
                 f"SPY {self.spy_board} {spy} {min(READBACK_WORDS, spy)}"]
        with open(os.path.join(self.folder, "spy.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

        counts = {name: model.read(address) for name, address in (
            ("records written", packet.REG_WRITTEN), ("clusters", packet.REG_CLUSTERS),
            ("clusters split (SPLITS)", packet.REG_SPLITS))}
        counts["clusters split into three parts"] = model.packet.splits3
        counts.update({name: model.read(address) for name, address in (
            ("records dropped late in the record queue (LATE_DROPPED)", packet.REG_LATE_DROPPED),
            ("clusters expired before extraction (EXTRACT_LATE)", packet.REG_EXTRACT_LATE),
            ("records lost to full frames (FRAME_FULL)", packet.REG_FRAME_FULL),
            ("records lost to a full record queue (RECORD_QUEUE_FULL)", packet.REG_QUEUE_FULL),
            ("late records at the packet builder (LATE_RECORDS)", packet.REG_LATE),
            ("extraction overruns (EXTRACT_OVERRUN)", packet.REG_OVERRUN))})
        counts["worst record queue fill, records ahead of one at its port cycle"] = model.packet.worst_fill
        counts["window builder late"] = sum(builder.late for builder in model.wb)
        counts["window builder overflow"] = sum(builder.overflow for builder in model.wb)
        counts["FE words discarded"] = self.figures["discarded"]
        counts["physics hits over one bin, not sent"] = self.figures["capped"]
        counts["physics hits before their chunk, not sent"] = self.figures["before_chunk"]
        lines = [f"variant {self.variant}, seed {self.seed}, CAL_EXPONENT {self.exponent}, END {self.end}",
                 f"physics words sent {self.figures['physics_sent']}, test pulses sent"
                 f" {self.figures['pulses_sent']}",
                 f"clusters over three crossings placed {self.figures['spans']} with"
                 f" {self.figures['span_hits']} hits, one every {SPAN_PERIOD} crossings on average"
                 f" and {self.figures['span_bursts']} bursts of {4 * SPAN_BURST_CROSSINGS},"
                 f" {self.figures['spans_left_out']} left out",
                 f"worst FE word receive crossing after its hit {self.figures['queue_worst']}"
                 f" (limit {lanes.FE_LIMIT})",
                 "frames by records (0 to 8) " + " ".join(map(str, self.figures["frame_fill"])),
                 "bins by physics hits (1 to 8) " + " ".join(map(str, self.figures["bin_fill"][1:])),
                 f"spy board {self.spy_board} words {self.spy_count}"]
        if self.swap:
            lines.append("swap " + ", ".join(f"{key} {value}" for key, value in self.swap.items()))
        lines.append(f"spy full at crossing {self.spy_full_at}, table and histogram reads end by"
                     f" {self.reads_end}")
        lines += [f"{name} {value}" for name, value in counts.items()]
        with open(os.path.join(self.folder, "model_figures.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        for text in lines:
            self.note(text)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.full_length",
                                     description="write the full-length whole-board case")
    parser.add_argument("--variant", choices=("A", "B"), required=True)
    parser.add_argument("--out", required=True, help="case folder to write")
    parser.add_argument("--seed", type=int, default=700)
    parser.add_argument("--exponent", type=int, default=calib.EXPONENT_DEFAULT,
                        help="CAL_EXPONENT, 17 for the release run")
    parser.add_argument("--after-swap", type=int, default=AFTER_SWAP,
                        help="crossings of traffic after the banks flip")
    parser.add_argument("--traffic", type=int,
                        help="stop the traffic after this many crossings, before any build")
    parser.add_argument("--spy-limit", type=int, default=SPY_WORDS,
                        help="SPY_LIMIT, lower for a rehearsal whose capture must stop by itself")
    args = parser.parse_args(argv)
    case = FullLength(args.variant, args.out, args.seed, args.exponent, args.after_swap, args.traffic,
                      spy_limit=args.spy_limit)
    case.run()
    case.note(f"case written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
