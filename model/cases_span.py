# Clusters spanning three crossings

# The table comes before the import of model.cases, which registers it at its
# end, so that either module can be imported first
CASES = {
    "span_three_a": lambda: case_span_three("A"),
    "span_three_b": lambda: case_span_three("B"),
    "span_frame_full_a": lambda: case_span_frame_full("A"),
    "span_frame_full_b": lambda: case_span_frame_full("B"),
    "span_queue_limit_a": lambda: case_span_queue_limit("A"),
    "span_queue_limit_b": lambda: case_span_queue_limit("B"),
    "span_close_delay_a": lambda: case_span_close_delay("A"),
    "span_close_delay_b": lambda: case_span_close_delay("B"),
    "span_resync_a": lambda: case_span_resync("A"),
    "span_resync_b": lambda: case_span_resync("B"),
    "span_clock_loss_a": lambda: case_span_clock_loss("A"),
    "span_clock_loss_b": lambda: case_span_clock_loss("B"),
    "late_records_b": lambda: case_late_records_b(),
    "span_split_limit_a": lambda: case_span_split_limit("A"),
    "span_split_limit_b": lambda: case_span_split_limit("B"),
    "span_close_resync_a": lambda: case_span_close_resync("A"),
    "overrun_count_a": lambda: case_overrun_count(),
}

import numpy as np  # noqa: E402

from model.cases import FIRST_RESYNC, array_times, drop, hit_array, strip_event, traffic  # noqa: E402
from model import array, cases_clock, chain, events, packet, splitter  # noqa: E402
from model.cases_meet import MeetCase  # noqa: E402
from model.events import CROSSING_PS  # noqa: E402

REG_LATE_DROPPED = packet.REG_LATE_DROPPED
REG_EXTRACT_LATE = packet.REG_EXTRACT_LATE
REG_QUEUE_FULL = packet.REG_QUEUE_FULL
REG_OVERRUN = packet.REG_OVERRUN

# Strip times in ns after the start of crossing N of clusters of C strips in
# variant A. Each steps through N, N + 1 and N + 2 and so splits into three
# parts at the default SPLIT_LIMIT: two, four and two strips; one, four and
# three; the same falling with the strip; and a V whose middle part has the
# part of crossing N inside it.
SPANS_A = (
    (18.0, 24.0, 30.0, 36.0, 42.0, 48.0, 54.0, 60.0),
    (24.0, 26.5, 32.0, 38.0, 44.0, 50.5, 53.0, 58.5),
    (60.0, 54.0, 48.0, 42.0, 36.0, 30.0, 24.0, 18.0),
    (52.0, 45.0, 38.0, 31.0, 24.0, 30.0, 36.0, 42.0),
)

# Truncated mean times (r >> 4) of the four strips of a variant B cluster
# relative to crossing N. Three links of at most LINK_WINDOW (86) reach from
# the end of N into N + 2 only from 254 or 255 to 512 or 513, so each
# cluster splits into its first strip, the two inner strips and its last
# strip, rising or falling with the strip.
SPANS_B = (
    (255, 341, 427, 512),
    (512, 426, 340, 254),
    (254, 340, 426, 512),
    (513, 427, 341, 255),
)


# Clusters of C strips over two crossings whose spread stays within the
# default SPLIT_LIMIT, with the median in N or in N + 1
WHOLE_A = (
    (21.0, 22.0, 23.0, 24.0, 25.5, 26.5, 27.5, 28.5),
    (22.5, 23.5, 25.5, 26.0, 26.5, 27.0, 28.0, 29.0),
)
WHOLE_B = (
    (230, 250, 270, 290),
    (236, 262, 258, 300),
)


class SpanCase(MeetCase):
    """A case whose placed clusters keep their boards free of traffic around them."""

    def __init__(self, *args):
        super().__init__(*args)
        self.quiet = []
        self.placed_records = []

    def place(self, hits, records=()):
        """Placed hits, and the (crossing, first strip, size) of each record they must give."""
        self.add(hits)
        boards = np.unique(hits["board"]).tolist()
        self.quiet.append((int(hits["crossing"].min()) - 3, int(hits["crossing"].max()) + 3, boards))
        self.placed_records.extend(records)

    def add_quiet_traffic(self, seed, first, count):
        hits = traffic(seed, self.variant, first, count)
        for low, high, boards in self.quiet:
            hits = drop(hits, first=low, last=high, boards=boards)
        self.add_traffic(hits)

    def need_records(self, written=True):
        """Every listed record written, or with written False, none of them."""
        variant = self.variant
        expected = list(self.placed_records)
        self.placed_records = []

        def found(model):
            records = {(crossing, splitter.decode(variant, record)[:2])
                       for crossing, record, _ in model.packet.written_records}
            return [(crossing, (first, size)) in records for crossing, first, size in expected]

        if written:
            self.need("a placed record is not written", lambda model: all(found(model)))
        else:
            self.need("a record that must be lost is written", lambda model: not any(found(model)))


def relative_times(case, strip, end, times_ps):
    """Relative times of hits on one strip end at times_ps after the start of the oldest bin."""
    board, channel = events.strip_channel(strip, case.variant, end)
    times = np.asarray(times_ps, np.float64)
    crossings = np.floor(times / CROSSING_PS).astype(np.int64)
    return (crossings << 12) + array_times(case, int(board), int(channel),
                                           times - crossings * CROSSING_PS)


