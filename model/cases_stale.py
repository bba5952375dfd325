# Stale windows after a resync

# The table comes before the import of model.cases, which registers it at its
# end, so that either module can be imported first
CASES = {
    "stale_owed_marker_a": lambda: case_owed_marker("A"),
    "stale_short_delay_a": lambda: case_short_delay("A"),
    "stale_reset_resync_a": lambda: case_reset_resync("A"),
    "stale_reset_two_b": lambda: case_reset_two("B"),
}

import numpy as np  # noqa: E402

from model.cases import FIRST_RESYNC, drop, hit_array, strip_event, traffic  # noqa: E402
from model import chain, lanes, packet, window  # noqa: E402
from model.cases_span import SpanCase  # noqa: E402

# Board 1 lane 2 carries the stale words. Its first seven channels carry the
# words queued before a resync, and the six after the first of them carry one
# word a crossing after it.
BOARD = 1
LANE = 4 * BOARD + 2
QUEUED = (2, 6, 10, 14, 18, 22, 26)
FOLLOWING = QUEUED[1:]

# Strips of board 1 lane 2 and of the other boards that show the lane and the
# board working again after the stale window
PROBES = {"A": (34, 38, 5, 70, 101), "B": (2, 6, 9, 40, 53)}

# Strips hit just after the first resync of the short delay case, whose
# clusters are extracted before the second resync and whose records it drops
EARLY = {"A": (12, 77, 120), "B": (12, 37, 60)}


def lane_items(case, lane, kind):
    """Rows of case.items of one lane and kind, in lane order."""
    items = case.items
    return items[(items["lane"] == lane) & (items["kind"] == kind)]


def arrival(rows):
    """Step in which the model delivers each lane item to its window builder."""
    return rows["recv"] + chain.RX_LATENCY


def lane_words(case, crossings):
    """Rows of the stale lane's hit words of the given crossings."""
    rows = lane_items(case, LANE, lanes.HIT)
    return rows[np.isin(rows["crossing"], crossings)]


def probes(case, crossing, spacing=4, ready_after=None):
    """Single strips on the stale lane and elsewhere, and the record of each."""
    variant = case.variant
    records = []
    for index, strip in enumerate(PROBES[variant]):
        hits = strip_event(variant, [strip], crossing + spacing * index, [12.0])
        case.add(hits, None if ready_after is None else hits["crossing"] + ready_after)
        records.append((crossing + spacing * index, strip, 1))
    return records


def case_owed_marker(variant):
    case = SpanCase(f"stale_owed_marker_{variant.lower()}", variant, 171,
                    "a second resync while a lane still owes the marker of the first, whose marker"
                    " then pays only the first")
    case.begin()
    first = FIRST_RESYNC + 20
    resync_a = FIRST_RESYNC + 300
    resync_b = resync_a + 8
    window_end = resync_b + window.STALE_STEPS

    # Queue seven words of crossing R - 1 on the lane, ready just before R
    queued = hit_array(BOARD, QUEUED, resync_a - 1, 11000.0 + 1500.0 * np.arange(len(QUEUED)))
    case.add(queued, queued["crossing"], exempt=True)

    # One word a crossing after R, sent behind the marker of R
    following = hit_array(BOARD, FOLLOWING, resync_a + 1 + np.arange(len(FOLLOWING)), 13000.0)
    case.add(following, exempt=True)
    case.resync(resync_a)
    case.resync(resync_b)
    case.note(f"Resync A comes at crossing R = {resync_a} and resync B at {resync_b}. Board {BOARD}"
              " lane 2 has seven words of crossing R - 1 ready just before R, so it sends them back to"
              " back and its marker of A about 23 crossings after R. It then sends one word of each"
              " of crossings R + 1 to R + 6 (channels 6 to 26), numbered 1 to 6 after A, and its"
              " marker of B behind them.")
    case.note("The lane owes two markers from B on. Marker A pays only the first, so the six words"
              " that follow it are still stale, and so is every word of the lane until marker B."
              " WB_STALE of the board counts all 13, and no record of a crossing before B is written."
              " Had marker A ended the window of B, the six words would be stored as crossings B + 1"
              " to B + 6.")
    case.note("The word of R + 6 leaves 37 crossings after its hit, later than the FE figure allows,"
              " but 35 crossings after B, so it still reaches the builder inside the window of B.")

    # Check the order of arrivals that the case is built on
    def marker_of(model, resync):
        rows = lane_items(case, LANE, lanes.MARKER)
        return int(arrival(rows[rows["crossing"] == resync])[0])

    case.need("marker A reaches the builder before resync B",
              lambda model: marker_of(model, resync_a) > resync_b + chain.GUARD)
    case.need("a word after A reaches the builder less than two steps before the window of B ends",
              lambda model: int(arrival(lane_words(case, following["crossing"])).max())
              <= window_end - 2)
    case.need("marker B reaches the builder after the window of B ends",
              lambda model: marker_of(model, resync_b) < window_end)
    case.expect(chain.board_address(BOARD, window.REG_STALE), queued.size + following.size)
    case.expect(chain.board_address(BOARD, window.REG_LATE), 0)

    # Traffic before A and after the window, and probes on the lane again
    case.add_traffic(drop(traffic(case.seed, variant, first, resync_a - 60 - first), lanes_out=[LANE]))
    later = window_end + 20
    case.placed_records = probes(case, later)
    case.need_records()
    case.add_traffic(drop(traffic(case.seed + 1, variant, later + 30, 300), lanes_out=[LANE]))
    case.expect(chain.REG_RESYNCS, 3)
    case.final_reads(later + 30 + 400)
    return case


