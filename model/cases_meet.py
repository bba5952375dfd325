# Resyncs in resets, clock loss in a calibration run or a capture

# The table comes before the import of model.cases, which registers it at its
# end, so that either module can be imported first
CASES = {
    "reset_core_resync_a": lambda: case_resync_in_core_reset("A"),
    "reset_core_resync_b": lambda: case_resync_in_core_reset("B"),
    "reset_out_resync_a": lambda: case_resync_in_out_reset("A"),
    "reset_out_resync_b": lambda: case_resync_in_out_reset("B"),
    "clock_loss_cal_a": lambda: case_loss_in_calibration(),
    "clock_loss_spy_a": lambda: case_loss_in_capture(),
    "frames_sent_read_a": lambda: case_frames_sent_read(),
}

from model.cases import (BUILD_CROSSINGS, FIRST_PULSE, FIRST_RESYNC, LOSS_WINDOW, RESET_CYCLES,  # noqa: E402
                         RETURN_WINDOW, Case, drop, pulses, strip_event, traffic)
from model import calib, cases_clock, cases_host, chain, window  # noqa: E402

# Assumed figures, measured in the testbench. A DOMAIN_RESET write that the
# host sends at crossing R holds the clk_core data path from 0.72 into
# crossing R + 49 to the edge of crossing R + 153, and the clk_out read path
# to 0.68 into crossing R + 152. The model holds either domain for 103
# crossings from the start of R + HOLD_AFTER, so its reset ends at the real
# end or in the slot after it.
HOLD_AFTER = 50
RESET_LENGTH = chain.reset_crossings(RESET_CYCLES)

# Traffic ends this many crossings before a reset takes hold, so that no
# record belongs to the slots around its start
QUIET_BEFORE_HOLD = 68

STATUS_INCOMPLETE = 0x04


def records_in(model, first, last):
    """Records that the model wrote to the latency buffer for crossings first to last."""
    return sum(1 for crossing, _, _ in model.packet.written_records if first <= crossing <= last)


class MeetCase(Case):
    """A case that knows when its resets take hold and checks what it exercises.

    The host link and spy lines are written here rather than through the
    host case class, because that module may still be loading when this one
    is imported.
    """

    def __init__(self, *args):
        super().__init__(*args)
        self.needs = []
        self.deferred = {}

    def line(self, crossing, text, span=None):
        """A host line that the chain model does not see, and the crossing after it."""
        if crossing < self.host_time:
            raise ValueError(f"host line at {crossing} before the previous command")
        self.host_time = crossing
        self.commands.append((crossing, "LINE", (text,)))
        return crossing + (cases_host.EXCHANGE if span is None else span)

    def host_read(self, crossing, address, value):
        return self.line(crossing, f"REG R {crossing} {address:x} {value:x}")

    def domain_reset(self, crossing, domain, access, value):
        """DOMAIN_RESET write at crossing, and a WAIT read in the first cycle after it."""
        self._host(crossing, "RESET", domain, RESET_CYCLES)
        hold = crossing + HOLD_AFTER
        self.actions.append((hold, "reset", (domain, RESET_CYCLES)))
        if domain == "core":
            self.actions.append((hold, "hold", ()))
        self._host(crossing, "R", access, value, HOLD_AFTER + RESET_LENGTH)
        return hold, hold + RESET_LENGTH

    def need(self, text, test):
        """A condition on the model run without which the case would not test its row."""
        self.needs.append((text, test))

    def deferred_read(self, crossing, address, value_of):
        """Host read whose value comes from the model run."""
        marker = f"DEFERRED {len(self.deferred)}"
        self.deferred[marker] = (crossing, address, value_of)
        return self.line(crossing, marker)

    def run(self):
        super().run()
        for text, test in self.needs:
            if not test(self.model):
                raise AssertionError(f"{self.name}: {text}")

        # Fill in the reads that waited for the model
        for index, (crossing, text) in enumerate(self.lines):
            if text in self.deferred:
                at, address, value_of = self.deferred[text]
                self.lines[index] = (crossing, f"REG R {at} {address:x} {value_of(self.model):x}")


