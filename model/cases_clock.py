# Crossing-clock loss cases

import os

from model import chain, packet
from model.cases import (FIRST_RESYNC, LOSS_WINDOW, RETURN_WINDOW, Case, drop, traffic)

# Crossings from the return of the crossing clock to the steps of the
# supervisor in the behavioural models. PLL A locks after 64 reference
# periods, and LOCK must then stay high for 1024 cycles of clk_sdram (410
# crossings), so the back step starts 475 crossings after the return. Each
# further step takes 32 cycles of clk_sdram (12.8 crossings). After a stop in
# the run step, leave starts 1 crossing later and left 14 crossings later, and
# local follows 26 crossings after that. Each stop is placed near the middle
# of the step that it is meant to hit, and the testbench prints each step as
# the supervisor enters it.
LOCK_AFTER = 64
BACK_AT = 481
SWITCH_AT = 495
LEAVE_AT = 8
LEFT_AT = 27

# Registers that depend on whether a resync just after PLL A locks was taken
WINDOW_DEPENDENT = {"RESYNCS", "LATE_RECORDS", "FRAME_FULL", "RECORDS_WRITTEN", "FRAMES_SENT",
                    "ARRAY_DUPLICATE", "EXTRACT_OVERRUN", "RECORD_QUEUE_FULL", "UNPAIRED", "CLUSTERS",
                    "SPLITS", "LATE_DROPPED", "EXTRACT_LATE", "WB_LATE", "WB_OVERFLOW", "WB_STALE",
                    "WB_HITS", "alignment losses"}

# Records of crossings this close before a stop would leave between the stop
# and its detection, so the cases send no hit in them
QUIET_BEFORE = 68
QUIET_AFTER = 50


def loss_traffic(case, first, stop):
    """Traffic up to the loss with a gap whose frames would leave around it."""
    hits = traffic(case.seed, case.variant, first, stop - 45 - first)
    case.add_traffic(drop(hits, first=stop - QUIET_BEFORE, last=stop - QUIET_AFTER,
                          boards=range(4)))
    case.note(f"No hit lies in crossings {stop - QUIET_BEFORE} to {stop - QUIET_AFTER}, whose"
              " frames would leave between the stop and its detection.")


class ClockCase(Case):
    """Case that also writes steps.txt for the testbench.

    The file names the supervisor step intended at each clock stop, the level
    at which the outputs of PLL A stop, and the slots that show whether an
    early resync was taken.
    """

    def __init__(self, *args, pll_stop=None):
        super().__init__(*args)
        self.steps = []
        self.pll_stop = pll_stop
        self.either = None

    def stop_in(self, crossing, step):
        self.steps.append((crossing, step))

    def taken_or_idle(self, first, last):
        self.either = (first, last)

    def write_files(self, out):
        folder = super().write_files(out)
        parts = []
        lines = []
        if self.steps:
            parts.append("supervisor step intended at each clock stop")
        if self.pll_stop:
            parts.append("level at which the outputs of PLL A stop")
            lines.append(f"PLLSTOP {self.pll_stop}")
        lines += [f"STOP {crossing} {step}" for crossing, step in self.steps]
        if self.either:
            parts.append("slots that show whether an early resync was taken")
            lines.append("TAKEN_OR_IDLE {} {}".format(*self.either))
        if lines:
            with open(os.path.join(folder, "steps.txt"), "w") as handle:
                handle.write("\n".join(self.header(" and ".join(parts)) + lines) + "\n")
        return folder


def lose_clock(case, stop):
    """Crossing clock stopped at stop, restarted and followed by a resync; the start and resync crossings."""
    start = stop + LOSS_WINDOW + 200
    resync = start + RETURN_WINDOW + 100
    case.event(stop, f"CLKSTOP {stop}", "clock_loss", start + RETURN_WINDOW)
    case.event(start, f"CLKSTART {start}")
    case.resync(resync)
    return start, resync


def case_clock_loss(variant, pll_stop=None):
    if pll_stop is None:
        case = ClockCase(f"clock_loss_{variant.lower()}", variant, 108,
                         "crossing clock lost in mid-traffic, restored and followed by a resync")
    else:
        case = ClockCase(f"clock_pll_stop_{pll_stop}_{variant.lower()}", variant,
                         131 if pll_stop == "high" else 132,
                         f"PLL A stops {pll_stop} with the crossing clock, forced move to PLL C, resync",
                         pll_stop=pll_stop)
    case.begin()
    stop = FIRST_RESYNC + 700
    loss_traffic(case, FIRST_RESYNC + 20, stop)
    start, resync = lose_clock(case, stop)
    case.add_traffic(traffic(case.seed + 1, variant, resync + 20, 600))
    if pll_stop is None:
        case.note("The loss holds the clk_core data path and the output read path until the clocks"
                  " are back on PLL A, so their counters count only the traffic after the resync."
                  " Every slot is checked, and every one is idle from the stop until 64 slots after"
                  " the resync.")
    else:
        case.stop_in(stop, "run")
        case.note(f"The outputs of PLL A stop {pll_stop} with the crossing clock. clk_core and clk_gear"
                  " stop until the left step sets MODESEL and both DCSCs pass PLL C, and clk_out stops"
                  " until PLL A locks again. Every slot is idle from the stop until 64 slots after the"
                  " resync.")
    case.expect(chain.REG_RESYNCS, 2)
    case.final_reads(resync + 720, exclude={"alignment losses"})
    return case


