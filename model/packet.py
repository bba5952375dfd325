# Extraction, record queue and latency buffer

import heapq

from model import splitter

PLANES = 16
# Cycles from the extraction of a cluster to the port cycle of its first record
SPLITTER_LATENCY = 9
QUEUE_DEPTH = 32
DEADLINE = 60
RECORDS_PER_FRAME = 8
LATENCY = 64

REG_LATE = 0x100
REG_FRAME_FULL = 0x101
REG_WRITTEN = 0x102
REG_OVERRUN = 0x211
REG_QUEUE_FULL = 0x212
REG_CLUSTERS = 0x214
REG_SPLITS = 0x215
REG_LATE_DROPPED = 0x216
REG_EXTRACT_LATE = 0x217


def delay_max(bins, latency=SPLITTER_LATENCY):
    """Largest close delay at which every record can meet its deadline.

    A cluster of oldest bin N is emitted in step N + D + S - 1, extracted from
    the first cycle of the next step and written latency cycles later, in
    step N + D + S + latency // 2 at the earliest, which must not pass the first cycle
    of step N + 60 (see port_limit).
    """
    return (2 * DEADLINE - latency) // 2 - bins


def port_limit(crossing):
    """Last port cycle of a record of crossing in the core of release 1.1.

    The packet builder takes a record up to the end of step crossing + 60, but one
    written in the second cycle of that step would be read five clk_out cycles
    later, one less than the write-to-read distance that the latency buffer is
    checked for, so the core keeps to the first cycle of the step.
    """
    return 2 * (crossing + DEADLINE)


def expiry_cycle(oldest, latency=SPLITTER_LATENCY):
    """Last extraction cycle from which a record of crossing oldest can meet its port limit."""
    return port_limit(oldest) - latency


def extraction_cycle(step, free_cycle):
    """Cycle of a cluster of step emitted behind an extractor free from free_cycle.

    Cycle 2 k is the first of step k. Returns None when the plane is
    overwritten first, at the end of step + 16.
    """
    cycle = max(free_cycle, 2 * (step + 1))
    if cycle > 2 * (step + PLANES) + 1:
        return None
    return cycle


def write_cycle(extracted, last_write, crossing, latency=SPLITTER_LATENCY, drop_late=True):
    """Port cycle of a record and its fate in the record queue.

    The fate is "write" for a record that reaches the port in that cycle,
    "dropped" for one that the queue drops because its port cycle lies after
    the first cycle of the step of its deadline, and "queue" for one that finds
    QUEUE_DEPTH records ahead of it. Only a written record takes a port cycle. Without
    drop_late (the record queue of S = 2) a late record reaches the port and
    the packet builder drops it there.
    """
    ready = extracted + latency
    cycle = max(ready, last_write + 1)
    if drop_late and cycle > port_limit(crossing):
        return cycle, "dropped"
    if cycle - ready >= QUEUE_DEPTH:
        return cycle, "queue"
    return cycle, "write"


class PacketBuilder:
    """Extractor, splitters, record queue and the write side of the buffer.

    The cycles of a cluster and its records follow from the clusters ahead
    of it, so they are computed when the array emits it. What happens at
    those cycles is kept as events and applied once their step has begun,
    which lets a resync or a reset discard what has not happened yet.
    """

    def __init__(self, variant="A", latency=SPLITTER_LATENCY, drop_late=True):
        self.variant = variant
        self.latency = latency
        self.drop_late = drop_late
        self.split_limit = splitter.SPLIT_LIMIT_DEFAULT
        self.pos_shift = splitter.POS_SHIFT_DEFAULT
        self.written_records = []
        self.produced = []
        self.keep_produced = False
        self.events = []
        self.sequence = 0
        self.reset()

    def reset(self):
        self.free_cycle = 0
        self.last_write = -1
        self.events = []
        self.counts = {}
        self.overrun = 0
        self.clusters = 0
        self.splits = 0
        self.splits3 = 0
        self.queue_full = 0
        self.late = 0
        self.frame_full = 0
        self.written = 0
        self.dropped = 0
        self.expired = 0
        self.worst_fill = 0

    def _event(self, cycle, kind, *payload):
        self.sequence += 1
        heapq.heappush(self.events, (cycle, self.sequence, kind, payload))

    def add(self, step, clusters):
        """Extract and split the clusters that the array emitted in step."""
        overwrite = 2 * (step + PLANES) + 1
        for cluster in clusters:
            cycle = extraction_cycle(step, self.free_cycle)
            expiry = expiry_cycle(cluster[0], self.latency)

            # Skip a cluster whose plane expired or was overwritten, without a cycle
            if self.drop_late and expiry < overwrite and (cycle is None or cycle > expiry):
                self._event(expiry + 1, "expired", step, cluster)
                continue
            if cycle is None:
                self._event(overwrite, "overrun", step, cluster)
                continue
            self.free_cycle = cycle + 1
            records, was_split = splitter.split(self.variant, cluster, self.split_limit,
                                                self.pos_shift)
            self._event(cycle, "extract", was_split, len(records))
            for crossing, record, tags in records:
                write, fate = write_cycle(cycle, self.last_write, crossing, self.latency,
                                          self.drop_late)
                if fate != "write":
                    self._event(cycle + self.latency, fate, step, crossing, tags)
                    continue
                self.worst_fill = max(self.worst_fill, write - cycle - self.latency)
                self.last_write = write
                self._event(write, "write", crossing, record, tags)

    def commit(self, step):
        """Apply every event in a cycle before step."""
        events = self.events
        limit = 2 * step
        keep = self.keep_produced
        while events and events[0][0] < limit:
            cycle, _, kind, payload = heapq.heappop(events)
            if kind == "extract":
                self.clusters += 1
                self.splits += payload[0]
                self.splits3 += payload[0] and payload[1] >= 3
            elif kind == "write":
                crossing, record, tags = payload
                if (cycle >> 1) - crossing > DEADLINE:
                    self.late += 1
                    fate = "late"
                elif self.counts.get(crossing, 0) >= RECORDS_PER_FRAME:
                    self.frame_full += 1
                    fate = "full"
                else:
                    self.counts[crossing] = self.counts.get(crossing, 0) + 1
                    self.written += 1
                    self.written_records.append((crossing, record, cycle))
                    fate = "written"
                if keep:
                    self.produced.append((fate, cycle >> 1, crossing, tags))
            elif kind == "expired":
                self.expired += 1
                if keep:
                    self.produced.append(("expired", payload[0], None, payload[1]))
            elif kind in ("queue", "dropped"):
                if kind == "queue":
                    self.queue_full += 1
                else:
                    self.dropped += 1
                if keep:
                    self.produced.append((kind, payload[0], payload[1], payload[2]))
            else:
                self.overrun += 1
                if keep:
                    self.produced.append(("overrun", payload[0], None, payload[1]))

    def empty(self, step):
        """Discard every cluster and record that is still on its way at step."""
        self.commit(step)
        self.events = []
        self.free_cycle = 2 * step
        self.last_write = 2 * step - 1

    def read(self, offset):
        values = {REG_LATE: self.late, REG_FRAME_FULL: self.frame_full, REG_WRITTEN: self.written,
                  REG_OVERRUN: self.overrun, REG_QUEUE_FULL: self.queue_full,
                  REG_CLUSTERS: self.clusters, REG_SPLITS: self.splits,
                  REG_LATE_DROPPED: self.dropped, REG_EXTRACT_LATE: self.expired}
        if offset not in values:
            raise KeyError(f"no packet register at 0x{offset:03x}")
        return values[offset] & 0xFFFFFFFF