def pair_search(grid, time_a, time_b, accept, difference_ps=1000.0):
    """Indices into grid of the end A and end B times whose mean r meets accept(r), and that r.

    time_a and time_b are the relative times of each end at the grid times. Of the pairs within
    the pair window, the one whose ends lie closest to difference_ps apart is taken. None when no
    pair fits.
    """
    mean = (time_a[:, None] + time_b[None, :]) >> 1
    apart = np.abs((time_a[:, None] >> 4) - (time_b[None, :] >> 4))
    chosen = np.argwhere(accept(mean) & (apart <= array.PAIR_WINDOW_DEFAULT))
    if chosen.size == 0:
        return None
    miss = np.abs(grid[chosen[:, 0]] - grid[chosen[:, 1]] - difference_ps)
    first, second = chosen[np.argmin(miss)]
    return first, second, int(mean[first, second])


def strip_hits(case, strip, crossing, centre_ps, accept, difference_ps=1000.0):
    """Hits of one strip near centre_ps whose relative time r meets accept(r), and that r.

    In variant B the two ends are placed about difference_ps apart and r is their mean.
    """
    grid = centre_ps + np.arange(-3000.0, 3000.0, 10.0)
    if case.variant == "A":
        relative = relative_times(case, strip, 0, grid)
        chosen = np.flatnonzero(accept(relative))
        if chosen.size == 0:
            raise ValueError(f"{case.name}: no time of strip {strip} meets the condition")
        pick = chosen[np.argmin(np.abs(grid[chosen] - centre_ps))]
        return strip_event("A", [strip], crossing, [grid[pick] / 1000.0]), int(relative[pick])
    found = pair_search(grid, relative_times(case, strip, 0, grid), relative_times(case, strip, 1, grid),
                        accept, difference_ps)
    if found is None:
        raise ValueError(f"{case.name}: no end times of strip {strip} meet the condition")
    first, second, mean = found
    hits = []
    for end, time_ps in ((0, grid[first]), (1, grid[second])):
        board, channel = events.strip_channel(strip, "B", end)
        hits.append(hit_array(board, channel, crossing, time_ps))
    return np.concatenate(hits), mean


def cluster_hits(case, first, crossing, pattern, exact=None):
    """Hits of one cluster from its first strip, and the relative time of every strip.

    The pattern holds strip times in ns for variant A and truncated mean times
    (r >> 4) for variant B. exact maps a strip index to the exact relative
    time that it must have instead.
    """
    exact = exact or {}
    hits, relative = [], []
    for index, value in enumerate(pattern):
        strip = first + index
        if index in exact:
            centre = (exact[index] + 1) * CROSSING_PS / 4096
            accept = lambda r, target=exact[index]: r == target
        elif case.variant == "A":
            relative.append(int(relative_times(case, strip, 0, [value * 1000.0])[0]))
            hits.append(strip_event("A", [strip], crossing, [value]))
            continue
        else:
            centre = (16 * value + 8) * CROSSING_PS / 4096
            accept = lambda r, value=value: (r >> 4) == value
        strip_part, r = strip_hits(case, strip, crossing, centre, accept)
        hits.append(strip_part)
        relative.append(r)
    return np.concatenate(hits), relative


def parts_of(first, crossing, relative, split_limit=splitter.SPLIT_LIMIT_DEFAULT):
    """(crossing, first strip, size) of every record that a cluster gives."""
    strips = first + np.arange(len(relative))
    hits = [(int(strip), r) for strip, r in zip(strips, relative)]
    parts, _ = splitter.parts_of(hits, split_limit)
    records = []
    for part in parts:
        median = part[splitter.weighted_median(part)][1]
        low = min(strip for strip, _ in part)
        high = max(strip for strip, _ in part)
        records.append((crossing + (median >> 12), low, high - low + 1))
    return records


def place_cluster(case, first, crossing, pattern, split_limit=splitter.SPLIT_LIMIT_DEFAULT, exact=None):
    """Place one cluster and return its records and spread."""
    hits, relative = cluster_hits(case, first, crossing, pattern, exact)
    records = parts_of(first, crossing, relative, split_limit)
    case.place(hits, records)
    return records, max(relative) - min(relative)


def spread_of(case, first, pattern, exact=None):
    _, relative = cluster_hits(case, first, 0, pattern, exact)
    return max(relative) - min(relative), relative