def case_resync_after_lock(variant="A"):
    case = Case(f"clock_resync_lock_{variant.lower()}", variant, 119,
                    "resync right after PLL A relocks, before the core is released")
    case.begin()
    stop = FIRST_RESYNC + 700
    start = stop + 300
    resync = start + LOCK_AFTER + 8
    until = start + RETURN_WINDOW
    loss_traffic(case, FIRST_RESYNC + 20, stop)
    case.event(stop, f"CLKSTOP {stop}", "clock_loss", until)
    case.event(start, f"CLKSTART {start}")
    case.resync(resync)
    case.add_traffic(traffic(case.seed + 1, variant, until + 20, 600))
    case.note(f"The resync comes {resync - start} crossings after the crossing clock returns, while"
              " the core is still held. The output timebase takes it, the core loads its count"
              " when it is released, and frames carry records again from the traffic after the"
              " release. The FE markers of that resync arrive during the hold and are dropped.")
    case.expect(chain.REG_RESYNCS, 2)
    case.final_reads(until + 720, exclude={"alignment losses"})
    return case


def case_resync_at_lock(variant, after_lock):
    case = ClockCase(f"clock_resync_window_{variant.lower()}", variant, 133,
                     "resync in the first crossings after PLL A relocks, then a second resync")
    case.begin()
    stop = FIRST_RESYNC + 700
    start = stop + 300
    early = start + LOCK_AFTER + 1 + after_lock
    until = start + RETURN_WINDOW
    second = until + 700
    loss_traffic(case, FIRST_RESYNC + 20, stop)
    case.event(stop, f"CLKSTOP {stop}", "clock_loss", until)
    case.event(start, f"CLKSTART {start}")
    case.resync(early)
    case.add_traffic(traffic(case.seed + 1, variant, until + 20, 600))
    case.resync(second)
    case.add_traffic(traffic(case.seed + 2, variant, second + 20, 300))
    case.taken_or_idle(early, second + packet.LATENCY - 1)
    later = "at the same crossing edge" if after_lock == 0 else f"{after_lock} crossing edges later"
    if after_lock == 1:
        later = "one crossing edge later"
    case.note(f"LOCK of PLL A rises at crossing {start + LOCK_AFTER + 1}, and the first resync comes"
              f" {later}, inside the window in which the output timebase may lose it. Slots"
              f" {early} to {second + packet.LATENCY - 1} must then either carry the expected frames"
              " or idle words only, and every slot after them is checked.")
    case.note("RESYNCS and the counters of the window builders, the core and the packet builder"
              " are not read, because they depend on whether the first resync was taken. The core"
              " timebase can miss a resync that the output timebase takes in that window.")
    case.final_reads(second + 420, exclude=WINDOW_DEPENDENT)
    return case


def case_loss_at_steps(variant="A"):
    case = ClockCase(f"clock_steps_{variant.lower()}", variant, 120,
                     "crossing clock lost in each step of the supervisor sequence")

    # Stop once while the supervisor waits for PLL C after power-up
    case.event(200, "CLKSTOP 200")
    case.stop_in(200, "wait")
    case.event(210, "CLKSTART 210")
    case.begin()

    # Stop in run, then again in each step that follows
    stop = FIRST_RESYNC + 700
    back = stop + 300
    switch = stop + 800
    until = stop + 1400 + RETURN_WINDOW
    resync = until + 100
    loss_traffic(case, FIRST_RESYNC + 20, stop)
    changes = [
        (stop, False, "run"),
        (stop + LEAVE_AT - 4, True, None), (stop + LEAVE_AT, False, "leave"),
        (stop + LEFT_AT - 9, True, None), (stop + LEFT_AT, False, "left"),
        (stop + 60, True, None), (stop + 200, False, "local"),
        (back, True, None), (back + BACK_AT, False, "back"),
        (switch, True, None), (switch + SWITCH_AT, False, "switch"),
        (stop + 1400, True, None),
    ]
    for crossing, running, step in changes:
        word = "CLKSTART" if running else "CLKSTOP"
        if crossing == stop:
            case.event(crossing, f"{word} {crossing}", "clock_loss", until)
        else:
            case.event(crossing, f"{word} {crossing}")
        if step:
            case.stop_in(crossing, step)
    case.resync(resync)
    case.add_traffic(traffic(case.seed + 1, variant, resync + 20, 300))
    case.note("The stops fall in the steps wait, run, leave, left, local, back and switch, in that"
              " order, and steps.txt names the step of each. The testbench fails when a stop"
              " lands in another step. Every slot is idle from the stop in run until 64 slots"
              " after the resync.")
    case.expect(chain.REG_RESYNCS, 2)
    case.final_reads(resync + 420, exclude={"alignment losses"})
    return case


CASES = {
    "clock_loss_a": lambda: case_clock_loss("A"),
    "clock_loss_b": lambda: case_clock_loss("B"),
    "clock_resync_lock_a": case_resync_after_lock,
    "clock_steps_a": case_loss_at_steps,
    "clock_pll_stop_high_a": lambda: case_clock_loss("A", "high"),
}
