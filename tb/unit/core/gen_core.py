#!/usr/bin/env python3
"""Directed cases and expected records for the core testbench"""

import argparse
import functools
from pathlib import Path

D = 44
D_MIN = 16
S = 3
W = 86
P = 90
SPLIT_LIMIT = 1366
POS_SHIFT = 7
PLANES = 16
LATENCY = 9
QUEUE = 32
DEADLINE = 60
REVISION = 2
BOARDS = 4
SLOTS = 8
FIRST_RESYNC = 4

# A count of owed markers holds 0, 1, 2 or three or more, and no marker lowers the top value
MARKERS_OWED_TOP = 3

# Every word or marker from before a resync reaches the builder by step 43 after it, so the stale
# window covers bx 0 to 43 whatever the close delay
STALE_STEPS = 44

# Cycles between a timed counter read and any change of the counter that it reads
READ_GUARD = 16

# The largest close delay at which every record can meet its deadline, the first cycle of step N + 60
D_MAX = (2 * DEADLINE - LATENCY) // 2 - S

VARIANTS = {"A": {"strips": 128, "largest": 8}, "B": {"strips": 64, "largest": 4}}

SETTINGS = {0x200: "CLOSE_DELAY", 0x201: "LINK_WINDOW", 0x202: "SPLIT_LIMIT", 0x203: "PAIR_WINDOW",
            0x204: "POS_SHIFT"}
WIDTHS = {"CLOSE_DELAY": 6, "LINK_WINDOW": 8, "SPLIT_LIMIT": 14, "PAIR_WINDOW": 8, "POS_SHIFT": 4}


def time_u(ns):
    """Time in crossing in units of 25 ns / 16384."""
    return round(ns / 25.0 * 16384)


def core_config(variant):
    return S | (VARIANTS[variant]["largest"] << 4) | (REVISION << 8)


