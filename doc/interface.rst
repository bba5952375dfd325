Ports and registers
===================

Top-level ports
---------------

The top level is ``rpc_link_top``. Its ports, their pins and their I/O standards are listed in
:doc:`pinout`. Differential pairs are named by their true pin (``_p``).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - fe_clk_p[3:0]
     - in, LVDS
     - forwarded 240 MHz clock of FE board *b*
   * - fe_lane_p[15:0]
     - in, LVDS
     - lane *l* of board *b* at index 4 *b* + *l*, 480 Mb/s 8b/10b
   * - bx_clk_p
     - in, LVDS
     - 40 MHz crossing clock
   * - resync_p
     - in, LVDS
     - resync, synchronous to the crossing clock
   * - out_lane_p[7:0]
     - out, LVDS
     - output lanes, 480 Mb/s, 12-bit words
   * - out_clk_p
     - out, LVDS
     - 240 MHz output clock, edge-aligned
   * - rgmii_* , mdc, mdio, phy_rst_n
     - RGMII and management
     - host link to the Ethernet PHY
   * - osc_25m
     - in
     - 25 MHz oscillator
   * - sdram_*
     - SDR SDRAM, 16 bits
     - spy memory
   * - board_rst_n
     - in
     - board reset, asynchronous, active low
   * - led[3:0]
     - out
     - status: PLL A locked, crossing clock present, all lanes locked, spy capture running

The crossing that begins at the first rising edge of clk_bx at which resync is high is crossing 0, for the
board and for the FE boards alike. The FE boards and the concentrator drive resync for exactly one crossing.

The lane word of output slot *k* starts at a fixed delay T_OUT after the rising clk_bx edge that begins
crossing *k*, with 0 <= T_OUT < 25 ns. T_OUT is the same after every reset, relock and resync.

Register bus
------------

The host reaches the registers over Ethernet (see `Host link`_). The host logic decodes each request and
either serves it from its own registers, passes it to the spy block in clk_sdram, or passes it through the
register bridge to a 32-bit register bus in clk_core with 20-bit word addresses, whose slaves are listed
below.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction (slave)
     - Meaning
   * - reg_req
     - in
     - request, held high until reg_ack
   * - reg_we
     - in
     - write when high, read when low
   * - reg_addr[19:0]
     - in
     - word address
   * - reg_wdata[31:0]
     - in
     - write data
   * - reg_ack
     - out
     - one-cycle acknowledge from the slave that owns the address
   * - reg_rdata[31:0]
     - out
     - read data, valid with reg_ack, zero otherwise

The slaves' acknowledges and read data are ORed. A slave whose logic is in reset never acknowledges, so a
port never accepts a transfer while the logic behind it is in reset. The master gives up after 64 cycles
without an acknowledge, returns 0xDEADBEEF for a read and counts the time-out in BUS_TIMEOUTS. An address that
no slave owns ends the same way.

Counters are 32 bits, wrap, and are cleared only by the reset of the domain that counts them. SPY_COUNT and
SPY_LOST are the exception, because START also clears them. A counter that counts in another clock domain is
read coherently through a Gray-coded copy or a request and acknowledge snapshot.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Address
     - Block
   * - 0x00000 to 0x000FF
     - board control and status
   * - 0x00100 to 0x001FF
     - packet builder
   * - 0x00200 to 0x002FF
     - core (window, array, splitter settings and counters)
   * - 0x00300 to 0x003FF
     - host link (clk_eth)
   * - 0x00400 to 0x004FF
     - spy capture (clk_sdram)
   * - 0x01000 + 0x1000 *b*
     - FE board *b*: lanes (+0x000), calibration (+0x100), offsets (+0x200), window builder (+0x300)
   * - 0x10000 + 0x4000 *b*
     - table of board *b*, address bits {bank [13], channel [12:8], code [7:0]}
   * - 0x20000 + 0x2000 *b*
     - histogram of board *b*, address bits {channel [12:8], code [7:0]}, read only