def case_span_three(variant):
    case = SpanCase(f"span_three_{variant.lower()}", variant, 161,
                    "clusters of C strips over three crossings among rated-rate traffic, split or whole")
    case.begin()
    strips, largest = array.VARIANTS[variant]
    spans = SPANS_A if variant == "A" else SPANS_B
    whole = WHOLE_A if variant == "A" else WHOLE_B
    first = FIRST_RESYNC + 20
    base = first + 60
    write_at = first + 800

    # Split clusters across the array at the default SPLIT_LIMIT
    three = 0
    for index in range(12):
        crossing = base + 24 * index
        strip = (index * 37) % (strips - largest)
        records, _ = place_cluster(case, strip, crossing, spans[index % len(spans)])
        if len(records) != 3:
            raise AssertionError(f"{case.name}: cluster at {crossing} gives {len(records)} records")
        three += 1

    # Place clusters over two crossings within the limit
    for index, pattern in enumerate(whole):
        crossing = base + 12 + 48 * index
        records, _ = place_cluster(case, (index * 23 + 5) % (strips - largest), crossing, pattern)
        if len(records) != 1:
            raise AssertionError(f"{case.name}: whole cluster at {crossing} is split")
    case.note(f"From crossing {base}, 12 clusters of {largest} strips step through three crossings"
              " each and split into three parts, and clusters of two crossings that spread less than"
              " SPLIT_LIMIT stay whole. Traffic leaves their boards free from 3 crossings before to 3"
              " after them.")

    # Raise SPLIT_LIMIT to the spread of one cluster over three crossings
    limit, relative = spread_of(case, 0, spans[0])
    step = 2 if variant == "A" else 1
    case.write(write_at, chain.REG_SPLIT_LIMIT, limit)
    case.expect(chain.REG_SPLIT_LIMIT, limit)
    later = write_at + 100
    kept = split = 0
    for index in range(8):
        crossing = later + 30 * index
        strip = 0 if index == 0 else (index * 29 + 11) % (strips - largest)
        pattern = spans[0] if index < 2 else spans[index % len(spans)]
        exact = None
        if index == 1:
            _, shape = spread_of(case, strip, pattern)
            exact = {int(np.argmax(shape)): min(shape) + limit + step}
        records, spread = place_cluster(case, strip, crossing, pattern, limit, exact)
        if len(records) == 1:
            kept += 1
        else:
            split += 1
        if index == 0 and (spread != limit or len(records) != 1):
            raise AssertionError(f"{case.name}: cluster at the limit spreads {spread}")
        if index == 1 and (spread != limit + step or len(records) != 3):
            raise AssertionError(f"{case.name}: cluster beyond the limit spreads {spread}")
    case.note(f"SPLIT_LIMIT is written {limit} at crossing {write_at}, with no cluster emitted"
              f" around the write. From crossing {later} a cluster over three crossings spreads"
              f" exactly {limit} and stays whole, one spreads {limit + step} and splits, and"
              f" {kept - 1} more stay whole and {split - 1} split.")
    case.need_records()
    case.need(f"fewer than {three + split} clusters split into three parts",
              lambda model: model.packet.splits3 >= three + split)

    # Add traffic, stopped around the write
    case.add_quiet_traffic(case.seed, first, write_at - 60 - first)
    case.add_quiet_traffic(case.seed + 1, write_at + 20, 600)
    case.final_reads(write_at + 720, extra=[chain.REG_SPLIT_LIMIT])
    return case


def pair_strip(case, strip, crossing, time_a_ns, time_b_ns):
    """Both ends of a variant B strip at fixed times, and their mean relative time."""
    times = (time_a_ns * 1000.0, time_b_ns * 1000.0)
    hits = []
    for end, time_ps in enumerate(times):
        board, channel = events.strip_channel(strip, "B", end)
        hits.append(hit_array(board, channel, crossing, time_ps))
    mean = (int(relative_times(case, strip, 0, [times[0]])[0])
            + int(relative_times(case, strip, 1, [times[1]])[0])) >> 1
    return np.concatenate(hits), mean


def case_span_frame_full(variant):
    case = SpanCase(f"span_frame_full_{variant.lower()}", variant, 162,
                    "a part of a three-crossing split assigned to a crossing that already holds 8 records")
    case.begin()
    strips, largest = array.VARIANTS[variant]
    spans = SPANS_A if variant == "A" else SPANS_B
    singles = FRAME_FULL_STRIPS[variant]
    split_strip = strips - largest - 4
    base = FIRST_RESYNC + 100

    # Fill crossing N with single strips, then split a cluster above them
    full = []
    case.place(strip_event(variant, singles, base, 10.0 + 1.5 * np.arange(len(singles))),
               [(base, strip, 1) for strip in singles])
    hits, relative = cluster_hits(case, split_strip, base, spans[0])
    records = parts_of(split_strip, base, relative)
    case.place(hits, records[1:])
    full.append(records[0])

    # Fill crossing N + 1 from bin N, then split a cluster above them
    later = base + 40
    for strip in singles:
        if variant == "A":
            hits, relative = cluster_hits(case, strip, later, (24.0, 26.0, 27.0))
            case.place(hits, parts_of(strip, later, relative))
        else:
            hits, mean = pair_strip(case, strip, later, 26.5, 24.7)
            if mean >> 12 != 1:
                raise AssertionError(f"{case.name}: strip {strip} is not assigned to N + 1")
            case.place(hits, [(later + 1, strip, 1)])
    hits, relative = cluster_hits(case, split_strip, later, spans[0])
    records = parts_of(split_strip, later, relative)
    case.place(hits, records[::2])
    full.append(records[1])

    case.note(f"Crossing {base} has 8 single-strip clusters below a cluster of {largest} strips that"
              f" splits over crossings {base} to {base + 2}, so its first part finds the frame full."
              f" At crossing {later}, 8 clusters emitted with bin {later} are assigned to"
              f" {later + 1}, and the middle part of the split cluster above them finds that"
              " frame full. The other parts are written.")
    case.need_records()
    case.placed_records = full
    case.need_records(written=False)
    case.expect(0x101, 2)
    case.expect(0x102, 20)
    case.expect(0x215, 2)
    case.final_reads(later + 200)
    return case


FRAME_FULL_STRIPS = {
    "A": [3, 15, 27, 40, 52, 64, 77, 90],
    "B": [1, 7, 13, 19, 25, 31, 37, 43],
}


# Strip times in ns of a five-strip cluster over three crossings in variant A.
# Four strips cannot reach from crossing N into N + 2 in variant A, because
# no fine code of the power-up table gives an array time above about 4020.
SPAN_FIVE = (21.0, 28.0, 35.0, 42.5, 50.3)