def case_short_delay(variant):
    case = SpanCase(f"stale_short_delay_{variant.lower()}", variant, 172,
                    "CLOSE_DELAY 16 and words from before a resync that reach the builder after step 16")
    delay = window.DELAY_MIN
    case.begin([(chain.REG_CLOSE_DELAY, delay)])
    resync_r0 = FIRST_RESYNC
    resync_a = resync_r0 + 24
    window_end = resync_a + window.STALE_STEPS

    # A few hits after R0, sent at once so that they meet D = 16
    for index, strip in enumerate(EARLY[variant]):
        case.add(strip_event(variant, [strip], resync_r0 + 2 + index, [12.0]), resync_r0 + 2 + index)

    # Queue seven words of crossing A - 1 on the lane, ready just before A
    queued = hit_array(BOARD, QUEUED, resync_a - 1, 11000.0 + 1500.0 * np.arange(len(QUEUED)))
    case.add(queued, queued["crossing"], exempt=True)
    case.resync(resync_a)
    case.note(f"CLOSE_DELAY is written {delay} before the resync R0 at {resync_r0}, and three single"
              f" strips follow it, sent at once. Board {BOARD} lane 2 has seven words of crossing"
              f" {resync_a - resync_r0 - 1} ready just before the resync A at {resync_a}. They leave"
              " one after another, the last about 23 crossings after A, and the marker of A behind"
              " them.")
    case.note(f"The stale window lasts {window.STALE_STEPS} steps, not D, so all seven words are stale"
              " and none is stored as a crossing of the new count. A window of D steps would count"
              " the words that arrive after step 16 as late or store them in bin"
              f" {resync_a + resync_a - resync_r0 - 1}.")

    def last_word(model):
        return int(arrival(lane_words(case, queued["crossing"])).max())

    case.need(f"no queued word reaches the builder after step {delay} of A",
              lambda model: last_word(model) > resync_a + delay + 2)
    case.need("a queued word reaches the builder less than two steps before the window ends",
              lambda model: last_word(model) <= window_end - 2)
    case.expect(chain.board_address(BOARD, window.REG_STALE), queued.size)
    case.expect(chain.board_address(BOARD, window.REG_LATE), 0)

    # Probes on the lane after the window, sent at once
    later = window_end + 20
    case.placed_records = probes(case, later, ready_after=0)
    case.need_records()
    case.expect(chain.REG_CLOSE_DELAY, delay)
    case.expect(chain.REG_RESYNCS, 2)
    case.final_reads(later + 150, extra=[chain.REG_CLOSE_DELAY])
    return case


# Crossings from the DOMAIN_RESET write of the data path to the resyncs of the
# reset cases. In the model the reset holds the data path from 50 to 153
# crossings after the write.
RESET_RESYNC = 140
RESET_FIRST = 112
RESYNC_SPACING = 22

# Channels of the stale lane. The first three carry words that reach the lane
# FIFO while the reset keeps it closed, and the others words of the crossing
# before the first resync, sent once the FIFO has reopened.
LOST = (2, 6, 10)
HELD = (14, 18, 22, 26, 30, 2)

# Variant B strips whose words reach the builders after the reset, from before
# the second resync on lane 2 of boards 0 and 1, and after it on lane 1 of
# boards 2 and 3
BEFORE_B = (2, 6, 10, 14)
AFTER_B = (33, 37)


