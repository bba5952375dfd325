#!/usr/bin/env python3
"""Directed cases and expected records for the core testbench"""

import argparse
from pathlib import Path

D = 44
S = 2
W = 86
P = 90
SPLIT_LIMIT = 1366
POS_SHIFT = 7
PLANES = 16
LATENCY = 8
QUEUE = 32
BOARDS = 4
SLOTS = 8
FIRST_RESYNC = 4

VARIANTS = {"A": {"strips": 128, "largest": 8}, "B": {"strips": 64, "largest": 4}}


def time_u(ns):
    """Time in crossing in units of 25 ns / 16384."""
    return round(ns / 25.0 * 16384)


class Case:
    def __init__(self, name, variant="A"):
        self.name = name
        self.variant = variant
        self.events = []
        self.resyncs = [FIRST_RESYNC]
        self.reads = []
        self.writes = []
        self.timed_writes = []
        self.close = []

    def resync(self, step):
        self.resyncs.append(step)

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


def records_of(variant, oldest, hits, pos_shift=POS_SHIFT):
    """Records (crossing, record) of one cluster and whether it split."""
    rs = [h[1] for h in hits]
    crossings = sorted({r >> 12 for r in rs})
    if max(rs) - min(rs) <= SPLIT_LIMIT or len(crossings) == 1:
        parts = [hits]
    else:
        parts = [[h for h in hits if h[1] >> 12 == c] for c in crossings]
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
                     "CLUSTERS", "SPLITS"):
            self.counters[(name, 0)] = 0
        self.records = []
        self.pos_shift = dict(case.writes).get(0x204, POS_SHIFT)

    def count(self, name, board=0):
        self.counters[(name, board)] += 1

    def run(self):
        case = self.case
        last_resync = max(case.resyncs)
        end_step = last_resync + 200

        busy = {}

        # Events are given by bx after the most recent resync before them, listed in time order
        timeline = []
        resync_iter = iter(sorted(case.resyncs))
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
            timeline.append((cycle, event))
        timeline.sort(key=lambda item: item[0])
        self.timeline = timeline
        self.end_step = max([end_step] + [c // 2 + 120 for c, _ in timeline])

        # Window builder and array state
        bins = [dict() for _ in range(BOARDS)]
        marked = [[True] * 4 for _ in range(BOARDS)]
        resync_step = None
        array = {}
        free_cycle = 0
        last_write = -1
        by_cycle = {}
        for cycle, event in timeline:
            by_cycle.setdefault(cycle, []).append(event)

        bx = 0
        for step in range(0, self.end_step):
            if step in case.resyncs:
                bx = 0
                resync_step = step
                bins = [dict() for _ in range(BOARDS)]
                marked = [[False] * 4 for _ in range(BOARDS)]
                array = {}
                self.records = [r for r in self.records if r[0] < 2 * step]
                free_cycle = 2 * step
                last_write = 2 * step - 1
            elif step > 0:
                bx = (bx + 1) % 4096

            # Release bin N = k - D and step the array before this step's arrivals are stored
            newest = (bx - D) % 4096
            oldest = (newest - S + 1) % 4096
            clusters = self.step_array(array, bins, newest, oldest)

            # Extract in the next step, one cluster a cycle
            for hits in clusters:
                extract = max(2 * (step + 1), free_cycle)
                free_cycle = extract + 1
                if extract > 2 * (step + PLANES) + 1:
                    self.count("EXTRACT_OVERRUN")
                    continue
                self.count("CLUSTERS")
                records, split = records_of(self.variant, oldest, hits, self.pos_shift)
                if split:
                    self.count("SPLITS")
                for crossing, record in records:
                    write = max(extract + LATENCY, last_write + 1)
                    last_write = write
                    self.records.append((write, crossing, record))

            # Store the hits arriving in this step
            for cycle in (2 * step, 2 * step + 1):
                for event in by_cycle.get(cycle, []):
                    if event[0] == "marker":
                        marked[event[2]][event[3]] = True
                        continue
                    _, _, board, channel, crossing, time = event
                    lane = channel % 4
                    stale_window = resync_step is not None and step - resync_step < D
                    if not marked[board][lane] and stale_window:
                        self.count("WB_STALE", board)
                        continue
                    if (bx - crossing) % 4096 >= D:
                        self.count("WB_LATE", board)
                        continue
                    slots = bins[board].setdefault(crossing, [])
                    if len(slots) >= SLOTS:
                        self.count("WB_OVERFLOW", board)
                        continue
                    slots.append((channel, time >> 2))
                    self.count("WB_HITS", board)

    def step_array(self, array, bins, newest, oldest):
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
                if a and b_end and abs((a[1] >> 4) - (b_end[1] >> 4)) <= P:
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
                    and abs((candidates[i]["r"] >> 4) - (candidates[i + 1]["r"] >> 4)) <= W)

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
            for address, value, name in self.case.reads:
                f.write(f"REG {address:05x} {value:08x} {name}\n")
            for first, last, value in self.case.close:
                f.write(f"CLOSE {first} {2 * self.end_step if last is None else last} {value}\n")


COUNTERS = {
    "WB_LATE": 0x01300, "WB_OVERFLOW": 0x01301, "WB_STALE": 0x01302, "WB_HITS": 0x01303,
    "ARRAY_DUPLICATE": 0x210, "EXTRACT_OVERRUN": 0x211, "RECORD_QUEUE_FULL": 0x212,
    "UNPAIRED": 0x213, "CLUSTERS": 0x214, "SPLITS": 0x215,
}

DEFAULTS = [(0x200, 44, "CLOSE_DELAY"), (0x201, W, "LINK_WINDOW"), (0x202, SPLIT_LIMIT, "SPLIT_LIMIT"),
            (0x203, P, "PAIR_WINDOW"), (0x204, POS_SHIFT, "POS_SHIFT")]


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
    case.reads += DEFAULTS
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
    case.reads += DEFAULTS
    return case


def case_close_delay():
    case = Case("close_delay")
    case.markers()
    second = FIRST_RESYNC + 80

    # D = 50 written between the resyncs, then two values outside 16 to 60
    case.resync(second)
    case.timed_writes = [(2 * (FIRST_RESYNC + 30), 0x200, 50), (2 * (FIRST_RESYNC + 40), 0x200, 15),
                         (2 * (FIRST_RESYNC + 50), 0x200, 61)]

    # The close delay in use changes at the second resync, the cycle of the change left open
    case.close = [(0, 2 * second - 1, 44), (2 * second + 2, None, 50)]
    case.reads += [(0x200, 50, "CLOSE_DELAY")] + [d for d in DEFAULTS if d[0] != 0x200]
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
    core_words = [(0x210 + i, 0xFFFFFFFF) for i in range(6)]
    core_words += [(0x205, 0xFFFFFFFF), (0x207, 0x00000010), (0x208, 50), (0x209, 0), (0x20A, 0),
                   (0x20C, 0), (0x20F, 0xFFFFFFFF), (0x216, 0xFFFFFFFF), (0x280, 20), (0x2FF, 0xFFFFFFFF)]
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
    case.reads += DEFAULTS

    # Worked: the records of cluster3, duplicate and split, with the default settings throughout
    case.expect = [(40, record_a(44, 3, 1)), (70, record_a(9, 1, 3)), (200, record_a(40, 2, 2)),
                   (201, record_a(42, 2, 0))]
    return case


CASES_A = [case_single, case_cluster3, case_boundary, case_split, case_frame9, case_board8,
           case_duplicate, case_long_run, case_reach, case_resync, case_link_edge, case_split_edge,
           case_close_delay, case_read_only]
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
    case.reads.append((0x204, 6, "POS_SHIFT"))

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--variant", default="A")
    args = parser.parse_args()
    makers = CASES_A if args.variant == "A" else CASES_B
    for make in makers:
        case = make()
        reference = Reference(case)
        reference.run()

        # Check the hand-worked records against the reference
        if hasattr(case, "expect"):
            got = [(c, r) for _, c, r in sorted(reference.records)]
            if got != case.expect:
                raise SystemExit(f"gen_core: {case.name}: reference gives {got}, worked {case.expect}")
        reference.write(Path(args.out) / case.name)
        print(f"gen_core: {case.name}: {len(reference.records)} records", flush=True)


if __name__ == "__main__":
    main()
