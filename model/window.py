# Crossing-window builder

CROSSING_MASK = 0xFFF
SLOTS_PER_BIN = 8
LANES = 4
DELAY_DEFAULT = 44
DELAY_MIN = 16
DELAY_MAX = 60

# The stale window lasts at least STALE_MIN steps, because a word from before a
# resync can reach its builder until step 43 after it (36 crossings to its last
# bit and 7.83 on the receive path). A lane's count of owed markers stops at
# OWED_MAX.
STALE_MIN = 44
OWED_MAX = 63

REG_LATE = 0x300
REG_OVERFLOW = 0x301
REG_STALE = 0x302
REG_HITS = 0x303


def slot_of(calibrated):
    """Window builder slot, channel [16:12] and array time [11:0]."""
    calibrated = int(calibrated)
    return ((calibrated >> 27) << 12) | ((calibrated >> 2) & 0xFFF)


def age_of(bx, crossing):
    return (bx - crossing) & CROSSING_MASK


class WindowBuilder:
    """Bins of one board, keyed by the absolute crossing of each bin.

    A bin holds (channel, array time, tag) slots in arrival order. The tag is
    carried for the model's truth matching and has no hardware meaning.
    """

    def __init__(self, board, delay=DELAY_DEFAULT):
        self.board = board
        self.delay = delay
        self.reset()

    def reset(self):
        self.bins = {}
        self.owed = [0] * LANES
        self.stale_end = None
        self.closed = (None, [0] * LANES)
        self.late = 0
        self.overflow = 0
        self.stale = 0
        self.stored = 0
        self.overflow_bins = []

    def close_window(self, step):
        """Clear every lane's count once the stale window has ended by step."""
        if self.stale_end is not None and step >= self.stale_end:
            self.closed = (self.stale_end, self.owed)
            self.owed = [0] * LANES
            self.stale_end = None

    def owes(self, lane, step):
        """Markers that the lane still owes in step."""
        self.close_window(step)
        return self.owed[lane]

    def owes_near_end(self, lane, step, width):
        """Whether the stale window ends within width steps of step while the lane owes a marker."""
        self.close_window(step)
        if self.stale_end is not None:
            return self.stale_end - step <= width and self.owed[lane] > 0
        end, owed = self.closed
        return end is not None and step - end <= width and owed[lane] > 0

    def resync(self, step, delay, raise_counts=True):
        """Empty every bin, restart the stale window and raise each lane's count.

        A resync while the data path is held in reset raises no count.
        """
        self.bins = {}
        self.delay = delay
        self.close_window(step)
        if raise_counts:
            self.owed = [min(count + 1, OWED_MAX) for count in self.owed]
        self.stale_end = step + max(delay, STALE_MIN)

    def marker(self, lane, step=None):
        """Pay one marker of the lane, if it owes one."""
        if step is not None:
            self.close_window(step)
        self.owed[lane] = max(self.owed[lane] - 1, 0)

    def store(self, lane, calibrated, step, bx, tag=-1):
        """Store one physics hit arriving in step with core count bx.

        Returns the absolute crossing of its bin, or None when dropped.
        """
        # Drop hits of a lane that still owes a marker
        self.close_window(step)
        if self.owed[lane]:
            self.stale += 1
            return None

        # Check the age, then the bin
        age = (bx - ((calibrated >> 14) & CROSSING_MASK)) & CROSSING_MASK
        if age >= self.delay:
            self.late += 1
            return None
        crossing = step - age
        slots = self.bins.setdefault(crossing, [])
        if len(slots) >= SLOTS_PER_BIN:
            self.overflow += 1
            self.overflow_bins.append(crossing)
            return None
        slots.append(((calibrated >> 27) & 0x1F, (calibrated >> 2) & 0xFFF, tag))
        self.stored += 1
        return crossing

    def release(self, step):
        """Slots of the bin that closes in this step."""
        return self.bins.pop(step - self.delay, ())

    def read(self, offset):
        values = {REG_LATE: self.late, REG_OVERFLOW: self.overflow, REG_STALE: self.stale,
                  REG_HITS: self.stored}
        if offset not in values:
            raise KeyError(f"no window builder register at +{offset:03x}")
        return values[offset] & 0xFFFFFFFF