def resync_case(domain, variant, seed, settings):
    """Case with its settings written, and the crossings of its two DOMAIN_RESET writes."""
    what = "the clk_core data path" if domain == "core" else "the clk_out read path"
    case = MeetCase(f"reset_{domain}_resync_{variant.lower()}", variant, seed,
                    f"resync early in one reset of {what} and late in a second one")
    case.begin([(chain.REG_CLOSE_DELAY, 40)] + settings)
    return case, FIRST_RESYNC + 600, FIRST_RESYNC + 1300


def case_resync_in_core_reset(variant):
    offset = chain.board_address(0, calib.REG_OFFSET + 0)
    case, first_request, second_request = resync_case("core", variant, 141, [(offset, 500)])
    first = FIRST_RESYNC + 20
    delay = window.DELAY_DEFAULT

    # Fill the latency buffer up to the first reset, none in the slots around its start
    hold = first_request + HOLD_AFTER
    last = hold - QUIET_BEFORE_HOLD
    case.add_traffic(traffic(case.seed, variant, first, last - first))
    case.need("no record in the latency buffer before the first reset",
              lambda model, last=last: records_in(model, last - 60, last) > 0)

    # Resync 15 crossings into the first reset, so the reset end decides
    hold, end = case.domain_reset(first_request, "core", chain.REG_CLOSE_DELAY, delay)
    early = hold + 15
    case.resync(early)
    after = end + 10
    case.note(f"The first reset holds the data path from crossing {hold} to {end} in the model, and"
              f" the resync at {early} comes during it. Its markers arrive in the reset and are"
              f" lost, and its stale window ends at {early + delay}, before the reset. Slots {end}"
              f" to {end + 3}, which the 4-slot rule keeps idle, could otherwise send record"
              f" counts copied before the reset. No hit reaches the core from the reset until the"
              f" traffic from crossing {after}, whose first records leave in about slot {after + 80}.")

    # Traffic between the resets and a CLOSE_DELAY that the second reset undoes
    hold = second_request + HOLD_AFTER
    last = hold - QUIET_BEFORE_HOLD
    case.add_traffic(traffic(case.seed + 1, variant, after, last - after))
    case.write(second_request - 300, chain.REG_CLOSE_DELAY, 40)
    case.need("no record in the latency buffer before the second reset",
              lambda model, last=last: records_in(model, last - 60, last) > 0)

    # Resync 52 crossings before the end of the second reset, so 64 slots after it decide
    hold, end = case.domain_reset(second_request, "core", chain.REG_CLOSE_DELAY, delay)
    late = end - 52
    case.resync(late)
    after = max(end, late + delay) + 10
    case.add_traffic(traffic(case.seed + 2, variant, after, 600))
    case.note(f"The second reset lasts from {hold} to {end} and its resync at {late} keeps the"
              f" frames idle until slot {late + 63}, {late + 60 - end} slots longer than the 4-slot"
              f" rule would. Its stale window ends at {late + delay}, before the reset, and the"
              f" traffic resumes at crossing {after}.")

    case.expect(chain.REG_RESYNCS, 3)
    case.expect(chain.REG_CLOSE_DELAY, delay)
    case.expect(offset, 500)
    case.final_reads(after + 700, extra=[chain.REG_CLOSE_DELAY, offset])
    return case


