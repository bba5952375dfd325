Host link
=========

The host link connects the board to the network through an RGMII PHY at 1000 Mb/s. It receives frames
on ``rgmii_rxc``, keeps them in a receive buffer, answers ARP requests, ICMP echo requests and UDP
register requests one frame at a time, and sends each reply from a transmit buffer. Register requests
reach the host registers in clk_eth directly, the clk_core register bus and the spy registers in
clk_sdram through two register bridges, and the spy memory through the spy read port. What the host
sees of all this is specified in :doc:`interface` (Host link). This page describes how the RTL in
``rtl/host`` does it.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``host_link``
     - all below
     - shell of the host link, block reset decode for the clk_core bus
   * - ``rgmii_rx``
     - clk_eth_rx
     - IDDRX1F capture, RX_CTL decode, first and last marks of each frame
   * - ``dcfifo`` (16 words of LUT RAM)
     - clk_eth_rx to clk_eth
     - receive FIFO
   * - ``mac_rx``
     - clk_eth
     - preamble, FCS, length and address checks, receive buffer writes, counters
   * - ``frame_ram``
     - clk_eth
     - receive buffer (4096 bytes) and transmit buffer (2048 bytes) in EBR
   * - ``frame_handler``
     - clk_eth
     - parsing, replies, register request engine, spy reads
   * - ``mac_tx``
     - clk_eth, clk_eth90
     - preamble, padding, FCS, gap, ODDRX1F outputs
   * - ``host_registers``
     - clk_eth
     - registers 0x300 to 0x30B, PHY reset count
   * - ``mdio_master``
     - clk_eth
     - MDIO frames at 2.5 MHz
   * - ``register_bridge``
     - clk_eth and clk_core, or clk_eth and clk_sdram
     - request and acknowledge toggles, bus master with its time-out


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Loads in the host link
   * - clk_eth, 125 MHz
     - PLL B CLKOP
     - everything except the capture and the TXC output
   * - clk_eth90, 125 MHz
     - PLL B CLKOS, 2 ns after clk_eth
     - the ODDRX1F that forwards TXC
   * - clk_eth_rx, 125 MHz
     - ``rgmii_rxc`` on PCLKT0_0
     - IDDRX1F, flip-flops, write port of the receive FIFO
   * - clk_core, 80 MHz
     - clock generator
     - target side of the register bridge, block reset synchronizer
   * - clk_sdram, 100 MHz
     - PLL B CLKOS2
     - target side of the spy register bridge

clk_eth_rx drives no EBR and no DCSC, only flip-flops, I/O registers and LUT RAM write ports. It can
therefore use any of the sixteen global nets and leaves the eight that reach every kind of clock pin to
the other domains. The receive buffer is in clk_eth for the same reason.


Resets
------

The clk_eth reset synchronizer ``u_rst_eth`` is in ``rpc_link_top``, because the spy read port in
clk_eth shares it. The clk_eth_rx synchronizer ``u_host.u_eth_rx_reset`` is inside the host link.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - What a reset of this domain alone does
   * - clk_eth
     - board reset, PLL B not locked, DOMAIN_RESET[7]
     - The MAC, the frame handler, the host registers and the MDIO master reset. The receive and transmit
       buffers are emptied, the host registers return to their reset values and the counters clear. A
       frame being sent is cut off. The receive FIFO read side runs its reset handshake, so the FIFO is
       emptied. The clk_eth sides of both register bridges forget the request in flight, and the next
       request waits until that one has been answered (see below).
   * - clk_eth_rx
     - board reset, DOMAIN_RESET[8]
     - The capture stops writing and the receive FIFO write side runs its reset handshake. A frame that
       is being received when the reset asserts is lost and counted in RX_BAD_FCS when the next frame
       starts. After the reset the capture waits for a gap on RX_CTL, so it never starts in the middle of
       a frame. Frames already in the receive buffer are answered as usual.

