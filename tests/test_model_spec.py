"""Model against hand-worked cases of the specification"""

import importlib

import numpy as np
import pytest

D = 44
W = 86
SPLIT_LIMIT = 1366


def model(name):
    try:
        return importlib.import_module(f"model.{name}")
    except ImportError as error:
        pytest.fail(f"model.{name} cannot be imported: {error}")


def function(module, name):
    unit = model(module)
    assert hasattr(unit, name), f"model.{module} has no {name}"
    return getattr(unit, name)


# Words of the specification's formats

def fe_word(channel, crossing, tick, code, flag=0, high=0):
    """FE hit word, coarse[17:15] = high, coarse[14:3] = crossing, coarse[2:0] = tick."""
    coarse = (high << 15) | ((crossing & 0xFFF) << 3) | tick
    return (channel << 27) | (flag << 26) | (coarse << 8) | code


def cal_word(channel, crossing, time, flag=0):
    return (channel << 27) | (flag << 26) | ((crossing & 0xFFF) << 14) | time


def record_a(first, size, quarter):
    return (first << 5) | ((size - 1) << 2) | quarter


def record_b(first, size, position):
    return (first << 6) | ((size - 1) << 4) | position


# Calibration table

def test_table_formula_full_run():
    print("table of a 2^17 run with empty codes in the middle and at the top")
    hist = np.zeros((1, 256), np.int64)
    hist[0, 0] = 65536
    hist[0, 2] = 32768
    hist[0, 3] = 32768
    entries, empty = function("calib", "build_entries")(hist, 17)
    entries = np.asarray(entries).reshape(-1)
    empty = np.asarray(empty).reshape(-1)

    # (2 C + H) >> 6 worked by hand
    assert entries[0] == 1024
    assert entries[1] == 2048 and empty[1]
    assert entries[2] == 2560
    assert entries[3] == 3584
    assert np.all(entries[4:] == 4096), "codes above the last populated one must give 4096 (R10)"
    assert np.all(empty[4:]) and not empty[0] and not empty[2] and not empty[3]


@pytest.mark.parametrize("n, counts, expect", [
    (11, {7: 1, 8: 2047}, {0: 0, 6: 0, 7: 1, 8: 2049, 9: 4096, 255: 4096}),
    (13, {0: 3, 1: 8189}, {0: 0, 1: 2048, 2: 4096, 255: 4096}),
    (17, {255: 131072}, {0: 0, 254: 0, 255: 2048}),
])
def test_table_formula_short_runs(n, counts, expect):
    print(f"table of a 2^{n} run")
    hist = np.zeros((1, 256), np.int64)
    for code, count in counts.items():
        hist[0, code] = count
    entries, empty = function("calib", "build_entries")(hist, n)
    entries = np.asarray(entries).reshape(-1)
    empty = np.asarray(empty).reshape(-1)
    for code, value in expect.items():
        assert entries[code] == value, f"code {code}"
        assert bool(empty[code]) == (code not in counts), f"empty flag of code {code}"
    table = function("linearity", "table_from_hist")(hist, n)
    assert np.array_equal(np.asarray(table).reshape(-1), entries)


def test_table_word_holds_entry_4096_and_flag():
    word = function("calib", "table_word")(4096, True)
    assert int(word) == 0x3000, "a 13-bit entry keeps 4096, the flag is bit 13"
    assert int(function("calib", "table_word")(2560, False)) == 2560


def test_power_up_table_and_registers():
    uniform = np.asarray(function("calib", "uniform_entries")())
    assert np.array_equal(uniform, 16 * np.arange(256) + 8)
    unit = function("calib", "CalibrationUnit")(0)
    assert unit.read(0x100) == 0x00001100
    assert unit.read(0x101) == 0xFFFFFFFF
    assert unit.read(0x106) == 0
    for bank in (0, 1):
        for channel in (0, 17, 31):
            assert list(unit.table[bank][channel]) == list(uniform)


# Calibrated word sum

@pytest.mark.parametrize("word, entry, offset, expect", [
    # Entry 4096 on tick 7 carries into the next crossing, high coarse bits are dropped
    (fe_word(5, 100, 7, 0, high=5), 4096, 0, cal_word(5, 101, 0)),
    # The crossing count wraps modulo 4096
    (fe_word(6, 4095, 7, 0, flag=1), 4096, 0, cal_word(6, 0, 0, flag=1)),
    # A negative offset borrows from the previous crossing
    (fe_word(7, 0, 0, 0), 0, 0x3FFF, cal_word(7, 4095, 16383)),
    (fe_word(8, 1, 2, 0), 8191, 0x2000, cal_word(8, 0, 16383)),
    (fe_word(9, 1, 0, 0), 0, 0x2000, cal_word(9, 0, 8192)),
    # 10 x 16384 + 3 x 2048 + 50 + 8191 = 178225
    (fe_word(31, 10, 3, 0, flag=1), 100, 0x1FFF, cal_word(31, 10, 14385, flag=1)),
    # Uniform entry of code 50 on tick 2, 2 x 2048 + 404
    (fe_word(0, 20, 2, 50), 808, 0, cal_word(0, 20, 4500)),
])
def test_calibrated_word_sum(word, entry, offset, expect):
    got = function("calib", "calibrate")(word, entry, offset)
    assert int(got) == expect, f"got {int(got):08x}, expected {expect:08x}"
    vector = function("calib", "calibrate_words")(np.array([word]), np.array([entry]),
                                                  np.array([offset]))
    assert int(np.asarray(vector)[0]) == expect