def arrivals_between(case, rows, first, last):
    """Whether every row reaches its builder in steps first to last."""
    steps = arrival(rows)
    return bool(((steps >= first) & (steps <= last)).all())


def records_between(model, first, last):
    """Crossings of the records written for crossings first to last - 1."""
    return [crossing for crossing, _, _ in model.packet.written_records if first <= crossing < last]


def reset_timeline(case, first_resync):
    """Write DOMAIN_RESET 0x10 with a WAIT read of CLUSTERS behind it, and give the crossings of the
    request, resyncs A and B, the window end of B, the hold and the step from which the FIFOs have
    surely reopened."""
    request = FIRST_RESYNC + 300
    resync_a = request + first_resync
    resync_b = resync_a + RESYNC_SPACING
    hold, end = case.domain_reset(request, "core", packet.REG_CLUSTERS, 0)
    window_end = resync_b + window.STALE_STEPS
    return request, resync_a, resync_b, window_end, hold, end, end + chain.RESET_END_AFTER + 1


def case_reset_resync(variant):
    case = SpanCase(f"stale_reset_resync_{variant.lower()}", variant, 173,
                    "a resync during a clk_core data path reset and one after it, with the marker of the"
                    " first paid after the second")
    case.begin()

    # Reset the data path and read CLUSTERS in the first cycle after it
    request, resync_a, resync_b, window_end, hold, end, reopened = reset_timeline(case, RESET_RESYNC)

    # Send three words into the closed FIFO, then six of crossing A - 1 once it has reopened
    lost = hit_array(BOARD, LOST, resync_a - 10, 11000.0 + 1500.0 * np.arange(len(LOST)))
    case.add(lost, lost["crossing"], exempt=True)
    held = hit_array(BOARD, HELD, resync_a - 1, 11000.0 + 1500.0 * np.arange(len(HELD)))
    case.add(held, end - 3, exempt=True)

    # One word every three crossings after A, sent behind the marker of A
    following = hit_array(BOARD, FOLLOWING, resync_a + 2 + 3 * np.arange(len(FOLLOWING)), 13000.0)
    case.add(following, exempt=True)
    case.resync(resync_a)
    case.resync(resync_b)
    case.note(f"DOMAIN_RESET 0x10 is written at crossing C = {request}, and CLUSTERS is read with WAIT"
              f" behind it. The model holds the data path from C + {hold - request} to"
              f" C + {end - request}. Resync A comes at C + {resync_a - request}, during the reset, and"
              f" resync B at C + {resync_b - request}, after it.")
    case.note(f"Board {BOARD} lane 2 sends three words of crossing A - 10 that reach the lane FIFO while"
              " the reset keeps it closed and are lost. It then holds six words of crossing A - 1"
              f" until C + {end - 3 - request}, so they reach the builder after the FIFO has reopened,"
              " and sends its marker of A about 9 crossings after B. One word each of crossings A + 2"
              " to A + 17 (channels 6 to 26) follows, and the marker of B about 30 crossings after B."
              " Every word leaves within 36 crossings of its hit.")
    case.note("The reset keeps the owed counts and resync A raises them, so the lane owes two markers"
              " from B on. Marker A pays one, and the six words after A are stale with the six before"
              f" it. WB_STALE of board {BOARD} counts all 12, and no record of a crossing from before B"
              " is written. Had the reset cleared the counts or resync A raised none, marker A would"
              " pay B and the six words would be stored as crossings B + 2 to B + 17.")
    case.note("The words are placed clear of the end of the reset, which the model knows only to a few"
              " crossings: no item reaches a builder from 4 steps before the model's reset end to"
              f" {chain.RESET_END_AFTER} steps after it. The other lanes lose their marker of A in the"
              " closed FIFO and owe one marker until the window of B ends, and carry nothing then.")

    # Check the order of arrivals that the case is built on
    def marker_of(resync):
        rows = lane_items(case, LANE, lanes.MARKER)
        return rows[rows["crossing"] == resync]

    case.need("a lost word reaches the builder outside the hold",
              lambda model: arrivals_between(case, lane_words(case, lost["crossing"]), hold + chain.GUARD + 1,
                                             end - chain.GUARD - 1))
    case.need("a held word reaches the builder before the FIFO has surely reopened",
              lambda model: arrivals_between(case, lane_words(case, held["crossing"]), reopened,
                                             window_end - 2))
    case.need("marker A reaches the builder before resync B",
              lambda model: arrivals_between(case, marker_of(resync_a), resync_b + chain.GUARD + 1,
                                             window_end - 2))
    case.need("a word after A reaches the builder less than two steps before the window of B ends",
              lambda model: arrivals_between(case, lane_words(case, following["crossing"]),
                                             resync_b + chain.GUARD + 1, window_end - 2))
    case.need("a record of a crossing from before B is written",
              lambda model: not records_between(model, request, resync_b + 1))
    case.expect(chain.board_address(BOARD, window.REG_STALE), held.size + following.size)
    case.expect(chain.board_address(BOARD, window.REG_LATE), 0)

    # Probes on the lane and the other boards after the window
    later = window_end + 20
    case.placed_records = probes(case, later)
    case.need_records()
    case.expect(chain.REG_RESYNCS, 3)
    case.final_reads(later + 150)
    return case


