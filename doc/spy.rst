Spy capture
===========

The spy path stores the calibrated hits of one front-end (FE) board in a 256 Mbit, 16-bit SDR SDRAM and
reads them back for the host. It spans three clock domains. The writer in clk_core picks the board latched
at START and pushes its spy words into the spy FIFO. The control block in clk_sdram writes each word as two
half-words into the SDRAM through the controller, holds the registers 0x400 to 0x4FF and serves spy reads.
A spy read passes its words through the readout FIFO to clk_eth, where the host link takes them.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``spy_writer``
     - clk_core
     - board select, hit register, loss count, push count in Gray code
   * - ``dcfifo`` (spy FIFO)
     - clk_core to clk_sdram
     - 512 entries of 33 bits in one EBR, with one output register
   * - ``spy_control``
     - clk_sdram
     - registers, capture state, stage register, spy read engine, 8-word skid buffer
   * - ``sdram_ctrl``
     - clk_sdram
     - initialization, refresh, bank and row state, command choice, pin registers
   * - ``dcfifo`` (readout FIFO)
     - clk_sdram to clk_eth
     - 512 entries of 32 bits in one EBR
   * - ``spy_read_port``
     - clk_eth
     - request handshake of the spy read port

The top module is ``spy_capture`` in ``rtl/host``. The registers and the outcomes where requests meet are
defined in :doc:`interface` (Spy capture), the spy word in :doc:`specification`, and the pin timing in
:doc:`budgets` (SDRAM).

Capture
-------

A START write in clk_sdram latches the board and moves the capture to the arm state, which raises the run
level one cycle later once the clk_core side reports no earlier capture and the spy FIFO is empty. The
writer takes the run level through a two-flop synchronizer, latches the board and from then on registers
every spy word of that board and pushes it into the spy FIFO. The run level reaches the writer within 5
cycles of clk_core of the START write, inside the 8 cycles that the interface allows.

An entry of the spy FIFO is a spy word with bit 32 clear, or a loss count with bit 32 set. A hit that finds
the FIFO full, or its write port not yet ready after a reset, is added to the writer's loss count, so a
capture started while clk_core is in reset can lose its first hits. The writer pushes the count in the next
cycle that has no hit and room in the FIFO, and clk_sdram adds it to SPY_LOST and sets SPY_STATUS[2]. The
count therefore reaches SPY_LOST after the words that were stored before it, and always before the capture
ends.

In clk_sdram each entry moves into a stage register, which feeds the controller. Spy word *k* of the
capture is written to word address *k*, and SPY_COUNT counts the words that the controller has accepted.
When SPY_COUNT reaches SPY_LIMIT, or on STOP, the run level falls. The writer then stops taking hits,
pushes any loss count that is still pending and drops its running flag. The control block stores what is
left in the FIFO while SPY_COUNT is below SPY_LIMIT, discards the rest, and ends the capture once the
running flag is low and the FIFO has been empty for 8 cycles. Words discarded above the limit are neither
stored nor counted as lost.

A START is refused and counted in SPY_REFUSED while the SDRAM is not ready (SPY_STATUS[4] low), as well as
in the cases that :doc:`interface` lists. A STOP that arrives before the writer has reported that it runs is
held until it does, so the run level is always seen in clk_core. If clk_core stops before the writer
reports, the capture cannot end until clk_core runs again or the spy path is reset (DOMAIN_RESET[6]).

SPY_FIFO_PEAK is taken from the push count, which the writer keeps in Gray code and clk_sdram synchronizes,
less the entries taken from the FIFO. The figure lags the FIFO by up to four cycles of clk_sdram, so it can
read a few words low. The 512 entries and the output register of the FIFO give a largest value of 513.

SDRAM commands
--------------

The controller drives the device at 100 MHz with CAS latency 2 and bursts of two. Every spy word is one
WRITE burst to an even column, its bits 15:0 at column 2 *k* and bits 31:16 at column 2 *k* + 1. The
controller issues at most one command in two cycles, which a stream of WRITE bursts fills exactly, so the
bank state and the spacing counts can be updated from the registered command in the following cycle.

