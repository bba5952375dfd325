# Crossing-window builder

CROSSING_MASK = 0xFFF
SLOTS_PER_BIN = 8
LANES = 4
DELAY_DEFAULT = 44
DELAY_MIN = 16
DELAY_MAX = 60

# The stale window covers the STALE_STEPS steps from a resync whatever the close
# delay, because a word or marker from before it reaches its builder by step 43
# (36 crossings to its last bit and at most 8.33 on the receive path). A lane's
# count of owed markers stops at OWED_TOP, "three or more", which no marker lowers.
STALE_STEPS = 44
OWED_TOP = 3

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

        # Clear the owed counts, which only the bus reset does
        self.owed = [0] * LANES
        self.prior = [0] * LANES
        self.last_resync = None
        self.stale_end = None
        self.closed = (None, [0] * LANES)
        self.reset()

    def reset(self):
        """Reset of the clk_core data path, which keeps the owed counts and the stale window."""
        self.bins = {}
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

    def owes_near_end(self, lane, step, before, after):
        """Whether the lane owes a marker while step lies from before steps ahead of the window end to
        after steps behind it."""
        self.close_window(step)
        if self.stale_end is not None:
            return self.stale_end - step <= before and self.owed[lane] > 0
        end, owed = self.closed
        return end is not None and step - end <= after and owed[lane] > 0

    def window_open(self, step):
        """Whether a lane still owes a marker in an open stale window."""
        self.close_window(step)
        return self.stale_end is not None and any(self.owed)

    def resync(self, step, delay):
        """Empty every bin, restart the stale window and raise each lane's count.

        A resync raises the counts also while the data path is held in reset.
        """
        self.bins = {}
        self.delay = delay
        self.close_window(step)
        self.prior = list(self.owed)
        self.last_resync = step
        self.owed = [min(count + 1, OWED_TOP) for count in self.owed]
        self.stale_end = step + STALE_STEPS

    def marker(self, lane, step=None):
        """Pay one marker of the lane, if it owes one and its count is below the top."""
        if step is not None:
            self.close_window(step)
        if 0 < self.owed[lane] < OWED_TOP:
            self.owed[lane] -= 1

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