@pytest.mark.parametrize("crossing, m, new", [
    (100, 100, True), (99, 100, False), (100 + 2047, 100, True), (100 + 2048, 100, False),
    (100 - 2048, 100, False), (0, 4095, True), (4095, 0, False), (2047, 0, True),
])
def test_swap_rule_by_crossing(crossing, m, new):
    got = function("calib", "new_bank_selected")(crossing % 4096, m)
    assert bool(got) == new


# Calibration runs through the unit's registers

CONTROL, ENABLE, TIMEOUT, STATUS, FROZEN, STALE, BANK, SWAP_XING = range(0x100, 0x108)
REFUSED, EMPTY_HITS, SWAPS, HITS_IN, TEST_PULSES = range(0x108, 0x10D)


class UnitDriver:
    """Steps a calibration unit with bx equal to the step."""

    def __init__(self):
        self.unit = function("calib", "CalibrationUnit")(0)
        self.step = 0

    @property
    def bx(self):
        return self.step % 4096

    def write(self, offset, data):
        self.unit.write(offset, data, self.step, self.bx, D)

    def advance(self, steps=1):
        for _ in range(steps):
            self.step += 1
            self.unit.tick(self.step, self.bx, D)

    def until(self, state, limit=20000):
        for _ in range(limit):
            if self.unit.read(STATUS) == state:
                return
            self.advance()
        pytest.fail(f"CAL_STATUS never became {state}, stays {self.unit.read(STATUS)}")

    def hit(self, word):
        return int(self.unit.hit(word, self.step))


def run_to_pending(driver, enable, exponent, codes):
    """Accumulate 2^n flagged hits on one code of each listed channel."""
    driver.write(ENABLE, enable)
    driver.write(CONTROL, (exponent << 8) | 1)
    driver.until(2)
    for channel, code in codes.items():
        for i in range(1 << exponent):
            driver.hit(fe_word(channel, i, i % 8, code, flag=1))


def test_swap_by_crossing_four_lanes():
    print("R4: hits of crossings M - 1 and M on four lanes at different times")
    driver = UnitDriver()
    codes = {c: 5 + c for c in range(4)}
    run_to_pending(driver, 0xF, 11, codes)
    driver.until(4)
    for channel, code in codes.items():
        assert driver.unit.table[1][channel][code] == 2048
        assert driver.unit.table[1][channel][code - 1] == 0x2000
        assert driver.unit.table[1][channel][code + 1] == 0x3000
    assert driver.unit.read(FROZEN) == 0xF and driver.unit.read(STALE) == 0

    # M closer than D + 1 is refused, then M is armed
    refused = driver.unit.read(REFUSED)
    driver.write(SWAP_XING, (driver.bx + D) % 4096)
    assert driver.unit.read(REFUSED) == refused + 1
    m = (driver.bx + 60) % 4096
    driver.write(SWAP_XING, m)
    assert driver.unit.read(REFUSED) == refused + 1
    assert driver.unit.read(SWAP_XING) == m

    # Old entry 16 k + 8 before M, built entry 2048 from M on
    for delay in (0, 3, 20, 1, 30):
        driver.advance(delay)
        for channel, code in codes.items():
            for crossing, new in (((m - 1) % 4096, False), (m, True), ((m + 2047) % 4096, True),
                                  ((m + 2048) % 4096, False)):
                got = driver.hit(fe_word(channel, crossing, 0, code))
                half = 1024 if new else (16 * code + 8) >> 1
                assert got == cal_word(channel, crossing, half), \
                    f"channel {channel} crossing {crossing} at step {driver.step}"
    while driver.bx != (m + D - 1) % 4096:
        driver.advance()
    assert driver.unit.read(STATUS) == 4 and driver.unit.read(BANK) == 0
    driver.advance()
    assert (driver.bx - m) % 4096 == D
    assert driver.unit.read(BANK) == 0xF, "bank bits flip at step M + D"
    assert driver.unit.read(STATUS) == 0 and driver.unit.read(SWAPS) == 1
    assert driver.hit(fe_word(0, (m - 1) % 4096, 0, 5)) == cal_word(0, (m - 1) % 4096, 1024)