.. list-table:: Mode register
   :header-rows: 1

   * - Field
     - Value
   * - Burst length A[2:0]
     - 001, two half-words
   * - Burst type A[3]
     - 0, sequential
   * - CAS latency A[6:4]
     - 010, two cycles
   * - Write burst mode A[9]
     - 0, writes as programmed
   * - Word written
     - 0x021 with BA = 0

.. list-table:: Command spacing in cycles of clk_sdram
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ACTIVE
     - READ or WRITE in the bank (tRCD)
     - 2
   * - ACTIVE
     - PRECHARGE of the bank (tRAS)
     - 5
   * - ACTIVE
     - ACTIVE of the bank (tRC), of another bank (tRRD)
     - 7, 2
   * - WRITE
     - PRECHARGE of the bank (second beat and tWR)
     - 4
   * - WRITE
     - WRITE or READ
     - 2
   * - READ
     - READ, PRECHARGE of the bank
     - 2
   * - READ
     - WRITE (bus turnaround)
     - 7
   * - PRECHARGE
     - ACTIVE of the bank (tRP)
     - 2
   * - AUTO REFRESH
     - any ACTIVE or AUTO REFRESH (tRFC)
     - 7
   * - LOAD MODE REGISTER
     - first ACTIVE (tMRD)
     - 2

The counts come from the device figures in :doc:`budgets` rounded up to whole 10 ns cycles, and the
controller module takes them as parameters.

Initialization
~~~~~~~~~~~~~~

After configuration the controller holds CKE high with COMMAND INHIBIT for 200 us (20,000 cycles), then
issues PRECHARGE ALL, eight AUTO REFRESH commands 8 cycles apart and LOAD MODE REGISTER, and sets
SPY_STATUS[4] two cycles later. A flag that only configuration clears records that the wait has been done.
After a later reset of the spy path the controller waits 16 cycles instead and runs the same sequence,
because the device has stayed powered and clocked. Its contents survive such a reset.

Refresh
~~~~~~~

The device needs 8192 AUTO REFRESH commands in 64 ms, one each 7.8125 us. The controller raises a refresh
request every 780 cycles (7.80 us), counted from the end of initialization, so 8192 refreshes take 63.9 ms.
A pending refresh takes the next command slot ahead of any request. The controller waits for the spacing
of the open banks, closes them with PRECHARGE ALL, issues AUTO REFRESH and reopens rows as requests need
them. A refresh is delayed by at most 10 cycles, so it never slips by a whole interval. Because every
refresh closes all banks, no row stays open longer than 7.8 us, far inside the 120 us of tRAS.
SDRAM_REFRESHES counts the refreshes of initialization too.

Banks and rows
~~~~~~~~~~~~~~

The controller keeps the open row of each bank. A request to an open row is served at once. A request to
another row precharges the bank and activates the row. After each accepted request the controller notes the
bank and row of the next page, and it uses every command slot that the request does not need to precharge
that bank and activate that row ahead. The next page is always in another bank, so a stream of consecutive
words crosses from one page to the next without a gap.

Address layout
--------------

.. list-table::
   :header-rows: 1

   * - Spy word address *k* (23 bits)
     - Half-word address 2 *k* (24 bits)
     - SDRAM field
   * - *k* [7:0]
     - [8:1]
     - column [8:1], column [0] is the beat of the burst
   * - *k* [9:8]
     - [10:9]
     - bank
   * - *k* [22:10]
     - [23:11]
     - row

A page of 512 half-words holds 256 spy words. Words 0 to 255 are in bank 0 row 0, words 256 to 511 in bank
1 row 0, words 1024 to 1279 in bank 0 row 1, and so on.

Write bandwidth
---------------

