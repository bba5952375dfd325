# Requests that meet a reset or a stopped clock on the board

# The table comes before the import of model.cases, which registers it at its
# end, so that either module can be imported first
CASES = {
    "reset_eth_waiting_a": lambda: case_eth_reset_waiting(),
    "clock_loss_bus_a": lambda: case_loss_on_bus(),
    "fe_clock_stop_a": lambda: case_fe_clock_stop(),
}

from model.cases import (FIRST_RESYNC, LANE_STATUS, LOCK_CROSSINGS, RESET_CYCLES, drop,  # noqa: E402
                         traffic)
from model import cases_clock, cases_host, chain  # noqa: E402
from model.cases_meet import MeetCase  # noqa: E402

host = cases_host

STATUS_TIMEOUT = 0x02
LANE_CONTROL = 1

# Assumed figures, measured in the testbench. The host sends a register
# request at the start of its crossing, and the access reaches the clk_core
# bus ACCESS_AFTER crossings later. A lane counter read then waits 8 to 11
# crossings on the bus for its snapshot from clk_rx. The crossing-clock loss
# holds the clk_core data path from HOLD_AFTER_STOP crossings after the stop.
# The read is placed to reach the bus HOLD_INTO_READ crossings before the
# hold, which leaves about as much margin on either side.
ACCESS_AFTER = 48
HOLD_AFTER_STOP = 2
HOLD_INTO_READ = 4

# An echo request of this many data bytes keeps the host link busy while the
# frames behind it arrive whole in the receive buffer
ECHO_BYTES = 200


def host_write(case, crossing, address, value):
    return case.line(crossing, f"REG W {crossing} {address:x} {value:x}")


def burst(case, crossing, address, values):
    return case.line(crossing, f"REG B {crossing} {address:x} " + " ".join(f"{v:x}" for v in values))


def case_eth_reset_waiting():
    variant = "A"
    case = MeetCase("reset_eth_waiting_a", variant, 151,
                    "DOMAIN_RESET write of clk_eth with frames waiting behind it in the receive buffer")
    case.begin([(chain.REG_SCRATCH, 0x5A5AC3C3)])
    first = FIRST_RESYNC + 20
    case.add_traffic(traffic(case.seed, variant, first, 1200))

    # Move the board to other addresses, which the host follows
    at = first + 100
    at = host_write(case, at, host.MAC_LOW, 0x504300F0)
    at = host_write(case, at, host.IP_ADDRESS, 0xC0A80133)
    at = host_write(case, at, host.UDP_PORT, 0x5251)

    # Queue the DOMAIN_RESET write and a SCRATCH write behind an echo request
    echo = at
    reset = echo + 1
    behind = echo + 2
    quiet = echo + 500
    case.event(echo, f"SIDE {echo} PING {ECHO_BYTES}")
    case.line(reset, f"RESET {reset} eth {RESET_CYCLES}")
    reset_ip, reset_port = (host.HOST_RESET_VALUES[address] for address in (host.IP_ADDRESS, host.UDP_PORT))
    case.event(behind, f"SIDE {behind} W {chain.REG_SCRATCH:x} bad0bad {reset_ip:x} {reset_port:x}")
    case.event(quiet, f"SIDE {quiet} QUIET")
    case.note(f"The echo request of {ECHO_BYTES} data bytes goes at crossing {echo}, and the"
              " DOMAIN_RESET write of clk_eth and a SCRATCH write follow it on the wire. Both wait"
              " whole in the receive buffer while the echo is answered. The SCRATCH write goes to"
              " the MAC address in use and to the reset IP address and UDP port, so it would be"
              " performed and answered if it outlived the reset.")
    case.note(f"From the echo reply to crossing {quiet} the board must start no frame, so the reply"
              " to the DOMAIN_RESET write is lost and the SCRATCH write is not answered. The SCRATCH"
              " read shows that it was not performed either.")

    # Read back at the reset addresses, which the host takes up after the reset
    counters = [1, 0, 0, 0, 0, 0]
    at = burst(case, quiet, host.RX_FRAMES, counters)
    at = burst(case, at, host.MAC_HIGH, [host.HOST_RESET_VALUES[address]
                                         for address in range(host.MAC_HIGH, host.PHY_MDIO)])
    at = case.line(at, f"ARP {at}")
    case.note("The first request after the reset reads the host counters. It counts itself in"
              " RX_FRAMES and nothing else is counted, so the frames that waited were dropped"
              " uncounted. The host registers read their reset values at 192.168.1.50.")

    case.read(at, chain.REG_SCRATCH, 0x5A5AC3C3)
    case.final_reads(max(first + 1300, at + 100))
    return case


