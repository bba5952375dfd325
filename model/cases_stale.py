# Stale windows after a resync

# The table comes before the import of model.cases, which registers it at its
# end, so that either module can be imported first
CASES = {
    "stale_owed_marker_a": lambda: case_owed_marker("A"),
    "stale_short_delay_a": lambda: case_short_delay("A"),
}

import numpy as np  # noqa: E402

from model.cases import FIRST_RESYNC, drop, hit_array, strip_event, traffic  # noqa: E402
from model import chain, lanes, window  # noqa: E402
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
    window_end = resync_b + window.STALE_MIN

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
    window_end = resync_a + window.STALE_MIN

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
    case.note(f"The stale window lasts {window.STALE_MIN} steps, not D, so all seven words are stale"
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