def case_resync_in_out_reset(variant):
    case, first_request, second_request = resync_case("out", variant, 142, [])
    first = FIRST_RESYNC + 20

    # Traffic into the first reset, none in the slots around its start
    hold = first_request + HOLD_AFTER
    early = hold + 15
    hits = traffic(case.seed, variant, first, early - 41 - first)
    case.add_traffic(drop(hits, first=hold - QUIET_BEFORE_HOLD, last=hold - QUIET_BEFORE_HOLD + 10,
                          boards=range(4)))

    # Resync 15 crossings into the first reset, so the reset end decides
    hold, end = case.domain_reset(first_request, "out", chain.REG_FRAMES_SENT, 0)
    case.resync(early)
    case.note(f"The first reset holds the read path from crossing {hold} to {end} in the model, and"
              f" the resync at {early} comes during it. The core runs on and writes the records of"
              f" crossings {early} to {end - 66}, whose slots fall in the reset, and of {end - 65}"
              f" to {end - 62}, whose slots the 4-slot rule keeps idle. The frames resume at slot"
              f" {end + 4}.")
    case.note(f"The real reset ends 0.68 into crossing {end - 1}, so slot {end + 3} may already"
              f" carry a frame. Crossing {end - 61}, which it would carry, has no hit.")
    case.need("no record for the slots of the first reset after its resync",
              lambda model, end=end: records_in(model, early, end - 66) > 0)
    case.need("no record for the slots that the 4-slot rule keeps idle",
              lambda model, end=end: records_in(model, end - 65, end - 62) > 0)
    case.need("no record for the first slots after the first reset",
              lambda model, end=end: records_in(model, end - 60, end - 53) > 0)

    # Traffic on through the second reset up to its resync
    hold = second_request + HOLD_AFTER
    late = hold + RESET_LENGTH - 5
    hits = traffic(case.seed + 1, variant, early, late - 41 - early)
    hits = drop(hits, first=end - 61, last=end - 61, boards=range(4))
    hits = drop(hits, first=late - 55, last=late - 54, boards=range(4))
    case.add_traffic(drop(hits, first=hold - QUIET_BEFORE_HOLD, last=hold - QUIET_BEFORE_HOLD + 10,
                          boards=range(4)))

    # Resync 5 crossings before the end of the second reset, so 64 slots after it decide
    hold, end = case.domain_reset(second_request, "out", chain.REG_FRAMES_SENT, 0)
    case.resync(late)
    for crossing, strips in ((end - 60, [20, 21]), (end - 59, [40])):
        case.add(strip_event(variant, strips, crossing, [12.0] * len(strips)))
    case.add_traffic(traffic(case.seed + 2, variant, late, 600))
    case.note(f"The second reset lasts from {hold} to {end} and its resync comes at {late}. The"
              f" records of crossings {end - 60} to {late - 47}, written before the resync, belong"
              f" to slots after the reset that the resync keeps idle, and the frames resume at"
              f" slot {late + 64}. Crossings {end - 60} and {end - 59} carry one placed cluster"
              f" each and no other hit.")
    case.need("no record written for the slots between the second reset and 64 after its resync",
              lambda model, end=end: records_in(model, end - 60, late - 1) > 0)
    case.need("no record right after the second resync",
              lambda model, late=late: records_in(model, late, late + 3) > 0)

    case.expect(chain.REG_RESYNCS, 3)
    case.expect(chain.REG_CLOSE_DELAY, 40)
    case.final_reads(late + 720, extra=[chain.REG_CLOSE_DELAY])
    return case