def test_timeout_keeps_stale_channel():
    print("R5: channel 1 silent, channel 0 full, build at the timeout")
    driver = UnitDriver()
    driver.write(TIMEOUT, 100)
    driver.write(ENABLE, 0x3)
    driver.write(CONTROL, (11 << 8) | 1)
    driver.until(2)
    start = driver.step
    for i in range(2048 + 10):
        driver.hit(fe_word(0, i, 0, 9 if i < 2048 else 10, flag=1))
    assert driver.unit.read(FROZEN) == 0x1
    assert driver.unit.histogram[0][9] == 2048 and driver.unit.histogram[0][10] == 0, \
        "a frozen channel takes no more hits"
    driver.advance(98 - (driver.step - start))
    assert driver.unit.read(STATUS) == 2, "the build waits for the timeout"
    driver.advance(4)
    assert driver.unit.read(STATUS) in (3, 4)
    driver.until(4)
    assert driver.unit.read(STALE) == 0x2
    assert driver.unit.read(FROZEN) == 0x1
    assert list(driver.unit.table[1][1]) == [16 * k + 8 for k in range(256)]
    assert driver.unit.table[1][0][9] == 2048
    driver.write(SWAP_XING, (driver.bx + 50) % 4096)
    driver.advance(50 + D + 1)
    assert driver.unit.read(BANK) == 0x1, "the stale channel keeps its bank"
    assert driver.hit(fe_word(1, 7, 0, 9)) == cal_word(1, 7, 76)


def test_empty_code_hits_and_refused_writes():
    print("R10: hits on codes empty at build time, and writes refused while the swap waits")
    driver = UnitDriver()
    run_to_pending(driver, 0x1, 11, {0: 100})
    assert driver.unit.read(STATUS) == 3, "the build starts when the last channel freezes"
    refused = driver.unit.read(REFUSED)
    driver.unit.write_table(1, 0, 100, 0x123)
    driver.until(4)
    driver.unit.write_table(0, 0, 100, 0x123)
    driver.write(CONTROL, (11 << 8) | 1)
    assert driver.unit.read(REFUSED) == refused + 3
    assert driver.unit.table[1][0][100] == 2048 and driver.unit.table[0][0][100] == 1608
    m = (driver.bx + 50) % 4096
    driver.write(SWAP_XING, m)
    driver.advance(50 + D + 1)
    assert driver.unit.read(BANK) == 0x1
    before = driver.unit.read(EMPTY_HITS)
    assert driver.hit(fe_word(0, 300, 7, 200)) == cal_word(0, 301, 0)
    assert driver.hit(fe_word(0, 4095, 7, 255)) == cal_word(0, 0, 0)
    assert driver.hit(fe_word(0, 300, 3, 7)) == cal_word(0, 300, 3 * 2048)
    assert driver.hit(fe_word(0, 300, 3, 100)) == cal_word(0, 300, 3 * 2048 + 1024)
    assert driver.unit.read(EMPTY_HITS) == before + 3


# Window builder

def builder(resync_step=100):
    unit = function("window", "WindowBuilder")(0, D)
    unit.resync(resync_step, D)
    for lane in range(4):
        unit.marker(lane)
    return unit


def test_slot_format():
    slot = function("window", "slot_of")(cal_word(7, 33, 0x3FFF))
    assert slot == (7 << 12) | 0xFFF
    assert function("window", "slot_of")(cal_word(31, 0, 0x0007)) == (31 << 12) | 1


def test_age_late_and_future_crossings():
    unit = builder(100)
    assert unit.store(0, cal_word(0, 16, 100), 160, 60) is None, "age D is late"
    assert unit.store(1, cal_word(1, 17, 100), 160, 60) == 117
    assert unit.store(2, cal_word(2, 61, 100), 160, 60) is None, "a crossing from the future is late"
    assert unit.store(3, cal_word(3, 60, 100), 160, 60) == 160
    assert unit.read(0x300) == 2 and unit.read(0x303) == 2
    assert list(unit.release(117 + D)) and not list(unit.release(117 + D - 1))


def test_bin_holds_eight_in_arrival_order():
    print("R11: 8 hits of one board in one bin")
    unit = builder(100)
    for channel in range(9):
        stored = unit.store(channel % 4, cal_word(channel, 70, 400 + channel), 175, 75)
        assert (stored is None) == (channel == 8)
    assert unit.read(0x301) == 1
    slots = list(unit.release(170 + D))
    assert [s[0] for s in slots] == list(range(8))
    assert [s[1] for s in slots] == [(400 + c) >> 2 for c in range(8)]


def test_resync_stale_hit_before_marker():
    print("count 20 reloaded to 0, a hit of old crossing 15 arrives at new count 25")
    unit = builder(0)
    assert unit.store(0, cal_word(3, 10, 100), 12, 12) == 10
    unit.resync(21, D)
    assert not list(unit.release(10 + D)), "the resync empties every bin"
    for lane in (1, 2, 3):
        unit.marker(lane)
    assert unit.store(0, cal_word(0, 15, 1000), 46, 25) is None
    assert unit.read(0x302) == 1
    assert unit.store(1, cal_word(1, 24, 1000), 46, 25) == 45
    unit.marker(0)
    assert unit.store(0, cal_word(4, 26, 1000), 49, 28) == 47
    assert unit.read(0x302) == 1


def test_lane_without_marker_after_d_steps():
    unit = function("window", "WindowBuilder")(0, D)
    unit.resync(0, D)
    assert unit.store(2, cal_word(2, 38, 0), 40, 40) is None
    assert unit.store(2, cal_word(6, 48, 0), 50, 50) == 48
    assert unit.read(0x302) == 1


