# Crossing-clock loss cases

import os

from model import chain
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


def case_clock_loss(variant):
    case = Case(f"clock_loss_{variant.lower()}", variant, 108,
                "crossing clock lost in mid-traffic, restored and followed by a resync")
    case.begin()
    stop = FIRST_RESYNC + 700
    start = stop + LOSS_WINDOW + 200
    resync = start + RETURN_WINDOW + 100
    loss_traffic(case, FIRST_RESYNC + 20, stop)
    case.event(stop, f"CLKSTOP {stop}", "clock_loss", start + RETURN_WINDOW)
    case.event(start, f"CLKSTART {start}")
    case.resync(resync)
    case.add_traffic(traffic(case.seed + 1, variant, resync + 20, 600))
    case.note("The loss holds the clk_core data path and the output read path until the clocks"
              " are back on PLL A, so their counters count only the traffic after the resync."
              " Every slot is checked, and every one is idle from the stop until 64 slots after"
              " the resync.")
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


class StepCase(Case):
    """Case that also names the supervisor step in which each stop must land."""

    def __init__(self, *args):
        super().__init__(*args)
        self.steps = []

    def stop_in(self, crossing, step):
        self.steps.append((crossing, step))

    def write_files(self, out):
        folder = super().write_files(out)
        lines = self.header("supervisor step intended at each clock stop")
        lines += [f"STOP {crossing} {step}" for crossing, step in self.steps]
        with open(os.path.join(folder, "steps.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return folder


def case_loss_at_steps(variant="A"):
    case = StepCase(f"clock_steps_{variant.lower()}", variant, 120,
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
}