def case_loss_on_bus():
    variant = "A"
    case = MeetCase("clock_loss_bus_a", variant, 152,
                    "crossing clock lost while a lane counter read is on the clk_core bus")
    case.begin()
    stop = FIRST_RESYNC + 700
    cases_clock.loss_traffic(case, FIRST_RESYNC + 20, stop)
    _, resync = cases_clock.lose_clock(case, stop)
    case.add_traffic(traffic(case.seed + 1, variant, resync + 20, 600))

    # Place the read so that the hold starts while it waits for its snapshot
    lane = 9
    address = chain.lane_address(lane, chain.LANE_WORDS)
    request = stop + HOLD_AFTER_STOP - ACCESS_AFTER - HOLD_INTO_READ
    at = case.line(request, f"REG S {request} {address:x} {STATUS_TIMEOUT:x}")
    at = case.host_read(max(at, stop + 200), chain.REG_BUS_TIMEOUTS, 1)
    case.note(f"The read of the word counter of lane {lane} goes at crossing {request}. It reaches the"
              f" bus about crossing {request + ACCESS_AFTER}, and the hold of the data path begins"
              f" about crossing {stop + HOLD_AFTER_STOP} while it waits for the snapshot. The"
              " slave never acknowledges, so the read is answered 0x02 after the bus time-out and"
              " BUS_TIMEOUTS counts it.")

    case.expect(chain.REG_RESYNCS, 2)
    case.final_reads(resync + 720, exclude={"alignment losses", "BUS_TIMEOUTS"})
    return case


def case_fe_clock_stop():
    variant = "A"
    case = MeetCase("fe_clock_stop_a", variant, 153,
                    "forwarded clock of one FE board stopped and restarted, with its lanes read")
    case.begin()
    board = 1
    board_lanes = list(range(4 * board, 4 * board + 4))
    stop = FIRST_RESYNC + 500
    restart = stop + 603
    back = restart + LOCK_CROSSINGS + 200
    first = FIRST_RESYNC + 20
    case.add_traffic(drop(traffic(case.seed, variant, first, stop + 600 - first),
                          lanes_out=board_lanes, first=stop - 60))
    case.add_traffic(traffic(case.seed + 1, variant, back + 50, 300))
    case.event(stop, f"FECLK {stop} {board} stop")
    case.event(restart, f"FECLK {restart} {board} start")
    for lane in board_lanes:
        case.actions.append((restart, "lane_loss", (lane, back)))
    case.note(f"The forwarded clock of board {board} stops at crossing {stop} and starts again at"
              f" {restart}, about {12 * (restart - stop)} unit intervals later. The receivers miss"
              " those bits, which are not a multiple of 10, so each lane of the board finds its"
              " character boundary moved, loses alignment once and relocks. Board"
              f" {board} carries no word from crossing {stop - 60} until {back + 50}.")

    # Lane registers while the clock is stopped
    control = chain.lane_address(board_lanes[2], LANE_CONTROL)
    at = stop + 20
    at = case.line(at, f"REG S {at} {chain.lane_address(board_lanes[0], LANE_STATUS):x} {STATUS_TIMEOUT:x}")
    at = case.line(at, f"REG S {at} {chain.lane_address(board_lanes[1], chain.LANE_WORDS):x}"
                       f" {STATUS_TIMEOUT:x}")
    at = host_write(case, at, control, 0xFC)
    at = case.host_read(at, control, 0xFC)
    at = case.host_read(at, chain.REG_BUS_TIMEOUTS, 2)
    if at > restart:
        raise ValueError(f"{case.name}: the reads outlast the stopped clock")
    case.note("The status of one lane and a counter of another are answered 0x02 after the bus"
              " time-out and counted in BUS_TIMEOUTS. LANE_CONTROL of a third lane is written with"
              " a tap value and no manual bit, and reads it back.")

    # Relock after the restart
    for lane in board_lanes:
        case.poll(restart + 20, chain.lane_address(lane, LANE_STATUS), 1, 1, LOCK_CROSSINGS)
    at = case.host_read(back + 100, control, 0xFC)
    case.final_reads(back + 450, exclude={"BUS_TIMEOUTS"})
    return case