Board control and status
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52504C41 (A) or 0x52504C42 (B)
     - variant in the last character
   * - 0x001
     - VERSION
     - RO
     - 0x00010000
     -
   * - 0x002
     - CONTROL
     - RW
     - 0
     - reserved, reads 0 (the spy board is chosen in SPY_CONTROL)
   * - 0x003
     - STATUS
     - RO
     -
     - [0] PLL A locked, [1] crossing clock present, [2] clocks on the local PLL, [3] read path reset
       since the last resync, [4] clk_core data path running
   * - 0x004
     - RESYNCS
     - RO
     - 0
     - resyncs seen in clk_core
   * - 0x005
     - BX
     - RO
     - 0
     - [11:0] current crossing count
   * - 0x006
     - SCRATCH
     - RW
     - 0
     - free for the host
   * - 0x007
     - BUS_TIMEOUTS
     - RO
     - 0
     - register accesses that timed out
   * - 0x008
     - DOMAIN_RESET
     - WO
     - 0
     - a 1 holds that domain in reset for 256 cycles of clk_sdram: [3:0] clk_rx[3:0], [4] clk_core data path,
       [5] clk_out, [6] clk_sdram spy path, [7] clk_eth host logic, [8] clk_eth_rx receive path

STATUS[3] is set at the start of a read path reset (DOMAIN_RESET[5], a loss of the crossing clock or the
board reset) and cleared by the next resync, which may come while the reset lasts, so it clears before the
frames resume (`Where a request meets a reset`_). After a clk_core data path reset alone the outputs also
send idle frames until 64 slots after the next resync, but STATUS[3] stays clear.

Packet builder
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x100
     - LATE_RECORDS
     - RO
     - records that missed their write deadline
   * - 0x101
     - FRAME_FULL
     - RO
     - records dropped because their frame held 8
   * - 0x102
     - RECORDS_WRITTEN
     - RO
     - records written to the latency buffer
   * - 0x103
     - FRAMES_SENT
     - RO
     - frames with at least one record, counted in clk_out

Core
~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x200
     - CLOSE_DELAY
     - RW
     - 44
     - [5:0] *D*, 16 to 52 at *S* = 3 (53 at *S* = 2), the largest *D* at which every record
       can meet its deadline, used from the next resync. Other values are refused
       (:doc:`specification`, Resync). The core of release 1.0 accepted 16 to 60
   * - 0x201
     - LINK_WINDOW
     - RW
     - 86
     - [7:0] W in window units
   * - 0x202
     - SPLIT_LIMIT
     - RW
     - 1366
     - [13:0] in array units. 12287 or more never splits a cluster
   * - 0x203
     - PAIR_WINDOW
     - RW
     - 90
     - [7:0] P in window units, variant B
   * - 0x204
     - POS_SHIFT
     - RW
     - 7
     - [3:0] right shift of the end difference for the position, variant B
   * - 0x205
     - CORE_CONFIG
     - RO
     - 0x00000283 (A) or 0x00000243 (B)
     - [3:0] *S*, [7:4] *C*, [15:8] core revision, 2 for release 1.1. The core of release 1.0 reads 0, so a
       host tells the two images apart by this register, while VERSION (in the shell) is the same
   * - 0x210
     - ARRAY_DUPLICATE
     - RO
     -
     - second hits of one strip in one bin
   * - 0x211
     - EXTRACT_OVERRUN
     - RO
     -
     - clusters lost to a plane overwrite, the plane's total less the clusters taken
   * - 0x212
     - RECORD_QUEUE_FULL
     - RO
     -
     - records lost to a full record queue
   * - 0x213
     - UNPAIRED
     - RO
     -
     - variant B hits that left bin *O* without a pair
   * - 0x214
     - CLUSTERS
     - RO
     -
     - clusters extracted
   * - 0x215
     - SPLITS
     - RO
     -
     - clusters split into parts
   * - 0x216
     - LATE_DROPPED
     - RO
     -
     - records that the record queue dropped because they could no longer meet their write deadline
       (:doc:`specification`, Record timing)
   * - 0x217
     - EXTRACT_LATE
     - RO
     -
     - clusters dropped without extraction because their plane expired (:doc:`specification`, Extraction)

LINK_WINDOW, SPLIT_LIMIT, PAIR_WINDOW and POS_SHIFT take effect at the next step boundary. Change them while
no hits flow if the result must be exact.

FE board registers
~~~~~~~~~~~~~~~~~~