At the rated rate a board delivers 16 Mword/s, which is 32 M half-words/s. The controller writes one
word per WRITE burst and issues a WRITE every second cycle when nothing else is needed, which gives
50 Mword/s. The worst refresh interval of 780 cycles (390 command slots) loses:

* refresh: from the last WRITE, up to 5 cycles of tRAS before PRECHARGE ALL, 2 cycles of tRP, 7 of tRFC,
  and 2 of tRCD after the ACTIVE, 16 cycles in which no WRITE goes out, plus one slot to reopen the bank
  of the next page, 9 slots in all
* page changes: at most two pages end in one interval (381 words is less than 512), and each takes two
  slots (PRECHARGE and ACTIVE of the next bank), 4 slots in all

This leaves 377 WRITE bursts per 7.80 us, a sustained 48.3 Mword/s (96.7 M half-words/s), three times
the rated rate. At the rated rate the data bus is busy about one third of the time, so the ahead commands
fall in idle slots and page changes cost nothing.

Spy FIFO depth
--------------

The FIFO must hold the words that arrive while the controller writes none, and a whole board's burst in
one crossing at the rated rate.

The longest time without a WRITE is a refresh (16 cycles) followed by a page change whose bank could not be
opened ahead (PRECHARGE after up to 4 cycles of spacing, 2 of tRP, 2 of tRCD, about 10 cycles), 26 cycles
in all. The entry also passes the write pointer synchronizer, the FIFO output register and the stage
register, about 5 cycles of clk_sdram, so a word can wait 31 cycles, 310 ns, before the controller accepts
it. At the average of 16 Mword/s, 5 words arrive in that time.

A burst of the board is one hit on each of its 32 channels in one crossing. The calibration unit emits at
most one hit per cycle of clk_core, so the burst lasts at least 32 x 12.5 = 400 ns (80 Mword/s). If it
starts together with the longest gap, 310 / 12.5 = 25 words are queued when writing resumes, and the last
7 words arrive in the next 90 ns while 50 Mword/s drains 4.5 words. With the background rate of the other
hits over the same 400 ns (6.4 words) the fill stays below 36 words. The queue empties at 50 - 16 =
34 Mword/s, in about 1.1 us, long before the next refresh.

The FIFO needs 36 entries and has 512, the depth of one EBR at 36 bits, so it rides through 14 such
bursts back to back. Hits at the full calibration rate of 80 Mword/s fill it at 80 - 48.3 = 31.7 Mword/s,
which takes 16 us. At the rated rate with a whole-board burst every 50 us, the unit bench measures a peak
of 18 words and the full-length run a peak of 20 words over 8 Mi words (Verification below).

Readout
-------

A spy read asks for 1 to 256 words from an address. The clk_eth port latches the address and count with
its request, and clk_sdram answers once no earlier spy read is in progress. A read while a capture runs
(from START until the capture has ended) is answered with busy and nothing is read. Otherwise the read
engine issues one READ burst per word, at most every second cycle, as long as the 8-word skid buffer has
room for every word in flight. Words move from the skid buffer into the readout FIFO, and the host link
takes them in order, first word first, with spy_word_valid and spy_word_ready. A read before the SDRAM is
ready is accepted and waits for it, but after configuration the host link gives up first and answers it
with status 0x02 (:doc:`interface`, Where two requests meet (host link and spy)). The read engine gives
50 Mword/s, more than the 31 Mword/s that 1000 Mb/s Ethernet can carry.

