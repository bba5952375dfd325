# Host link and spy capture cases

# The table comes before the import of model.cases, which registers it at its
# end, so that either module can be imported first
CASES = {
    "host_link_a": lambda: case_host_link(),
    "spy_capture_a": lambda: case_spy_capture(),
    "spy_reset_sdram_a": lambda: case_spy_reset("sdram", 132),
    "spy_reset_eth_a": lambda: case_spy_reset("eth", 133),
    "spy_reset_eth_rx_a": lambda: case_spy_reset("eth_rx", 134),
}

from model import calib, chain  # noqa: E402
from model.cases import ACCESS_CROSSINGS, FIRST_RESYNC, Case, traffic  # noqa: E402

# Host registers and their reset values
MAC_HIGH, MAC_LOW, IP_ADDRESS, UDP_PORT, PHY_MDIO, PHY_RESET = range(0x300, 0x306)
RX_FRAMES, RX_BAD_FCS, RX_DROPPED, RX_IGNORED, TX_FRAMES, REQUESTS = range(0x306, 0x30C)
HOST_RESET_VALUES = {MAC_HIGH: 0x00000252, MAC_LOW: 0x50430001, IP_ADDRESS: 0xC0A80132,
                     UDP_PORT: 0x00005250}

# Spy registers
SPY_CONTROL, SPY_STATUS, SPY_LIMIT, SPY_COUNT, SPY_LOST, SPY_REFUSED = range(0x400, 0x406)
SPY_LIMIT_RESET = 0x800000
STATUS_RUNNING, STATUS_AT_LIMIT, STATUS_SDRAM_READY = 0x01, 0x02, 0x10

# Crossings that the host link takes: a register request alone about 2.3 us,
# one of a stream of requests 1.8 us, an echo of 1400 bytes 36 us, an MDIO
# frame 26 us, a spy read of 256 words 15 us, and a silence check 10 us
EXCHANGE = 100
STREAMED = ACCESS_CROSSINGS
LONG_ECHO = 1600
MDIO_FRAME = 1200
SPY_BLOCK = 700
SILENCE = 420

# The SDRAM controller waits 100 us after a reset of its domain before it may
# use the part again, and the spy capture waits for it
SDRAM_START = 6000