def case_reset_two(variant):
    case = SpanCase(f"stale_reset_two_{variant.lower()}", variant, 174,
                    "two resyncs during one clk_core data path reset, and words from before the second"
                    " and after it that reach the builders after the reset")
    case.begin()

    # Reset the data path and read CLUSTERS in the first cycle after it
    request, resync_a, resync_b, window_end, hold, end, reopened = reset_timeline(case, RESET_FIRST)
    case.resync(resync_a)
    case.resync(resync_b)

    # Hold four strips of crossing B - 1 until the FIFOs have reopened
    before = strip_event(variant, BEFORE_B, resync_b - 1, 12.0 + 1.5 * np.arange(len(BEFORE_B)))
    case.add(before, end - 3, exempt=True)

    # Send two strips after B at the FE latency
    after = strip_event(variant, AFTER_B, resync_b + 14, [11.0, 13.0])
    case.add(after, exempt=True)
    case.note(f"DOMAIN_RESET 0x10 is written at crossing C = {request}, and CLUSTERS is read with WAIT"
              f" behind it. The model holds the data path from C + {hold - request} to"
              f" C + {end - request}, and resyncs A and B come during it, at C + {resync_a - request}"
              f" and C + {resync_b - request}. Every lane sends its markers of A and B into the closed"
              " FIFO, where they are lost, except lane 2 of boards 0 and 1, whose marker of B follows"
              " the words held before it.")
    case.note(f"Strips {', '.join(map(str, BEFORE_B))} of crossing B - 1 are held until"
              f" C + {end - 3 - request} and reach the builders of boards 0 and 1 after the FIFOs have"
              f" reopened. Strips {', '.join(map(str, AFTER_B))} of crossing B + 14 reach boards 2 and"
              " 3 on lane 1. The reset keeps the owed counts and both resyncs raise them, so every lane"
              f" owes two markers, or one after marker B, until the window of B ends at"
              f" C + {window_end - request}. All 12 words are stale, and no record of a crossing from"
              " before the window end is written. A reset that cleared the counts would let them"
              " through, the first four strips as crossings of the new count.")
    case.note("The words are placed clear of the end of the reset, which the model knows only to a few"
              " crossings: no item reaches a builder from 4 steps before the model's reset end to"
              f" {chain.RESET_END_AFTER} steps after it.")

    # Check the order of arrivals that the case is built on
    def markers(model):
        rows = case.items[case.items["kind"] == lanes.MARKER]
        return rows[np.isin(rows["crossing"], (resync_a, resync_b))]

    def words_of(crossing):
        rows = case.items[case.items["kind"] == lanes.HIT]
        return rows[rows["crossing"] == crossing]

    def kept(model):
        rows = markers(model)
        late = arrival(rows) > end
        return sorted(zip(rows["lane"][late].tolist(), rows["crossing"][late].tolist()))

    case.need("a marker other than B on lane 2 of boards 0 and 1 reaches the builder after the hold",
              lambda model: kept(model) == [(2, resync_b), (6, resync_b)])
    case.need("a word reaches the builder before the FIFO has surely reopened or near the window end",
              lambda model: arrivals_between(case, words_of(resync_b - 1), reopened, window_end - 2)
              and arrivals_between(case, words_of(resync_b + 14), reopened, window_end - 2))
    case.need("a record of a crossing from before the window end is written",
              lambda model: not records_between(model, request, window_end))
    for board in range(4):
        count = int((before["board"] == board).sum() + (after["board"] == board).sum())
        case.expect(chain.board_address(board, window.REG_STALE), count)
        case.expect(chain.board_address(board, window.REG_LATE), 0)

    # Probes on the lanes after the window
    later = window_end + 20
    case.placed_records = probes(case, later)
    case.need_records()
    case.expect(chain.REG_RESYNCS, 3)
    case.final_reads(later + 150)
    return case