The clk_eth_rx reset ends when the receive FIFO write port has finished its reset handshake, not when
the synchronizer ``u_eth_rx_reset`` releases. ``eth_rx_rst``, which resets the capture, is held high until
the port accepts a write again, at most 12 cycles of ``rgmii_rxc`` after the reset request falls (11 in
the unit testbench). Seen at the pins, the reset therefore ends at most 12 cycles of ``rgmii_rxc`` (96 ns)
after the 256 clk_sdram cycles of a DOMAIN_RESET[8] write. A frame whose first preamble byte reaches the pins
in the first cycle after that is received. A frame whose first bytes arrive while the port is still
closed loses only the refused preamble bytes, and it is received as long as the start-of-frame delimiter
is accepted.

``phy_rst_n`` is low while ``board_rst_n`` is asserted and while a PHY_RESET count runs. A clk_eth reset
clears the count and so releases the PHY.


Receive path
------------

Each RGMII pin enters an IDDRX1F clocked by ``rgmii_rxc``. The bit taken on the rising edge and the bit
of the following falling edge form one byte, so RXD gives the low nibble first and RX_CTL gives DV and
DV xor ER. The PHY receive delay must be off, because the capture relies on the insertion delay of RXC
(see :doc:`budgets`, RGMII). ``rgmii_rx`` writes one FIFO word per byte while DV is high and one end word
after DV falls. A word holds the byte, its error flag, a first mark and a last mark. The first mark goes
with the first byte that the FIFO accepts after a gap. A refused preamble byte before it is dropped, and
any other refused write drops the rest of that frame.

The FIFO crosses into clk_eth with Gray pointers. clk_eth_rx may run up to 200 ppm faster than
clk_eth, which adds less than one word over a frame of 1522 bytes, and the 16 words hold far more.

``mac_rx`` skips the preamble to the start-of-frame delimiter and then checks the frame against
:doc:`interface` (Frames). It passes bytes of 0x55 and starts the frame after the first 0xD5. Any other byte
before that sends it to RX_DISCARD, which waits for the last mark and counts the frame in RX_BAD_FCS. It
compares the first six bytes with MAC_HIGH, MAC_LOW and the broadcast address, and writes every byte of a
frame addressed to the board into the receive buffer, FCS included.
A frame that ends without a last mark, because a first mark arrives before it, counts in RX_BAD_FCS. A
frame shorter than 64 bytes also counts there, like one longer than 1522 bytes. The error flags are
collected from the first preamble byte on, so a receive error in the preamble or on the delimiter
drops the frame as one in its data does. ``rgmii_rx`` writes no word while DV is low, so a receive error
between frames (false carrier, carrier extension) never reaches the FIFO.

Each frame in the receive buffer is a two-byte length followed by its bytes. ``mac_rx`` writes the length
after a good FCS and only then moves the end pointer, so the handler never sees a frame that is still
arriving or that will be dropped. A frame that does not fit in the space freed by the handler is
dropped and counted in RX_DROPPED. ``mac_rx`` counts a frame in RX_FRAMES once it has passed its checks and
before it chooses between the buffer, RX_IGNORED (another destination) and RX_DROPPED, and the handler
counts in RX_IGNORED the buffered frames that it does not answer.


Frame handler
-------------