def case_loss_in_calibration():
    variant = "A"
    case = MeetCase("clock_loss_cal_a", variant, 143,
                    "crossing clock lost while one board accumulates and another has its swap armed")
    running, pending = 0, 2
    running_channels, pending_channels = (0, 1, 2, 3), (8, 9, 10, 11)
    running_enable = sum(1 << channel for channel in running_channels)
    pending_enable = sum(1 << channel for channel in pending_channels)
    exponent = 11
    offsets = ((running, 1, 300), (pending, 9, -200))
    settings = [(chain.REG_CLOSE_DELAY, 40), (chain.REG_LINK_WINDOW, 70)]
    settings += [(chain.board_address(board, calib.REG_OFFSET + channel), value & 0x3FFF)
                 for board, channel, value in offsets]
    settings += [(chain.board_address(running, calib.REG_ENABLE), running_enable),
                 (chain.board_address(running, calib.REG_TIMEOUT), 100000),
                 (chain.board_address(pending, calib.REG_ENABLE), pending_enable),
                 (chain.board_address(running, calib.REG_CONTROL), (exponent << 8) | 4 | 1),
                 (chain.board_address(pending, calib.REG_CONTROL), (exponent << 8) | 1)]
    case.begin(settings)

    # Freeze every channel of the pending board and one of the running board
    count = (1 << exponent) + 4
    for channel in pending_channels:
        case.add(pulses(case.rng, pending, channel, count, FIRST_PULSE, 3.4))
    case.add(pulses(case.rng, running, 0, count, FIRST_PULSE, 3.4))
    for channel in running_channels[1:]:
        case.add(pulses(case.rng, running, channel, 1200, FIRST_PULSE, 3.4))
    last_pulse = FIRST_PULSE + int(count * 3.4)
    case.add_traffic(drop(traffic(case.seed, variant, FIRST_RESYNC + 20, 700),
                          boards=[running, pending]))
    case.note(f"Board {pending} channels 8 to 11 and board {running} channel 0 take {count} test"
              f" pulses each from crossing {FIRST_PULSE}, 4 more than the 2^11 that freeze them."
              f" Board {running} channels 1 to 3 take 1200 each and keep the run accumulating.")

    # Arm the swap far ahead, then read the state that the loss must undo
    case.poll(last_pulse + 40, chain.board_address(pending, calib.REG_STATUS), 7, 4,
              BUILD_CROSSINGS + 1000)
    write_at = last_pulse + BUILD_CROSSINGS + 300
    swap = write_at + 1500
    m = (swap - FIRST_RESYNC) & 0xFFF
    case.write(write_at, chain.board_address(pending, calib.REG_SWAP_XING), m)
    check_at = write_at + 100
    for board, offset, value in ((pending, calib.REG_STATUS, calib.SWAP_PENDING),
                                 (pending, calib.REG_SWAP_XING, m),
                                 (running, calib.REG_STATUS, calib.ACCUMULATE),
                                 (running, calib.REG_FROZEN, 1),
                                 (running, calib.REG_CONTROL, (exponent << 8) | 4)):
        case.read(check_at, chain.board_address(board, offset), value)

    # Lose the crossing clock before M
    stop = check_at + 400
    hits = drop(traffic(case.seed + 1, variant, stop - 600, 555), boards=[running, pending])
    case.add_traffic(drop(hits, first=stop - cases_clock.QUIET_BEFORE, last=stop - cases_clock.QUIET_AFTER,
                          boards=range(4)))
    start, resync = cases_clock.lose_clock(case, stop)
    case.note(f"M is {m}, absolute crossing {swap}, and the crossing clock stops at {stop} with the"
              f" swap armed. The resync at {resync} would complete a pending swap at once, so"
              f" CAL_BANK staying 0 and the hits after it show that the loss dropped the built"
              f" bank. The built entries stay in bank 1.")

    # Traffic and pulses that an abandoned run must not count
    case.add_traffic(traffic(case.seed + 2, variant, resync + 20, 600))
    for channel in running_channels:
        case.add(pulses(case.rng, running, channel, 100, resync + 20, 5.0), placed=False)
    case.note(f"After the resync board {running} takes test pulses again, which the abandoned run"
              " leaves out of its histogram.")
    case.need("the built bank equals the power-up table",
              lambda model: any(model.cal[pending].table[1][channel] != list(calib.uniform_entries())
                                for channel in pending_channels))
    case.need("the histogram of the running board does not hold the pulses of its run",
              lambda model: sum(model.cal[running].histogram[0]) == 1 << exponent
              and sum(model.cal[running].histogram[1]) > 0)

    # Settings at their reset values, tables, bank bits, offsets and histograms kept
    for board in (running, pending):
        for offset, value in ((calib.REG_STATUS, calib.IDLE), (calib.REG_BANK, 0), (calib.REG_SWAPS, 0),
                              (calib.REG_FROZEN, 0), (calib.REG_CONTROL, calib.CONTROL_RESET),
                              (calib.REG_ENABLE, 0xFFFFFFFF), (calib.REG_TIMEOUT, 0),
                              (calib.REG_SWAP_XING, 0)):
            case.expect(chain.board_address(board, offset), value)
    for board, channel, value in offsets:
        case.expect(chain.board_address(board, calib.REG_OFFSET + channel), value & 0x3FFF)
    case.expect(chain.REG_CLOSE_DELAY, window.DELAY_DEFAULT)
    case.expect(chain.REG_LINK_WINDOW, 86)
    case.expect(chain.REG_RESYNCS, 2)
    extra = [chain.REG_CLOSE_DELAY, chain.REG_LINK_WINDOW]
    for board in (running, pending):
        extra += [chain.board_address(board, offset)
                  for offset in (calib.REG_CONTROL, calib.REG_ENABLE, calib.REG_TIMEOUT,
                                 calib.REG_SWAP_XING)]
    extra += [chain.board_address(board, calib.REG_OFFSET + channel) for board, channel, _ in offsets]
    for channel in (0, 1):
        extra += [chain.hist_address(running, channel, code) for code in range(256)]
    extra += [chain.table_address(pending, 1, 8, code) for code in range(256)]
    for channel in pending_channels[1:]:
        extra += [chain.table_address(pending, 1, channel, code) for code in range(0, 256, 16)]
    case.final_reads(resync + 720, exclude={"alignment losses"}, extra=extra)
    return case