Offsets are from the board base 0x01000 + 0x1000 *b*.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x010 *l* + 0
     - LANE_STATUS
     - RO
     -
     - [0] locked, [1] training, [8:2] DELAYF tap
   * - 0x010 *l* + 1
     - LANE_CONTROL
     - RW
     - 0
     - [0] realign (self-clearing), [1] manual tap, [8:2] manual tap value
   * - 0x010 *l* + 2 to + 7
     - lane counters
     - RO
     -
     - invalid characters, framing errors, words, alignment losses, FIFO overflows, markers
   * - 0x100
     - CAL_CONTROL
     - RW
     - 0x00001100
     - [0] START (write 1, self-clearing), [1] AUTO_SWAP, [2] HIST_PHYSICS, [12:8] CAL_EXPONENT (11 to 17,
       other values read back as 17)
   * - 0x101
     - CAL_ENABLE
     - RW
     - 0xFFFFFFFF
     - channels taking part in calibration
   * - 0x102
     - CAL_TIMEOUT
     - RW
     - 0
     - steps after the clear, 0 for none
   * - 0x103
     - CAL_STATUS
     - RO
     - 0
     - [2:0] state: 0 idle, 1 clear, 2 accumulate, 3 build, 4 swap pending
   * - 0x104
     - CAL_FROZEN
     - RO
     - 0
     - channels frozen in this run
   * - 0x105
     - CAL_STALE
     - RO
     - 0
     - enabled channels that kept their previous table in the last build
   * - 0x106
     - CAL_BANK
     - RO
     - 0
     - bank bit of each channel
   * - 0x107
     - CAL_SWAP_XING
     - RW
     - 0
     - [11:0] swap crossing *M*: a write arms the swap when the build waits for it; reads give the last *M*
   * - 0x108
     - CAL_REFUSED
     - RO
     - 0
     - table writes, START writes and *M* writes that were refused
   * - 0x109
     - EMPTY_CODE_HITS
     - RO
     - 0
     - hits on codes that were empty at build time
   * - 0x10A
     - CAL_SWAPS
     - RO
     - 0
     - completed swaps
   * - 0x10B
     - HITS_IN
     - RO
     - 0
     - hit words read from the lanes
   * - 0x10C
     - TEST_PULSES
     - RO
     - 0
     - flagged hits read from the lanes
   * - 0x200 + *c*
     - OFFSET
     - RW
     - 0
     - [13:0] signed offset of channel *c* in units of *u*
   * - 0x300
     - WB_LATE
     - RO
     - 0
     - hits too late for their bin
   * - 0x301
     - WB_OVERFLOW
     - RO
     - 0
     - hits that found their bin full
   * - 0x302
     - WB_STALE
     - RO
     - 0
     - hits dropped in the stale window after a resync while their lane owes a marker
       (:doc:`specification`, Resync)
   * - 0x303
     - WB_HITS
     - RO
     - 0
     - hits stored

Table and histogram
~~~~~~~~~~~~~~~~~~~

A table word holds the entry in [12:0] and the empty flag in [13]. A histogram word holds the count in
[17:0].

Where two requests meet
~~~~~~~~~~~~~~~~~~~~~~~

The host link serves one request at a time, so two register accesses never
overlap on the bus. The tables below give the outcome wherever a request can
meet another request, the hits or a setting on one address or resource, or
state that the order is free. Resets and the loss of the crossing clock follow
in `Where a request meets a reset`_.

