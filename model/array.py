# Strip cluster array

CHANNELS_PER_BOARD = 32
BINS_DEFAULT = 3
LINK_WINDOW_DEFAULT = 86
PAIR_WINDOW_DEFAULT = 90

VARIANTS = {
    # strips, largest cluster C
    "A": (128, 8),
    "B": (64, 4),
}

REG_DUPLICATE = 0x210
REG_UNPAIRED = 0x213


def strip_of(variant, board, channel):
    """Strip and end (0 for end A, 1 for end B) of a board channel."""
    if variant == "A":
        return CHANNELS_PER_BOARD * board + channel, 0
    return CHANNELS_PER_BOARD * (board // 2) + channel, board % 2


def linked(r_low, r_high, window):
    return abs((r_low >> 4) - (r_high >> 4)) <= window


def form_clusters(candidates, window, largest):
    """Clusters of one step from candidates sorted by strip.

    A candidate is (strip, r, in_oldest_bin, payload). Returns lists of
    candidate indices, one list per cluster, ordered by first strip.
    """
    count = len(candidates)
    if count == 1:
        return [[0]] if candidates[0][2] else []

    # Split into chains of linked neighbours
    chains = []
    start = 0
    for i in range(1, count + 1):
        if (i == count or candidates[i][0] != candidates[i - 1][0] + 1
                or abs((candidates[i][1] >> 4) - (candidates[i - 1][1] >> 4)) > window):
            chains.append((start, i))
            start = i

    # Emit oldest-bin candidates and those within reach of one
    clusters = []
    for first, end in chains:
        oldest = [candidates[i][0] for i in range(first, end) if candidates[i][2]]
        if not oldest:
            continue
        run = []
        for i in range(first, end):
            strip = candidates[i][0]
            if candidates[i][2] or any(abs(strip - o) < largest for o in oldest):
                run.append(i)
            elif run:
                clusters.append(run)
                run = []
        if run:
            clusters.append(run)

    # Cut long runs from their lowest strip
    cut = []
    for run in clusters:
        for k in range(0, len(run), largest):
            cut.append(run[k:k + largest])
    return cut


class StripArray:
    """Array state between steps.

    A cluster is (oldest bin, hits) with hits a list of (strip, r, d, tags)
    in strip order. d is the end difference in variant B and 0 in variant A.
    """

    def __init__(self, variant="A", bins_held=BINS_DEFAULT):
        if variant not in VARIANTS:
            raise ValueError(f"unknown variant {variant}")
        self.variant = variant
        self.strips, self.largest = VARIANTS[variant]
        self.bins_held = bins_held
        self.link_window = LINK_WINDOW_DEFAULT
        self.pair_window = PAIR_WINDOW_DEFAULT
        self.reset()

    def reset(self):
        self.held = ({}, {})
        self.duplicate = 0
        self.unpaired = 0

    def empty_bins(self):
        self.held = ({}, {})

    @property
    def empty(self):
        return not self.held[0] and not self.held[1]

    def load(self, newest, slots_by_board):
        """Load bin newest of every board, first slot of a strip end wins."""
        variant = self.variant
        for board, slots in enumerate(slots_by_board):
            for channel, time, tag in slots:
                strip, end = strip_of(variant, board, channel)
                hits = self.held[end].setdefault(strip, [])
                if hits and hits[-1][0] == newest:
                    self.duplicate += 1
                else:
                    hits.append((newest, time, tag))

    def step(self, newest, slots_by_board):
        """Load bin newest and return the clusters emitted in this step."""
        if slots_by_board:
            self.load(newest, slots_by_board)
        if self.empty:
            return []
        oldest = newest - self.bins_held + 1
        if self.variant == "A":
            return self._step_a(oldest)
        return self._step_b(oldest)

    def _check_oldest(self, hits, oldest):
        if hits[0][0] < oldest:
            raise AssertionError("hit left behind its oldest bin")

    def _step_a(self, oldest):
        held = self.held[0]
        candidates = []
        for strip in sorted(held):
            hits = held[strip]
            self._check_oldest(hits, oldest)
            crossing, time, tag = hits[0]
            candidates.append((strip, ((crossing - oldest) << 12) + time, crossing == oldest, tag))

        clusters = []
        for members in form_clusters(candidates, self.link_window, self.largest):
            hits = []
            for i in members:
                strip, r, _, tag = candidates[i]
                hits.append((strip, r, 0, (tag,)))
                remaining = held[strip]
                remaining.pop(0)
                if not remaining:
                    del held[strip]
            clusters.append((oldest, hits))
        return clusters

    def _step_b(self, oldest):
        held_a, held_b = self.held
        candidates = []
        for strip in sorted(set(held_a) | set(held_b)):
            hits_a = held_a.get(strip)
            hits_b = held_b.get(strip)
            if hits_a:
                self._check_oldest(hits_a, oldest)
            if hits_b:
                self._check_oldest(hits_b, oldest)

            # Pair the earliest hit of each end
            if hits_a and hits_b:
                crossing_a, time_a, tag_a = hits_a[0]
                crossing_b, time_b, tag_b = hits_b[0]
                r_a = ((crossing_a - oldest) << 12) + time_a
                r_b = ((crossing_b - oldest) << 12) + time_b
                if abs((r_a >> 4) - (r_b >> 4)) <= self.pair_window:
                    in_oldest = crossing_a == oldest or crossing_b == oldest
                    candidates.append((strip, (r_a + r_b) >> 1, in_oldest,
                                       (r_a - r_b, (tag_a, tag_b))))
                    continue

            # Drop an unpaired hit of the oldest bin
            for held, hits in ((held_a, hits_a), (held_b, hits_b)):
                if hits and hits[0][0] == oldest:
                    hits.pop(0)
                    self.unpaired += 1
                    if not hits:
                        del held[strip]

        clusters = []
        for members in form_clusters(candidates, self.link_window, self.largest):
            hits = []
            for i in members:
                strip, r, _, (difference, tags) = candidates[i]
                hits.append((strip, r, difference, tags))
                for held in (held_a, held_b):
                    remaining = held[strip]
                    remaining.pop(0)
                    if not remaining:
                        del held[strip]
            clusters.append((oldest, hits))
        return clusters

    def read(self, offset):
        if offset == REG_DUPLICATE:
            return self.duplicate & 0xFFFFFFFF
        if offset == REG_UNPAIRED:
            return self.unpaired & 0xFFFFFFFF
        raise KeyError(f"no array register at 0x{offset:03x}")