def case_loss_in_capture():
    variant = "A"
    case = MeetCase("clock_loss_spy_a", variant, 144,
                    "crossing clock lost during a spy capture, and a capture started in the hold")
    case.begin()
    host = cases_host
    board = 1
    first = FIRST_RESYNC + 20
    start_at = first + 200
    stop = first + 1100

    # Traffic up to the loss, with no hit of the board while START travels
    hits = traffic(case.seed, variant, first, stop - 45 - first)
    hits = drop(hits, boards=[board], first=start_at - 45, last=start_at + 70)
    case.add_traffic(drop(hits, first=stop - cases_clock.QUIET_BEFORE, last=stop - cases_clock.QUIET_AFTER,
                          boards=range(4)))
    case.need(f"a hit of board {board} reaches its calibration unit while START travels",
              lambda model: not any(hit_board == board and start_at - 5 <= step <= start_at + 80
                                    for hit_board, _, step, _ in model.calhits))
    at = case.line(start_at, f"SPY START {start_at} {board}")

    # Read what the loss left of the capture
    start = stop + LOSS_WINDOW + 200
    resync = start + RETURN_WINDOW + 100
    case.event(stop, f"CLKSTOP {stop}", "clock_loss", start + RETURN_WINDOW)
    stored = lambda model: sum(1 for hit_board, _, step, _ in model.calhits
                               if hit_board == board and start_at < step < stop)
    at = case.host_read(stop + 200, host.SPY_STATUS, STATUS_INCOMPLETE | host.STATUS_SDRAM_READY)
    at = case.deferred_read(at, host.SPY_COUNT, stored)
    at = case.host_read(at, host.SPY_LOST, 0)
    at = case.host_read(at, host.SPY_CONTROL, board << 4)
    case.need(f"no hit of board {board} is stored before the loss", lambda model: stored(model) > 0)
    case.note(f"Board {board} is captured from crossing {start_at} until the crossing clock stops at"
              f" {stop}. No hit of the board reaches its calibration unit between crossings"
              f" {start_at - 5} and {start_at + 80}, so SPY_COUNT is known exactly.")

    # Start again while the core is held
    at = case.line(at, f"SPY START {at} {board}")
    at = case.host_read(at, host.SPY_REFUSED, 0)
    if at > start:
        raise ValueError(f"{case.name}: the second START comes after the crossing clock returns")
    case.event(start, f"CLKSTART {start}")
    case.resync(resync)
    case.add_traffic(traffic(case.seed + 1, variant, resync + 20, 600))
    case.note(f"The second START comes during the hold. The capture begins when the hold ends and"
              f" stores every hit of board {board} after the resync at {resync} until the STOP.")

    # Stop the second capture and read it back
    at = case.line(resync + 400, f"SPY STOP {resync + 400}")
    at = case.line(at, f"REG P {at} {host.SPY_STATUS:x} {host.STATUS_RUNNING:x} 0 200")
    at = case.line(at, f"SPY CHECK {at} {board} 0", 3 * host.EXCHANGE + host.SPY_BLOCK)

    case.expect(chain.REG_RESYNCS, 2)
    case.final_reads(max(resync + 720, at), exclude={"alignment losses"})
    return case


def case_frames_sent_read():
    case = MeetCase("frames_sent_read_a", "A", 145, "FRAMES_SENT read while frames are sent")
    case.begin()
    first = FIRST_RESYNC + 20
    length = 2400
    case.add_traffic(traffic(case.seed, "A", first, length))

    # Read FRAMES_SENT while the traffic runs, with the status alone compared
    reads = 20
    at = first + 200
    for _ in range(reads):
        at = case.line(at, f"REG S {at} {chain.REG_FRAMES_SENT:x} 0")
    case.note(f"FRAMES_SENT is read {reads} times while frames are sent. The testbench compares each value"
              f" with the count inside the design from three clk_core cycles before the request to the"
              f" acknowledge, and the final reads compare the count with the model.")
    if at > first + length:
        raise ValueError(f"frames_sent_read_a: the FRAMES_SENT reads run to {at}, past the traffic")
    case.final_reads(first + length + 100)
    return case