.. list-table:: Register bus and the clk_core blocks
   :header-rows: 1

   * - Requests
     - Outcome
   * - two requests to one register, from one host or two
     - served in arrival order, so the later write wins and a read returns every write that arrived
       before it
   * - write to a read-only register or a histogram word
     - acknowledged with status 0x00 and no effect
   * - read or write of an unlisted address of the core, calibration, window builder or spy page, or of
       offsets 0x010 *l* + 8 to + 15 of an FE board
     - status 0x00. A read gives 0 and a write has no effect
   * - read or write of an unlisted address of the board control or packet builder page, or of offsets
       0x040 to 0x0FF or 0x220 to 0x2FF of an FE board
     - status 0x02 after the bus time-out, counted in BUS_TIMEOUTS, with 0xDEADBEEF for a read. A write
       has no effect
   * - read or write of an unlisted address of the host link page (0x30C to 0x3FF)
     - status 0x02 at once, with 0xDEADBEEF for a read, and not counted in BUS_TIMEOUTS. A write has no
       effect
   * - read of DOMAIN_RESET
     - 0
   * - read of a counter while it counts
     - the value in one cycle of its own clock between the request and the acknowledge. Counters in
       clk_core, clk_eth and clk_sdram are read directly, the lane counters through a snapshot that
       includes every event up to its clk_rx cycle, and FRAMES_SENT through its Gray-coded copy, which
       lags the count by up to three cycles of clk_core
   * - burst read over several counters
     - each word is read by its own access, so the words come from different cycles
   * - read of STATUS while a clock moves or a reset ends
     - the state as it was two to three cycles of clk_core earlier, through the synchronizer
   * - host table write while the unit is idle, clearing or accumulating
     - performed in a slot in which no hit reads the table. Hits taken from the lanes before that slot
       use the old entry and later hits the new one
   * - host table write during a build or a pending swap
     - acknowledged, not performed, counted in CAL_REFUSED
   * - host table read during a build
     - the entry as stored, including a build write to the same entry in the same cycle. Order free:
       an entry of the idle bank reads before or after the build has written it
   * - host histogram read while hits are counted
     - the count with every hit that entered the histogram before the read and none after it
   * - host histogram read during a clear
     - order free: the old count or 0
   * - OFFSET write while hits flow
     - hits calibrated before the write use the old offset and later hits the new one. Write offsets
       while no hits flow if every hit of a crossing must use one offset
   * - START during a clear or while accumulating
     - the run starts again with a new clear
   * - CAL_CONTROL write with START during a build or a pending swap
     - refused as a whole and counted in CAL_REFUSED, so AUTO_SWAP, HIST_PHYSICS and CAL_EXPONENT keep
       their values
   * - CAL_CONTROL write without START, CAL_ENABLE or CAL_TIMEOUT write during a run
     - takes effect at once, so the run mixes the old and new settings. Write them while CAL_STATUS
       reads 0 if the table must follow one setting. A CAL_TIMEOUT below the steps already counted is
       not reached again until the 32-bit step count comes round to it
   * - CAL_SWAP_XING write
     - accepted only while a build waits for its *M* (CAL_STATUS 4), AUTO_SWAP is clear, no *M* has been
       accepted yet, the write does not fall in the first cycle of a resync step and *M* lies *D* + 1 to
       2047 crossings ahead of BX. Otherwise refused and counted in CAL_REFUSED, and an accepted *M*
       stands
   * - AUTO_SWAP set while a build waits for its *M*
     - every CAL_SWAP_XING write is refused, and the swap completes at the next resync
   * - resync during a pending swap, armed or still waiting for its *M*
     - the swap completes at once
   * - resync during a clear, an accumulation or a build
     - no effect on the run
   * - CLOSE_DELAY write
     - used from the next resync. A write in the resync step itself is used from the resync after it. Bits
       31:6 are ignored. A value of bits 5:0 outside 16 to 52 (at *S* = 3) is acknowledged with status
       0x00 and ignored, and the register keeps its value
   * - LANE_CONTROL write with realign while the lane trains or is locked
     - the lane restarts its alignment at once. A manual tap written in the same write is used for that
       alignment, and one written without realign at the next alignment
   * - read of a lane status or counter while the board's forwarded clock is stopped, after it has run
       since the last clk_rx reset of the board
     - status 0x02 after the bus time-out, counted in BUS_TIMEOUTS, because the snapshot needs clk_rx.
       LANE_CONTROL stays readable
   * - request to a lane register of a board whose forwarded clock has not run since the board reset or
       its last DOMAIN_RESET[*b*]
     - status 0x03 for every lane register, LANE_CONTROL included, because the clk_rx reset of the board
       ends only on edges of clk_rx

Host link
---------

The board is an Ethernet host at 1000 Mb/s full duplex through an RGMII PHY. It answers ARP requests for its
IP address, ICMP echo requests to it, and register requests on its UDP port. Every other frame is counted in
RX_IGNORED and dropped. The board never sends a frame on its own: every frame it sends answers one it
received.

Link speed
~~~~~~~~~~

The receive and transmit paths work at 1000 Mb/s only. At 100 or 10 Mb/s the PHY delivers nibbles at 25 or
2.5 MHz that the receiver does not decode, so every frame fails its FCS check and is counted in RX_BAD_FCS, and
the board sends nothing. The host must let the PHY advertise 1000BASE-T full duplex only, which it can set over
MDIO (PHY_MDIO).

Frames
~~~~~~

The receiver accepts frames of 64 to 1522 bytes, FCS included, with the board's MAC address or the broadcast
address as destination. It drops a frame whose FCS is wrong, that is shorter or longer, or that has an RGMII
receive error (RX_ER with RX_DV high) anywhere from its first preamble byte to its last FCS byte, and counts
it once in RX_BAD_FCS. A receive error while RX_DV is low, which the PHY signals for false carrier and carrier
extension, is ignored. It is counted nowhere and has no effect on the frames before and after it, even when
it directly precedes the preamble or follows the FCS. The transmitter sends the preamble, the start-of-frame
delimiter, the frame padded to 60 bytes, the FCS, and at least 12 bytes of inter-frame gap.