class Case:
    def __init__(self, name, variant="A"):
        self.name = name
        self.variant = variant
        self.events = []
        self.resyncs = [FIRST_RESYNC]
        self.reads = []
        self.writes = []
        self.timed_writes = []
        self.timed_reads = []
        self.close = []
        self.resets = []
        self.holds = []

    def resync(self, step):
        self.resyncs.append(step)

    def data_path_reset(self, first, last):
        """The core's rst from cycle first to cycle last, with the timebase running."""
        self.resets.append((first, last))

    def bus_reset(self, first, last):
        """A bus reset from step first to step last, which stops the timebase and restarts bx at 0."""
        self.holds.append((first, last))

    def hit(self, bx, board, channel, crossing, ns):
        """A hit of crossing arriving in the step with count bx after the last resync."""
        self.events.append(("hit", bx, board, channel, crossing % 4096, time_u(ns)))

    def hit_array_time(self, bx, strip, crossing, t):
        """A variant A hit given by strip and array time."""
        self.events.append(("hit", bx, strip // 32, strip % 32, crossing % 4096, 4 * t))

    def hit_pair_time(self, bx, strip, crossing, t_a, t_b=None):
        """A variant B strip given by the array times of its two ends."""
        for end, t in ((0, t_a), (1, t_a if t_b is None else t_b)):
            self.events.append(("hit", bx, 2 * (strip // 32) + end, strip % 32, crossing % 4096, 4 * t))

    def strip_hit(self, strip, oldest, r, r_b=None, bx=None):
        """A strip of either variant by its relative time r to bin oldest, and r_b of end B."""
        ends = [r] if self.variant == "A" else [r, r if r_b is None else r_b]
        for end, time in enumerate(ends):
            crossing = oldest + (time >> 12)
            board = strip // 32 if self.variant == "A" else 2 * (strip // 32) + end
            arrive = crossing + 2 if bx is None else bx
            self.events.append(("hit", arrive, board, strip % 32, crossing % 4096, 4 * (time & 4095)))

    def marker(self, bx, board, lane):
        self.events.append(("marker", bx, board, lane))

    def markers(self, bx=1):
        for board in range(BOARDS):
            for lane in range(4):
                self.marker(bx, board, lane)


def strip_of(variant, board, channel):
    if variant == "A":
        return 32 * board + channel, 0
    return 32 * (board // 2) + channel, board % 2


def weighted_median(hits):
    """Index of the weighted median of (strip, r, d) hits."""
    strips = sorted(h[0] for h in hits)
    order = sorted(range(len(hits)), key=lambda i: (hits[i][1], hits[i][0]))
    if len(hits) >= 3:
        weight = {s: (1 if s in (strips[0], strips[-1]) else 2) for s in strips}
    else:
        weight = {s: 1 for s in strips}
    total = sum(weight.values())
    running = 0
    for i in order:
        running += weight[hits[i][0]]
        if 2 * running >= total:
            return i
    raise AssertionError("no median")


def records_of(variant, oldest, hits, split_limit=SPLIT_LIMIT, pos_shift=POS_SHIFT):
    """Records (crossing, record) of one cluster, in part order, and whether it split."""
    rs = [h[1] for h in hits]
    crossings = sorted({r >> 12 for r in rs})
    if max(rs) - min(rs) <= split_limit or len(crossings) == 1:
        parts = [hits]
    else:
        parts = [[h for h in hits if h[1] >> 12 == c] for c in crossings]
    assert len(parts) <= S
    out = []
    for part in parts:
        median = part[weighted_median(part)]
        first = min(h[0] for h in part)
        size = max(h[0] for h in part) - first + 1
        crossing = (oldest + (median[1] >> 12)) % 4096
        if variant == "A":
            record = (first << 5) | ((size - 1) << 2) | ((median[1] & 4095) >> 10)
        else:
            position = min(max((median[2] >> pos_shift) + 8, 0), 15)
            record = (first << 6) | ((size - 1) << 4) | position
        out.append((crossing, record))
    return out, len(parts) > 1


class Reference:
    def __init__(self, case):
        self.case = case
        self.variant = case.variant
        self.largest = VARIANTS[case.variant]["largest"]
        self.strips = VARIANTS[case.variant]["strips"]
        self.counters = {}
        for b in range(BOARDS):
            for name in ("WB_LATE", "WB_OVERFLOW", "WB_STALE", "WB_HITS"):
                self.counters[(name, b)] = 0
        for name in ("ARRAY_DUPLICATE", "EXTRACT_OVERRUN", "RECORD_QUEUE_FULL", "UNPAIRED",
                     "CLUSTERS", "SPLITS", "LATE_DROPPED", "EXTRACT_LATE"):
            self.counters[(name, 0)] = 0
        self.records = []
        self.emitted = []
        self.emitted_steps = []
        self.changes = []
        self.now = 0
        self.resync_close = []
        self.settings = {"CLOSE_DELAY": D, "LINK_WINDOW": W, "SPLIT_LIMIT": SPLIT_LIMIT,
                         "PAIR_WINDOW": P, "POS_SHIFT": POS_SHIFT}
        for address, value in case.writes:
            self.register_write(address, value)

    def count(self, name, board=0, cycle=None):
        self.counters[(name, board)] += 1
        self.changes.append((self.now if cycle is None else cycle, name, board))

    def value_at(self, name, board, cycle):
        """Counter value read in cycle, refused when the counter changes too close to the read."""
        starts = self.reset_starts()
        near = [c for c, n, b in self.changes if (n, b) == (name, board) and abs(c - cycle) <= READ_GUARD]
        near += [c for c in starts if abs(c - cycle) <= READ_GUARD]
        if near:
            raise AssertionError(f"{name} changes in cycle {near[0]}, too close to its read in cycle {cycle}")
        if self.in_reset(cycle):
            raise AssertionError(f"{name} read in cycle {cycle} during a reset")

        # Count from the last reset before the read, which cleared the counter
        base = max([c for c in starts if c < cycle], default=-1)
        return sum(1 for c, n, b in self.changes if (n, b) == (name, board) and base <= c < cycle)

    def register_write(self, address, value, settings=None):
        settings = self.settings if settings is None else settings
        name = SETTINGS.get(address)
        if name is None:
            return
        value &= (1 << WIDTHS[name]) - 1
        if name == "CLOSE_DELAY" and not D_MIN <= value <= D_MAX:
            return
        settings[name] = value

    def close_at(self, step):
        """CLOSE_DELAY taken by a resync in step, from the writes that landed before its first cycle.

        A timed write lands in the cycle that it names, so one in the resync step itself waits for
        the next resync.
        """
        settings = {"CLOSE_DELAY": D}
        for address, value in self.case.writes:
            self.register_write(address, value, settings)
        for cycle, address, value in self.case.timed_writes:
            if cycle < 2 * step:
                self.register_write(address, value, settings)
        return settings["CLOSE_DELAY"]

    def reset_starts(self):
        """First cycle of every data path and bus reset, in order."""
        return sorted([first for first, _ in self.case.resets] + [2 * first for first, _ in self.case.holds])

    def held(self, step):
        return any(first <= step <= last for first, last in self.case.holds)

    def in_reset(self, cycle):
        return self.held(cycle // 2) or any(first <= cycle <= last for first, last in self.case.resets)

    def bx_of(self, step):
        if self.held(step):
            return 0
        restarts = [last + 1 for _, last in self.case.holds]
        base = max([r for r in self.case.resyncs + restarts if r <= step], default=0)
        return (step - base) % 4096

    def run(self):
        case = self.case
        resyncs = sorted(case.resyncs)
        restarts = [last + 1 for _, last in case.holds]
        bases = sorted(resyncs + restarts)
        end_step = bases[-1] + 200
        for step in resyncs:
            if self.held(step):
                raise AssertionError(f"resync in step {step} while the timebase is stopped")

        busy = {}

        # Events are given by bx after the most recent resync or restart before them, listed in time
        # order, and resync_mark moves on to the next of these
        timeline = []
        resync_iter = iter(bases)
        current = next(resync_iter)
        upcoming = next(resync_iter, None)
        for event in case.events:
            if event[0] == "resync_mark":
                current = upcoming
                upcoming = next(resync_iter, None)
                continue
            step = current + event[1]
            cycle = 2 * step
            board = event[2]
            while busy.get((board, cycle)):
                cycle += 1
            busy[(board, cycle)] = True
            if self.in_reset(cycle):
                raise AssertionError(f"{event[0]} in reset cycle {cycle}")
            timeline.append((cycle, event))
        timeline.sort(key=lambda item: item[0])
        self.timeline = timeline
        self.end_step = max([end_step] + [c // 2 + 120 for c, _ in timeline])

        # Window builder and array state
        bins = [dict() for _ in range(BOARDS)]
        owed = [[0] * 4 for _ in range(BOARDS)]
        array = {}
        free_cycle = 0
        last_write = -1
        close = D
        by_cycle = {}
        for cycle, event in timeline:
            by_cycle.setdefault(cycle, []).append(event)

        # Bus writes land a few cycles after their cycle, so they are taken at the next step
        writes_by_step = {}
        for cycle, address, value in case.timed_writes:
            writes_by_step.setdefault((cycle + 4) // 2 + 1, []).append((address, value))

        reset_starts = self.reset_starts()
        for step in range(0, self.end_step):
            self.now = 2 * step
            for address, value in writes_by_step.get(step, []):
                self.register_write(address, value)

            # A reset empties the core and clears its counters and settings. Only a bus reset clears
            # the owed markers.
            if any(2 * step <= first <= 2 * step + 1 for first in reset_starts):
                if any(bins[board] for board in range(BOARDS)) or array:
                    raise AssertionError(f"hits held in the core at the reset in step {step}")
                for key in self.counters:
                    self.counters[key] = 0
                self.settings = {"CLOSE_DELAY": D, "LINK_WINDOW": W, "SPLIT_LIMIT": SPLIT_LIMIT,
                                 "PAIR_WINDOW": P, "POS_SHIFT": POS_SHIFT}
                if close != D:
                    raise AssertionError("reset while a close delay other than the default is in use")
            if self.held(step):
                owed = [[0] * 4 for _ in range(BOARDS)]

            bx = self.bx_of(step)
            if step in case.resyncs:
                close = self.close_at(step)
                self.resync_close.append(close)
                bins = [dict() for _ in range(BOARDS)]
                array = {}
                free_cycle = 2 * step
                last_write = 2 * step - 1

            # The next resync or reset empties the planes, splitters and record queue
            flush = min([2 * r for r in resyncs if r > step] + [c for c in reset_starts if c > 2 * step],
                        default=1 << 40)

            # Release bin N = k - D and step the array before this step's arrivals are stored
            newest = (bx - close) % 4096
            oldest = (newest - S + 1) % 4096
            clusters = self.step_array(array, bins, newest, oldest)
            self.emitted += [(oldest, tuple(h[0] for h in hits)) for hits in clusters]
            self.emitted_steps += [step] * len(clusters)

            # Extract in the next step, one cluster a cycle. The plane is lost when it is overwritten
            # or when crossing O can no longer be written, and a lost plane takes no cycle.
            overwrite = 2 * (step + PLANES) + 1
            expiry = 2 * (step - (close + S - 1) + DEADLINE) - LATENCY
            for hits in clusters:
                extract = max(2 * (step + 1), free_cycle)
                lost = min(overwrite, expiry)
                if extract >= flush and flush <= lost:
                    continue
                if extract > lost:
                    self.count("EXTRACT_OVERRUN" if overwrite <= expiry else "EXTRACT_LATE", cycle=lost)
                    continue
                free_cycle = extract + 1
                self.count("CLUSTERS", cycle=extract)
                records, split = records_of(self.variant, oldest, hits, self.settings["SPLIT_LIMIT"],
                                            self.settings["POS_SHIFT"])
                if split:
                    self.count("SPLITS", cycle=extract)
                arrival = extract + LATENCY - 1
                if arrival >= flush:
                    continue
                for crossing, record in records:
                    last_write = self.queue(arrival, crossing, record, last_write, flush)

            # Store the hits arriving in this step
            # A lane owes one marker a resync. A marker in the first cycle of a resync step pays an
            # earlier resync, since the raise follows it, and a hit in that cycle is always stale.
            in_window = bx < STALE_STEPS
            if not in_window:
                owed = [[0] * 4 for _ in range(BOARDS)]
            for cycle in (2 * step, 2 * step + 1):
                self.now = cycle
                resync_cycle = step in case.resyncs and cycle == 2 * step
                for event in by_cycle.get(cycle, []):
                    if event[0] == "marker":
                        if 0 < owed[event[2]][event[3]] < MARKERS_OWED_TOP:
                            owed[event[2]][event[3]] -= 1
                        continue
                    _, _, board, channel, crossing, time = event
                    lane = channel % 4
                    if resync_cycle or (in_window and owed[board][lane] > 0):
                        self.count("WB_STALE", board)
                        continue
                    if (bx - crossing) % 4096 >= close:
                        self.count("WB_LATE", board)
                        continue
                    slots = bins[board].setdefault(crossing, [])
                    if len(slots) >= SLOTS:
                        self.count("WB_OVERFLOW", board)
                        continue
                    slots.append((channel, time >> 2))
                    self.count("WB_HITS", board)

                # Raise the counts at a resync
                if resync_cycle:
                    owed = [[min(count + 1, MARKERS_OWED_TOP) for count in lanes] for lanes in owed]
        self.close_in_use = close

        # A cluster emitted shortly before a reset may still be in flight when it starts
        for first in reset_starts:
            if any(first // 2 - 70 <= emitted_step <= first // 2 for emitted_step in self.emitted_steps):
                raise AssertionError(f"a cluster is in flight at the reset in cycle {first}")

    def queue(self, arrival, crossing, record, last_write, flush):
        """Decide the fate of one record arriving at the record queue, return the last port cycle."""
        port = max(arrival + 1, last_write + 1)
        ahead = port - (arrival + 1)

        # Late first: the port cycle lies after the first cycle of step N + 60, counted on from the arrival
        age = (self.bx_of(arrival // 2) - crossing) % 4096
        late = 2 * (age - arrival // 2) + port > 2 * DEADLINE

        # Cross-check with the arrival form of the rule
        if late != (age > DEADLINE or ahead > 2 * DEADLINE - 1 - 2 * age - arrival % 2):
            raise AssertionError(f"late rule forms disagree at cycle {arrival}")
        if late:
            self.count("LATE_DROPPED", cycle=arrival)
            return last_write
        if ahead >= QUEUE:
            self.count("RECORD_QUEUE_FULL", cycle=arrival)
            return last_write
        if port < flush:
            self.records.append((port, crossing, record))
        return port

    def step_array(self, array, bins, newest, oldest):
        window = self.settings["LINK_WINDOW"]
        pair_window = self.settings["PAIR_WINDOW"]

        # Load bin newest, first slot of a strip end wins
        for board in range(BOARDS):
            for channel, t in bins[board].pop(newest, []):
                strip, end = strip_of(self.variant, board, channel)
                key = (strip, end, newest)
                if key in array:
                    self.count("ARRAY_DUPLICATE")
                else:
                    array[key] = t
        held = [(oldest + j) % 4096 for j in range(S)]
        for key in list(array):
            if key[2] not in held:
                raise AssertionError(f"hit left behind in bin {key[2]}")

        # Form one candidate a strip
        candidates = {}
        for strip in range(self.strips):
            if self.variant == "A":
                for j, b in enumerate(held):
                    if (strip, 0, b) in array:
                        candidates[strip] = {"r": 4096 * j + array[(strip, 0, b)], "d": 0,
                                             "oldest": j == 0, "keys": [(strip, 0, b)]}
                        break
            else:
                ends = []
                for end in (0, 1):
                    found = None
                    for j, b in enumerate(held):
                        if (strip, end, b) in array:
                            found = (j, 4096 * j + array[(strip, end, b)], (strip, end, b))
                            break
                    ends.append(found)
                a, b_end = ends
                if a and b_end and abs((a[1] >> 4) - (b_end[1] >> 4)) <= pair_window:
                    candidates[strip] = {"r": (a[1] + b_end[1]) >> 1, "d": a[1] - b_end[1],
                                         "oldest": a[0] == 0 or b_end[0] == 0,
                                         "keys": [a[2], b_end[2]]}
                else:
                    for found in ends:
                        if found and found[0] == 0:
                            del array[found[2]]
                            self.count("UNPAIRED")

        # Link neighbours and emit within reach of a bin-O candidate
        def linked(i):
            return (i in candidates and i + 1 in candidates
                    and abs((candidates[i]["r"] >> 4) - (candidates[i + 1]["r"] >> 4)) <= window)

        emitted = set()
        for s, c in candidates.items():
            if c["oldest"]:
                emitted.add(s)
                continue
            for o in range(max(0, s - self.largest + 1), min(self.strips, s + self.largest)):
                if o in candidates and candidates[o]["oldest"]:
                    low, high = min(o, s), max(o, s)
                    if all(linked(i) for i in range(low, high)):
                        emitted.add(s)
                        break

        # Runs of linked emitted strips, cut into clusters of the largest size
        clusters = []
        run = []
        for s in range(self.strips + 1):
            if s in emitted and run and run[-1] == s - 1 and linked(s - 1):
                run.append(s)
                continue
            if run:
                for i in range(0, len(run), self.largest):
                    clusters.append(run[i:i + self.largest])
            run = [s] if s in emitted else []
        out = []
        for strips in clusters:
            hits = [(s, candidates[s]["r"], candidates[s]["d"]) for s in strips]
            for s in strips:
                for key in candidates[s]["keys"]:
                    del array[key]
            out.append(hits)
        return out

    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        with open(directory / "stimulus.txt", "w") as f:
            f.write(f"# generated by tb/unit/core/gen_core.py, case {self.case.name}\n")
            for address, value in self.case.writes:
                f.write(f"WRITE {address:05x} {value:08x}\n")
            for cycle, address, value in self.case.timed_writes:
                f.write(f"WRITE_AT {cycle} {address:05x} {value:08x}\n")
            for step in sorted(self.case.resyncs):
                f.write(f"RESYNC {step}\n")
            for first, last in self.case.resets:
                f.write(f"RESET {first} {last}\n")
            for first, last in self.case.holds:
                f.write(f"HOLD {2 * first} {2 * last + 1}\n")
            for cycle, event in self.timeline:
                if event[0] == "marker":
                    f.write(f"MARK {cycle} {event[2]} {event[3]}\n")
                else:
                    _, _, board, channel, crossing, time = event
                    word = (channel << 27) | (crossing << 14) | time
                    f.write(f"HIT {cycle} {board} {word:08x}\n")
            f.write(f"END {2 * self.end_step}\n")
        with open(directory / "expected.txt", "w") as f:
            f.write(f"# generated by tb/unit/core/gen_core.py, case {self.case.name}\n")
            for write, crossing, record in sorted(self.records):
                f.write(f"REC {write} {crossing} {record:03x}\n")
            for (name, board), value in sorted(self.counters.items()):
                address = COUNTERS[name] + (0x1000 * board if name.startswith("WB_") else 0)
                if name.startswith("WB_") or board == 0:
                    f.write(f"REG {address:05x} {value:08x} {name}_{board}\n")
            for address, name in SETTINGS.items():
                f.write(f"REG {address:05x} {self.settings[name]:08x} {name}\n")
            f.write(f"REG 00205 {core_config(self.variant):08x} CORE_CONFIG\n")
            for address, value, name in self.case.reads:
                f.write(f"REG {address:05x} {value:08x} {name}\n")
            for cycle, name, board in sorted(self.case.timed_reads):
                address = COUNTERS[name] + 0x1000 * board
                value = self.value_at(name, board, cycle)
                f.write(f"REG_AT {cycle} {address:05x} {value:08x} {name}_{board}\n")
            close = self.case.close or [(2 * max(self.case.resyncs) + 2, None, self.close_in_use)]
            for first, last, value in close:
                f.write(f"CLOSE {first} {2 * self.end_step if last is None else last} {value}\n")


COUNTERS = {
    "WB_LATE": 0x01300, "WB_OVERFLOW": 0x01301, "WB_STALE": 0x01302, "WB_HITS": 0x01303,
    "ARRAY_DUPLICATE": 0x210, "EXTRACT_OVERRUN": 0x211, "RECORD_QUEUE_FULL": 0x212,
    "UNPAIRED": 0x213, "CLUSTERS": 0x214, "SPLITS": 0x215, "LATE_DROPPED": 0x216, "EXTRACT_LATE": 0x217,
}


def record_a(first, size, quarter):
    return (first << 5) | ((size - 1) << 2) | quarter


def record_b(first, size, position):
    return (first << 6) | ((size - 1) << 4) | position


# Cases of variant A
def case_single():
    case = Case("single")
    case.markers()
    case.hit(22, 0, 5, 20, 1.5)
    case.hit(22, 1, 0, 20, 24.4)
    case.hit(23, 3, 31, 21, 13.8)
    case.hit(33, 2, 3, 30, 7.7)

    # Late by exactly D, and a crossing from the future
    case.hit(5 + D, 3, 10, 5, 3.0)
    case.hit(60, 3, 12, 160, 3.0)
    case.expect = [(20, record_a(5, 1, 0)), (20, record_a(32, 1, 3)), (21, record_a(127, 1, 2)),
                   (30, record_a(67, 1, 1))]
    return case


def case_cluster3():
    case = Case("cluster3")
    case.markers()
    case.hit(42, 1, 12, 40, 10.0)
    case.hit(42, 1, 13, 40, 11.0)
    case.hit(43, 1, 14, 40, 10.5)

    # Worked: times 1638, 1802, 1720, median strip 46 with weights 1, 2, 1
    case.expect = [(40, record_a(44, 3, 1))]
    return case


def case_boundary():
    case = Case("boundary")
    case.markers()
    n = 100
    case.hit(n + 2, 0, 10, n, 22.0)
    case.hit(n + 2, 0, 11, n, 24.0)
    case.hit(n + 3, 0, 12, n + 1, 1.0)

    # Worked: r = 3604, 3932, 4096 + 163, spread 655, median strip 11, quarter 3932 >> 10
    case.expect = [(n, record_a(10, 3, 3))]
    return case


def case_split():
    case = Case("split")
    case.markers()
    n = 200
    case.hit(n + 2, 1, 8, n, 18.0)
    case.hit(n + 2, 1, 9, n, 21.0)
    case.hit(n + 3, 1, 10, n + 1, 1.0)
    case.hit(n + 3, 1, 11, n + 1, 4.0)

    # Worked: spread 11 ns above the limit, parts 40-41 in N and 42-43 in N + 1
    case.expect = [(n, record_a(40, 2, 2)), (n + 1, record_a(42, 2, 0))]
    return case


def case_frame9():
    case = Case("frame9")
    case.markers()
    n = 60
    for i, strip in enumerate((0, 2, 4, 6, 8, 33, 35, 37, 39, 41)):
        case.hit(n + 1 + i // 4, strip // 32, strip % 32, n, 3.0 + 2.0 * i)

    # Worked: quarters of 3 to 21 ns, all ten records of crossing N
    case.expect = [(n, record_a(s, 1, q)) for s, q in zip((0, 2, 4, 6, 8, 33, 35, 37, 39, 41),
                                                          (0, 0, 1, 1, 1, 2, 2, 2, 3, 3))]
    return case


def case_board8():
    case = Case("board8")
    case.markers()
    n = 80
    for i, channel in enumerate((0, 2, 4, 6, 8, 10, 12, 14, 20)):
        case.hit(n + 1 + i // 2, 2, channel, n, 5.0 + i)

    # Worked: the ninth hit is dropped, the eight others are single-strip clusters
    case.expect = [(n, record_a(64 + c, 1, q)) for c, q in zip(range(0, 16, 2), (0, 0, 1, 1, 1, 1, 1, 1))]
    return case


def case_duplicate():
    case = Case("duplicate")
    case.markers()
    n = 70
    case.hit(n + 1, 0, 9, n, 20.0)
    case.hit(n + 2, 0, 9, n, 6.0)
    case.hit(n + 3, 0, 9, n + 1, 9.0)
    case.hit(n + 2, 0, 20, n + 1, 12.0)
    case.hit(n + 5, 0, 20, n + 1, 12.5)

    # Worked: the first arrival at 20 ns wins in bin N, strip 20 keeps 12 ns in N + 1
    case.expect = [(n, record_a(9, 1, 3)), (n + 1, record_a(9, 1, 1)), (n + 1, record_a(20, 1, 1))]
    return case


def case_long_run():
    case = Case("long_run")
    case.markers()
    n = 90
    for i, strip in enumerate(range(28, 39)):
        case.hit(n + 2 + i // 4, strip // 32, strip % 32, n, 12.0 + 0.3 * (i % 3))

    # Worked: eleven linked strips give strips 28 to 35 and 36 to 38
    case.expect = [(n, record_a(28, 8, 1)), (n, record_a(36, 3, 1))]
    return case


def case_reach():
    case = Case("reach")
    case.markers()
    n = 120

    # Strip 58 in the oldest bin reaches strips 59 to 65 only
    case.hit(n + 3, 1, 26, n, 24.0)
    for i, strip in enumerate(range(59, 68)):
        case.hit(n + 3 + i // 3, strip // 32, strip % 32, n + 1, 0.5 + 0.2 * i)

    # Worked: strips 58 to 65 with the median on strip 61 in N + 1, then strips 66 and 67
    case.expect = [(n + 1, record_a(58, 8, 0)), (n + 1, record_a(66, 2, 0))]
    return case


def case_resync():
    case = Case("resync")
    case.markers()

    # Before the resync: a hit whose bin has not closed is lost with the bins
    case.hit(12, 0, 3, 10, 5.0)
    case.resync(FIRST_RESYNC + 21)
    case.events.append(("resync_mark",))

    # Lane 0 of board 0 sends its marker at 27, board 2 sends none
    for lane in range(4):
        case.marker(2, 1, lane)
        case.marker(2, 3, lane)
        if lane:
            case.marker(2, 0, lane)
    case.hit(25, 0, 0, 15, 8.0)
    case.hit(26, 1, 1, 25, 8.0)
    case.hit(26, 0, 1, 24, 9.0)
    case.marker(27, 0, 0)
    case.hit(30, 0, 4, 28, 10.0)
    case.hit(35, 2, 2, 30, 11.0)
    case.hit(D + 6, 2, 6, D + 4, 12.0)

    # Worked: crossing 15 is stale on lane 0, crossing 30 on board 2 is stale, 10 is emptied
    case.expect = [(24, record_a(1, 1, 1)), (25, record_a(33, 1, 1)), (28, record_a(4, 1, 1)),
                   (D + 4, record_a(70, 1, 1))]
    return case


def case_link_edge():
    case = Case("link_edge")
    case.markers()
    n = 150

    # Truncated differences of W and W + 1 in both orders, and raw differences near 16 W
    pairs = [(0, 100, 100 + 16 * W), (3, 100 + 16 * W, 100), (6, 96, 96 + 16 * (W + 1)),
             (9, 96 + 16 * (W + 1), 96), (44, 16, 16 + 1391), (47, 15, 15 + 1377),
             (66, 2015, 2015 - 1391), (69, 2000, 2000 - 1377)]
    for strip, first, second in pairs:
        case.hit_array_time(n + 2, strip, n, first)
        case.hit_array_time(n + 2, strip + 1, n, second)

    # Worked: strips 0-1, 3-4, 44-45 and 66-67 link, the others stay single
    case.expect = [(n, record_a(0, 2, 0)), (n, record_a(3, 2, 0)), (n, record_a(6, 1, 0)),
                   (n, record_a(7, 1, 1)), (n, record_a(9, 1, 1)), (n, record_a(10, 1, 0)),
                   (n, record_a(44, 2, 0)), (n, record_a(47, 1, 0)), (n, record_a(48, 1, 1)),
                   (n, record_a(66, 2, 0)), (n, record_a(69, 1, 1)), (n, record_a(70, 1, 0))]
    return case


def case_split_edge():
    case = Case("split_edge")
    case.markers()
    n = 170

    # Spreads of SPLIT_LIMIT and SPLIT_LIMIT + 1 across the boundary
    case.hit_array_time(n + 2, 20, n, 3500)
    case.hit_array_time(n + 3, 21, n + 1, 3500 + SPLIT_LIMIT - 4096)
    case.hit_array_time(n + 2, 40, n, 3500)
    case.hit_array_time(n + 3, 41, n + 1, 3500 + SPLIT_LIMIT + 1 - 4096)
    case.expect = [(n, record_a(20, 2, 3)), (n, record_a(40, 1, 3)), (n + 1, record_a(41, 1, 0))]
    return case


# Cases of variant B
def case_pairs():
    case = Case("pairs", "B")
    case.markers()
    n = 50

    # Strip 5: ends 3 ns apart, strip 6 and 7 a pair cluster, strip 52 only end A
    case.hit(n + 2, 0, 5, n, 12.0)
    case.hit(n + 2, 1, 5, n, 9.0)
    case.hit(n + 2, 0, 6, n, 10.0)
    case.hit(n + 2, 1, 6, n, 14.0)
    case.hit(n + 2, 0, 7, n, 10.5)
    case.hit(n + 2, 1, 7, n, 14.2)
    case.hit(n + 2, 2, 20, n, 10.0)

    # Strip 40: ends too far apart for P, strip 41: end B one crossing later
    case.hit(n + 3, 2, 8, n + 2, 2.0)
    case.hit(n + 3, 3, 8, n + 2, 12.0)
    case.hit(n + 3, 2, 9, n + 3, 23.0)
    case.hit(n + 4, 3, 9, n + 4, 1.0)

    # Position clamp at both ends
    case.hit(n + 6, 0, 30, n + 6, 2.0)
    case.hit(n + 6, 1, 30, n + 6, 10.5)
    case.hit(n + 6, 2, 30, n + 6, 10.5)
    case.hit(n + 6, 3, 30, n + 6, 2.0)

    # Worked: strips 5 to 7 with the median pair on strip 6 (d = -655 a), strip 41 paired across
    # the boundary (d = -491 a), strips 30 and 62 at d = -1393 and +1393 a beyond the clamp
    case.expect = [(n, record_b(5, 3, 2)), (n + 3, record_b(41, 1, 4)), (n + 6, record_b(30, 1, 0)),
                   (n + 6, record_b(62, 1, 15))]
    return case


def case_close_delay():
    case = Case("close_delay")
    case.markers()
    second = FIRST_RESYNC + 80

    # D = 50 written between the resyncs, then two values outside 16 to D_MAX
    case.resync(second)
    case.timed_writes = [(2 * (FIRST_RESYNC + 30), 0x200, 50), (2 * (FIRST_RESYNC + 40), 0x200, 15),
                         (2 * (FIRST_RESYNC + 50), 0x200, 61)]

    # The close delay in use changes at the second resync, the cycle of the change left open
    case.close = [(0, 2 * second - 1, 44), (2 * second + 2, None, 50)]
    return case


def case_read_only():
    case = Case("read_only")
    case.markers()
    second = FIRST_RESYNC + 300

    # A cluster, a duplicate and a late hit before the writes, a split cluster after them
    case.hit(42, 1, 12, 40, 10.0)
    case.hit(42, 1, 13, 40, 11.0)
    case.hit(43, 1, 14, 40, 10.5)
    case.hit(71, 0, 9, 70, 20.0)
    case.hit(72, 0, 9, 70, 6.0)
    case.hit(5 + D, 3, 10, 5, 3.0)
    case.hit(202, 1, 8, 200, 18.0)
    case.hit(202, 1, 9, 200, 21.0)
    case.hit(203, 1, 10, 201, 1.0)
    case.hit(203, 1, 11, 201, 4.0)

    # Counters and unlisted words of the core and window builder pages, written before the first
    # resync and again while the case runs. The unlisted words alias the settings under a short decode.
    core_words = [(0x210 + i, 0xFFFFFFFF) for i in range(8)]
    core_words += [(0x205, 0xFFFFFFFF), (0x207, 0x00000010), (0x208, 50), (0x209, 0), (0x20A, 0),
                   (0x20C, 0), (0x20F, 0xFFFFFFFF), (0x280, 20), (0x2FF, 0xFFFFFFFF)]
    builder_words = []
    for board in range(BOARDS):
        base = 0x1300 + 0x1000 * board
        builder_words += [(base + i, 0xFFFFFFFF) for i in range(4)]
        builder_words += [(base + 0x004, 0xFFFFFFFF), (base + 0x010, 0), (base + 0x0FF, 0xFFFFFFFF)]
    case.writes = core_words + builder_words
    cycle = 2 * (FIRST_RESYNC + 150)
    case.timed_writes = [(cycle, address, 0 if value == 0xFFFFFFFF else value)
                         for address, value in core_words + builder_words]

    # A second resync, so that a write taken as CLOSE_DELAY would change the close delay in use
    case.resync(second)
    case.close = [(0, None, 44)]

    # Worked: the records of cluster3, duplicate and split, with the default settings throughout
    case.expect = [(40, record_a(44, 3, 1)), (70, record_a(9, 1, 3)), (200, record_a(40, 2, 2)),
                   (201, record_a(42, 2, 0))]
    return case


def markers_except(case, owing, bx=1):
    """Markers of every lane but those in owing, at bx after the last resync."""
    for board in range(BOARDS):
        for lane in range(4):
            if (board, lane) not in owing:
                case.marker(bx, board, lane)


def case_markers_owed():
    case = Case("markers_owed")
    case.markers()
    first = FIRST_RESYNC + 100
    second = first + 8

    # Lane 2 of board 1 sends no marker before the second resync, so it owes two
    case.resync(first)
    case.events.append(("resync_mark",))
    markers_except(case, [(1, 2)])
    case.resync(second)
    case.events.append(("resync_mark",))
    markers_except(case, [(1, 2)])

    # The marker of the first resync arrives inside the window of the second, then hits of the lane
    # in time for the new count, while lane 3 of the board is clear
    case.marker(5, 1, 2)
    for i, channel in enumerate((2, 6, 10, 14, 18, 22)):
        case.hit(7 + 2 * i, 1, channel, 5 + 2 * i, 6.0 + i)
    case.hit(9, 1, 3, 7, 12.0)

    # The marker of the second resync ends the lane's stale hits
    case.marker(20, 1, 2)
    case.hit(22, 1, 2, 21, 9.0)
    case.hit(23, 1, 26, 22, 14.0)

    # Worked: the six hits between the two markers are stale, the others are single strips
    case.expect = [(7, record_a(35, 1, 1)), (21, record_a(34, 1, 1)), (22, record_a(58, 1, 2))]
    case.counts = {("WB_STALE", 1): 6, ("WB_HITS", 1): 3, ("WB_LATE", 1): 0}
    return case


def case_stale_window_floor():
    case = Case("stale_window_floor")
    case.writes.append((0x200, D_MIN))

    # Lane 1 of board 2 and lane 3 of board 1 owe the marker of the first resync
    markers_except(case, [(2, 1), (1, 3)])
    second = FIRST_RESYNC + 30
    case.resync(second)
    case.events.append(("resync_mark",))

    # Markers in the first cycle of the second resync step: on lane 1 of board 2 it pays the first
    # resync, on lane 0 of board 3, which owes none, it is ignored. A hit in that cycle is stale.
    case.marker(0, 2, 1)
    case.marker(0, 3, 0)
    case.hit(0, 0, 6, 0, 5.0)
    case.first_cycle = [(second, 2, "marker"), (second, 3, "marker"), (second, 0, "hit")]
    markers_except(case, [(2, 1), (1, 3), (3, 0)])

    # With D = 16 the window still lasts 44 steps. Hits in time and ahead of the count are stale
    # while the lane owes a marker.
    stale = [(16, 2, 1, 13, 3.0), (20, 2, 5, 25, 3.0), (30, 2, 9, 27, 3.0), (43, 2, 13, 40, 3.0),
             (17, 3, 0, 14, 8.0), (25, 3, 4, 30, 8.0), (18, 1, 3, 15, 14.0), (43, 1, 7, 48, 14.0)]
    for arrival in stale:
        case.hit(*arrival)

    # Lane 0 of board 3 sends its marker at step 30, and the window ends at step 44 for the others,
    # where lane 3 of board 1 still owes two
    case.marker(30, 3, 0)
    case.hit(32, 3, 8, 29, 8.0)
    case.hit(44, 2, 17, 41, 3.0)
    case.hit(44, 1, 11, 50, 14.0)
    case.hit(45, 1, 15, 42, 14.0)

    # A lane that sent its marker is clear after it
    case.hit(20, 0, 2, 17, 20.0)

    # Worked: crossings 17, 29, 41 and 42 are stored, the hit of crossing 50 at step 44 is late
    case.expect = [(17, record_a(2, 1, 3)), (29, record_a(104, 1, 1)), (41, record_a(81, 1, 0)),
                   (42, record_a(47, 1, 2))]
    case.counts = {("WB_STALE", 0): 1, ("WB_STALE", 1): 2, ("WB_STALE", 2): 4, ("WB_STALE", 3): 2,
                   ("WB_LATE", 1): 1, ("WB_HITS", 1): 1, ("WB_HITS", 2): 1, ("WB_HITS", 3): 1}
    return case


# Clusters of one crossing and of the next, at D + S = 40, so that each plane is overwritten in
# the last cycle from which its records could be written, and the clusters lost and taken of each pair
OVERRUN_PAIRS = [(31, 0), (32, 0), (31, 3), (32, 3), (30, 5)]
OVERRUN_LOST = [0, 0, 0, 1, 1]
OVERRUN_TAKEN = [31, 32, 34, 34, 34]


def case_overrun_planes():
    case = Case("overrun_planes")
    case.writes.append((0x200, 37))
    case.markers()

    # Singles on even channels up to 14 of every board in crossing n, and on channels from 20 in n + 1
    first_strips = [32 * board + 2 * j for j in range(8) for board in range(BOARDS)]
    next_strips = [32 * board + 20 + 2 * j for j in range(2) for board in range(BOARDS)]
    for i, (first_count, next_count) in enumerate(OVERRUN_PAIRS):
        n = 20 + 50 * i
        for j, strip in enumerate(first_strips[:first_count]):
            case.strip_hit(strip, n, 300 + 100 * j, bx=n + 1)
        for j, strip in enumerate(next_strips[:next_count]):
            case.strip_hit(strip, n + 1, 2000 + 50 * j, bx=n + 2)

        # Read the counters well after the plane of n + 1 is overwritten
        cycle = 2 * (FIRST_RESYNC + n + 75)
        case.timed_reads += [(cycle, "EXTRACT_OVERRUN", 0), (cycle, "CLUSTERS", 0)]

    # Three full planes in a row, each crossing's hits sent in the four steps after the last
    n = 20 + 50 * len(OVERRUN_PAIRS)
    for k in range(3):
        for j, strip in enumerate(first_strips):
            case.strip_hit(strip, n + k, 300 + 100 * j, bx=n + 4 * k)
    cycle = 2 * (FIRST_RESYNC + n + 80)
    case.timed_reads += [(cycle, "EXTRACT_OVERRUN", 0), (cycle, "CLUSTERS", 0)]

    # Worked: a plane is extracted from the first cycle of the next step, one cluster a cycle, and
    # overwritten after 32 cycles, so the planes of n and n + 1 share 34 cycles. Of three full
    # planes the second and third keep two cycles each and lose 30 clusters each.
    lost = OVERRUN_LOST + [60]
    taken = OVERRUN_TAKEN + [36]
    overrun = [sum(lost[:k + 1]) for k in range(len(lost))]
    clusters = [sum(taken[:k + 1]) for k in range(len(taken))]
    case.timed_worked = {"EXTRACT_OVERRUN": overrun, "CLUSTERS": clusters}
    case.counts = {"EXTRACT_OVERRUN": overrun[-1], "EXTRACT_LATE": 0, "LATE_DROPPED": 0}
    return case


CASES_A = [case_single, case_cluster3, case_boundary, case_split, case_frame9, case_board8,
           case_duplicate, case_long_run, case_reach, case_resync, case_link_edge, case_split_edge,
           case_close_delay, case_read_only, case_markers_owed, case_stale_window_floor,
           case_overrun_planes]


def case_clamp():
    case = Case("clamp", "B")
    case.writes.append((0x204, 6))
    case.markers()
    n = 30

    # End differences of -8.5, +8.5 and +1.0 ns with a position step of 64 a
    case.hit(n + 2, 0, 30, n, 2.0)
    case.hit(n + 2, 1, 30, n, 10.5)
    case.hit(n + 2, 2, 30, n, 10.5)
    case.hit(n + 2, 3, 30, n, 2.0)
    case.hit(n + 2, 2, 2, n, 6.0)
    case.hit(n + 2, 3, 2, n, 5.0)

    # Worked: d = -1393 and +1393 a clamp to 0 and 15, d = +164 a gives 2 + 8
    case.expect = [(n, record_b(30, 1, 0)), (n, record_b(34, 1, 10)), (n, record_b(62, 1, 15))]
    return case


def case_link_edge_b():
    case = Case("link_edge_b", "B")
    case.markers()
    n = 90

    # Pair means W and W + 1 window units apart in both orders, and across the board halves
    means = [(0, 100, 100 + 16 * W, 0), (3, 100 + 16 * W, 100, 0), (6, 96, 96 + 16 * (W + 1), 0),
             (9, 96 + 16 * (W + 1), 96, 0), (31, 200, 200 + 16 * W, 1)]
    for strip, first, second, later in means:
        case.hit_pair_time(n + 2 + later, strip, n + later, first)
        case.hit_pair_time(n + 2 + later, strip + 1, n + later, second)

    # Unequal ends, so the link sees the truncated mean
    case.hit_pair_time(n + 3, 40, n, 1000, 1031)
    case.hit_pair_time(n + 3, 41, n, 2300, 2468)
    case.hit_pair_time(n + 3, 43, n, 1000, 1031)
    case.hit_pair_time(n + 3, 44, n, 2300, 2500)

    # Worked: means 1015 and 2384 link (63 and 149 after truncation), 1015 and 2400 do not, and
    # strip 44 alone has d = -200 a, position 6
    case.expect = [(n, record_b(0, 2, 8)), (n, record_b(3, 2, 8)), (n, record_b(6, 1, 8)),
                   (n, record_b(7, 1, 8)), (n, record_b(9, 1, 8)), (n, record_b(10, 1, 8)),
                   (n, record_b(40, 2, 7)), (n, record_b(43, 1, 7)), (n, record_b(44, 1, 6)),
                   (n + 1, record_b(31, 2, 8))]
    return case


def case_position_steps():
    case = Case("position_steps", "B")
    case.markers()
    n = 110

    # Cross the first and last position steps at the default shift, and reach both window limits
    differences = [(2, 2000 + 896, 2000), (4, 2000 + 895, 2000), (6, 2000, 2000 + 897),
                   (8, 2000, 2000 + 896), (10, 992 + 1455, 992), (12, 992, 992 + 1455),
                   (14, 2000, 2001)]
    for strip, t_a, t_b in differences:
        case.hit_pair_time(n + 2, strip, n, t_a, t_b)

    # Worked: d = 896 and 895 give 15 and 14, d = -897 and -896 give 0 and 1, d = +1455 and
    # -1455 (P window units apart) clamp to 15 and 0, and d = -1 gives 7
    case.expect = [(n, record_b(2, 1, 15)), (n, record_b(4, 1, 14)), (n, record_b(6, 1, 0)),
                   (n, record_b(8, 1, 1)), (n, record_b(10, 1, 15)), (n, record_b(12, 1, 0)),
                   (n, record_b(14, 1, 7))]
    return case


CASES_B = [case_pairs, case_clamp, case_link_edge_b, case_position_steps]


# Cases of both variants
RISING = (2500, 3300, 4300, 5200, 6200, 7200, 8200, 9000)
STEPPED = (4080, 5456, 6832, 8208)


def groups(variant):
    return VARIANTS[variant]["strips"] // 32


def three_part(case, first, oldest):
    """Four strips from bin oldest to oldest + 2, each link at W, so three parts."""
    for i, r in enumerate(STEPPED):
        case.strip_hit(first + i, oldest, r)


def case_split3(variant):
    case = Case("split3", variant)
    case.markers()
    n = 100
    if variant == "A":
        # Eight strips rising through N, N + 1 and N + 2, and the same times falling
        for i, r in enumerate(RISING):
            case.strip_hit(20 + i, n, r)
            case.strip_hit(67 - i, n, r)

        # Worked: parts 20-21, 22-25 and 26-27 with medians 2500, 5200 and 8200, and in the falling
        # cluster parts 66-67, 62-65 and 60-61 with the medians on strips 67, 64 and 61
        case.expect = [(n, record_a(20, 2, 2)), (n + 1, record_a(22, 4, 1)), (n + 2, record_a(26, 2, 0)),
                       (n, record_a(66, 2, 2)), (n + 1, record_a(62, 4, 1)), (n + 2, record_a(60, 2, 0))]
    else:
        # Four pairs rising through three crossings, the last with its ends in two bins
        case.strip_hit(10, n, 4080)
        case.strip_hit(11, n, 5656, 5256)
        case.strip_hit(12, n, 6532, 7132)
        case.strip_hit(13, n, 8708, 7708)
        for i, r in enumerate(STEPPED):
            case.strip_hit(43 - i, n, r)

        # Worked: means 4080, 5456, 6832 and 8208, d = 0, 400, -600 and 1000 a for positions 8, 11,
        # 3 and 15, and in the falling cluster the median of part N + 1 on strip 42
        case.expect = [(n, record_b(10, 1, 8)), (n + 1, record_b(11, 2, 11)), (n + 2, record_b(13, 1, 15)),
                       (n, record_b(43, 1, 8)), (n + 1, record_b(41, 2, 8)), (n + 2, record_b(40, 1, 8))]
    return case


def case_whole3(variant):
    case = Case("whole3", variant)
    n = 140

    # Spreads of SPLIT_LIMIT and SPLIT_LIMIT + 1 across three bins
    if variant == "A":
        limit = 5000
        times = (3500, 4200, 4900, 5600, 6300, 7000, 7700, 8500)
        for i, r in enumerate(times):
            case.strip_hit(20 + i, n, r)
            case.strip_hit(60 + i, n, r + (i == 7))

        # Worked: the whole cluster has its median on strip 23 at 5600, the wider one splits into
        # strip 60, strips 61 to 66 with the median at 5600, and strip 67
        expect = [(n + 1, record_a(20, 8, 1)), (n, record_a(60, 1, 3)), (n + 1, record_a(61, 6, 1)),
                  (n + 2, record_a(67, 1, 0))]
    else:
        limit = 4120
        for i, r in enumerate((4080, 5456, 6832, 8200)):
            case.strip_hit(10 + i, n, r)
            case.strip_hit(40 + i, n, r + (i == 3))

        # Worked: the whole cluster has its median on strip 11 in N + 1
        expect = [(n + 1, record_b(10, 4, 8)), (n, record_b(40, 1, 8)), (n + 1, record_b(41, 2, 8)),
                  (n + 2, record_b(43, 1, 8))]
    case.writes.append((0x202, limit))
    case.markers()
    case.expect = expect
    return case


def case_split_frame(variant):
    case = Case("split_frame", variant)
    case.markers()
    n = 130
    if variant == "A":
        # Frame N + 1 takes a part of an older split, a whole cluster, a part and two singles
        for i, r in enumerate(RISING):
            case.strip_hit(10 + i, n - 1, r)
            case.strip_hit(40 + i, n, r)
        for strip, r in ((30, 4000), (31, 4300), (32, 4500), (70, 1000), (80, 6096), (90, 7596)):
            case.strip_hit(strip, n, r)

        # Worked: strips 30 to 32 stay whole with the median on 31 in N + 1, and strips 80 and 90
        # leave a step after the split cluster
        case.expect = [(n - 1, record_a(10, 2, 2)), (n, record_a(12, 4, 1)), (n + 1, record_a(16, 2, 0)),
                       (n + 1, record_a(30, 3, 0)), (n, record_a(40, 2, 2)), (n + 1, record_a(42, 4, 1)),
                       (n + 2, record_a(46, 2, 0)), (n, record_a(70, 1, 0)), (n + 1, record_a(80, 1, 1)),
                       (n + 1, record_a(90, 1, 3))]
    else:
        three_part(case, 4, n - 1)
        three_part(case, 40, n)
        for strip, r in ((20, 4000), (21, 4300), (22, 4500), (50, 1000), (55, 6096), (60, 7596)):
            case.strip_hit(strip, n, r)
        case.expect = [(n - 1, record_b(4, 1, 8)), (n, record_b(5, 2, 8)), (n + 1, record_b(7, 1, 8)),
                       (n + 1, record_b(20, 3, 8)), (n, record_b(40, 1, 8)), (n + 1, record_b(41, 2, 8)),
                       (n + 2, record_b(43, 1, 8)), (n, record_b(50, 1, 8)), (n + 1, record_b(55, 1, 8)),
                       (n + 1, record_b(60, 1, 8))]
    return case


def case_queue_late(variant):
    case = Case("queue_late", variant)
    case.markers()
    n = 60
    bursts, singles = (2, 1) if variant == "A" else (4, 2)

    # Bursts of a three-part cluster and singles in every group of 32 strips, dense enough that
    # records wait behind the parts, but no plane is still there when its oldest crossing expires
    for k in range(bursts):
        for group in range(groups(variant)):
            first = 32 * group + 10 * (k % 3)
            three_part(case, first, n + k)
            for i in range(singles):
                case.strip_hit(first + 5 + 2 * i, n + k, 500 + 1100 * i + 300 * k)
    case.nonzero = ["LATE_DROPPED"]
    case.zero = ["RECORD_QUEUE_FULL", "EXTRACT_OVERRUN", "EXTRACT_LATE", "WB_OVERFLOW", "WB_LATE"]
    return case


def case_queue_full(variant):
    case = Case("queue_full", variant)
    case.writes.append((0x200, D_MIN))
    case.markers()
    n = 40

    # Three-part clusters in consecutive steps, so the queue gains two records a cycle. A board
    # delivers two hits a step, so variant B spaces its bursts to bring every hit in within D.
    if variant == "A":
        bursts = [(k, 10 * k, 2) for k in range(3)]
    else:
        bursts = [(0, 0, 4), (3, 0, 4), (6, 0, 2)]
    for offset, block, clusters in bursts:
        for group in range(groups(variant)):
            for i in range(clusters):
                three_part(case, 32 * group + block + 5 * i, n + offset)
    case.nonzero = ["RECORD_QUEUE_FULL"]
    case.zero = ["EXTRACT_OVERRUN", "WB_OVERFLOW", "WB_LATE"]
    return case


def case_expiry(variant):
    case = Case("expiry", variant)
    case.markers()
    n = 80

    # Nine singles of N - 1 and fifteen of N ahead of a three-part cluster of N, so the plane of N
    # expires after its eleventh single, in the second cycle of step N + 55
    ahead = [(n - 1, strip) for strip in (0, 2, 4, 6, 8, 32, 34, 36, 38)]
    ahead += [(n, strip) for strip in (10, 12, 14, 16, 18, 20, 22, 24, 40, 42, 44, 46, 48, 50, 52)]
    singles = []
    for i, (oldest, strip) in enumerate(ahead):
        r = 170 * i
        case.strip_hit(strip, oldest, r)
        record = record_a(strip, 1, r >> 10) if variant == "A" else record_b(strip, 1, 8)
        singles.append((oldest, record))
    three_part(case, 56, n)

    # Three singles of N + 1, whose plane takes the next cycle and expires after two of them
    later = []
    for strip in (26, 61, 63):
        case.strip_hit(strip, n + 1, 300)
        later.append((n + 1, record_a(strip, 1, 0) if variant == "A" else record_b(strip, 1, 8)))

    # Worked: the last four singles of N, the three-part cluster with its part for N + 2 and the
    # single on strip 63 expire, and the records of N and N + 1 take their last write cycles
    case.expect = singles[:20] + later[:2]
    case.counts = {"EXTRACT_LATE": 6, "LATE_DROPPED": 0, "EXTRACT_OVERRUN": 0}
    return case


def case_close_limit(variant):
    case = Case("close_limit", variant)
    case.markers()
    second = FIRST_RESYNC + 80

    # D_MAX written and accepted, D_MAX + 1 refused, in use from the second resync
    case.timed_writes = [(2 * (FIRST_RESYNC + 30), 0x200, D_MAX), (2 * (FIRST_RESYNC + 40), 0x200, D_MAX + 1)]
    case.resync(second)
    case.close = [(0, 2 * second - 1, D), (2 * second + 2, None, D_MAX)]
    case.events.append(("resync_mark",))
    case.markers()
    if variant == "A":
        record = record_a
        parts = [3, 1, 0]
    else:
        record = record_b
        parts = [8, 8, 8]

    # Three singles of crossing m, where the two extraction cycles of the plane reach the first
    # cycle of step m + 60 and no later
    m = 20
    strips = (5, 40, 100) if variant == "A" else (5, 20, 40)
    for i, strip in enumerate(strips):
        case.strip_hit(strip, m, 1000 + 1000 * i)
    expect = [(m, record(strips[i], 1, i if variant == "A" else 8)) for i in range(2)]

    # Two three-part clusters of m2, so the second finds two records ahead of its parts
    m2 = 40
    three_part(case, 10, m2)
    three_part(case, 50, m2)
    expect += [(m2, record(10, 1, parts[0])), (m2 + 1, record(11, 2, parts[1])), (m2 + 2, record(13, 1, parts[2])),
               (m2 + 1, record(51, 2, parts[1])), (m2 + 2, record(53, 1, parts[2]))]

    # Worked: the third single expires, part m2 of the second cluster is dropped as late, and its
    # part m2 + 1 has as many records ahead as its budget of 2 and takes the first cycle of step
    # m2 + 61
    case.expect = expect
    case.counts = {"LATE_DROPPED": 1, "EXTRACT_LATE": 1}
    return case


def case_budget_edge(variant):
    case = Case("budget_edge", variant)
    case.markers()
    n = 80
    if variant == "A":
        record = record_a
        parts = [3, 1, 0]
    else:
        record = record_b
        parts = [8, 8, 8]

    # Five three-part clusters leave ten records waiting, then singles of N and N + 1 meet a budget
    # that falls by one a cycle, so each reaches its budget and one more in both cycles of a step
    expect = []
    for first in (0, 5, 10, 15, 32):
        three_part(case, first, n)
        expect += [(n, record(first, 1, parts[0])), (n + 1, record(first + 1, 2, parts[1])),
                   (n + 2, record(first + 3, 1, parts[2]))]
    for i, strip in enumerate((37, 39, 41, 43)):
        case.strip_hit(strip, n, 850 + 150 * i)
        if strip != 43:
            expect.append((n, record(strip, 1, (850 + 150 * i) >> 10 if variant == "A" else 8)))
    for i, strip in enumerate((46, 48, 50)):
        case.strip_hit(strip, n + 1, 300 + 200 * i)
        if strip != 50:
            expect.append((n + 1, record(strip, 1, 0 if variant == "A" else 8)))

    # Worked: the singles on strips 41 and 48 have as many records ahead as their budget and are
    # written, those on 43 and 50 have one more and are dropped, each pair once in either phase
    case.expect = expect
    case.counts = {"LATE_DROPPED": 2, "EXTRACT_LATE": 0}
    return case


def case_resync_flight(variant):
    case = Case("resync_flight", variant)
    case.markers()
    resync = FIRST_RESYNC + 150
    last = resync - FIRST_RESYNC - 1
    oldest = last - D - S + 1

    # A three-part cluster a group whose records fill the queue up to the resync
    for group in range(groups(variant)):
        three_part(case, 32 * group, oldest - 11)

    # Singles emitted in every step up to the resync, which keep planes and splitters busy
    for i, crossing in enumerate(range(oldest - 10, oldest + 1)):
        case.strip_hit(10 + 2 * (i % 4), crossing, 700 + 250 * i)

    # Bins O, O + 1 and O + 2 of the last step hold hits, and the builder holds later bins
    case.strip_hit(20, oldest, 2000)
    case.strip_hit(22, oldest, 4096 + 2000)
    case.strip_hit(24, oldest, 8192 + 2000)
    three_part(case, 40, oldest)
    three_part(case, 50, oldest + 1)
    case.strip_hit(60, oldest + 3, 3000)
    case.strip_hit(60, oldest + 30, 3000)

    # After the resync: a hit ahead of its lane marker, then fresh traffic
    case.resync(resync)
    case.events.append(("resync_mark",))
    case.hit(0, 0, 1, oldest + 2, 9.0)
    case.markers()
    n = 10
    case.strip_hit(3, n, 1500)
    three_part(case, 30, n)
    if variant == "A":
        after = [(n, record_a(3, 1, 1)), (n, record_a(30, 1, 3)), (n + 1, record_a(31, 2, 1)),
                 (n + 2, record_a(33, 1, 0))]
    else:
        after = [(n, record_b(3, 1, 8)), (n, record_b(30, 1, 8)), (n + 1, record_b(31, 2, 8)),
                 (n + 2, record_b(33, 1, 8))]
    case.after = (2 * resync, after)
    case.nonzero = ["WB_STALE"]
    return case


def case_core_config(variant):
    case = Case("core_config", variant)

    # Writes to the read-only identity and to LATE_DROPPED before and during the case
    case.writes = [(0x205, 0xFFFFFFFF), (0x216, 0xFFFFFFFF)]
    case.timed_writes = [(2 * (FIRST_RESYNC + 20), 0x205, 0), (2 * (FIRST_RESYNC + 21), 0x216, 0)]
    case.markers()
    case.strip_hit(9, 30, 3000)
    case.reads.append((0x205, core_config(variant), "CORE_CONFIG_AGAIN"))
    case.expect = [(30, record_a(9, 1, 2) if variant == "A" else record_b(9, 1, 8))]
    return case


def case_after_early(variant):
    case = Case("after_early", variant)
    case.markers()
    worked = []

    # Strip 3 leaves from N + 1 beside strip 2, from N + 2 beside strip 4 a step later, and its hit
    # of N + 3, held behind that, leaves as the oldest in the step after
    n = 100
    case.strip_hit(2, n, 3900)
    case.strip_hit(3, n, 4096 + 200)
    case.strip_hit(3, n, 8192 + 300)
    case.strip_hit(3, n, 12288 + 500)
    case.strip_hit(4, n, 4096 + 4000)
    worked += [(n, 2, 2, 3, 8), (n + 1, 3, 2, 3, 8), (n + 3, 3, 1, 0, 8)]

    # Strip 13 leaves alone from N + 2 at the top of a staircase, and its new hit of N + 3 lands in
    # the newest bin and tops a falling staircase from strip 16 in the next step
    n = 110
    three_part(case, 10, n)
    for i, r in enumerate(STEPPED):
        case.strip_hit(16 - i, n + 1, r)
    worked += [(n, 10, 1, 3, 8), (n + 1, 11, 2, 1, 8), (n + 2, 13, 1, 0, 8),
               (n + 1, 16, 1, 3, 8), (n + 2, 14, 2, 1, 8), (n + 3, 13, 1, 0, 8)]

    # Strip 21 leaves from N + 1 and its next hit arrives in the newest bin right after
    n = 120
    case.strip_hit(20, n, 3900)
    case.strip_hit(21, n, 4096 + 200)
    case.strip_hit(21, n + 3, 300)
    worked += [(n, 20, 2, 3, 8), (n + 3, 21, 1, 0, 8)]

    # In variant B the top pair of a staircase has its ends in N + 1 and N + 2, and both ends take
    # new hits of N + 3. Variant A takes the end A times alone in this group and the next.
    n = 130
    for i, r in enumerate(STEPPED[:3]):
        case.strip_hit(24 + i, n, r)
    case.strip_hit(27, n, 8146, 8222)
    case.strip_hit(27, n + 3, 200)
    worked += [(n, 24, 1, 3, 8), (n + 1, 25, 3, 2, 8), (n + 3, 27, 1, 0, 8)]

    # In variant B strip 34 pairs end A in N with end B in N + 1, and both ends take hits of N + 2,
    # where that of end B is held behind the one that left
    n = 140
    case.strip_hit(34, n, 4050, 4126)
    case.strip_hit(34, n + 2, 50, 100)
    worked += [(n, 34, 1, 3, 7), (n + 2, 34, 1, 0, 7)]

    # A staircase on the same strips in three steps, so strips 41 to 43 leave early in each
    n = 150
    for k in range(3):
        three_part(case, 40, n + k)
        worked += [(n + k, 40, 1, 3, 8), (n + k + 1, 41, 2, 1, 8), (n + k + 2, 43, 1, 0, 8)]

    # Strip 51 leaves from N + 1 and stays empty until N + 4
    n = 160
    case.strip_hit(50, n, 3900)
    case.strip_hit(51, n, 4096 + 200)
    case.strip_hit(51, n + 4, 500)
    worked += [(n, 50, 2, 3, 8), (n + 4, 51, 1, 0, 8)]

    # Worked: every later hit keeps its own crossing, the pair of strip 27 has its mean in N + 1,
    # and both pairs of strip 34 have d = -76 and -50 a for position 7
    case.expect = [(crossing, record_a(first, size, quarter) if variant == "A"
                    else record_b(first, size, position)) for crossing, first, size, quarter, position in worked]
    case.zero = ["ARRAY_DUPLICATE", "UNPAIRED", "WB_OVERFLOW", "WB_LATE", "EXTRACT_OVERRUN", "EXTRACT_LATE",
                 "LATE_DROPPED", "RECORD_QUEUE_FULL"]
    return case


# Long runs by plane: oldest crossing after the first, first strip, and the bin of every strip of the
# run from its first, 0 for O, 1 for O + 1 and 2 for O + 2. At LINK_WINDOW 200 neighbours in bins O and
# O + 2 never link and the others always do. A board or half holds at most 8 hits of a bin, so a run
# of more than 48 strips cannot be emitted in one step in either variant.
LONG_RUNS = {
    "A": [
        # Boards 0 and 1 take turns with boards 2 and 3 in four consecutive steps
        (0, 15, "00001111211110000" "00001111211110000"),
        (1, 77, "0000111122211110000" "00001111211110000"),
        (2, 9, "00011222211000112222110" "00011222211000112222110"),
        (3, 75, "012221012211210012210" "00011112211110000"),

        # The plane slots of the first, second and fourth of them again
        (16, 8, "000112222110001122221100" "000112222110001122221100"),
        (17, 74, "0001122211000112221100" "00001111211110000"),
        (19, 78, "222101222111110122" "10001112211100001"),

        # A short and a long run starting in one group, and a third run
        (40, 8, "000"),
        (40, 12, "01222101221012210110" "00001111211110000"),
        (40, 78, "000011112211110000" "00001111211110000"),

        # Across the link between strips 63 and 64
        (70, 40, "000112222110001122221100" "000112222110001122221100"),
    ],
    "B": [
        # Both halves take turns in four consecutive steps
        (0, 11, "001210121012101221000"),
        (1, 32, "211000121012101221000"),
        (2, 10, "1110122210122210122"),
        (3, 34, "1012112101222210122"),

        # The plane slots of the first and fourth of them again, with runs of 48 and 45 strips
        (16, 8, "001210121012122100001222101210121012222100000122"),
        (19, 11, "001210121012101221000012101210122101222210000"),

        # A run of 42 strips, and a short and a long run starting in one group
        (40, 9, "001210121012101222210001001210121012101000"),
        (70, 8, "00"),
        (70, 11, "001210121012101222210012101210121012"),
    ],
}


def long_run_time(variant, strip, bin_offset):
    """Relative times of both ends of a long-run strip in its bin, with a mean in the bin's band."""
    band = (3600 + (53 * strip) % 390, 5900 + (71 * strip) % 300, 8500 + (29 * strip) % 300)[bin_offset]
    if variant == "A":
        return band, None
    spread = 50 * (strip % 3 - 1)
    return band + spread, band - spread


def case_long_runs(variant):
    case = Case("long_runs", variant)

    # Link neighbouring bins and keep every cluster whole, so each record shows its cut
    case.writes += [(0x201, 200), (0x202, 8191)]
    case.markers()
    n = 60
    largest = VARIANTS[variant]["largest"]

    # List the hits of every run
    hits = []
    for offset, first, bins in LONG_RUNS[variant]:
        for index, code in enumerate(bins):
            strip = first + index
            hits.append((n + offset + int(code), n + offset, strip, long_run_time(variant, strip, int(code))))

    # Send them, the earliest crossing first, at most two a step on each board
    load = {}
    for crossing, oldest, strip, (r_a, r_b) in sorted(hits, key=lambda hit: hit[0]):
        boards = [strip // 32] if variant == "A" else [2 * (strip // 32), 2 * (strip // 32) + 1]
        arrive = crossing
        while any(load.get((board, arrive), 0) >= 2 for board in boards):
            arrive += 1
        if arrive > crossing + D - 4:
            raise AssertionError(f"long_runs: strip {strip} of crossing {crossing} arrives too late")
        for board in boards:
            load[(board, arrive)] = load.get((board, arrive), 0) + 1
        case.strip_hit(strip, oldest, r_a, r_b, bx=arrive)

    # Worked: each run is cut every C strips from its first strip, and no other cluster forms
    case.clusters = []
    for offset, first, bins in LONG_RUNS[variant]:
        strips = list(range(first, first + len(bins)))
        case.clusters += [(n + offset, tuple(strips[i:i + largest])) for i in range(0, len(strips), largest)]
    case.zero = ["ARRAY_DUPLICATE", "UNPAIRED", "WB_OVERFLOW", "WB_LATE", "EXTRACT_OVERRUN", "EXTRACT_LATE",
                 "LATE_DROPPED", "RECORD_QUEUE_FULL"]
    return case


def spread_cluster(case, first, oldest, times):
    for i, r in enumerate(times):
        case.strip_hit(first + i, oldest, r)


def case_limit_max(variant):
    case = Case("limit_max", variant)

    # Clusters over three crossings that spread the most that LINK_WINDOW lets them
    if variant == "A":
        window = 120
        widest = (0, 1755, 3510, 5265, 7021, 8776, 10531, 12287)
        narrower = (0, 1376, 2752, 4128, 5504, 6880, 8256, 9632)
    else:
        window = 255
        widest = (0, 4080, 8160, 12255)
        narrower = (100, 4090, 8100, 10000)
    spread = widest[-1] - widest[0]
    case.writes += [(0x201, window), (0x202, spread - 1)]
    case.markers()

    # One below the spread splits it, then 12287 keeps it and a narrower one whole
    n = 60
    spread_cluster(case, 10, n, widest)
    case.timed_writes = [(2 * (FIRST_RESYNC + 150), 0x202, 12287)]
    m = 140
    spread_cluster(case, 10, m, widest)
    spread_cluster(case, 40, m + 20, narrower)

    # Worked: parts in O, O + 1 and O + 2 below the limit, then whole clusters with the median in O + 1
    if variant == "A":
        case.expect = [(n, record_a(10, 3, 1)), (n + 1, record_a(13, 2, 1)), (n + 2, record_a(15, 3, 2)),
                       (m + 1, record_a(10, 8, 1)), (m + 21, record_a(40, 8, 0))]
    else:
        case.expect = [(n, record_b(10, 2, 8)), (n + 1, record_b(12, 1, 8)), (n + 2, record_b(13, 1, 8)),
                       (m, record_b(10, 4, 8)), (m + 20, record_b(40, 4, 8))]
    case.counts = {"SPLITS": 1}
    return case


def case_limit_upper(variant):
    case = Case("limit_upper", variant)

    # Another value first, so that a refused write would show, then bits 31:14 set above the default
    case.writes += [(0x202, 4000), (0x202, 0xFFFFC000 | SPLIT_LIMIT)]
    case.markers()
    n = 170
    case.strip_hit(20, n, 3500)
    case.strip_hit(21, n, 3500 + SPLIT_LIMIT)
    case.strip_hit(40, n, 3500)
    case.strip_hit(41, n, 3500 + SPLIT_LIMIT + 1)

    # Worked: a spread of 1366 stays whole and 1367 splits, as at the default
    if variant == "A":
        case.expect = [(n, record_a(20, 2, 3)), (n, record_a(40, 1, 3)), (n + 1, record_a(41, 1, 0))]
    else:
        case.expect = [(n, record_b(20, 2, 8)), (n, record_b(40, 1, 8)), (n + 1, record_b(41, 1, 8))]
    return case


def case_close_resync(variant):
    case = Case("close_resync", variant)
    case.writes.append((0x200, 30))
    case.markers()
    steps = [FIRST_RESYNC + 100 * k for k in range(5)]

    # 0x6C lands in the last cycle before the second resync, 20 in the first cycle of the third resync
    # step and 0xFFFFFFF2 in the second cycle of the fourth
    case.timed_writes = [(2 * steps[1] - 1, 0x200, 0x6C), (2 * steps[2], 0x200, 20),
                         (2 * steps[3] + 1, 0x200, 0xFFFFFFF2)]
    in_use = [30, 44, 44, 20, 50]

    # A single strip after every resync, whose record leaves D + S - 1 steps after its crossing
    m = 20
    case.strip_hit(6, m, 1500)
    for step in steps[1:]:
        case.resync(step)
        case.events.append(("resync_mark",))
        case.markers()
        case.strip_hit(6, m, 1500)

    # Worked: 0x6C is taken at the second resync as 44, and the two later writes wait for the resync
    # after their own
    case.close = [(0, 2 * FIRST_RESYNC - 1, D)]
    for i, (step, value) in enumerate(zip(steps, in_use)):
        case.close.append((2 * step + 2, 2 * steps[i + 1] - 1 if i + 1 < len(steps) else None, value))
    case.resync_close = in_use
    return case


def lane_strip(variant, board, lane, k):
    """The k-th strip whose hit from board arrives on lane. In variant B its other end is on the
    same lane of the partner board."""
    group = board if variant == "A" else board // 2
    return 32 * group + lane + 4 * k


def single(variant, crossing, strip, r=2000):
    return (crossing, record_a(strip, 1, r >> 10) if variant == "A" else record_b(strip, 1, 8))


def case_reset_resync(variant):
    case = Case("reset_resync", variant)
    case.markers()
    reset_step = FIRST_RESYNC + 100
    first = reset_step + 6
    second = first + 20

    # Hold the data path reset from the second cycle of a step to the end of step 9 after a resync
    # inside it, while the timebase runs
    case.data_path_reset(2 * reset_step + 1, 2 * (first + 9) + 1)
    case.resync(first)
    case.events.append(("resync_mark",))

    # Send a hit ahead of its lane's marker in the first cycle after the reset, then the markers
    # of every lane but lane 1 of board 0
    case.hit(10, 2, 2, 9, 5.0)
    markers_except(case, [(0, 1)], bx=10)
    case.first_cycle = [(first + 10, 2, "hit"), (first + 10, 0, "marker")]

    # Store a hit on a lane that has paid, and drop one on lane 1 of board 0, which still owes
    case.strip_hit(lane_strip(variant, 0, 2, 0), 12, 2000, bx=14)
    case.strip_hit(lane_strip(variant, 0, 1, 0), 13, 2000, bx=15)

    # Resync again, so that lane 1 of board 0 owes two
    case.resync(second)
    case.events.append(("resync_mark",))
    markers_except(case, [(0, 1)])
    owing = [lane_strip(variant, 0, 1, k) for k in range(1, 6)]

    # Send words from before the second resync around the marker of the first, all in time
    case.strip_hit(owing[0], 1, 2000, bx=2)
    case.marker(3, 0, 1)
    for strip, arrival, crossing in zip(owing[1:4], (4, 6, 8), (2, 4, 6)):
        case.strip_hit(strip, crossing, 2000, bx=arrival)
    case.strip_hit(lane_strip(variant, 0, 2, 1), 5, 2000, bx=7)

    # The marker of the second resync clears the lane
    case.marker(10, 0, 1)
    case.strip_hit(owing[4], 11, 2000, bx=12)

    # Worked: the four hits of lane 1 after the second resync and ahead of its second marker are
    # stale, as are the hit before it and the one in the first cycle after the reset. Only the hits
    # on strips 6 and 21 reach the array after the second resync.
    case.expect = [single(variant, 5, lane_strip(variant, 0, 2, 1)), single(variant, 11, owing[4])]
    case.counts = {("WB_STALE", 0): 5, ("WB_HITS", 0): 3, ("WB_LATE", 0): 0, ("WB_STALE", 2): 1,
                   ("WB_HITS", 2): 0}
    if variant == "B":
        case.counts.update({("WB_HITS", 1): 8, ("WB_STALE", 1): 0, "UNPAIRED": 4})
    return case


def case_three_or_more(variant):
    case = Case("three_or_more", variant)
    case.markers()
    first = FIRST_RESYNC + 100
    steps = [first, first + 6, first + 12, first + 160]
    top = [lane_strip(variant, 1, 2, k) for k in range(8)]
    paid = [lane_strip(variant, 1, 3, k) for k in (1, 3, 5)]

    # Lanes 2 and 3 of board 1 send no marker for the first two resyncs, so each owes two
    for step in steps[:2]:
        case.resync(step)
        case.events.append(("resync_mark",))
        markers_except(case, [(1, 2), (1, 3)])
    case.strip_hit(top[0], 1, 2000, bx=3)

    # At the third resync lane 3 pays the first in the first cycle of the step and owes two again,
    # while lane 2 takes the top value
    case.resync(steps[2])
    case.events.append(("resync_mark",))
    case.marker(0, 1, 3)
    case.first_cycle = [(steps[2], 1, "marker")]
    markers_except(case, [(1, 2), (1, 3)])

    # Lane 2 sends all three markers, and its hits stay stale through bx 43 in both cycles
    case.marker(5, 1, 2)
    case.strip_hit(top[1], 5, 2000, bx=7)
    case.marker(8, 1, 3)
    case.strip_hit(paid[0], 8, 2000, bx=10)
    case.marker(11, 1, 2)
    case.marker(13, 1, 3)
    case.marker(15, 1, 2)
    case.strip_hit(paid[1], 14, 2000, bx=16)
    case.strip_hit(top[2], 15, 2000, bx=17)
    case.strip_hit(top[3], 28, 2000, bx=30)
    case.strip_hit(top[4], 41, 2000, bx=43)
    case.strip_hit(top[5], 40, 2000, bx=43)

    # The window end at bx 44 clears it, in both cycles of the step
    case.strip_hit(top[6], 42, 2000, bx=44)
    case.strip_hit(top[7], 43, 2000, bx=44)

    # After a later resync the lane is paid by one marker again, and a second marker finds it
    # owing none. A hit in the first cycle of the resync step is stale.
    case.resync(steps[3])
    case.events.append(("resync_mark",))
    case.hit(0, 2, 5, 0, 5.0)
    case.first_cycle.append((steps[3], 2, "hit"))
    case.markers()
    case.marker(3, 1, 2)
    case.strip_hit(top[0], 3, 2000, bx=5)
    case.strip_hit(paid[2], 4, 2000, bx=6)

    # Worked: lane 3 is clear after its two markers from bx 13, lane 2 stays stale to bx 43
    case.expect = [single(variant, 14, paid[1]), single(variant, 42, top[6]), single(variant, 43, top[7]),
                   single(variant, 3, top[0]), single(variant, 4, paid[2])]
    case.counts = {("WB_STALE", 1): 7, ("WB_HITS", 1): 5, ("WB_LATE", 1): 0, ("WB_STALE", 2): 1}
    if variant == "B":
        case.counts.update({("WB_HITS", 0): 12, ("WB_STALE", 0): 0, "UNPAIRED": 6})
    return case


# Hits on a lane that never sends the marker of the first resync, by arrival bx, crossing and
# worked fate, at the largest and the smallest close delay
STALE_CLOSE = {
    "max": (D_MAX, [(10, 8, "stale"), (20, 30, "stale"), (43, 41, "stale"), (44, 42, "stored"),
                    (44, 0, "stored"), (51, 0, "stored"), (52, 0, "late"), (60, 9, "stored")]),
    "min": (D_MIN, [(10, 8, "stale"), (20, 30, "stale"), (43, 41, "stale"), (44, 42, "stored"),
                    (44, 30, "stored"), (51, 36, "stored"), (52, 36, "late"), (60, 50, "stored")]),
}


def case_stale_close(variant, which):
    case = Case(f"stale_close_{which}", variant)
    close, arrivals = STALE_CLOSE[which]
    case.writes.append((0x200, close))

    # Lane 0 of board 2 never sends the marker of the first resync
    markers_except(case, [(2, 0)])
    owing = [lane_strip(variant, 2, 0, k) for k in range(len(arrivals))]
    clear = lane_strip(variant, 2, 1, 0)
    for strip, (arrival, crossing, _) in zip(owing, arrivals):
        case.strip_hit(strip, crossing, 2000, bx=arrival)
    case.strip_hit(clear, 10, 2000, bx=12)

    # Worked: whatever the close delay the lane is stale through bx 43, a crossing from the future
    # too, and from bx 44 its hits are stored up to age D - 1
    stored = [(crossing, strip) for strip, (_, crossing, fate) in zip(owing, arrivals) if fate == "stored"]
    case.expect = [single(variant, crossing, strip) for crossing, strip in sorted(stored + [(10, clear)])]
    fates = [fate for _, _, fate in arrivals]
    case.counts = {("WB_STALE", 2): fates.count("stale"), ("WB_HITS", 2): fates.count("stored") + 1,
                   ("WB_LATE", 2): fates.count("late")}

    # In variant B the other ends are stored, or late with the same age, and a stale end leaves its
    # partner unpaired
    if variant == "B":
        future = [crossing for arrival, crossing, fate in arrivals if fate == "stale" and crossing > arrival]
        case.counts.update({("WB_HITS", 3): fates.count("stored") + fates.count("stale") - len(future) + 1,
                            ("WB_STALE", 3): 0, ("WB_LATE", 3): fates.count("late") + len(future),
                            "UNPAIRED": fates.count("stale") - len(future)})
    case.close = [(2 * FIRST_RESYNC + 2, None, close)]
    return case


def case_bus_reset_owed(variant):
    case = Case("bus_reset_owed", variant)
    case.markers()
    resync = FIRST_RESYNC + 100
    case.resync(resync)
    case.events.append(("resync_mark",))

    # Lane 1 of board 3 owes the marker of the second resync and drops a hit of one end
    markers_except(case, [(3, 1)])
    case.hit(5, 3, 1, 3, 5.0)
    case.timed_reads = [(2 * (resync + 14), "WB_STALE", 3)]

    # A bus reset inside the window stops the timebase, and bx restarts at 0 after it
    case.bus_reset(resync + 24, resync + 33)
    case.events.append(("resync_mark",))
    owing = [lane_strip(variant, 3, 1, k) for k in range(1, 4)]
    case.strip_hit(owing[0], 0, 2000, bx=0)
    case.strip_hit(owing[1], 1, 2000, bx=3)
    case.strip_hit(owing[2], 8, 2000, bx=10)

    # Worked: the hit before the reset is stale, and from the first cycle after it the lane owes none
    case.timed_worked = {"WB_STALE": [1]}
    case.expect = [single(variant, 0, owing[0]), single(variant, 1, owing[1]), single(variant, 8, owing[2])]
    case.counts = {("WB_STALE", 3): 0, ("WB_HITS", 3): 3, ("WB_LATE", 3): 0}
    return case


CASES_BOTH = [case_split3, case_whole3, case_split_frame, case_queue_late, case_queue_full, case_expiry,
              case_close_limit, case_budget_edge, case_resync_flight, case_core_config, case_after_early,
              case_long_runs, case_limit_max, case_limit_upper, case_close_resync, case_reset_resync,
              case_three_or_more, case_bus_reset_owed]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--variant", default="A")
    args = parser.parse_args()
    makers = CASES_A if args.variant == "A" else CASES_B
    makers = makers + [functools.partial(make, args.variant) for make in CASES_BOTH]
    makers += [functools.partial(case_stale_close, args.variant, which) for which in STALE_CLOSE]
    for make in makers:
        case = make()
        reference = Reference(case)
        reference.run()
        got = [(c, r) for _, c, r in sorted(reference.records)]

        # Check the hand-worked records and counts against the reference
        problems = []
        if hasattr(case, "expect") and got != case.expect:
            problems.append(f"reference gives {got}, worked {case.expect}")
        if hasattr(case, "after"):
            start, want = case.after
            later = [(c, r) for w, c, r in sorted(reference.records) if w >= start]
            if later != want:
                problems.append(f"after the resync the reference gives {later}, worked {want}")
        if hasattr(case, "clusters") and sorted(reference.emitted) != sorted(case.clusters):
            extra = sorted(set(reference.emitted) - set(case.clusters))[:4]
            missing = sorted(set(case.clusters) - set(reference.emitted))[:4]
            problems.append(f"clusters differ from the worked cut, extra {extra}, missing {missing}")
        if hasattr(case, "resync_close") and reference.resync_close != case.resync_close:
            problems.append(f"close delays at the resyncs {reference.resync_close}, "
                            f"worked {case.resync_close}")
        for name, value in getattr(case, "counts", {}).items():
            key = name if isinstance(name, tuple) else (name, 0)
            if reference.counters[key] != value:
                problems.append(f"{key[0]} of board {key[1]} {reference.counters[key]}, worked {value}")
        for step, board, kind in getattr(case, "first_cycle", []):
            if not any(c == 2 * step and e[0] == kind and e[2] == board for c, e in reference.timeline):
                problems.append(f"no {kind} of board {board} in the first cycle of step {step}")
        for name, values in getattr(case, "timed_worked", {}).items():
            got = [reference.value_at(name, board, cycle) for cycle, n, board in sorted(case.timed_reads)
                   if n == name]
            if got != values:
                problems.append(f"{name} read while the case runs gives {got}, worked {values}")
        for name in getattr(case, "nonzero", []):
            if sum(v for (counter, _), v in reference.counters.items() if counter == name) == 0:
                problems.append(f"{name} stays 0")
        for name in getattr(case, "zero", []):
            if sum(v for (counter, _), v in reference.counters.items() if counter == name) != 0:
                problems.append(f"{name} is not 0")
        if problems:
            raise SystemExit(f"gen_core: {case.name}: " + "; ".join(problems))
        reference.write(Path(args.out) / case.name)
        late = reference.counters[("LATE_DROPPED", 0)]
        full = reference.counters[("RECORD_QUEUE_FULL", 0)]
        expired = reference.counters[("EXTRACT_LATE", 0)]
        print(f"gen_core: {case.name}: {len(reference.records)} records, {late} late, {full} queue full, "
              f"{expired} expired", flush=True)


if __name__ == "__main__":
    main()