def test_marker_pays_one_resync():
    print("resyncs at 0 and 8 before lane 2 sends a marker, whose first marker pays only the first")
    unit = function("window", "WindowBuilder")(0, D)
    for resync in (0, 8):
        unit.resync(resync, D)
        for lane in (0, 1, 3):
            unit.marker(lane)
    unit.marker(2)
    assert unit.store(2, cal_word(2, 1, 0), 30, 22) is None, "lane 2 still owes a marker"
    assert unit.store(0, cal_word(0, 20, 0), 30, 22) == 28
    unit.marker(2)
    assert unit.store(2, cal_word(6, 21, 0), 31, 23) == 29
    unit.marker(2)
    assert unit.store(2, cal_word(10, 22, 0), 32, 24) == 30, "a marker that no resync owes is ignored"
    assert unit.read(0x302) == 1


def test_stale_window_at_short_delay():
    print("D = 16: a lane without its marker is stale up to step 43, and stored from step 44")
    unit = function("window", "WindowBuilder")(0, 16)
    unit.resync(100, 16)
    assert unit.store(1, cal_word(1, 40, 0), 143, 43) is None
    assert unit.store(1, cal_word(5, 40, 0), 144, 44) == 140
    assert unit.read(0x302) == 1 and unit.read(0x303) == 1


def test_stale_window_at_long_delay():
    print("D = 53: the stale window still ends at step 44, and a hit of age below D is stored")
    unit = function("window", "WindowBuilder")(0, 53)
    unit.resync(100, 53)
    assert unit.store(3, cal_word(3, 30, 0), 143, 43) is None
    assert unit.store(3, cal_word(7, 2, 0), 144, 44) == 102, "lane 3 sent no marker"
    assert unit.read(0x302) == 1 and unit.read(0x303) == 1 and unit.read(0x300) == 0


def test_counts_survive_data_path_reset():
    print("a data path reset clears the counters and keeps the owed counts, a resync in it raises them")
    unit = builder(100)
    unit.resync(200, D)
    unit.reset()
    assert unit.read(0x302) == 0 and unit.read(0x303) == 0
    unit.resync(210, D)
    for lane in (0, 1, 3):
        unit.marker(lane, 230)
    assert unit.store(0, cal_word(0, 20, 0), 231, 21) is None, "lane 0 still owes the marker of 210"
    assert unit.store(1, cal_word(1, 22, 0), 232, 22) is None
    for lane in (0, 1, 3):
        unit.marker(lane, 233)
    assert unit.store(0, cal_word(4, 23, 0), 234, 24) == 233
    unit.marker(2, 240)
    assert unit.store(2, cal_word(2, 29, 0), 241, 31) is None, "lane 2 owes the marker of 210"
    assert unit.store(2, cal_word(6, 43, 0), 254, 44) == 253, "the window of 210 ends at step 44"
    assert unit.read(0x302) == 3 and unit.read(0x303) == 2


def test_owed_count_top_value():
    print("resyncs at 0, 8 and 16 before lane 1 sends a marker: its count takes the top value")
    unit = function("window", "WindowBuilder")(0, D)
    for resync in (0, 8, 16):
        unit.resync(resync, D)
        for lane in (0, 2, 3):
            unit.marker(lane, resync)
    for marker in range(3):
        unit.marker(1, 30 + marker)
    assert unit.store(1, cal_word(1, 17, 0), 40, 24) is None, "no marker lowers the top value"
    assert unit.store(0, cal_word(0, 17, 0), 40, 24) == 33
    unit.marker(1, 59)
    assert unit.store(1, cal_word(5, 42, 0), 59, 43) is None
    assert unit.store(1, cal_word(9, 43, 0), 60, 44) == 59, "the window end clears the top value"
    unit.resync(100, D)
    unit.marker(1, 110)
    assert unit.store(1, cal_word(13, 10, 0), 111, 11) == 110, "a new window starts from 0"
    assert unit.read(0x302) == 2 and unit.read(0x303) == 3


# Strip cluster array

def strip_array(variant="A", bins=2):
    """The array cases below are worked at S = 2, as release 1.0; those at S = 3 say so."""
    return function("array", "StripArray")(variant, bins)


def slots(*boards):
    """Slot lists of four boards from {board: [(channel, time), ...]}."""
    result = [[] for _ in range(4)]
    for board, hits in boards:
        for channel, time in hits:
            result[board].append((channel, time, len(result[board])))
    return result


def shape(clusters):
    return [(oldest, [(h[0], h[1]) for h in hits]) for oldest, hits in clusters]


@pytest.mark.parametrize("low, high, linked", [
    (0, 1391, True), (0, 1392, False), (15, 1392, False), (16, 1407, True), (1391, 0, True),
])
def test_link_uses_truncated_times(low, high, linked):
    assert bool(function("array", "linked")(low, high, W)) == linked