The frame starts after the start-of-frame delimiter 0xD5, which may follow any number of preamble bytes of
0x55, none included. A byte other than 0x55 and 0xD5 before the delimiter drops the frame, and it is counted
once in RX_BAD_FCS even if the rest of it is intact. A damaged or missing delimiter has the same effect,
because the damaged byte or the first destination byte then comes before any delimiter. A 0xD5 in place of a
preamble byte is taken as the delimiter, so the frame starts early, fails its FCS check and is counted in
RX_BAD_FCS as well. None of these frames is counted in RX_FRAMES.

Received frames wait in a receive buffer of 4096 bytes in clk_eth. A frame that does not fit is dropped and
counted in RX_DROPPED. Frames are served one at a time in arrival order, and the reply to a frame leaves before
the next frame is looked at.

.. list-table:: Frames answered
   :header-rows: 1

   * - Frame
     - Accepted when
     - Reply
   * - ARP request (EtherType 0x0806)
     - hardware type 1, protocol type 0x0800, address lengths 6 and 4, operation 1, target protocol
       address IP_ADDRESS
     - ARP reply with MAC and IP address of the board, to the sender's MAC
   * - ICMP echo request (EtherType 0x0800, protocol 1)
     - IPv4 checks below, ICMP type 8 with any code, total length 28 to 1500
     - echo reply with type 0 and the request's code, identifier, sequence and data
   * - UDP to UDP_PORT (EtherType 0x0800, protocol 17)
     - IPv4 checks below, total length at least 28, destination port UDP_PORT
     - register reply (below), from UDP_PORT to the sender's IP address and port

The IPv4 checks are version 4 with a header length of 5 (20 bytes), a right header checksum, the MF flag
and the fragment offset 0, IP_ADDRESS as destination, and the check of the total length against the frame
length given below. A total length below 28 leaves no room for the ICMP or UDP header. The board checks no
other field. A frame that fails a check of its row, or is of another kind, is counted in RX_IGNORED and not
answered.

The board does not check the UDP checksum of a request and sends its replies with a UDP checksum of zero.
Replies go to the source MAC address of the request, so the board keeps no ARP cache.

Register requests
~~~~~~~~~~~~~~~~~

A UDP payload holds one request. All fields are big-endian.

.. list-table:: Request
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0
     - command
     - 0x01 read, 0x02 write, 0x03 burst read, 0x04 spy read
   * - 1
     - flags
     - [0] WAIT: wait until the target leaves reset instead of answering 0x03; other bits 0
   * - 2 to 3
     - sequence
     - any value, returned in the reply
   * - 4 to 7
     - address
     - register word address, bits [31:20] zero; for a spy read the first 32-bit spy word, 0 to 0x7FFFFF
   * - 8 to 11
     - data or count
     - write data; for a burst or spy read the number of words, 1 to 256; 0 for a read

A burst read reads count registers from address upward. A spy read reads count spy words of the capture from
the SDRAM. A payload shorter than 12 bytes, an unknown command, a count of 0 or above 256, or a spy read past
the end of the memory is answered with status 0x04 and nothing is done. The reply to a refused burst or spy
read gives 0 as its count, and the reply to an unknown command repeats bytes 8 to 11 of the request as its
data.

.. list-table:: Reply
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0
     - command
     - the request's command with bit 7 set
   * - 1
     - status
     - 0x00 done, 0x01 bus error, 0x02 timeout, 0x03 domain in reset, 0x04 malformed request, 0x05 busy
   * - 2 to 3
     - sequence
     - copied from the request
   * - 4 to 7
     - address
     - copied from the request
   * - 8 to 11
     - data or count
     - read data for a read, the write data for a write, the number of words that follow for a burst or spy read
   * - 12 onward
     - words
     - burst and spy reads: the words read, 4 bytes each

The payload ends where the UDP length or the IPv4 total length ends it, whichever comes first, so it is
shorter than 12 bytes when the UDP length is below 20 or the IPv4 total length below 40. The reply to such a
payload copies bytes 0 and 2 to 7 only as far as the payload holds them and gives 0 for the rest (0x80 as the
command of an empty payload), and its bytes 8 to 11 are 0. Ethernet padding and any other bytes after the
payload never reach a reply.

The board does not compare the UDP length with the IPv4 total length. A UDP length that runs past the end of
the IPv4 packet leaves the payload to the IPv4 total length, so a request whose IPv4 total length holds all
12 bytes is performed and answered as usual. A UDP length below 8, shorter than the UDP header itself, leaves
an empty payload. Such a request is answered with status 0x04, command 0x80 and 0 as sequence, address and
data, and nothing is done. Both kinds of request are counted in REQUESTS and not in RX_IGNORED.