# First strips of the cluster groups of a board (A) or a half (B). The A
# groups start on every lane of the board in turn, so the lane that carries
# two words of a cluster changes from group to group. Strip 30 carries the
# single strips, and its neighbours stay empty.
GROUPS = {"A": (0, 6, 13, 19, 24), "B": (0, 5, 10, 15, 20, 25)}
SINGLE_STRIP = 30


def burst(case, start, count, interval, singles=0, ready_after=None):
    """Split clusters one every interval crossings, taking turns over boards and groups.

    With singles, every cluster of that many has a single strip of another
    board or half in its crossing. With ready_after, every word is ready that many crossings after
    its hit instead of after the FE latency. Returns the records offered.
    """
    variant = case.variant
    pattern = SPAN_FIVE if variant == "A" else SPANS_B[0]
    sections = 4 if variant == "A" else 2
    groups = GROUPS[variant]
    records = 0
    for index in range(count):
        crossing = start + int(index * interval)
        section = index % sections
        first = 32 * section + groups[(index // sections) % len(groups)]
        hits, relative = cluster_hits(case, first, crossing, pattern)
        parts = parts_of(first, crossing, relative)
        if len(parts) != 3:
            raise AssertionError(f"{case.name}: burst cluster at {crossing} gives {len(parts)} parts")
        records += 3
        if singles and index % singles == singles - 1:
            strip = 32 * ((section + 1) % sections) + SINGLE_STRIP
            hits = np.concatenate([hits, strip_event(variant, [strip], crossing, [12.0])])
            records += 1
        case.add(hits, None if ready_after is None else hits["crossing"] + ready_after)
    return records


def arrival_margin(case, first):
    """Fewest crossings by which a hit of crossing first or later reaches its builder before its bin closes."""
    items = case.items
    chosen = (items["kind"] == 0) & (items["crossing"] >= first)
    arrival = items["recv"][chosen] + chain.RX_LATENCY
    return int((items["crossing"][chosen] + case.model.delay - arrival).min())


def case_span_queue_limit(variant):
    case = SpanCase(f"span_queue_limit_{variant.lower()}", variant, 163,
                    "three-part bursts that hold the record queue at its limit, at D = 44 and 16")
    case.begin()
    base = FIRST_RESYNC + 100

    # Send a dense burst at the default close delay
    if variant == "A":
        count, interval, singles = 20, 0.5, 3
    else:
        count, interval, singles = 12, 0.6, 3
    offered = burst(case, base, count, interval, singles)
    end = base + int(count * interval)
    case.note(f"From crossing {base}, {count} clusters split over three crossings come one every"
              f" {interval} crossings, with a single strip beside every third of them,"
              f" {offered} records in all. Their parts fill the record queue faster than the port"
              " empties it, so records that could no longer meet their deadline are dropped before"
              " the port.")
    case.need("no record dropped before the port at D = 44", lambda model: model.packet.dropped > 0)
    check = end + 120
    for address in (0x100, REG_LATE_DROPPED, REG_QUEUE_FULL, 0x102):
        case.read(check, address)

    # Take D = 16 at the second resync and burst up to what the lanes carry
    resync = check + 300
    case.write(check + 100, chain.REG_CLOSE_DELAY, 16)
    case.resync(resync)
    start = resync + 30
    if variant == "A":
        count, interval = 60, 1.15
    else:
        count, interval = 40, 1.7
    offered = burst(case, start, count, interval, ready_after=0)
    case.need("a hit of the D = 16 burst reaches its builder less than 2 crossings before its bin"
              " closes", lambda model: arrival_margin(case, start) >= 2)
    for board in range(4):
        case.expect(chain.board_address(board, 0x300), 0)
    case.note(f"At D = 16 a word sent at the assumed FE latency of 8 crossings reaches its window"
              f" builder after its bin closes (8 + 3.3 on the lane + {chain.RX_LATENCY} received), so"
              f" the second burst sends every word from the start of its own crossing and keeps every"
              f" hit at least 2 crossings clear of the close. {count} clusters come one every"
              f" {interval} crossings from crossing {start}, {offered} records, as many as the lanes"
              " carry within that margin.")
    if variant == "A":
        case.need("RECORD_QUEUE_FULL does not count at D = 16", lambda model: model.packet.queue_full > 0)
        case.note("Each cluster gives three records from five words, so the record queue grows by"
                  " about one record a step and fills, and RECORD_QUEUE_FULL counts.")
    else:
        case.need("the queue fills at D = 16", lambda model: model.packet.queue_full == 0)
        case.note("RECORD_QUEUE_FULL cannot count here. A cluster over three crossings has 8 words in"
                  " variant B, and the 16 lanes deliver at most 4.8 words a crossing within the"
                  " margin, so such clusters give at most 1.8 records a step against the 2 that the"
                  " port takes. The queue holds a few records at most, and at the rated mean of 1.6"
                  " hits a crossing it cannot fill in either variant.")
    case.expect(0x100, 0)
    case.expect(chain.REG_CLOSE_DELAY, 16)
    case.final_reads(start + int(count * interval) + 150, extra=[chain.REG_CLOSE_DELAY])
    return case


def single(case, strip, crossing, time_ns=12.0):
    """One strip alone, placed, with its record."""
    case.place(strip_event(case.variant, [strip], crossing, [time_ns]), [(crossing, strip, 1)])


def in_time_set(case, base):
    """Single strips and split clusters, one cluster a step and ten steps apart.

    At the largest close delay the first record of a crossing has one port cycle, the first of
    step N + 60, so each crossing holds one cluster. Returns the records that they give.
    """
    strips, largest = array.VARIANTS[case.variant]
    spans = SPANS_A if case.variant == "A" else SPANS_B
    single(case, 5, base)
    place_cluster(case, 20, base + 10, spans[0])
    single(case, 3, base + 20)
    place_cluster(case, strips - largest - 2, base + 30, spans[1])
    single(case, 9, base + 40, 6.0)
    single(case, strips - 9, base + 50, 18.0)
    place_cluster(case, 12, base + 60, spans[2])
    return 1 + 3 + 1 + 3 + 1 + 1 + 3


def case_span_close_delay(variant):
    case = SpanCase(f"span_close_delay_{variant.lower()}", variant, 164,
                    "CLOSE_DELAY 53 with single and three-crossing clusters, and 54 refused")
    largest_delay = packet.delay_max(array.BINS_DEFAULT)
    case.begin([(chain.REG_CLOSE_DELAY, largest_delay)])
    base = FIRST_RESYNC + 100
    records = in_time_set(case, base)
    case.note(f"CLOSE_DELAY is written {largest_delay} before the first resync. A single strip alone,"
              " a split cluster, a single strip, a split cluster, two single strips and a split"
              " cluster follow 10 crossings apart. The first record of every crossing is written in"
              " one of the last two cycles in which the core gives it the port, the second of step"
              f" N + 59 and the first of N + 60, and {records} records are written.")

    # Refuse one above the largest
    write_at = base + 200
    case.write(write_at, chain.REG_CLOSE_DELAY, largest_delay + 1)
    case.read(write_at + 50, chain.REG_CLOSE_DELAY, largest_delay)
    resync = write_at + 200
    case.resync(resync)
    again = resync + 100
    records += in_time_set(case, again)
    case.note(f"CLOSE_DELAY {largest_delay + 1} is refused at crossing {write_at} and reads back"
              f" {largest_delay}. After the resync at {resync} the same clusters follow from"
              f" {again}, and every record is written again. With D = {largest_delay + 1} none of"
              " the first records of a step would be in time.")
    case.need_records()
    case.need("a record dropped for its deadline", lambda model: model.packet.dropped == 0)
    case.need("fewer than 10 records written in the last two cycles in time",
              lambda model: sum(cycle >= packet.port_limit(crossing) - 1
                                for crossing, _, cycle in model.packet.written_records) >= 10)
    case.expect(0x100, 0)
    case.expect(REG_LATE_DROPPED, 0)
    case.expect(0x102, records)
    case.expect(chain.REG_CLOSE_DELAY, largest_delay)
    case.final_reads(again + 200, extra=[chain.REG_CLOSE_DELAY])
    return case


# Oldest crossings, before a resync or a crossing-clock stop at R, of split
# clusters caught at each stage of the board
IN_FLIGHT = (
    (-12, "with its words on the lanes"),
    (-28, "in the window builders"),
    (-40, "in the window builders with bins that close just after R"),
    (-46, "with two bins in the array"),
)


def stage_text(stages):
    return ", ".join(f"R - {-offset} {text}" for offset, text in stages)


def place_in_flight(case, instant, stages):
    """One split cluster for each stage before instant; the hits and records of each."""
    strips, largest = array.VARIANTS[case.variant]
    spans = SPANS_A if case.variant == "A" else SPANS_B
    placed = []
    for index, (offset, _) in enumerate(stages):
        first = (index * 2 * (largest + 2)) % (strips - largest)
        hits, relative = cluster_hits(case, first, instant + offset, spans[index % len(spans)])
        records = parts_of(first, instant + offset, relative)
        case.place(hits, records)
        placed.append((hits, records))
    case.placed_records = []
    return placed


def case_span_resync(variant):
    case = SpanCase(f"span_resync_{variant.lower()}", variant, 165,
                    "resync while clusters over three crossings are at every stage of the core")
    case.begin()
    first = FIRST_RESYNC + 20
    resync = FIRST_RESYNC + 700
    stages = IN_FLIGHT + ((-48, "extracted in step R - 1 with its records in the splitter"),
                          (-58, "with its records written for slots after R"))
    placed = place_in_flight(case, resync, stages)
    case.placed_records = [record for _, records in placed[:-1] for record in records]
    case.need_records(written=False)
    case.placed_records = placed[-1][1]
    case.need_records()
    case.resync(resync)
    case.note(f"The resync comes at crossing R = {resync}, with a split cluster of each of these"
              f" crossings in flight: {stage_text(stages)}. The resync empties every stage, so none"
              " of their records is written except those of R - 58, whose slots fall in the 64 idle"
              " slots after the resync. Nothing from before the resync is sent.")

    # Count the stale words of the cluster on the lanes
    stale = placed[0][0]
    for board in range(4):
        case.expect(chain.board_address(board, 0x302), int((stale["board"] == board).sum()))
    case.need("three-part splits other than those of R - 48 and R - 58",
              lambda model: model.packet.splits3 == 2)

    case.add_quiet_traffic(case.seed, first, resync - 70 - first)
    case.add_quiet_traffic(case.seed + 1, resync + 20, 600)
    case.expect(chain.REG_RESYNCS, 2)
    case.final_reads(resync + 720)
    return case


def case_span_clock_loss(variant):
    case = SpanCase(f"span_clock_loss_{variant.lower()}", variant, 166,
                    "crossing clock lost while clusters over three crossings are at every stage of the core")
    case.begin()
    stop = FIRST_RESYNC + 700
    stages = IN_FLIGHT + ((-49, "extracted in step R - 2 with its records in the splitter"),)
    placed = place_in_flight(case, stop, stages)
    case.placed_records = [record for _, records in placed for record in records]
    case.need_records(written=False)
    hits = traffic(case.seed, variant, FIRST_RESYNC + 20, stop - 45 - FIRST_RESYNC - 20)
    for low, high, boards in case.quiet:
        hits = drop(hits, first=low, last=high, boards=boards)
    case.add_traffic(drop(hits, first=stop - cases_clock.QUIET_BEFORE, last=stop - cases_clock.QUIET_AFTER,
                          boards=range(4)))
    _, resync = cases_clock.lose_clock(case, stop)
    case.note(f"The crossing clock stops at crossing R = {stop}, with a split cluster of each of these"
              f" crossings in flight: {stage_text(stages)}. No other hit lies in crossings"
              f" R - {cases_clock.QUIET_BEFORE} to R - {cases_clock.QUIET_AFTER}. The hold empties"
              " every stage and resets the counters, so none of the records is written or sent, and"
              f" the counters count only the traffic after the resync at {resync}.")
    case.add_quiet_traffic(case.seed + 1, resync + 20, 600)
    case.expect(chain.REG_RESYNCS, 2)
    case.final_reads(resync + 720, exclude={"alignment losses"})
    return case


def deadline_set(case, base):
    """Clusters that meet or miss their deadline at the largest close delay; the records that miss it."""
    for index, strip in enumerate((5, 20, 38, 55)):
        single(case, strip, base + 10 * index)
    for strip in (10, 30, 50):
        single(case, strip, base + 40)
    place_cluster(case, 20, base + 50, SPANS_B[0])
    single(case, 40, base + 50)
    place_cluster(case, 44, base + 59, (250, 300, 310))
    return [(base + 40, 50, 1), (base + 50, 40, 1)]


def case_late_records_b():
    case = SpanCase("late_records_b", "B", 167,
                    "records at their deadline at the largest CLOSE_DELAY, 60 and 55 refused, then 44")
    largest_delay = packet.delay_max(array.BINS_DEFAULT)
    case.begin([(chain.REG_CLOSE_DELAY, largest_delay)])
    base = FIRST_RESYNC + 100
    missed = deadline_set(case, base)
    case.note(f"At D = {largest_delay} four single strips 10 crossings apart are written in the second"
              " cycle of step N + 59, the first of the two cycles in which the core gives them the"
              f" port. Of three single strips in crossing {base + 40}, the third cannot be extracted"
              " in time, so it is dropped without extraction and counted in EXTRACT_LATE. In crossing"
              f" {base + 50} a split cluster is extracted first and its three records are written;"
              " the single strip above it is extracted in time, but its record would reach the port"
              " behind the three parts, after its deadline, and is dropped in the queue. A cluster of"
              f" crossings {base + 59} and {base + 60} assigned to {base + 60} is emitted one step"
              " early and written in time.")
    check = base + 150
    for address, value in ((0x100, 0), (0x102, None), (REG_EXTRACT_LATE, 1), (REG_LATE_DROPPED, 1)):
        case.read(check, address, value)

    # Refuse 60 and 55, and keep D at the next resync
    for index, value in enumerate((60, 55)):
        case.write(check + 100 + 100 * index, chain.REG_CLOSE_DELAY, value)
        case.read(check + 150 + 100 * index, chain.REG_CLOSE_DELAY, largest_delay)
    second = check + 400
    case.resync(second)
    missed += deadline_set(case, second + 100)
    check = second + 250
    for address, value in ((0x100, 0), (0x102, None), (REG_EXTRACT_LATE, 2), (REG_LATE_DROPPED, 2)):
        case.read(check, address, value)

    # Repeat the clusters at D = 44
    case.write(check + 100, chain.REG_CLOSE_DELAY, 44)
    third = check + 300
    case.resync(third)
    deadline_set(case, third + 100)
    case.note(f"CLOSE_DELAY 60 and 55 are refused, so the resync at {second} keeps D ="
              f" {largest_delay} and the same clusters from {second + 100} fare the same. After 44"
              f" is written and the resync at {third}, the clusters from {third + 100} are all"
              " written. LATE_RECORDS stays 0 throughout.")
    case.placed_records = [record for record in case.placed_records if record not in missed]
    case.need_records()
    case.placed_records = missed
    case.need_records(written=False)
    case.expect(0x100, 0)
    case.expect(REG_LATE_DROPPED, 2)
    case.expect(REG_EXTRACT_LATE, 2)
    case.expect(chain.REG_CLOSE_DELAY, 44)
    case.final_reads(third + 300, extra=[chain.REG_CLOSE_DELAY])
    return case


# Truncated relative times (r >> 4) of clusters over three crossings that spread more than 8191, the
# largest value of a 13-bit SPLIT_LIMIT. Variant A links eight strips at the default LINK_WINDOW of 86,
# and variant B links four strips by up to 250 window units, so its case raises LINK_WINDOW to 255. The
# power-up table reaches no time in the last 6 window units of each TDC tick, so every value lies below
# them.
WIDE_A = (
    (2, 88, 172, 258, 344, 428, 514, 600),
    (600, 514, 428, 344, 258, 172, 88, 2),
    (20, 106, 192, 278, 364, 448, 534, 620),
)
WIDE_B = (
    (16, 266, 516, 740),
    (740, 516, 266, 16),
    (40, 290, 530, 708),
)
WIDE_WINDOW_B = 255
SPLIT_LIMIT_MAX = 16383


def unit_cluster(case, first, crossing, units):
    """Hits of one cluster from its first strip whose truncated relative times are units."""
    hits, relative = [], []
    for index, value in enumerate(units):
        centre = (16 * value + 8) * CROSSING_PS / 4096
        accept = lambda r, value=value: (r >> 4) == value
        strip_part, r = strip_hits(case, first + index, crossing, centre, accept)
        hits.append(strip_part)
        relative.append(r)
    return np.concatenate(hits), relative


def case_span_split_limit(variant):
    case = SpanCase(f"span_split_limit_{variant.lower()}", variant, 168,
                    "SPLIT_LIMIT 16383 with clusters over three crossings that spread more than 8191")
    settings = [(chain.REG_SPLIT_LIMIT, SPLIT_LIMIT_MAX)]
    if variant == "B":
        settings.append((chain.REG_LINK_WINDOW, WIDE_WINDOW_B))
    case.begin(settings)
    strips, largest = array.VARIANTS[variant]
    patterns = WIDE_A if variant == "A" else WIDE_B
    first = FIRST_RESYNC + 20
    base = first + 60

    # Place the wide clusters, each of which a 13-bit limit of 8191 would split into three parts
    spreads = []
    for index in range(12):
        crossing = base + 24 * index
        strip = (index * 37) % (strips - largest)
        hits, relative = unit_cluster(case, strip, crossing, patterns[index % len(patterns)])
        records = parts_of(strip, crossing, relative, SPLIT_LIMIT_MAX)
        if len(records) != 1 or len(parts_of(strip, crossing, relative, 8191)) != 3:
            raise AssertionError(f"{case.name}: cluster at {crossing} does not tell 14 bits from 13")
        case.place(hits, records)
        spreads.append(max(relative) - min(relative))
    case.note(f"SPLIT_LIMIT is written {SPLIT_LIMIT_MAX} before the first resync. From crossing {base}, 12"
              f" clusters of {largest} strips over three crossings spread {min(spreads)} to {max(spreads)}"
              " and each gives one whole record. A limit cut to 13 bits (8191) would split every one of"
              " them into three parts.")
    if variant == "B":
        case.note(f"LINK_WINDOW is written {WIDE_WINDOW_B}, since four strips at the default of 86"
                  " spread at most about 4128.")
    case.need_records()
    case.need("a cluster over three crossings split", lambda model: model.packet.splits3 == 0)

    # Add traffic, which never splits either
    case.add_quiet_traffic(case.seed, first, 24 * 12 + 100)
    case.expect(chain.REG_SPLIT_LIMIT, SPLIT_LIMIT_MAX)
    case.expect(0x215, 0)
    extra = [chain.REG_SPLIT_LIMIT] + ([chain.REG_LINK_WINDOW] if variant == "B" else [])
    case.final_reads(base + 24 * 12 + 200, extra=extra)
    return case


# Assumed figure, measured in the testbench. A host write sent at the start of crossing A reaches the
# core registers in the first cycle of step A + WRITE_LANDS. About one write in 20 reaches them a cycle
# earlier, in the last cycle of the step before, as the Ethernet clock drifts against the crossing clock.
# A case that places a write in the first cycle of a resync step fails, and does not pass by chance,
# when its write comes that cycle early.
WRITE_LANDS = 47

# Close delays of the resync case, and the crossings after a hit at which a late word is sent. It
# reaches its window builder about 25 crossings after its hit, late at D = 20 and in time at 44.
CLOSE_LOW = 20
LATE_READY = 16


def probe_set(case, crossing, late):
    """Four strips sent on time and four sent late crossings after their hit, with the records of each."""
    strips, _ = array.VARIANTS[case.variant]
    on_time, delayed = [], []
    for index in range(4):
        strip, hit = 5 + 13 * index, crossing + 10 * index
        case.add(strip_event(case.variant, [strip], hit, [12.0]))
        on_time.append((hit, strip, 1))
        strip, hit = strips - 6 - 11 * index, crossing + 10 * index + 5
        hits = strip_event(case.variant, [strip], hit, [9.0])
        case.add(hits, hits["crossing"] + late)
        delayed.append((hit, strip, 1))
    return on_time, delayed


def case_span_close_resync(variant):
    case = SpanCase(f"span_close_resync_{variant.lower()}", variant, 169,
                    "CLOSE_DELAY 0x6C taken as 44 before a resync, and a write in a resync step kept for the"
                    " resync after it")
    case.begin([(chain.REG_CLOSE_DELAY, CLOSE_LOW)])
    resyncs = [FIRST_RESYNC + 400 * k for k in range(4)]

    # Land 0x6C in the step before the second resync
    sent = resyncs[1] - 1 - WRITE_LANDS
    case.line(sent, f"REG W {sent} {chain.REG_CLOSE_DELAY:x} 6c")
    case.resync(resyncs[1])
    case.actions.append((resyncs[1] - 1, "write", (chain.REG_CLOSE_DELAY, 0x6C)))
    case.read(resyncs[1] + 50, chain.REG_CLOSE_DELAY, 44)

    # Land CLOSE_LOW in the first cycle of the third resync step
    sent = resyncs[2] - WRITE_LANDS
    case.line(sent, f"REG W {sent} {chain.REG_CLOSE_DELAY:x} {CLOSE_LOW:x}")
    case.resync(resyncs[2])
    case.actions.append((resyncs[2], "write", (chain.REG_CLOSE_DELAY, CLOSE_LOW)))
    case.read(resyncs[2] + 50, chain.REG_CLOSE_DELAY, CLOSE_LOW)
    case.resync(resyncs[3])

    # Send strips on time and late after every resync
    kept, lost = [], []
    for index, resync in enumerate(resyncs):
        on_time, delayed = probe_set(case, resync + 100, LATE_READY)
        kept += on_time
        (kept if index in (1, 2) else lost).extend(delayed)
    case.placed_records = lost
    case.need_records(written=False)
    case.placed_records = kept
    case.need_records()
    case.note(f"CLOSE_DELAY is {CLOSE_LOW} from the first resync at {resyncs[0]}. A write of 0x6C reaches the"
              f" core in step {resyncs[1] - 1}, the last before the resync at {resyncs[1]}, which takes"
              f" it as 44. A write of {CLOSE_LOW} reaches the core in the first cycle of the resync step"
              f" {resyncs[2]}, so D stays 44 until the resync at {resyncs[3]}.")
    case.note(f"After every resync, strips sent {LATE_READY} crossings after their hit reach the window"
              f" builder about 25 crossings after it. They are late and counted in WB_LATE at"
              f" D = {CLOSE_LOW}, and give records at D = 44. Strips sent on time give records throughout.")
    ends = (0,) if variant == "A" else (0, 1)
    for board in range(4):
        count = sum(1 for _, strip, _ in lost for end in ends
                    if int(events.strip_channel(strip, variant, end)[0]) == board)
        case.expect(chain.board_address(board, 0x300), count)
    case.expect(chain.REG_CLOSE_DELAY, CLOSE_LOW)
    case.expect(chain.REG_RESYNCS, 4)
    case.final_reads(resyncs[3] + 250, extra=[chain.REG_CLOSE_DELAY])
    return case


# Close delay of the overrun case. With D + S = 40 a plane is overwritten in the
# cycle in which it would expire, so the clusters still in it count in
# EXTRACT_OVERRUN.
OVERRUN_DELAY = 37

# Channels of each board for the single strips of one crossing, two a lane and
# no two adjacent, and the strips of the next crossing, away from them
OVERRUN_CHANNELS = (0, 2, 4, 6, 9, 11, 13, 15)
OVERRUN_NEXT = (21, 53, 85, 117, 27)

# Clusters of the first and the second crossing of each pair, and the
# EXTRACT_OVERRUN that each pair adds. A step's plane holds its clusters for 32
# extraction cycles, and the next plane's are extracted behind them.
OVERRUN_PAIRS = ((31, 0, 0), (32, 0, 0), (31, 3, 0), (32, 3, 1), (30, 5, 1))


def case_overrun_count():
    variant = "A"
    case = SpanCase("overrun_count_a", variant, 170,
                    "planes overwritten with clusters in them at CLOSE_DELAY 37, EXTRACT_OVERRUN read"
                    " after each")
    case.begin([(chain.REG_CLOSE_DELAY, OVERRUN_DELAY)])
    strips = [32 * board + channel for board in range(4) for channel in OVERRUN_CHANNELS]
    base = FIRST_RESYNC + 100
    spacing = 200

    # Place each pair and read the count once its planes are overwritten
    overrun = 0
    lost = []
    for index, (first, second, added) in enumerate(OVERRUN_PAIRS):
        crossing = base + spacing * index
        chosen = strips[:first]
        case.place(strip_event(variant, chosen, crossing, 10.0 + 0.1 * np.arange(first)),
                   [(crossing, strip, 1) for strip in chosen[:8]])

        # Extraction takes the lowest first strip first, so the highest strips are lost
        if second:
            chosen = sorted(OVERRUN_NEXT[:second])
            case.place(strip_event(variant, chosen, crossing + 1, [12.0] * second),
                       [(crossing + 1, strip, 1) for strip in chosen[:second - added]])
            lost += [(crossing + 1, strip, 1) for strip in chosen[second - added:]]
        overrun += added
        case.read(crossing + 120, REG_OVERRUN, overrun)
    case.note(f"CLOSE_DELAY is written {OVERRUN_DELAY} before the first resync, so D + S = 40. From"
              f" crossing {base}, every {spacing} crossings, a crossing of single strips spread over"
              " the four boards is followed by one with a few more, and nothing else is sent. The"
              " pairs hold " + ", ".join(f"{first} and {second}" for first, second, _ in OVERRUN_PAIRS)
              + " clusters. The plane of the first crossing holds its clusters for 32 extraction"
              " cycles, and the clusters of the next plane are extracted behind them until that plane"
              " is overwritten, so the pairs add " + ", ".join(str(added) for *_, added in OVERRUN_PAIRS)
              + " to EXTRACT_OVERRUN, which is read after each pair.")
    case.need_records()
    case.placed_records = lost
    case.need_records(written=False)
    case.need("a plane expires instead of being overwritten", lambda model: model.packet.expired == 0)
    case.expect(REG_OVERRUN, overrun)
    case.expect(chain.REG_CLOSE_DELAY, OVERRUN_DELAY)
    case.final_reads(base + spacing * len(OVERRUN_PAIRS), extra=[chain.REG_CLOSE_DELAY])
    return case