A chosen command passes a fabric register and then the I/O register, so it reaches the pins two edges
after it is chosen, and the write data and the read capture follow it by the same cycle. The first
half-word of a READ is captured in the input registers three edges after the READ leaves the pins, one
cycle more than the CAS latency (see :doc:`budgets`). The data bus is driven by the device only around
reads. The controller stops driving it from the cycle before a READ leaves the pins until 6 cycles after
the last one, and issues no WRITE until 7 cycles after a READ, so the output enable, which comes from a
fabric register, always changes a cycle or more away from any beat.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - clk_core, rst_core
     - in
     - clk_core
     - clock and the reset of the clk_core side
   * - board_spy_valid[3:0], board_spy_word[3:0][31:0]
     - in
     - clk_core
     - spy streams of the four calibration units (spy_valid and spy_word of each)
   * - clk_sdram, rst_spy
     - in
     - clk_sdram
     - clock and the reset of the spy path (board reset, PLL B unlocked or DOMAIN_RESET[6])
   * - spy_in_reset
     - out
     - clk_sdram
     - high while the spy path is in reset
   * - capture_running
     - out
     - clk_sdram
     - SPY_STATUS[0], for the LED
   * - spy_reg_req, spy_reg_we, spy_reg_addr[7:0], spy_reg_wdata[31:0]
     - in
     - clk_sdram
     - register request, held until the acknowledge
   * - spy_reg_ack, spy_reg_rdata[31:0]
     - out
     - clk_sdram
     - one-cycle acknowledge, read data valid with it
   * - sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba[1:0], sdram_a[12:0],
       sdram_dqm[1:0]
     - out
     - clk_sdram
     - SDRAM clock and commands
   * - sdram_dq[15:0]
     - inout
     - clk_sdram
     - SDRAM data
   * - clk_eth, rst_eth
     - in
     - clk_eth
     - clock and the clk_eth reset
   * - spy_read_req, spy_read_addr[22:0], spy_read_count[8:0]
     - in
     - clk_eth
     - spy read request, a level held with its fields until the acknowledge, count 1 to 256
   * - spy_read_ack, spy_read_busy
     - out
     - clk_eth
     - one-cycle acknowledge, busy valid with it (refused because a capture runs)
   * - spy_word_valid, spy_word[31:0]
     - out
     - clk_eth
     - words of the spy reads in order, first word first
   * - spy_word_ready
     - in
     - clk_eth
     - takes the word shown

The register port acknowledges every address of its page. Unlisted addresses read 0 and ignore writes.

Resets
------

A reset of the spy path (rst_spy) returns every register of 0x400 to 0x4FF to its reset value, stops a
capture or spy read, resets both FIFOs by their handshakes and restarts the controller with the short
initialization. It leaves the supervisor, which also runs in clk_sdram, and the SDRAM contents untouched.
The register port does not acknowledge while the reset is asserted, and an access in the first cycle after
it is served normally. The reset also reaches the clk_core side at once through a reset synchronizer, which
clears the writer's pending loss count before the spy FIFO closes, so no stale count reaches the next
capture. A spy read whose request was acknowledged before the reset never gets its remaining words, so the host
link answers it with status 0x02 and the words received before the reset, 2,048 cycles of clk_eth after
the last of them.

A reset of clk_eth resets the readout FIFO by its handshake and, through a reset synchronizer in clk_sdram,
aborts the spy read in progress at once and discards its words still in flight, so no word of an earlier
read reaches the host link after the reset. The next spy read is served normally.