A frame whose IPv4 packet runs into the FCS is counted in RX_IGNORED and not answered. The check compares the
IPv4 total length plus 18 with the frame length in 16 bits, so a total length of 0xFFEE to 0xFFFF wraps and
passes in every frame. A register request with such a total length is performed, answered and counted as
usual, and its payload ends where the UDP length ends it.

.. list-table:: Status
   :header-rows: 1

   * - Status
     - When
   * - 0x01 bus error
     - the address lies in no block of the address map; no bus transfer is made
   * - 0x02 timeout
     - the block owns the address but did not acknowledge within 64 cycles of its clock, or its clock did not
       answer within 2048 cycles of clk_eth (a stopped clock)
   * - 0x03 domain in reset
     - the logic behind the address was in reset when the request reached it; with WAIT set, the bridge waits
       up to 65,536 cycles of clk_eth for the reset to end, issues the access in the first cycle of its clock
       after the reset ends, and answers 0x03 only if the reset outlasts the wait
   * - 0x05 busy
     - a spy read while a capture runs

A burst read stops at the first word that does not end with status 0x00. The reply then carries that status,
the count of good words before it, and those words.

A read or a write is performed once for each request that arrives, so the board keeps no record of sequence
numbers. A repeated write is performed again, and a repeated read reads again. Every register of the board
can be written twice without harm except START and STOP bits and the self-clearing bits, so a host that
repeats a request after a lost reply must read the block's status first in those cases. A lost request has no
effect. Requests of two hosts are served in the order in which they arrive, each is answered to its own
sender, and the order of two writes to one register is the order of arrival.

Host registers
~~~~~~~~~~~~~~

These registers are in clk_eth. The reset values apply after the board reset and after a reset of clk_eth.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x300
     - MAC_HIGH
     - RW
     - 0x00000252
     - [15:0] first two bytes of the MAC address
   * - 0x301
     - MAC_LOW
     - RW
     - 0x50430001
     - last four bytes of the MAC address
   * - 0x302
     - IP_ADDRESS
     - RW
     - 0xC0A80132
     - IPv4 address (192.168.1.50)
   * - 0x303
     - UDP_PORT
     - RW
     - 0x00005250
     - [15:0] UDP port of register requests (21072)
   * - 0x304
     - PHY_MDIO
     - RW
     - 0
     - a write starts one MDIO frame: [31] write when 1, read when 0, [30:26] PHY address, [25:21] register,
       [15:0] write data. A read gives [31] busy, [16] the frame was refused, [15:0] the last data read
   * - 0x305
     - PHY_RESET
     - RW
     - 0
     - a write of *n* holds phy_rst_n low for *n* x 1024 cycles of clk_eth (8.192 us each, *n* up to 65535);
       a read gives the count still to run
   * - 0x306
     - RX_FRAMES
     - RO
     - 0
     - frames that pass the receive checks (preamble, FCS, receive error, length), whatever their destination,
       including those then counted in RX_DROPPED or RX_IGNORED
   * - 0x307
     - RX_BAD_FCS
     - RO
     - 0
     - frames dropped for their preamble, their FCS, a receive error or their length, each counted once
   * - 0x308
     - RX_DROPPED
     - RO
     - 0
     - good frames dropped because the receive buffer was full
   * - 0x309
     - RX_IGNORED
     - RO
     - 0
     - good frames that the board does not answer
   * - 0x30A
     - TX_FRAMES
     - RO
     - 0
     - frames sent
   * - 0x30B
     - REQUESTS
     - RO
     - 0
     - register requests answered, whatever their status

Every frame counted in RX_FRAMES is answered, counted in RX_DROPPED or counted in RX_IGNORED, and only one of
the three. Once the receive buffer is empty and the last reply has left, RX_FRAMES equals TX_FRAMES + RX_DROPPED +
RX_IGNORED. A request that reads these counters is itself counted in RX_FRAMES before it is served, while its
reply is not yet in TX_FRAMES, so it sees RX_FRAMES one above that sum when no other frame waits. A request
is counted in REQUESTS once its reply has been sent, so a request that reads REQUESTS does not see itself.

MDC runs at 2.5 MHz (clk_eth divided by 50). A write to PHY_MDIO while a frame runs is refused and sets
PHY_MDIO[16] until the next accepted write. phy_rst_n is low while the board reset is asserted and while a
PHY_RESET count runs, so the host can reset the PHY from the network, after which the link stays down for the
PHY's own start-up time.

Spy capture
-----------