class HostCase(Case):
    """A case with host link and spy commands that the chain model does not see."""

    def line(self, crossing, text, span=EXCHANGE):
        if crossing < self.host_time:
            raise ValueError(f"host line at {crossing} before the previous command")
        self.host_time = crossing
        self.commands.append((crossing, "LINE", (text,)))
        return crossing + span

    def host_read(self, crossing, address, value):
        return self.line(crossing, f"REG R {crossing} {address:x} {value:x}")

    def host_write(self, crossing, address, value):
        return self.line(crossing, f"REG W {crossing} {address:x} {value:x}")

    def host_poll(self, crossing, address, mask, value, timeout):
        return self.line(crossing, f"REG P {crossing} {address:x} {mask:x} {value:x} {timeout}")

    def spy_check(self, crossing, board, words, refreshes):
        span = EXCHANGE * 3 + SPY_BLOCK * (words // 256 + 1)
        return self.line(crossing, f"SPY CHECK {crossing} {board} {refreshes}", span)

    def finish(self, crossing, at):
        self.final_reads(max(crossing, at))


def case_host_link():
    case = HostCase("host_link_a", "A", 130,
                    "ARP, echo, bad FCS, unmapped address, back-to-back requests and every block's registers")
    case.begin()
    first = FIRST_RESYNC + 20
    case.add_traffic(traffic(case.seed, "A", first, 400))
    at = first + 500

    # Frames other than register requests
    at = case.line(at, f"ARP {at}")
    at = case.line(at, f"PING {at} 56")
    at = case.line(at, f"PING {at} 1400", LONG_ECHO)
    at = case.line(at, f"BADFCS {at}", SILENCE)
    at = case.line(at, f"BADFCS {at}", SILENCE)
    at = case.host_read(at, RX_BAD_FCS, 2)
    at = case.host_read(at, RX_DROPPED, 0)
    case.note("Two requests with a wrong FCS get no reply and count in RX_BAD_FCS.")

    # Addresses that no block owns
    for address in (0x00500, 0x0F000, 0x28000, 0xFFFFF):
        at = case.line(at, f"REG S {at} {address:x} 1")

    # Back-to-back writes and reads, sent without waiting for the replies
    for index in range(16):
        value = 0x1000 * index + 0x5A
        case.write(at, chain.REG_SCRATCH, value)
        case.read(at, chain.REG_SCRATCH, value)
    at += 32 * STREAMED
    case.note("SCRATCH is written and read 16 times, with up to 8 requests in flight.")

    # Burst reads of fixed registers
    at = case.line(at, f"REG B {at} 0 {chain.ID_VALUE['A']:x} {chain.VERSION_VALUE:x} 0")
    at = case.line(at, f"REG B {at} {MAC_HIGH:x} "
                       + " ".join(f"{HOST_RESET_VALUES[address]:x}" for address in range(MAC_HIGH, PHY_MDIO)))

    # Host registers: the driver follows the new addresses
    at = case.host_write(at, UDP_PORT, 0x5251)
    at = case.host_read(at, UDP_PORT, 0x5251)
    at = case.host_write(at, IP_ADDRESS, 0xC0A80133)
    at = case.line(at, f"ARP {at}")
    at = case.host_read(at, IP_ADDRESS, 0xC0A80133)
    at = case.host_write(at, MAC_HIGH, 0x0262)
    at = case.host_write(at, MAC_LOW, 0x504300F0)
    at = case.line(at, f"PING {at} 20")
    at = case.host_read(at, MAC_LOW, 0x504300F0)
    for address in (MAC_HIGH, MAC_LOW, IP_ADDRESS, UDP_PORT):
        at = case.host_write(at, address, HOST_RESET_VALUES[address])
    at = case.host_read(at, PHY_RESET, 0)
    case.note("UDP_PORT, IP_ADDRESS and the MAC address are changed, used and restored.")

    # MDIO read of PHY 1 register 2 on a bus that only the pull-up drives
    at = case.host_write(at, PHY_MDIO, (1 << 26) | (2 << 21))
    at = case.line(at, f"REG P {at} {PHY_MDIO:x} 80000000 0 2000", MDIO_FRAME)
    at = case.host_read(at, PHY_MDIO, 0x0000FFFF)

    # Core, board and calibration registers
    board = 3
    case.write(at, chain.REG_LINK_WINDOW, 86)
    case.read(at, chain.REG_LINK_WINDOW, 86)
    case.read(at, chain.REG_SPLIT_LIMIT, 1366)
    case.write(at, chain.board_address(board, calib.REG_ENABLE), 0xFFFF0000)
    case.read(at, chain.board_address(board, calib.REG_ENABLE), 0xFFFF0000)
    case.write(at, chain.board_address(board, calib.REG_ENABLE), 0xFFFFFFFF)
    case.write(at, chain.board_address(board, calib.REG_OFFSET + 5), 0x123)
    case.read(at, chain.board_address(board, calib.REG_OFFSET + 5), 0x123)
    case.write(at, chain.table_address(board, 1, 5, 10), 0x155)
    case.read(at, chain.table_address(board, 1, 5, 10), 0x155)
    at = case.host_read(at, chain.lane_address(4 * board, 1), 0)
    case.read(at, chain.hist_address(board, 5, 10))
    at += 12 * STREAMED
    case.note("Board 3 channel 5 gets an offset and a table entry in its idle bank after the traffic.")

    # Spy registers
    at = case.host_read(at, SPY_LIMIT, SPY_LIMIT_RESET)
    for value, back in ((0, SPY_LIMIT_RESET), (0x1234, 0x1234), (0x900000, SPY_LIMIT_RESET),
                        (SPY_LIMIT_RESET, SPY_LIMIT_RESET)):
        at = case.host_write(at, SPY_LIMIT, value)
        at = case.host_read(at, SPY_LIMIT, back)
    at = case.host_read(at, SPY_STATUS, STATUS_SDRAM_READY)
    for address in (SPY_CONTROL, SPY_COUNT, SPY_LOST, SPY_REFUSED):
        at = case.host_read(at, address, 0)
    at = case.host_read(at, RX_BAD_FCS, 2)
    case.finish(at, at)
    return case


def case_spy_capture():
    case = HostCase("spy_capture_a", "A", 131,
                    "spy capture at the rated rate across SDRAM refreshes, stopped by STOP and by SPY_LIMIT")
    case.begin()
    first = FIRST_RESYNC + 20
    count = 5200
    case.add_traffic(traffic(case.seed, "A", first, count))

    # Capture of board 1 stopped by the host after about 25 us
    at = first + 200
    at = case.line(at, f"SPY START {at} 1")
    at = case.line(at, f"SPY BUSY {at}")
    at = case.host_write(at, SPY_CONTROL, 0x21)
    stop = first + 1200
    at = case.line(stop, f"SPY STOP {stop}")
    at = case.host_poll(at, SPY_STATUS, STATUS_RUNNING, 0, 200)
    at = case.spy_check(at, 1, 500, 2)
    case.note("Board 1 is captured from crossing about 8420 to 9420, over at least two SDRAM refreshes."
              " A spy read while it runs is answered busy, and a second START is refused.")

    # Capture of board 2 that stops itself at a short limit
    limit = 200
    at = case.host_write(at, SPY_LIMIT, limit)
    at = case.line(at, f"SPY START {at} 2")
    at = case.host_poll(at, SPY_STATUS, STATUS_RUNNING | STATUS_AT_LIMIT, STATUS_AT_LIMIT, 2000)
    at = case.host_read(at, SPY_COUNT, limit)
    at = case.spy_check(at, 2, limit, 0)
    at = case.host_read(at, SPY_CONTROL, 0x20)
    at = case.host_read(at, SPY_REFUSED, 1)
    at = case.host_read(at, SPY_LOST, 0)
    if at > first + count - 100:
        raise ValueError(f"{case.name}: the captures outlast the traffic")
    case.note(f"Board 2 is captured until SPY_COUNT reaches SPY_LIMIT {limit}.")
    case.finish(first + count + 100, at)
    return case


def case_spy_reset(domain, seed):
    case = HostCase(f"spy_reset_{domain}_a", "A", seed,
                    f"reset of clk_{domain} alone in mid-traffic and mid-capture")
    case.begin()
    first = FIRST_RESYNC + 20
    count = 4400
    case.add_traffic(traffic(case.seed, "A", first, count))
    at = first + 100
    at = case.host_write(at, chain.REG_SCRATCH, 0x5A5AC3C3)
    if domain == "eth":
        at = case.host_write(at, UDP_PORT, 0x5251)
    at = case.line(at, f"SPY START {at} 0")
    reset_at = first + 500
    at = case.line(reset_at, f"RESET {reset_at} {domain} 256")

    # The first access after the reset, then what the reset changed
    if domain == "sdram":
        at = case.host_read(at, SPY_LIMIT, SPY_LIMIT_RESET)
        at = case.host_read(at, SPY_COUNT, 0)
        at = case.host_poll(at, SPY_STATUS, STATUS_RUNNING | STATUS_SDRAM_READY, STATUS_SDRAM_READY,
                            SDRAM_START)
        at = case.line(at, f"SPY START {at} 0")
        stop = at + 600
        case.note("The spy path reset ends the capture and clears the spy registers. A new capture"
                  " starts once the SDRAM is ready again.")
    elif domain == "eth":
        at = case.host_read(at, UDP_PORT, HOST_RESET_VALUES[UDP_PORT])
        at = case.host_read(at, RX_FRAMES, 2)
        at = case.host_read(at, REQUESTS, 2)
        stop = at + 200
        case.note("The host registers return to their reset values, so the UDP port is 21072 again"
                  " and the counters count from the reset. The capture runs on.")
    else:
        at = case.host_read(at, chain.REG_SCRATCH, 0x5A5AC3C3)
        at = case.host_read(at, RX_BAD_FCS, 0)
        stop = at + 200
        case.note("The receive path reset loses no register and the capture runs on.")
    at = case.line(stop, f"SPY STOP {stop}")
    at = case.host_poll(at, SPY_STATUS, STATUS_RUNNING, 0, 200)
    at = case.spy_check(at, 0, 300, 1)
    at = case.host_read(at, SPY_LOST, 0)
    at = case.host_read(at, chain.REG_SCRATCH, 0x5A5AC3C3)
    if at > first + count - 100:
        raise ValueError(f"{case.name}: the commands outlast the traffic")
    case.finish(first + count + 100, at)
    return case