def test_three_bins_hold_a_cluster_spanning_three_crossings():
    print("S = 3: strips 20 to 24 stepping from crossing N to N + 2, emitted with bin N oldest")
    array = strip_array(bins=3)
    n = 700
    assert array.step(n, slots((0, [(20, 3900)]))) == []
    assert array.step(n + 1, slots((0, [(21, 1100), (22, 2400), (23, 3700)]))) == []
    clusters = array.step(n + 2, slots((0, [(24, 900)])))
    assert shape(clusters) == [(n, [(20, 3900), (21, 4096 + 1100), (22, 4096 + 2400),
                                    (23, 4096 + 3700), (24, 8192 + 900)])]
    records, was_split = function("splitter", "split")("A", clusters[0])
    assert was_split
    assert [(r[0], r[1]) for r in records] == [
        (n, record_a(20, 1, 3)), (n + 1, record_a(21, 3, 2)), (n + 2, record_a(24, 1, 0))]


def test_boundary_event_stays_one_cluster():
    print("strips 10, 11, 12 at 22, 24, 26 ns after the start of crossing N")
    array = strip_array()
    n = 500
    assert array.step(n, slots((0, [(10, 3604), (11, 3932)]))) == []
    clusters = array.step(n + 1, slots((0, [(12, 163)])))
    assert shape(clusters) == [(n, [(10, 3604), (11, 3932), (12, 4096 + 163)])]
    records, was_split = function("splitter", "split")("A", clusters[0])
    assert not was_split
    assert [(r[0], r[1]) for r in records] == [(n, record_a(10, 3, 3))]