The spy block stores every calibrated hit of one FE board, test pulses included with their flag, as 32-bit
spy words (see :doc:`specification`) in arrival order in the SDRAM. It holds 8 Mi words (0.52 s at the rated
16 Mword/s). Spy word *k* of a capture is word *k* of the memory, so the host reads it back with a spy read of
address *k*.

A capture starts when the host writes START with the board in SPY_CONTROL. The first stored word is the first
calibrated hit of that board that leaves its calibration unit after the start has reached clk_core, which
takes at most 8 cycles of clk_core. The capture stops on a STOP write, or by itself when SPY_COUNT reaches
SPY_LIMIT. A word that cannot be written because the spy FIFO is full or not yet out of its reset is
counted in SPY_LOST and sets SPY_STATUS[2] (incomplete); it is never dropped silently. The next START clears SPY_COUNT, SPY_LOST and the
status bits.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x400
     - SPY_CONTROL
     - RW
     - 0
     - a write with [0] START starts a capture of board [5:4]; a write with [1] STOP stops it; reads give [5:4]
       of the last capture
   * - 0x401
     - SPY_STATUS
     - RO
     - 0
     - [0] capture running, [1] stopped at SPY_LIMIT, [2] incomplete, [3] spy read running, [4] SDRAM ready
   * - 0x402
     - SPY_LIMIT
     - RW
     - 0x00800000
     - [23:0] words to store before the capture stops by itself, 1 to 0x800000; other values read back as
       0x800000
   * - 0x403
     - SPY_COUNT
     - RO
     - 0
     - words stored in the SDRAM by the running or last capture
   * - 0x404
     - SPY_LOST
     - RO
     - 0
     - words lost to a full spy FIFO
   * - 0x405
     - SPY_REFUSED
     - RO
     - 0
     - START writes refused because a capture or a spy read was running
   * - 0x406
     - SPY_FIFO_PEAK
     - RO
     - 0
     - highest fill of the spy FIFO since the last START, in words
   * - 0x407
     - SDRAM_REFRESHES
     - RO
     - 0
     - auto-refresh commands issued

The SDRAM holds spy word *k* as two 16-bit halves at half-word addresses 2 *k* (bits [15:0]) and 2 *k* + 1
(bits [31:16]). Half-word address *a* is column *a* [8:0], bank *a* [10:9] and row *a* [23:11], so successive
pages of 512 half-words go to the four banks in turn.

Where two requests meet (host link and spy)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Host link and spy capture
   :header-rows: 1

   * - Requests
     - Outcome
   * - two register requests in one frame, or a second frame while a request runs
     - one request per frame. The second frame waits in the receive buffer
   * - a request while a bridge still waits for the answer of a request that timed out
     - served as soon as that answer arrives, or answered 0x02 without a transfer if it has not arrived
       within 2,048 cycles of clk_eth
   * - write to MAC_HIGH, MAC_LOW, IP_ADDRESS or UDP_PORT
     - the reply to the write leaves from the addresses that the request used. Frames still in the
       receive buffer are checked against the new IP address and UDP port when they are served, and
       those that no longer match are counted in RX_IGNORED. The destination MAC address is checked when
       a frame arrives, so a frame waiting behind a MAC_HIGH or MAC_LOW write is served if it was sent to
       the old address, and its reply leaves from the new one. A frame sent to the new address before the
       write is served is counted in RX_IGNORED. Between the writes of MAC_HIGH and MAC_LOW the board
       answers to a mix of the old and new address
   * - PHY_MDIO write while an MDIO frame runs
     - refused, and PHY_MDIO[16] is set until the next accepted write
   * - PHY_RESET write while a count runs
     - the count starts again from the written value, and a write of 0 releases ``phy_rst_n`` at once
   * - PHY_RESET write of 1 or more
     - the reply leaves the RGMII pins after ``phy_rst_n`` has fallen, so a PHY that is held in reset
       drops it. Read PHY_RESET afterwards to follow the count
   * - spy read while a capture runs (SPY_STATUS[0] set)
     - answered with status 0x05 and no words. The capture goes on
   * - spy read before the SDRAM is ready after configuration (SPY_STATUS[4] clear)
     - answered with status 0x02 and no words after 2,048 cycles of clk_eth, because the initialization
       takes 200 us. The words are read once the SDRAM is ready and dropped by the host link, and a later
       spy read is answered in the same way until then. After a reset of the spy path the SDRAM is ready
       well within the 2,048 cycles, so a read waits for it and is served
   * - START while a capture or a spy read runs, or while the SDRAM is not ready (SPY_STATUS[4] clear)
     - refused and counted in SPY_REFUSED. The board of a running capture does not change
   * - START and STOP in one write
     - with no capture running, the capture starts and STOP has no effect. While one runs, START is
       refused and counted and STOP stops the capture
   * - STOP while no capture runs
     - no effect
   * - STOP before the writer in clk_core has started
     - held until the writer runs, then the capture stops
   * - STOP while the capture waits to arm, because a writer in a stopped clk_core still reports an
       earlier capture
     - the capture ends at once, nothing is stored or refused, and no capture starts when clk_core returns
   * - SPY_LIMIT write while a capture runs
     - takes effect at once. A limit at or below SPY_COUNT stops the capture, and 0 or a value above
       0x800000 acts as 0x800000
   * - SPY_CONTROL write with a new board while a capture runs
     - the board does not change (a board is taken only with START)