The handler reads the length and bytes 6 to 53 of the oldest frame, one byte a cycle with two cycles of
latency. The destination address in bytes 0 to 5 has been checked by ``mac_rx`` and is skipped. While it
reads, it sums the IPv4 header and writes every byte that the reply repeats to its place in the transmit
buffer (addresses swapped, identifiers, the request's sequence and address). A payload byte that the
UDP length or the IPv4 total length leaves out is written as 0 (0x80 for the command), and the reply to
a payload shorter than 12 bytes carries 0 as data. The two lengths are not compared with each other, so the
shorter one decides, and a UDP length below 8 leaves out the whole payload. It then classifies the frame:

* An ARP request for IP_ADDRESS is answered with an ARP reply.
* An IPv4 packet with a 20-byte header, a right header checksum, no fragmentation and IP_ADDRESS as its
  destination is taken as an echo request (protocol 1, type 8, up to 1500 bytes) or a register request
  (protocol 17, destination port UDP_PORT).
* Anything else counts in RX_IGNORED.

For an echo reply the handler copies the identifier, the sequence and the data from the receive buffer
and updates the ICMP checksum for the type going from 8 to 0 (RFC 1624, equation 3), so it never sums
the data. For a register request it runs the request, writing the words of a burst or spy read behind
the reply header. It then sums the IPv4 header of the reply and writes the remaining header bytes (the
board MAC address, lengths, checksums, status and data), one a cycle. ``mac_tx`` is started with the
first of them. It reads byte *k* of the transmit buffer 9 + *k* cycles after the start, and the header
step has written it by 4 + *k* cycles, so the header is complete before the MAC reaches it. The handler
then waits until the frame and its gap have been sent and frees the frame in the receive buffer.

From the last byte of a request on RX_CTL to the first preamble byte of its reply on TX_CTL, the unit
testbench measures 88 cycles of clk_eth (704 ns) for a host register and 98 cycles for a clk_core
register. The frame check and FIFO crossing in ``mac_rx`` take about 11 cycles, the parse about 52, the
checks, classification and access 8 for a host register, the reply checksum 8 and the start of
``mac_tx`` 5.

The reply leaves from the IP address and UDP port that the request was sent to, and from the MAC
address that was in MAC_HIGH and MAC_LOW when the request was classified. A write to those registers
therefore takes effect from the next frame. Replies carry an identification of 0, the DF flag and a TTL
of 64.

``mac_tx`` sends seven preamble bytes, the delimiter, the frame padded with zeros to 60 bytes, the FCS
and at least 12 idle bytes. TXD and TX_CTL leave ODDRX1F cells on clk_eth, with the low nibble in the
high half of the clock, and TXC leaves an ODDRX1F on clk_eth90 that sends 1 then 0, so the clock edges
arrive 2 ns after the data edges.


Register requests
-----------------

A malformed request goes from H_REQUEST straight to the reply checksum with status 0x04 and no access. Its
data is 0 for a burst or spy read and for a payload shorter than 12 bytes. Any other malformed request has an
unknown command, and its data is taken from the request bytes 8 to 11 as for a write (``DATA_REQUEST``).

The handler decodes the address map in clk_eth. An address in no block is answered with status 0x01
without a transfer. The host registers answer one cycle after the address is presented. An address in
the host block that holds no register answers 0x02 with 0xDEADBEEF, as a bus time-out would, but is not
counted in BUS_TIMEOUTS. A bus error reads as 0.

The clk_core bus and the spy registers are reached through one ``register_bridge`` each. The clk_eth
side sets the address, data, direction and WAIT flag and toggles its request. The target side sees the
toggle through two flip-flops, copies the fields, and checks whether the block that owns the address is
in reset:

.. list-table:: Block resets checked by the clk_core bridge
   :header-rows: 1

   * - Addresses
     - In reset while
   * - 0x00000 to 0x000FF
     - never (board control is on the bus reset, which also resets the bridge)
   * - 0x00100 to 0x001FF
     - clk_core data path reset, and for FRAMES_SENT (0x103) also the clk_out read path reset
   * - 0x00200 to 0x002FF, calibration, offsets, window builders, tables, histograms
     - clk_core data path reset
   * - lanes of board *b* (0x01000 + 0x1000 *b* to + 0x0FF)
     - clk_core data path reset or the clk_rx[*b*] reset as the lane registers see it (the bridge's copy
       ``rx_in_reset``)
   * - spy registers (spy bridge)
     - ``spy_in_reset``

A target out of reset gets the access at once. The bus master holds ``reg_req`` until ``reg_ack`` or for
64 cycles, then returns 0xDEADBEEF for a read, status 0x02, and counts the time-out in BUS_TIMEOUTS.
A target in reset answers 0x03 without a transfer. With WAIT set it waits instead and raises
``reg_req`` in the first cycle in which the reset has ended. ``reg_req`` is the OR of that launch term
and a flip-flop for this reason. The bridge must see each reset exactly as the slave behind the address
does, or the access lands in the slave's last cycle of reset. The lane registers of board *b* take the
clk_rx[*b*] reset through their own synchronizer in ``board_rx`` (``u_rx_reset_sync``, clk_rx to clk_core)
and one more flip-flop, ``rx_reset_core``. ``board_rx`` gives the synchronizer output to the bridge as
``rx_reset_next``, and the bridge loads its own copy of the last flip-flop from it (``rx_in_reset``). Both
flip-flops take the same settled stage on the same edge, so they are equal in every cycle, and the decode
in the bridge starts from a local flip-flop instead of a level routed from the edge of the die. The
synthesis keeps the two flip-flops apart. The clk_core data path slaves and the
bridge both use ``rst_core_data``, and the spy registers and the spy bridge both use ``spy_in_reset``.
FRAMES_SENT is read through a Gray-coded copy in clk_core that is already cleared when the clk_out read
reset, passed through ``u_block_reset_sync``, ends.

The clk_eth side counts its own wait. After 65,536 cycles with WAIT it raises an abort level, and a
target still waiting for the reset answers 0x03. Without an answer after 2,048 cycles (65,536 + 2,048
with WAIT) the clk_eth side gives up with status 0x02, so a stopped target clock costs one time-out per
request. The toggles are never reset. A request that was given up is still answered later if its
clock returns, and the clk_eth side sends no new request until the toggles agree. A request that finds
them apart waits up to 2,048 cycles and is then answered 0x02 without a transfer.

A burst read runs one access a word and stops at the first status other than 0x00. A spy read checks
``spy_in_reset`` (synchronized into clk_eth) first and answers 0x03, or with WAIT waits up to 65,536
cycles for it to fall. It then raises ``spy_read_req`` until ``spy_read_ack``. A missing acknowledge or
a missing word for 2,048 cycles ends the reply with 0x02 and the words received so far.

The spy words carry no tag, so the handler counts the words that it still owes. Each acknowledge
without ``spy_read_busy`` adds the count of its request, and each word taken or dropped removes one.
A spy read raises its request only when nothing is owed and no request is raised, and until then it
drops the words that arrive. The words of a read that ended early therefore never reach a later reply.
A request that timed out without an acknowledge stays raised, with its address and count, until the
acknowledge comes, which then adds its words. A spy path reset discards the words in flight, so the
owed count is cleared while ``spy_in_reset`` is high. A spy read that finds words still owed after
2,048 cycles is answered 0x02 with no words. Each word from the readout FIFO is registered before any
logic, because the FIFO hands it over from its EBR output.

.. list-table:: Spy read port (clk_eth) and spy register port (clk_sdram)
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - spy_read_req
     - out
     - level, held until spy_read_ack
   * - spy_read_addr[22:0], spy_read_count[8:0]
     - out
     - first spy word and number of words (1 to 256), held with the request
   * - spy_read_ack, spy_read_busy
     - in
     - one-cycle acknowledge, and with it the refusal because a capture runs
   * - spy_word_valid, spy_word[31:0], spy_word_ready
     - in, in, out
     - the words in order, first-word-fall-through
   * - spy_reg_req, spy_reg_we, spy_reg_addr[7:0], spy_reg_wdata[31:0]
     - out
     - register request in clk_sdram, held until spy_reg_ack
   * - spy_reg_ack, spy_reg_rdata[31:0]
     - in
     - one-cycle acknowledge with the read data
   * - spy_in_reset
     - in
     - high while the spy path is in reset (clk_sdram)


MDIO and PHY reset
------------------

A write to PHY_MDIO that is accepted starts one frame of 32 preamble bits, start, opcode, PHY and
register address, turnaround and 16 data bits. MDC is clk_eth divided by 50. The master changes MDIO
25 clk_eth cycles before each rising MDC edge and samples it, for a read, at the rising edge through a
two-flop synchronizer, so the PHY data is taken about 24 ns before that edge. This leaves 376 ns for
the PHY output delay after the previous rising edge, against the 300 ns of IEEE 802.3 clause 22. A write
while a frame runs sets PHY_MDIO[16] and starts nothing.


Clock crossings
---------------

Every crossing of the host link is listed in ``constraints/crossings.txt``. The budgets follow the rule
of :doc:`clocks_resets` (Clock crossings).

.. list-table::
   :header-rows: 1

   * - From, to
     - Mechanism
     - Budget
   * - clk_eth_rx, clk_eth
     - receive FIFO write pointer in Gray code, ``u_wr_gray_sync``
     - 8.0 ns, one T_eth
   * - clk_eth, clk_eth_rx
     - receive FIFO read pointer in Gray code, ``u_rd_gray_sync``
     - 8.0 ns
   * - clk_eth_rx, clk_eth
     - FIFO word in LUT RAM, read after its pointer has passed the synchronizer
     - 16.0 ns, 2 T_eth
   * - clk_eth_rx, clk_eth, both ways
     - FIFO reset request and acknowledge
     - 8.0 ns
   * - clk_eth, clk_core
     - request toggle and abort level, ``u_core_bridge.u_request_sync``
     - 12.5 ns
   * - clk_eth, clk_core
     - address, data, direction and WAIT, held from the toggle to the answer
     - 25.0 ns, 2 T_core
   * - clk_core, clk_eth
     - answer toggle, ``u_core_bridge.u_answer_sync``
     - 8.0 ns
   * - clk_core, clk_eth
     - answer status and read data, held until the next request
     - 16.0 ns, 2 T_eth
   * - clk_eth, clk_sdram and back
     - the same four for ``u_spy_bridge``
     - 10.0 and 20.0 ns, 8.0 and 16.0 ns
   * - clk_sdram, clk_eth
     - ``spy_in_reset``, ``u_spy_reset_sync``
     - 8.0 ns
   * - clk_out, clk_core
     - clk_out read reset level, ``u_block_reset_sync``
     - 12.5 ns
   * - clk_sdram, clk_eth and clk_eth_rx
     - DOMAIN_RESET[7] and [8], reset synchronizers
     - 8.0 ns
   * - MDIO pin, clk_eth
     - ``u_mdio.u_mdio_sync``
     - 8.0 ns

The bridges take the answer of a request only when the toggles agree, and the target changes its
answer only for a new request, so the held fields never change while they are captured.


Verification
------------

``tb/unit/host/run.sh`` builds the host link with Verilator and the ECP5 models of ``sim/ecp5``,
drives RGMII frames with their own FCS, decodes the replies on TXC, and checks them against the
specification. The bench has a clk_core slave with a scratch area, one address that never
acknowledges and the lane registers of board 1, which answer only outside their ``rx_in_reset``. It
also has a spy register slave, a spy read model and an MDIO PHY model. Like the spy block, the spy read
model acknowledges a read while words of the previous one may still be on their way, sends the words
with gaps, and discards them in a spy path reset. RXC runs 100 ppm slower than clk_eth.

.. list-table:: Unit testbench cases
   :header-rows: 1

   * - Case
     - Checks
   * - ARP
     - reply fields and padding, no reply for another IP address
   * - ping
     - 100 bytes of data echoed, IPv4 and ICMP checksums
   * - bad FCS, receive error
     - no reply, RX_BAD_FCS; a receive error on the first destination byte, in the write data, on the last
       FCS byte and over 10 bytes, each counted once, with RX_DROPPED and RX_IGNORED unchanged
   * - receive errors in the preamble and between frames
     - a receive error on preamble bytes 1, 4 and 7 and on the delimiter, each frame dropped and counted once
       in RX_BAD_FCS and not in RX_FRAMES; 40 bytes of false carrier alone, then false carrier and carrier
       extension directly before and after a write, which is done and answered, with RX_BAD_FCS unchanged
   * - preamble bytes other than 0x55
     - preamble byte 1, 4 or 7 replaced (0x54, 0xAA, 0x5D), the delimiter replaced by 0x55 or 0xD4, and
       0xD5 as preamble byte 4, each frame dropped with no write and counted once in RX_BAD_FCS and not in
       RX_FRAMES; reads after preambles of 0, 1 and 12 bytes answered
   * - long frames
     - a 1522-byte frame accepted, frames of 1523, 2000 and 5000 bytes counted in RX_BAD_FCS with no write
       and no reply
   * - full receive buffer
     - while a WAIT read holds the first frame, two 1500-byte echoes fit and a third is dropped, a small
       request behind them fits, replies in arrival order, RX_DROPPED, RX_FRAMES counting the dropped
       frames, and RX_FRAMES equal to TX_FRAMES + RX_DROPPED + RX_IGNORED + 1 at a later read
   * - other port, other MAC address
     - no reply, RX_IGNORED
   * - register write, read, burst read
     - data on the clk_core bus and in the reply, 40-word burst, burst cut by a time-out
   * - status 0x01, 0x02, 0x03
     - address in no block and above bit 19, unacknowledged read and BUS_TIMEOUTS, data path in reset,
       lanes of a board in rx reset
   * - WAIT
     - the access is issued in the first clk_core cycle after the data path reset and after the lane
       reset of board 1, and 0x03 when the reset outlasts 65,536 cycles
   * - stopped clk_core
     - 0x02, then a good access once the clock runs again
   * - requests behind an abandoned one
     - while the abandoned write is in flight, a write and a read answered 0x02 after 2,048 cycles with no
       transfer; a read held when clk_core returns is issued and answered 0x00, the abandoned write lands,
       the one given up behind it never does, and BUS_TIMEOUTS does not change
   * - spy registers and spy read
     - write and read in clk_sdram, 0x03 in reset, 64 words in order, 0x05 during a capture, 0x02 with 5
       words when the words stop
   * - late spy words
     - the 3 missing words of the cut read arrive during the next read and stay out of its reply, a read
       that is acknowledged only after its time-out does not pass its words to the next read, a spy path
       reset clears the words owed, and a spy read behind owed words that never arrive is answered 0x02
       with no words after 2,048 cycles
   * - malformed requests
     - payloads of 0, 8 and 11 bytes, payloads of 0, 4 and 11 bytes padded with 0xA5 whose replies must
       carry 0 beyond the payload and as data, commands 0x00, 0x05, 0x82 and 0xFF, counts of 0, 257 and
       0x00010001, spy reads past the end, no bus access for any, a count of 0 in the reply of a refused
       burst or spy read; the last spy word alone and 256 words ending at the end are read
   * - UDP length
     - in IPv4 packets of 40 bytes padded with 0xA5, a write with UDP length 0xFFFF and a read with 21 done
       and answered 0x00, writes with UDP length 7 and 0 answered 0x04 with command 0x80 and 0 as sequence,
       address and data and not performed, all four counted in REQUESTS and none in RX_IGNORED
   * - IPv4 total length
     - writes in frames of 64 and 1522 bytes with total lengths of 46, 47, 0xFFED, 0xFFEE and 0xFFFF, and
       1504, 1505, 0xFFED, 0xFFEE and 0xFFFF. The lengths past the frame and 0xFFED get no reply and no write
       and count in RX_IGNORED, 0xFFEE and 0xFFFF are done and answered with a reply of total length 40, a
       write with UDP length 19 at 0xFFFF is answered 0x04 with data 0, and an echo request at 0xFFEE gets
       no reply
   * - unknown commands
     - commands 0x09, 0x00, 0x83 and 0xFF answered 0x04 with the request's data field and no words, and no
       bus access
   * - host registers, MDIO, PHY reset
     - reset values, unused address, counters, 12-byte gap, MDIO write and read frames against a PHY model
       with 32 registers (output delay 5 and 300 ns, turnaround, MDC period and data set-up), refused
       write, PHY_RESET of 2 holding ``phy_rst_n`` low for exactly 2048 cycles, a write of 0, a clk_eth
       reset ending a count
   * - resets
     - clk_eth_rx reset in the middle of a frame, a request whose preamble starts in the first
       ``rgmii_rxc`` cycle after the clk_eth_rx reset, the end of that reset at most 12 cycles after its
       request, clk_eth reset, register bus held until acknowledge

The bench also prints the cycles from the end of a request to the start of its reply. With the host RTL
of b73bbcf it passed 135 of 137 checks: the refused burst and spy reads carried the request's count in
their reply instead of 0. With the fix to ``frame_handler`` committed with these checks it passes 137 of
137. With the host RTL of commit 987b9e0, the lane WAIT, late spy word and first-cycle request checks failed (lane access 3
cycles after the reset, first word a5000005 from the cut read, no reply), and the reply took 146 and
156 cycles for a host and a clk_core register. The top-level cases that reach the host link through the PHY model of ``tb/top`` are not
part of this bench.

With the host RTL of 8952aa1 the bench passed 143 of 146 checks. The three short payloads padded with 0xA5
failed, because ``frame_handler`` copied frame bytes 42 to 53 into the reply whatever the UDP length. Their
replies carried the padding as address (0xA5A5A5A5), as command and sequence (0xA5 and 0xA5A5 for the empty
payload) and as data (0xDEADBEA5 for the 11-byte write). ``frame_handler`` now takes the payload end from the
UDP and IPv4 lengths as it parses them and writes 0 beyond it, and the bench, with the check of the register
bridge's address copies added, passes 147 of 147. The six other checks added with the short payloads were
each seen to fail with a planted fault in a copy of the host RTL, given to ``run.sh`` in ``HOST_RTL``:

.. list-table:: Planted faults of the receive checks
   :header-rows: 1

   * - Fault
     - Checks that fail
   * - ``mac_rx`` collects the error flag only after the delimiter
     - both preamble checks (4 replies, 4 writes, RX_BAD_FCS unchanged)
   * - ``rgmii_rx`` takes a byte with RX_ER and DV low as data
     - both checks of errors between frames (the write is lost, RX_BAD_FCS counts 2)
   * - ``mac_rx`` counts RX_FRAMES only for frames that it stores
     - RX_FRAMES with the dropped frames (5 of 7) and the counter sum
   * - ``host_registers`` leaves the handler's ignored frames out of RX_IGNORED
     - the counter sum, with the two older RX_IGNORED checks

With the cases of the requests behind an abandoned one and of the spy words that never arrive, the bench
passes 177 of 177 checks on the host RTL of 4a8e07c; each new check failed with a planted fault in a copy of
the bridge or the frame handler. Before them it passed 167 of 167 checks on the host RTL of 11e4389, the last 20 being those of the preamble
bytes, the UDP length and the unknown commands. These checks describe the RTL as it is, and each of them
failed once in a copy of the bench with its expected value changed (147 passed, 20 failed). They also fail
with these planted faults:

.. list-table:: Planted faults of the preamble, UDP length and unknown command checks
   :header-rows: 1

   * - Fault
     - Checks that fail
   * - ``mac_rx`` takes any byte before 0xD5 as preamble
     - the wrong preamble bytes (3 replies, RX_BAD_FCS unchanged), and the next two drop checks through
       the write count that they share
   * - ``mac_rx`` takes any byte other than 0x55 as the delimiter
     - the missing delimiter (one frame answered, RX_BAD_FCS counts 1 of 2), and the early delimiter
       through the shared write count
   * - ``mac_rx`` takes 0xD5 only after 7 preamble bytes
     - the early delimiter (answered) and the reads after preambles of 0 and 1 bytes
   * - ``frame_handler`` ignores a UDP request whose UDP length is below 8 or past the IPv4 packet
     - all six UDP length checks (no reply, RX_IGNORED counts 4)
   * - ``frame_handler`` gives 0 as the data of every malformed request
     - the four data checks of the unknown commands
   * - ``frame_handler`` takes commands 0x05 to 0x84 as reads
     - the unknown commands 0x09 and 0x83 and their bus access check, with four older checks


Resources and timing
--------------------

The figures come from ``synth_ecp5 -nowidelut`` of ``host_link`` alone and from nextpnr on the
wrapper ``tests/cases/host/host_link_timing.sv``, which puts the RGMII and MDIO ports on their board pins
so that the I/O registers can be packed. Every clock is constrained a third above its frequency.
``flow/unit_timing.sh <folder> host_link 1 2 3 4`` runs the wrapper on four seeds with the static placer,
and the runs are recorded in ``runs/units/out_of_context.md``.

.. list-table:: Size of ``host_link``
   :header-rows: 1

   * - LUT4
     - CCU2C
     - LUT RAM
     - FF
     - EBR
     - I/O registers
   * - 2,309
     - 539
     - 3 DPR16X4
     - 2,597
     - 3 (receive buffer 2, transmit buffer 1)
     - 5 IDDRX1F, 6 ODDRX1F

The plan gives 4,600 LUTs and 8 EBR to the host, Ethernet and SDRAM shell together. With the spy
capture and SDRAM controller (1,753 LUT4) the shell has about 4,100 LUT4 and 5 EBR, and the carry cells
of the host link come on top of that.

.. list-table:: Placed wrapper, seeds 1 to 4, static placer
   :header-rows: 1

   * - Clock
     - Target
     - Fmax
     - Met
   * - clk_eth
     - 167 MHz
     - 178.1 to 181.8 MHz
     - yes, every seed
   * - clk_eth_rx
     - 167 MHz
     - 207.0 to 233.9 MHz
     - yes, every seed
   * - clk_core
     - 107 MHz
     - 177.3 to 187.0 MHz
     - yes, every seed
   * - clk_sdram
     - 133 MHz
     - 194.1 to 230.6 MHz
     - yes, every seed

clk_eth keeps at least 0.37 ns of slack at 167 MHz. Its limiting paths are now the receive buffer read
address (the sum of the frame pointer and the read offset into the EBR), the space check of ``mac_rx``
into its buffer address, and the header index through the header table, with about 65% of their delay
in routing. The result still moves by up to 10 MHz between seeds and between netlists that differ in a
few cells, so a change of the host RTL must be timed again on all four seeds.

The clk_eth paths were shortened as follows, none of them visible at the ports except the reply delay:

* The read offset steps without compares with its end and waits at 0 or 40 between reads. It runs on
  past the last byte of the parse and of the echo copy, and the extra reads are never used.
* The flags of each fetched byte (length bytes, last byte, place, command byte, copy address) are
  registered from the requested offset, and the place table is read from that offset in one step.
* The header index counts only in H_HEADER, and its last value is found a cycle ahead.
* Every state that can answer loads the status and data source of its own answer in each of its cycles,
  so the loads need no answer condition. The header sum loads its first term instead of being cleared.
* The own IP address and UDP port are compared apart from the other frame fields, the request checks and
  the end of a spy read are registered before they are combined, and the reply data passes a register.
* Each header byte passes a register before its write, so byte *k* is written 4 + *k* cycles after the
  start of ``mac_tx``.
* ``mac_rx`` judges a frame in a cycle of its own (RX_JUDGE) after the last mark, so the FCS compare
  reaches only one register. This adds one cycle to every reply. It compares the destination with a
  copy of the own address that shifts by a byte per stored byte.
* ``mac_tx`` finds the end of the gap a cycle ahead and sends the FCS from its CRC register. The host
  registers decode a write from their registered read select.

Before these changes the wrapper reached 145.8, 141.3 and 145.8 MHz in clk_eth on seeds 1 to 3, limited
by the next value of the read offset and of the header index and by the high fan-out of the clk_eth
reset through them.

The clk_core register bus reaches the receivers and calibration units of each board through a copy of
the bus address. ``register_bridge`` gives the next value of ``bus_addr`` as ``bus_addr_next``,
``host_link`` passes it out as ``reg_addr_next``, and ``rpc_link_top`` loads one register per board from
it (``g_board[b].reg_addr_board``). Each copy equals ``reg_addr`` in every cycle, so the read latency is
unchanged, and the route from the bridge ends at the copy instead of in the board's read data. The
board control, core and packet builder slaves keep ``reg_addr``. ``bus_addr`` and the copies carry
``keep``, because synthesis otherwise merges the original into one of the copies. The top-level
testbench compares every copy with ``bus_addr`` at the falling edge of clk_core, and ``+plant=copy``
changes the copy of board 0 for one cycle.