def test_emission_reach_and_run_cut():
    print("strip 58 in bin O reaches 7 strips, runs are cut into clusters of 8")
    array = strip_array()
    n = 600
    assert array.step(n, slots((1, [(26, 3932)]))) == []
    later = [(strip, 100 + 20 * i) for i, strip in enumerate(range(59, 68))]
    boards = [(strip // 32, [(strip % 32, t)]) for strip, t in later]
    clusters = array.step(n + 1, slots(*boards))
    assert shape(clusters) == [(n, [(58, 3932)] + [(s, 4096 + t) for s, t in later[:7]])]
    clusters = array.step(n + 2, slots())
    assert shape(clusters) == [(n + 1, [(s, t) for s, t in later[7:]])]

    array = strip_array()
    hits = [(strip, 2000 + 5 * i) for i, strip in enumerate(range(28, 39))]
    boards = [(strip // 32, [(strip % 32, t)]) for strip, t in hits]
    assert array.step(700, slots(*boards)) == []
    clusters = array.step(701, slots())
    assert shape(clusters) == [(700, hits[:8]), (700, hits[8:])]


def test_candidate_is_earliest_bin_and_unlinked_neighbours():
    array = strip_array()
    array.step(800, slots((0, [(3, 1000), (10, 0), (11, 1392), (20, 0), (21, 1391)])))
    clusters = array.step(801, slots((0, [(3, 1200)])))
    assert shape(clusters) == [(800, [(3, 1000)]), (800, [(10, 0)]), (800, [(11, 1392)]),
                               (800, [(20, 0), (21, 1391)])]
    assert shape(array.step(802, slots())) == [(801, [(3, 1200)])]


def test_duplicate_first_arrival_wins():
    array = strip_array()
    array.step(900, slots((0, [(9, 3000), (9, 500)])))
    assert array.read(0x210) == 1
    assert shape(array.step(901, slots())) == [(900, [(9, 3000)])]


def test_eight_hits_of_one_board_reach_the_array():
    print("R11: 8 hits of board 2 in one bin, through the window builder to the array")
    unit = builder(0)
    for i, channel in enumerate(range(0, 16, 2)):
        assert unit.store(channel % 4, cal_word(channel, 80, 4 * (100 + i)), 81 + i // 2, 81 + i // 2) == 80
    array = strip_array()
    released = list(unit.release(80 + D))
    assert len(released) == 8
    array.step(80, [[], [], released, []])
    clusters = array.step(81, [[], [], [], []])
    assert shape(clusters) == [(80, [(64 + channel, 100 + i)]) for i, channel in enumerate(range(0, 16, 2))]


# Variant B pairing

def test_pair_mean_difference_and_window():
    print("variant B: mean time, difference and the default pairing window of 90")
    array = strip_array("B")
    array.step(1000, slots((0, [(5, 2001), (6, 2000)]), (1, [(5, 1600), (6, 2000 - 88 * 16)])))
    clusters = array.step(1001, slots())
    assert len(clusters) == 1
    oldest, hits = clusters[0]
    assert oldest == 1000
    assert [(h[0], h[1], h[2]) for h in hits] == [(5, 1800, 401), (6, (2000 + 592) >> 1, 1408)]
    assert array.read(0x213) == 0


def test_unpaired_hits():
    array = strip_array("B")

    # End A alone in bin O is dropped
    array.step(1100, slots((0, [(7, 1000)])))
    assert array.step(1101, slots()) == []
    assert array.read(0x213) == 1

    # End A waits in a later bin and pairs with end B of the next bin
    array.step(1301, slots((2, [(4, 4000)])))
    assert array.read(0x213) == 1
    clusters = array.step(1302, slots((3, [(4, 100)])))
    assert [(o, [(h[0], h[1], h[2]) for h in hits]) for o, hits in clusters] == \
        [(1301, [(36, (4000 + 4196) >> 1, 4000 - 4196)])]
    records, _ = function("splitter", "split")("B", clusters[0])
    assert [(r[0], r[1]) for r in records] == [(1302, record_b(36, 1, 6))]

    # Ends too far apart, both dropped from bin O
    array.step(1400, slots((0, [(9, 100)]), (1, [(9, 100 + 91 * 16)])))
    assert array.step(1401, slots()) == []
    assert array.read(0x213) == 3


@pytest.mark.parametrize("difference, shift, expect", [
    (0, 8, 8), (-1, 8, 7), (255, 8, 8), (256, 8, 9), (-256, 8, 7), (-257, 8, 6),
    (1792, 8, 15), (2048, 8, 15), (-2048, 8, 0), (-2049, 8, 0), (100, 4, 14), (-1393, 6, 0),
    (895, 7, 14), (896, 7, 15), (-896, 7, 1), (-897, 7, 0),
])
def test_position_clamp(difference, shift, expect):
    assert function("splitter", "position")(difference, shift) == expect


def test_default_positions_cover_the_pairing_window():
    print("variant B: every position occurs at the default POS_SHIFT and PAIR_WINDOW")
    splitter = model("splitter")
    widest = 16 * model("array").PAIR_WINDOW_DEFAULT + 15
    positions = {splitter.position(d, splitter.POS_SHIFT_DEFAULT)
                 for d in range(-widest, widest + 1)}
    assert positions == set(range(16))


# Bunch splitter

@pytest.mark.parametrize("strips, expect", [
    ([5], [1]), ([5, 6], [1, 1]), ([5, 6, 7], [1, 2, 1]), ([1, 2, 3, 4, 5], [1, 2, 2, 2, 1]),
])
def test_median_weights(strips, expect):
    assert list(function("splitter", "weights")(strips)) == expect


@pytest.mark.parametrize("hits, index", [
    ([(10, 3604), (11, 3932), (12, 4259)], 1),
    ([(20, 100), (21, 50), (22, 300), (23, 200)], 0),
    ([(30, 500), (31, 500)], 0),
    ([(31, 500), (30, 500)], 1),
    ([(40, 900), (41, 100)], 1),
    ([(1, 10), (2, 1000), (3, 20)], 2),
])
def test_weighted_median(hits, index):
    assert function("splitter", "weighted_median")([(s, r, 0, []) for s, r in hits]) == index


def cluster(oldest, hits):
    return (oldest, [(s, r, 0, [i]) for i, (s, r) in enumerate(hits)])


@pytest.mark.parametrize("hits, expect, was_split", [
    # Wide cluster across the boundary, one part per crossing
    ([(40, 2949), (41, 3441), (42, 4260), (43, 4751)],
     [(0, record_a(40, 2, 2)), (1, record_a(42, 2, 0))], True),
    # Spread of exactly SPLIT_LIMIT stays whole, one more splits
    ([(50, 3500), (51, 3500 + 1366)], [(0, record_a(50, 2, 3))], False),
    ([(50, 3500), (51, 3500 + 1367)], [(0, record_a(50, 1, 3)), (1, record_a(51, 1, 0))], True),
    # Wide but inside one crossing
    ([(60, 100), (61, 1000), (62, 1900)], [(0, record_a(60, 3, 0))], False),
    # A part of three strips has its own edge weights
    ([(70, 3000), (71, 3100), (72, 4200), (73, 4300), (74, 4400)],
     [(0, record_a(70, 2, 2)), (1, record_a(72, 3, 0))], True),
    # Largest record
    ([(120 + i, 100) for i in range(8)], [(0, 0xF1C)], False),
])
def test_split_and_records(hits, expect, was_split):
    n = 3000
    records, split = function("splitter", "split")("A", cluster(n, hits), SPLIT_LIMIT, 8)
    assert bool(split) == was_split
    assert [(r[0], r[1]) for r in records] == [(n + offset, record) for offset, record in expect]


def test_idle_word_is_never_a_record():
    assert getattr(model("splitter"), "IDLE_WORD", None) == 0xFE4
    decode = function("splitter", "decode")
    assert tuple(decode("A", 0xFE4)) == (127, 2, 0)
    assert tuple(decode("B", 0xFE4)) == (63, 3, 4)
    records_a = {record_a(first, size, q) for first in range(128) for size in range(1, 9)
                 if first + size <= 128 for q in range(4)}
    records_b = {record_b(first, size, p) for first in range(64) for size in range(1, 5)
                 if first + size <= 64 for p in range(16)}
    assert 0xFE4 not in records_a and 0xFE4 not in records_b
    assert tuple(decode("A", record_a(3, 8, 1))) == (3, 8, 1)
    assert tuple(decode("B", record_b(63, 1, 15))) == (63, 1, 15)


# Extraction and record timing

@pytest.mark.parametrize("step, free, expect", [
    (10, 0, 22), (10, 22, 22), (10, 30, 30), (10, 52, 52), (10, 60, None),
])
def test_extraction_cycle(step, free, expect):
    assert function("packet", "extraction_cycle")(step, free) == expect


@pytest.mark.parametrize("extracted, last, expect", [
    (100, 90, 108), (100, 107, 108), (100, 108, 109), (100, 120, 121), (100, 150, None),
])
def test_write_cycle(extracted, last, expect):
    cycle, fate = function("packet", "write_cycle")(extracted, last, 0, latency=8, drop_late=False)
    assert (cycle if fate == "write" else None) == expect


@pytest.mark.parametrize("last, crossing, expect", [
    (107, 0, ("write", 108)), (108, 0, ("dropped", 109)), (110, 1, ("dropped", 111)),
    (109, 1, ("write", 110)), (150, 40, ("queue", 151)),
])
def test_write_cycle_drops_late_records(last, crossing, expect):
    print("record queue of release 1.1: a record whose port cycle lies after the first cycle of"
          " step N + 60 is dropped")
    # Extracted in cycle 100, the record reaches the port in cycle 108 at the earliest. Crossing
    # c - 6 may take the port up to cycle 2 (c + 54) = 108 + 2 c, the first cycle of its step + 60.
    cycle, fate = function("packet", "write_cycle")(100, last, crossing - 6, latency=8)
    assert (fate, cycle) == expect


def singles(oldest, strips, r=100):
    return [(oldest, [(s, r, 0, [s])]) for s in strips]


def test_deadline_of_n_plus_60():
    print("four steps of 8 clusters, the last 4 records miss step N + 60 (release 1.0 rules)")
    builder_ = function("packet", "PacketBuilder")("A", latency=8, drop_late=False)
    k0 = 1000
    for j in range(4):
        builder_.add(k0 + j, singles(k0 + j - 45, range(0, 16, 2)))
    builder_.commit(k0 + 100)

    # Cluster i is extracted in cycle 2 k0 + 2 + i and written 8 cycles later
    written = [(c, r, w) for c, r, w in builder_.written_records]
    assert [w for _, _, w in written] == [2 * k0 + 10 + i for i in range(28)]
    assert builder_.read(0x100) == 4
    assert builder_.read(0x101) == 0
    assert builder_.read(0x102) == 28
    assert [(c, r) for c, r, _ in written[24:]] == [(k0 + 3 - 45, record_a(s, 1, 0)) for s in (0, 2, 4, 6)]


def test_plane_expiry_skips_late_clusters():
    print("release 1.1: four steps of 8 clusters at D = 44, S = 3; the plane of the last step expires")
    builder_ = function("packet", "PacketBuilder")("A")
    k0 = 1000
    for j in range(4):
        builder_.add(k0 + j, singles(k0 + j - 46, range(0, 16, 2)))
    builder_.commit(k0 + 100)

    # With L = 9, crossing k0 + j - 46 may be extracted up to cycle 2 (k0 + j + 14) - 9 =
    # 2 k0 + 2 j + 19. Extraction runs one cluster a cycle from 2 k0 + 2: the first two steps fit,
    # the last two clusters of step 2 (cycles 2 k0 + 24 and 25) expire, and step 3 takes those two
    # cycles and loses its other six. Expired clusters take no cycle, and the port sees no late record
    written = [w for _, _, w in builder_.written_records]
    assert builder_.read(0x217) == 8
    assert builder_.read(0x216) == 0 and builder_.read(0x100) == 0
    assert written == [2 * k0 + 11 + i for i in range(24)]
    assert builder_.read(0x102) == 24


def test_extraction_order_and_split_records():
    print("oldest plane first, one record per part in consecutive cycles")
    builder_ = function("packet", "PacketBuilder")("A", latency=8, drop_late=False)
    k = 3000
    wide = (k - 45, [(20, 3500, 0, [20]), (21, 3500 + 1367, 0, [21])])
    builder_.add(k, singles(k - 45, [10]) + [wide] + singles(k - 45, [40]))
    builder_.add(k + 1, singles(k - 44, [5]))
    builder_.commit(k + 100)

    # Extraction in cycles 2 k + 2, + 3, + 4 and 2 k + 5, writes from 8 cycles later
    assert [(c, r, w) for c, r, w in builder_.written_records] == [
        (k - 45, record_a(10, 1, 0), 2 * k + 10),
        (k - 45, record_a(20, 1, 3), 2 * k + 11),
        (k - 44, record_a(21, 1, 0), 2 * k + 12),
        (k - 45, record_a(40, 1, 0), 2 * k + 13),
        (k - 44, record_a(5, 1, 0), 2 * k + 14),
    ]
    assert builder_.read(0x214) == 4 and builder_.read(0x215) == 1


def test_frame_full_after_eight():
    print("R2: 9 clusters in one crossing")
    builder_ = function("packet", "PacketBuilder")("A", latency=8, drop_late=False)
    builder_.add(2000, singles(2000 - 45, range(0, 18, 2)))
    builder_.commit(2100)
    assert builder_.read(0x101) == 1
    assert [r for _, r, _ in builder_.written_records] == [record_a(s, 1, 0) for s in range(0, 16, 2)]


# FE lane sender

def test_fe_discards_words_past_its_figure():
    print("FE lane: ten words of one crossing on one lane, sent with and without the FE figure")
    lanes = model("lanes")
    events = model("events")
    hits = np.zeros(10, events.HIT_DTYPE)
    hits["board"] = 1
    hits["channel"] = [0, 4, 8, 12, 16, 20, 24, 28, 0, 4]
    hits["crossing"] = 500
    hits["time_ps"] = np.linspace(1000.0, 20000.0, 10)
    words = np.arange(10)

    # Send them back to back from the ready crossing 508, 10/3 crossings a word
    free = lanes.send(hits, words, [0])
    sent = free[free["kind"] == lanes.HIT]
    assert list(sent["recv"] - sent["crossing"]) == [12, 15, 19, 22, 25, 29, 32, 35, 39, 42]

    # Discard the ninth and tenth words, which would arrive late
    bound = lanes.send(hits, words, [0], limit=lanes.FE_LIMIT)
    sent = bound[bound["kind"] == lanes.HIT]
    assert list(sent["word"]) == list(range(8))
    assert int((sent["recv"] - sent["crossing"]).max()) <= lanes.FE_LIMIT == 36
    assert int((bound["kind"] == lanes.MARKER).sum()) == 16


# Whole chain, from lane items to frames

def items(rows):
    """Lane items (lane, marker, word, received crossing)."""
    lanes = model("lanes")
    result = np.zeros(len(rows), lanes.ITEM_DTYPE)
    for i, (lane, marker, word, recv) in enumerate(rows):
        result[i]["lane"] = lane
        result[i]["kind"] = lanes.MARKER if marker else lanes.HIT
        result[i]["word"] = word
        result[i]["ready"] = recv
        result[i]["start"] = recv
        result[i]["end"] = recv
        result[i]["recv"] = recv
        result[i]["sequence"] = i
        result[i]["tag"] = i
    return result


def markers(recv):
    return [(lane, True, 0, recv) for lane in range(16)]


def physics(board, channel, absolute, resync, tick, code, flag=0):
    """Row of a hit at an absolute crossing, received 5 crossings later."""
    word = fe_word(channel, absolute - resync, tick, code, flag)
    return (4 * board + channel % 4, False, word, absolute + 5)


def test_test_pulses_never_reach_the_core():
    print("R9: flagged hits next to a physics hit")
    chain = function("chain", "Chain")("A")
    resync = 10
    chain.at(resync, "resync")
    rows = markers(resync + 1)
    rows.append(physics(0, 5, 30, resync, 2, 50))
    rows.append(physics(0, 6, 30, resync, 2, 50, flag=1))
    rows.append(physics(0, 4, 30, resync, 2, 50, flag=1))
    chain.add_items(items(rows))
    chain.run(200)
    frames = {slot: records for slot, records in chain.frames().items() if records}

    # Array time 512 x 2 + 2 x 50 + 1 = 1125, quarter 1
    assert frames == {30 + 64: [record_a(5, 1, 1)]}
    flagged = [word for board, word, *_ in chain.calhits if (word >> 26) & 1]
    assert sorted(flagged) == sorted([cal_word(4, 20, 4500, 1), cal_word(6, 20, 4500, 1)])
    assert chain.read(0x0110C) == 2
    assert chain.read(0x01303) == 1


def test_frame_full_in_the_chain():
    print("R2: 9 single-strip clusters of crossing 40")
    chain = function("chain", "Chain")("A")
    resync = 10
    chain.at(resync, "resync")
    rows = markers(resync + 1)
    strips = [0, 2, 4, 6, 8, 33, 35, 37, 39]
    for strip in strips:
        rows.append(physics(strip // 32, strip % 32, 40, resync, 1, 10))
    chain.add_items(items(rows))
    chain.run(250)
    frames = {slot: records for slot, records in chain.frames().items() if records}
    assert frames == {104: [record_a(s, 1, 0) for s in strips[:8]]}
    assert chain.read(0x101) == 1


def test_idle_slots_after_a_resync():
    print("a record of crossing R - 55 due in slot R + 9 is not sent after the resync at R")
    chain = function("chain", "Chain")("A")
    first = 10
    second = 300
    chain.at(first, "resync")
    chain.at(second, "resync")
    rows = markers(first + 1) + markers(second + 1)
    rows.append(physics(1, 3, second - 55, first, 0, 0))
    rows.append(physics(1, 3, second - 80, first, 0, 0))
    rows.append(physics(2, 9, second + 50, second, 0, 0))
    chain.add_items(items(rows))
    chain.run(second + 200)
    frames = {slot: records for slot, records in chain.frames().items() if records}
    assert frames == {second - 80 + 64: [record_a(35, 1, 0)],
                      second + 50 + 64: [record_a(73, 1, 0)]}