Where a request meets a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset of each domain and what it does alone are described in
:doc:`clocks_resets` (Resets). The register bridges check the reset of the
block that owns an address: the lane registers follow the clk_rx reset of their
board, FRAMES_SENT also follows the read path reset, and the spy registers and
spy reads follow the spy path reset.

.. list-table:: Requests and resets
   :header-rows: 1

   * - Requests
     - Outcome
   * - a request to any address of a block whose domain is in reset
     - status 0x03 and no transfer. With WAIT, the access is made in the first cycle after the reset
       ends, or answered 0x03 if the reset outlasts the wait
   * - a write with WAIT to a register of a domain in reset
     - performed after the reset, so the reset does not undo it
   * - a register access in the first cycle after its block's reset ends
     - accepted as in normal operation
   * - DOMAIN_RESET, or the loss of the crossing clock, starting while an access to that domain is on the
       bus
     - answered normally if the slave acknowledged before the reset. Otherwise status 0x02 after 64
       cycles of the block's clock, counted in BUS_TIMEOUTS on the clk_core bus, and a write answered
       this way may have been performed
   * - read of a lane status or counter that waits for its snapshot when the board's clk_rx reset starts
     - status 0x00 with the value 0
   * - DOMAIN_RESET write while an earlier one is still on its way to clk_sdram
     - the bits of both are merged into the next request
   * - DOMAIN_RESET write that selects a domain whose reset still runs
     - the reset of that domain lasts 256 cycles of clk_sdram from the new request
   * - DOMAIN_RESET write that resets clk_eth
     - the reply is lost, because the host logic is reset within about 100 ns of the write, before the
       reply has been sent. Frames in the receive buffer are dropped uncounted, and the host registers return to
       their reset values, so the board answers at 192.168.1.50 again
   * - DOMAIN_RESET write that leaves clk_eth out of reset
     - answered as usual, because board_ctrl is on the bus reset, which no DOMAIN_RESET bit asserts
   * - DOMAIN_RESET[4] or a crossing-clock loss during a calibration run
     - the run is abandoned and CAL_STATUS reads 0. The tables, bank bits, offsets and histogram counts
       keep their contents, and a built bank whose swap was pending is not used. Every setting of the
       clk_core data path returns to its reset value, so write them again once STATUS[4] is set
   * - DOMAIN_RESET[4] or a crossing-clock loss during a spy capture
     - the capture ends with SPY_STATUS[2] set. A START during the reset is accepted, and the capture
       begins when the reset ends. The spy FIFO takes words only some cycles after the writer has started,
       so the first hits of such a capture can be lost. They are counted in SPY_LOST and set SPY_STATUS[2]
   * - DOMAIN_RESET[6] during a capture
     - the capture stops and the spy registers return to their reset values. The words already written
       stay in the SDRAM, but SPY_COUNT no longer gives their number
   * - DOMAIN_RESET[6] during a spy read
     - a read whose request was acknowledged is answered 0x02 with the words received before the reset,
       2,048 cycles of clk_eth after the last of them. A read whose request was not yet acknowledged is
       served after the reset
   * - reset of clk_eth during a spy read
     - the reply is lost and the read is stopped in clk_sdram. No word of it reaches a later reply
   * - resync during DOMAIN_RESET[4] or [5]
     - kept. The frames resume 64 slots after it and 4 slots after the reset ends, whichever is later,
       and RESYNCS counts it
   * - resync while the crossing clock is lost or PLL A relocks
     - taken once PLL A is locked and the output timebase has seen the phase marker. The frames then
       resume 64 slots after it and 4 slots after the release, whichever is later. An earlier one is
       lost and the outputs stay idle until the next one, but no resync is counted at a wrong crossing.
       The window, and the case in which RESYNCS misses a resync, are given in :doc:`clocks_resets`
       (Output lanes during a loss)