The top level gives the clk_core side the clk_core data path reset, so a loss of the crossing clock or a
DOMAIN_RESET[4] during a capture resets the writer and the spy FIFO by its handshake. The writer's running
flag falls, and the capture ends with SPY_STATUS[2] set, because the words in the FIFO were lost
uncounted. A START while that reset lasts raises the run level, and the capture begins when the reset
ends.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From, to
     - Signal
     - Mechanism
     - Budget
   * - clk_core, clk_sdram
     - spy FIFO write pointer, push count
     - Gray code, two-flop synchronizers ``u_spy_fifo.u_wr_gray_sync``, ``u_control.u_push_sync``
     - 10 ns, the shorter period
   * - clk_sdram, clk_core
     - spy FIFO read pointer
     - Gray code, ``u_spy_fifo.u_rd_gray_sync``
     - 10 ns
   * - clk_core, clk_sdram
     - spy FIFO memory word
     - read after its pointer has passed the synchronizer
     - 20 ns, 2 T_sdram
   * - both ways
     - spy FIFO and readout FIFO reset request and acknowledge
     - two-flop synchronizers ``u_sync`` of each handshake
     - T of the destination
   * - clk_sdram, clk_core
     - run level
     - two-flop synchronizer ``u_writer.u_run_sync``
     - 12.5 ns
   * - clk_sdram, clk_core
     - board of the capture
     - held from START until the run level falls, which rises one cycle after it
     - 22.5 ns, T_sdram and T_core
   * - clk_sdram, clk_core
     - spy path reset
     - reset synchronizer ``u_writer.u_spy_reset_sync``
     - 12.5 ns
   * - clk_core, clk_sdram
     - writer running
     - two-flop synchronizer ``u_control.u_handshake_sync``
     - 10 ns
   * - clk_eth, clk_sdram
     - spy read request, clk_eth reset
     - ``u_control.u_handshake_sync``, reset synchronizer ``u_control.u_eth_reset_sync``
     - 10 ns
   * - clk_eth, clk_sdram
     - spy read address and count
     - held from the rise of the request until the acknowledge
     - 10 ns, T_sdram
   * - clk_sdram, clk_eth
     - spy read done
     - two-flop synchronizer ``u_read_port.u_done_sync``
     - 8 ns
   * - clk_sdram, clk_eth
     - spy read busy
     - set with done and sampled two clk_eth edges after done is seen
     - 16 ns, 2 T_eth
   * - clk_sdram, clk_eth
     - readout FIFO write pointer, memory word
     - Gray code ``u_read_fifo.u_wr_gray_sync``, word read after it
     - 8 ns, 16 ns
   * - clk_eth, clk_sdram
     - readout FIFO read pointer
     - Gray code ``u_read_fifo.u_rd_gray_sync``
     - 8 ns

The rows are listed in ``constraints/crossings.txt`` with a leading ``*`` for the instance path of
``spy_capture`` in the top level.

Verification
------------

``tb/unit/spy/run.sh`` builds the testbench with Verilator around the real ``spy_capture`` and the
behavioural SDRAM model ``tb/models/sdram_model.sv``, which checks the command set, the power-up sequence
and every spacing above against the device figures. The model has no pin delays, so the testbench delays
the SDRAM clock by 4 ns, the shortest round trip of the budget. All four boards send at 16 Mword/s with a
32-hit burst every 50 us.

.. list-table:: Unit bench (``run.sh``, 38 checks)
   :header-rows: 1

   * - Case
     - Result
   * - capture of 30,000 words across more than 200 refreshes, stop at SPY_LIMIT, read back and compare
     - none lost, peak fill 18 words
   * - first stored hit against the START write
     - no hit of the board after the write is skipped
   * - spy read and START during a capture
     - busy, refused and counted
   * - STOP in mid-capture, read back and compare
     - pass
   * - 80 Mword/s for 40 us into a capture of 20,000 words
     - SPY_LOST 732, SPY_STATUS[2] set, stored words in order, peak fill 513
   * - reset of clk_sdram in mid-capture, register access and spy read during it, access in the first
       cycle after it, new capture
     - no acknowledge during the reset, pass after it, short initialization
   * - reset of clk_eth in mid-read, next read
     - no stale word
   * - reset of clk_core in mid-capture
     - capture ends, SPY_STATUS[2] set
   * - STOP while the capture waits to arm (clk_core stopped across a spy path reset, so the writer
       still reports the earlier capture)
     - the capture ends at once, nothing is stored or refused, no capture starts when clk_core returns,
       and the next capture is read back and compared
   * - SDRAM model
     - no timing or protocol error

``run.sh full`` is the release run, outside CI. It captures 8 Mi words at the rated rate, checks that none
is lost, and reads back and compares all of them. It takes about 9 minutes, and its result is in
``runs/spy/record.md``. ``tb/unit/spy/timing.sh`` places and routes ``spy_capture`` alone, and its figures
are in ``runs/units/out_of_context.md``.
