Clocks and resets
=================

The board runs from two references. The 40 MHz crossing clock on ``bx_clk_p``
feeds PLL A, which makes every clock that must keep a fixed phase to the
crossings: the 80 MHz core clock, the 120 MHz output clock, the 240 MHz gearing
clock, the edge clock of the resync capture and a 40 MHz phase marker. The
25 MHz oscillator feeds PLL B, which makes the Ethernet and SDRAM clocks, and
PLL C, which makes a local 240 MHz gearing clock and a local 80 MHz core clock.
Each front-end (FE) board brings its own 240 MHz clock for its lanes.

A supervisor in the clk_sdram domain watches the crossing clock. While the
crossing clock runs, PLL A locks to it and nothing else happens. When it stops,
the supervisor moves clk_core and clk_gear to PLL C through two DCSCs, so the
outputs send idle words at the nominal rate until the crossing clock returns
and 64 slots after the next resync. The RTL is in ``rtl/top``:
``clock_gen.sv`` (PLLs and clock primitives), ``clock_supervisor.sv``,
``timebase_core.sv``, ``timebase_out.sv`` and ``rpc_link_top.sv``, which
holds the reset synchronizers.


Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Global
     - Reset
     - Used by
   * - clk_bx
     - 40 MHz
     - ``bx_clk_p`` (LRC_GPLL0 pair, bank 3)
     - none, dedicated route to PLL A
     - none
     - reference of PLL A, sampled as data by the supervisor
   * - clk_core
     - 80 MHz
     - PLL A CLKOS, or PLL C CLKOS during a loss, through DCSC 0
     - 4
     - bus reset and data path reset (`Resets`_)
     - calibration, core, packet builder write side, register bus, FIFO read sides of the lanes,
       target side of the clk_core register bridge, spy writer
   * - clk_out
     - 120 MHz
     - PLL A CLKOS2
     - 5
     - output timebase reset and read path reset
     - output timebase, packet builder read side, nibble registers of the gearing, resync capture (SCLK)
   * - clk_gear
     - 240 MHz
     - PLL A CLKOP, or PLL C CLKOP during a loss, through DCSC 1
     - 8
     - none
     - output gearing, ODDRX1F of the lanes and of the forwarded clock
   * - clk_edge
     - 240 MHz
     - PLL A CLKOP through ECLKSYNCB
     - ECLK0 of bank 2
     - none
     - resync capture (ECLK of the IDDRX2F)
   * - clk_phase
     - 40 MHz
     - PLL A CLKOS3
     - 15
     - none, the flip-flop has a power-up value
     - crossing phase marker, one toggle flip-flop
   * - clk_rx_edge[b]
     - 240 MHz
     - ``fe_clk_p[b]`` through the ECLKSYNCB of the board's bank
     - edge clock of the bank (Edge clocks)
     - none
     - IDDRX2F capture of board *b*
   * - clk_rx[b]
     - 120 MHz
     - CLKDIVF of clk_rx_edge[b]
     - 9 to 12
     - clk_rx[b] reset, one synchronizer for the board and one for each lane
     - lane receivers, lane counters, FIFO write sides of board *b*
   * - clk_eth
     - 125 MHz
     - PLL B CLKOP
     - 6
     - clk_eth reset
     - MAC, frame handler, host registers, MDIO master, clk_eth sides of both register bridges, spy read
       port, read sides of the receive FIFO and the readout FIFO
   * - clk_eth90
     - 125 MHz, 2 ns after clk_eth
     - PLL B CLKOS
     - 13
     - none
     - ODDRX1F of ``rgmii_txc``
   * - clk_eth_rx
     - 125 MHz
     - ``rgmii_rxc``
     - 14
     - clk_eth_rx reset
     - RGMII receive capture (IDDRX1F), write side of the receive FIFO
   * - clk_sdram
     - 100 MHz
     - PLL B CLKOS2
     - 7
     - clk_sdram reset (supervisor) and spy path reset
     - supervisor, domain reset timers, spy control and registers, SDRAM controller, read side of the spy
       FIFO, write side of the readout FIFO, target side of the spy register bridge

PLL settings
~~~~~~~~~~~~

The dividers of PLL A and PLL C are those that ``ecppll`` chooses (``ecppll -i
40 -o 240 --clkout1 80 --clkout2 120 --clkout3 40`` and ``ecppll -i 25 -o 80
--clkout1 40``). For PLL B ``ecppll -i 25 -o 125`` picks a 625 MHz VCO, which
cannot give 100 MHz, so the dividers were set by hand for a 500 MHz VCO and
checked against the same rules (VCO 400 to 800 MHz, phase detector at least
3.125 MHz, f_VCO = f_in / CLKI_DIV x CLKFB_DIV x feedback output divider). All
three PLLs feed back from CLKOP.

A phase is written as CPHASE = DIV - 1 for zero, one CPHASE step per VCO
period and one FPHASE step per eighth of it, as the behavioural model in
``sim/ecp5`` assumes. ``ecppll`` writes its phases from another origin, so
only its dividers are used.

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL, site
     - Input
     - CLKI_DIV, CLKFB_DIV
     - VCO
     - Outputs (DIV, CPHASE, FPHASE)
   * - A, EHXPLL_LR
     - ``bx_clk_p`` on LRC_GPLL0, 40 MHz
     - 1, 6
     - 480 MHz
     - CLKOP 240 MHz (2, 1, 0), CLKOS 80 MHz (6, 5, 0), CLKOS2 120 MHz (4, 3, 1) lagging by 0.26 ns,
       CLKOS3 40 MHz (12, 20, 4) lagging by 19.79 ns
   * - B, EHXPLL_UL
     - ``osc_25m`` on ULC_GPLL1
     - 1, 5
     - 500 MHz
     - CLKOP 125 MHz (4, 3, 0), CLKOS 125 MHz (4, 4, 0) lagging by 2 ns, CLKOS2 100 MHz (5, 4, 0)
   * - C, EHXPLL_LL
     - ``osc_25m``
     - 5, 48
     - 480 MHz
     - CLKOP 240 MHz (2, 1, 0), CLKOS 80 MHz (6, 5, 0)

EHXPLL_UR is free. No PLL is reset by the logic, and every PLL has
INT_LOCK_STICKY cleared so that LOCK falls when lock is lost. The sites are
set by BEL attributes in ``clock_gen.sv``, because PLL A must sit on the right
side for its CLKOP to reach the bank 2 edge clock on dedicated routing. The
dividers of PLL C are those of ``ecppll -i 25 -o 240 --clkout1 80``.

The CLKOS2 lag of 0.26 ns makes each clk_out edge come just after a CLKOP
edge. The IDDRX2F of the resync then sees its SCLK edge after the ECLK edge
that starts a group, as it would from a CLKDIVF, and the gearing sees each
clk_out value first at the clk_gear edge 3.91 ns after its launch.

Edge clocks
~~~~~~~~~~~

Each side of the device has two CLKDIVF. CLKDIV0 takes ECLK0 of either bank of
its side and CLKDIV1 takes ECLK1, and nextpnr gives the first edge clock of a
bank its ECLK0. The edge clocks must therefore be assigned as below, so that no
two boards of one side need the same CLKDIVF.

.. list-table:: Edge clock assignment
   :header-rows: 1

   * - Bank
     - ECLK0
     - ECLK1
   * - 6
     - board 0, CLKDIV0 (left)
     -
   * - 7
     -
     - board 1, CLKDIV1 (left)
   * - 2
     - resync capture (clk_edge)
     - board 2, CLKDIV1 (right)
   * - 3
     - board 3, CLKDIV0 (right)
     -

Board 1 reaches ECLK1 through the left ECLKBRIDGECS, with both inputs on its
own forwarded clock and the select fixed. nextpnr puts the output of a
left-side bridge on ECLK1. Without the bridge, boards 0 and 1 both get ECLK0
and the packer stops with ``failed to route bank 6 ECLK0 to
X0/Y46/CLKDIV0.CLKI``.

On the right side no bel constraint helps, because the packer reassigns the
ECLKSYNCB and CLKDIVF of a board from the edge clock index that it has given
the bank, and it gives the indices in the order of the instance names of the
I/O cells. The resync capture (``capture_resync``) sorts before ``g_board``,
so it takes ECLK0 of bank 2 first and board 2 gets ECLK1. You must keep that
name, or the pack stops with ``failed to route bank 2 ECLK0 to
X126/Y46/CLKDIV0.CLKI``.

Reference of PLL A
~~~~~~~~~~~~~~~~~~

``bx_clk_p`` reaches CLKI of PLL A on the dedicated route from its LRC_GPLL0
pin, with no logic in the path, and PLL A feeds back from CLKOP. Its outputs
therefore keep one phase to the crossing clock at the pin, whatever the
placement. nextpnr derives 240, 80, 120 and 40 MHz for the PLL A outputs from
the pin constraint of ``bx_clk_p``.


Crossing phase and resync
-------------------------

The crossing that begins at the first rising clk_bx edge at which resync is
high is crossing 0, as :doc:`interface` defines. Both timebases sample
``resync_p`` on every edge of their own clock and act on the sample taken on
the edge that starts a crossing, so each domain sees the resync at the same
clk_bx edge. A resync is a sample that is high after a low one at the previous
crossing edge. The output timebase shows a count of 0 from the first cycle of
crossing 0. The core timebase registers its outputs, so that the pin sample
reaches no consumer through logic, and its step starts one clk_core cycle
after the crossing edge. Each window builder keeps its own copy of these
registers (``step_first``, ``bx`` and ``resync``) beside it. The copies are
loaded from the next values of the timebase (``step_first_next``, ``bx_next``
and ``resync_next``) on the same edge as the timebase's own outputs, so every
copy equals them in every cycle. The next values still cross the die in one
cycle, but from flip-flop to flip-flop, so the builders' accept logic starts
from a local register.

.. list-table:: Timebase alignment
   :header-rows: 1

   * - Signal
     - Relation to the rising clk_bx edge that begins crossing *k*
   * - step_first
     - high in the clk_core cycle that starts one cycle after that edge, low in the next
   * - bx
     - *k* after the last resync, from the first clk_core cycle of the step
   * - resync
     - high in both clk_core cycles of the step of crossing 0
   * - out_phase
     - 0 in the clk_out cycle that starts 0.26 ns after that edge, then 1 and 2
   * - out_bx
     - *k* after the last resync, from the cycle with out_phase 0
   * - out_resync
     - high in all three clk_out cycles of crossing 0

The relations hold because the feedback from CLKOP puts a clk_core edge on
each reference edge and a clk_out edge 0.26 ns after it. This assumes that
the output dividers of PLL A start together after its reset, as the CPHASE
settings do.

Each domain finds the crossing edge from the phase marker. A flop on
clk_phase toggles 19.79 ns after every crossing edge, which is 5.2 ns before
the next one and at least 2.8 ns away from every clk_core and clk_out edge.
Each timebase passes the toggle through a two-flop synchronizer. The change
then shows in the second clk_core cycle of a step and in the clk_out cycle
with out_phase 1. When it shows anywhere else, the timebase restarts its step
or slot there. This happens only after PLL A has been reset, and the count is
meaningless until the next resync anyway.

T_OUT follows from the gearing. The packet builder presents nibble 0 of
slot *k* during out_phase 0, the gearing registers it at the end of that cycle
and takes it into clk_gear one clk_gear cycle later, and its first pair leaves
the ODDRX1F one cycle after that. In the behavioural models the word leaves
20.83 ns after the crossing edge, plus the clock tree and output delays. This
is the same after every reset, relock and resync, because the gearing
realigns its word to the slot phase of clk_out after every return to PLL A.


Resets
------

Every domain has its own reset synchronizer (``reset_sync``), which asserts at
once and releases on the second clock edge. The board reset ``board_rst_n``
asserts all of them. A DOMAIN_RESET write holds the selected domains in reset
for 256 cycles of clk_sdram (2.56 us). board_ctrl, which is on the bus reset,
acknowledges the write at once and passes the bits to clk_sdram by request and
acknowledge, and a write while the previous one is still in flight is merged
into the next request. A write that selects a domain whose reset still runs
starts its 256 cycles again. The supervisor registers each domain's request,
and each board receiver registers its own request once more in clk_sdram
beside its synchronizers, because the request must reach the asynchronous
inputs within one clk_rx period (Clock crossings).

.. list-table:: Domain resets
   :header-rows: 1

   * - Reset
     - Asserted by
     - What a reset of this domain alone does
   * - clk_rx[b]
     - board reset, DOMAIN_RESET[b] (retimed in clk_sdram beside the board's synchronizers)
     - The four lanes of board *b* restart training and alignment, their counters clear and the write
       sides of their FIFOs reset, which empties the FIFOs by the handshake. Hits of that board are lost
       until the lanes lock again. Register requests to the lane registers of the board are answered
       with status 0x03 while the domain is in reset, and LANE_CONTROL keeps its value. The reset ends
       only on edges of clk_rx[b], so a board whose forwarded clock has not run since the board reset or
       its last DOMAIN_RESET[b] stays in it, and all its lane registers, LANE_CONTROL included, answer
       status 0x03. The other boards are not affected.
   * - clk_core data path
     - board reset, crossing-clock loss until the clocks are back on PLL A, DOMAIN_RESET[4]
     - The calibration data paths, the FIFO read sides, the core, the packet builder write side and the
       spy writer reset. Every setting of the data path returns to its reset value (the core page,
       CAL_CONTROL, CAL_ENABLE, CAL_TIMEOUT, CAL_SWAP_XING and LANE_CONTROL), the counters of the
       calibration units, the core and the packet builder write side clear, and a calibration run is
       abandoned. LANE_CONTROL returns to 0 without disturbing a locked lane, because a lane reads it
       only when an alignment starts. Tables, bank bits, offsets and histogram counts keep their
       contents, and the window builders keep their counts of owed resync markers (:doc:`specification`,
       Resync). Register requests to the data path are answered with status 0x03 during the reset.
       The core timebase keeps counting, so bx stays correct. The latency buffer is not written and
       the outputs send idle frames. The packet builder clears its primed state, so frames resume
       64 slots after the next resync, which may come during the reset, and at least 4 slots after
       the reset ends. STATUS[3] stays clear. A running spy capture ends with SPY_STATUS[2] set. Each
       board receiver keeps its own copy of the last synchronizer stage for its FIFO read sides and
       its calibration unit. The copies release in the same cycle as the central reset and assert one
       clk_core edge after it.
   * - clk_core bus
     - board reset, and after every clk_sdram reset until PLL C has been locked for 1024 cycles of
       clk_sdram
     - Resets board_ctrl, the clk_core side of the register bridge (with BUS_TIMEOUTS) and the core
       timebase. It is never asserted alone, because the supervisor holds the data path and the read
       path at the same time.
   * - clk_out read path
     - board reset, crossing-clock loss until the clocks are back on PLL A, DOMAIN_RESET[5]
     - The packet builder read side resets and FRAMES_SENT clears. The gearing keeps its own word
       phase and sends idle words. The read side then waits for the next resync, which may come
       during the reset, and sends frames from 64 slots after it and at least 4 slots after the reset
       ends. STATUS[3] is high from the reset until that resync.
   * - gearing
     - none
     - The gearing has no reset. It sends idle words from power-up, and the supervisor's idle select
       switches it between its own idle words and clk_out at word boundaries.
   * - output timebase
     - board reset, and LOCK of PLL A low while the supervisor holds the timebase (from the move to
       PLL C until the release)
     - The slot phase and the crossing count restart, and the packet builder read side forgets that
       it was primed. The timebase takes no resync until the phase marker has shown it the crossing
       edge once (Loss of the crossing clock).
   * - clk_sdram
     - board reset, PLL B not locked
     - Restarts the supervisor, which runs the start-up sequence again. Both DCSCs go to PLL C, the
       core and the read path are held, the gearing sends idle words and the DOMAIN_RESET timers
       clear, so the clk_core and clk_out resets above follow. The spy path is reset with it.
   * - spy path
     - board reset, PLL B not locked, DOMAIN_RESET[6]
     - The spy registers (0x400 to 0x4FF) return to their reset values, a capture or spy read stops,
       the spy FIFO and the readout FIFO run their reset handshakes, and the SDRAM controller restarts
       with its short initialization. The SDRAM contents and the supervisor are not touched. Register
       requests and spy reads that arrive during the reset are answered with status 0x03
       (:doc:`spy`, Resets).
   * - clk_eth
     - board reset, PLL B not locked, DOMAIN_RESET[7]
     - The MAC, the frame handler, the host registers and the MDIO master reset. The receive and
       transmit buffers are emptied, a frame being sent is cut off, the host registers return to their
       reset values and ``phy_rst_n`` is released. The read side of the receive FIFO and of the readout
       FIFO run their reset handshakes, and a spy read in progress is aborted in clk_sdram
       (:doc:`host`, Resets).
   * - clk_eth_rx
     - board reset, DOMAIN_RESET[8]
     - The receive capture restarts and the write side of the receive FIFO runs its reset handshake,
       which empties the FIFO. A frame that is being received is lost. The reset ends when the FIFO
       write port has reopened, at most 12 cycles of ``rgmii_rxc`` after the reset request falls, so
       at the pins it ends at most 96 ns after the 256 clk_sdram cycles of a DOMAIN_RESET[8] write. A
       frame whose first preamble byte arrives in the first cycle after that is received. Frames
       already in the receive buffer are answered as usual.

A port never accepts a transfer while the logic behind it is in reset. Every
register slave in the clk_core data path is reset with it, and board_ctrl,
which is on the bus reset, stays reachable through crossing-clock loss and
every DOMAIN_RESET. The register bridges look up the reset of the block that
owns an address before they issue the access, and answer status 0x03 or, with
WAIT, issue it in the first cycle after the reset ends (:doc:`interface`,
Where two requests meet).

Dual-clock FIFO reset
~~~~~~~~~~~~~~~~~~~~~

A lane FIFO is reset as a whole, whichever side is reset. ``wr_rst`` is the
clk_rx[b] reset and ``rd_rst`` the clk_core data path reset. The side that is
reset (the requester) and the other side (the peer) run this handshake:

#. The requester closes its port at once and raises its request.
#. The peer sees the request, closes its port, clears its pointers and raises
   its acknowledge.
#. The requester sees the acknowledge and clears its pointers. At least three
   cycles later, and not before its own reset has ended, it drops the request.
#. The peer sees the request fall, drops its acknowledge and reopens.
#. The requester sees the acknowledge fall and reopens.

Neither port accepts a transfer until its handshake is over, and the data in
the FIFO is discarded. Resets on both sides run two handshakes, and each port
stays closed until both are over. A word or marker that reaches a lane FIFO
while its write port is closed is lost, for example during a DOMAIN_RESET[4].
The lane still counts it among its words or markers but not as a FIFO
overflow, so no counter shows the loss.


Loss of the crossing clock
--------------------------

PLL A takes ``bx_clk_p`` on its dedicated input and is never reset by the
logic. When the crossing clock stops, its outputs are not defined. The device
may let the VCO drift to either end of its range or stop its outputs, and the
behavioural model keeps them running at the last frequency unless a case makes
them stop (`Outputs when PLL A stops`_). When the crossing clock
returns, PLL A locks to it again by itself. clk_out stays on PLL A CLKOS2
throughout. clk_core and clk_gear move to PLL C, which stays locked to the
oscillator, through DCSC 0 (PLL A CLKOS or PLL C CLKOS, 80 MHz) and DCSC 1
(PLL A CLKOP or PLL C CLKOP, 240 MHz), which share one select.

The supervisor runs on clk_sdram and samples clk_bx itself through a two-flop
synchronizer. Each phase of clk_bx lasts 12.5 ns, longer than the clk_sdram
period, so every change of level is seen. The crossing clock is declared lost
when the sampled level has not changed for 16 cycles of clk_sdram, and present
again when it has changed without such a gap for 1024 cycles (10.24 us). A
LOCK of PLL A that is low counts as a loss in every step.

The present flag (``bx_present``) and ``led[1]`` change on the clk_sdram edges
below. Edge 1 is the first edge that samples a change of clk_bx, or the first
edge that samples ``rst_sdram`` low. After a change of clk_bx, the edges
beyond 1024 and 16 are taken by the two synchronizer flops, the compare with
the previous sample and the flag register. Two changes sampled 16 edges apart
keep the flag high, and 17 edges apart they are a loss. STATUS[1] follows
``bx_present`` through the two-flop synchronizer of ``board_ctrl`` in
clk_core.

.. list-table:: Crossing clock presence
   :header-rows: 1

   * - Event
     - bx_present
     - led[1]
   * - first change of clk_bx after a loss
     - rises at edge 1028
     - rises at edge 1029
   * - last change of clk_bx before a stop
     - falls at edge 20
     - falls at edge 21
   * - end of a clk_sdram reset, with clk_bx running
     - rises at edge 1025
     - rises at edge 1026

In simulation edge 1 is always the first clk_sdram edge after the change, so
the flag falls 190 to 200 ns after the last change of clk_bx and rises 10.27
to 10.28 us after the first. On the device the first synchronizer flop can
resolve late and move edge 1 one cycle later. ``tb/unit/supervisor/run.sh``
checks the edges of the table exactly, at ten restart phases and both stop
levels.

.. list-table:: Supervisor sequence
   :header-rows: 1

   * - Step
     - Action
     - Leaves after
   * - wait
     - at power-up, hold everything with both DCSCs on PLL C
     - PLL C locked for 1024 cycles
   * - local
     - idle words from PLL C, core and read path held
     - crossing clock present and LOCK high for 1024 cycles
   * - back
     - clear the force, then move both DCSCs to PLL A
     - 32 cycles, or a loss (to local)
   * - switch
     - release the core, the read path and the gearing
     - 32 cycles, or a loss (to leave)
   * - run
     - normal operation
     - a loss
   * - leave
     - hold the core and the read path, gearing to idle, then move both DCSCs to PLL C
     - 32 cycles
   * - left
     - set MODESEL of both DCSCs if clk_core or clk_gear shows no activity
     - 64 cycles (to local)

A DCSC moves only while both of its inputs run. When PLL A has stopped at
the high level, the glitchless move cannot complete and the output of each
DCSC stays high with it. When it has stopped at the low level, the behavioural
DCSC completes the move on the next falling edge of PLL C, but the device
behaviour for that case was not found in the documents read. The left step
therefore checks clk_core and clk_gear for activity in either case, and when
one of them is quiet it sets MODESEL, which makes both DCSCs plain
multiplexers. That move is not glitch-free, and a runt pulse on clk_gear can
break the word framing once, after which the concentrator must realign. The
back step clears MODESEL again while the select still points at PLL C.

Output lanes during a loss
~~~~~~~~~~~~~~~~~~~~~~~~~~

The gearing runs on clk_gear and sends two bits per cycle through an ODDRX1F,
six cycles a word, and the forwarded clock comes from a ninth ODDRX1F with
one pulse per pair sent. The idle select of the supervisor reaches clk_gear
through one two-flop synchronizer (``u_lanes.u_idle_sync``) and is applied
only at a word boundary, so all eight lanes change in the same word. Each
lane and the forwarded clock have their own copy of the clk_out capture
registers, the word position and the follow flag, so that no flip-flop drives
all nine output registers at 240 MHz. The copies take the same inputs on every
edge and stay equal. Their clk_out captures can settle differently only while
clk_gear runs from PLL C, and the follow flag, which alone lets a copy use
them, is set only at a word boundary well after clk_gear is back on PLL A.
While the idle select is set, the gearing counts its own word position and
sends idle words without reading clk_out. The one change away from a word
boundary is described under `Outputs when PLL A stops`_. When the idle select
is cleared, the gearing follows clk_out again and holds its pair, sending no
clock edge, until its word position matches the slot phase of clk_out. The
held cycles stretch one low phase of the forwarded clock by 0 to 5 periods,
and the word framing seen by the concentrator does not break.

A glitchless DCSC move holds clk_gear low from the falling edge of the old
clock until the new clock has fallen and risen again. The low phase then lasts
between 2.08 ns and 6.25 ns instead of 2.08 ns, so it stretches by up to one
period (4.17 ns), and the word phase steps to that of the new clock. The
forwarded clock stretches with it. At most three low phases are stretched per
loss or return of the crossing clock: the move to PLL C, the move back and the
realignment.

.. list-table:: Idle words around each move
   :header-rows: 1

   * - Move
     - Idle words before
     - Idle words after
   * - to PLL C (leave)
     - at least 11: 32 cycles of clk_sdram less the synchronizer and one word
     - every word until 64 slots after the next resync
   * - back to PLL A (back, switch)
     - every word since the loss
     - at least 12 from PLL A before the gearing follows clk_out, then idle frames
       until 64 slots after the resync and 4 slots after the release

The outputs behave as follows after a loss:

#. From the loss to its detection (at most 200 ns, 8 slots), PLL A runs free
   and the lanes carry the frames of the last crossings at a rate that may
   drift.
#. From the detection the lanes carry idle words, first from PLL A, then,
   after the move, from PLL C at the nominal rate. The forwarded clock runs
   throughout, unless PLL A stops (see below).
#. The output timebase is held in reset while LOCK of PLL A is low during the
   hold, and it runs again two clk_out cycles after LOCK rises. It takes no
   resync until the phase marker has shown it the crossing edge once, which
   takes up to one crossing more. A resync is therefore certain to be taken
   when its crossing edge comes three crossings (75 ns) or more after LOCK
   rises. An earlier one may be lost, and the outputs then stay idle until
   the next resync, but it is never counted at the wrong crossing. In the
   behavioural model LOCK rises 64 reference periods (1.6 us) after the
   crossing clock returns. The lock time of the device is not modelled.
   The core timebase takes its resync from the sample that the output
   timebase holds in out_phase 1, and that sample is not refreshed while the
   output timebase is in reset. A resync one crossing after LOCK rises can
   therefore be taken by the output timebase and missed by the core
   timebase, so RESYNCS counts one fewer. The crossing count is still right,
   because the core loads it from the output timebase until it is released.
#. The back step starts once the crossing clock has run for 10.24 us and
   LOCK has been high for 10.24 us. Both DCSCs move back 0.32 us later, and
   the core and the read path are released another 0.32 us later. In the
   behavioural model the move back comes 488 crossings after the return and
   the release 502 crossings after it.
   While the core data path is held, the core timebase loads the crossing
   count of the output timebase in the middle of every crossing, so the core
   counts from a resync that it did not see on its own clock.
#. The read side remembers a resync that came during the hold, and the frames
   carry records again from 64 slots after that resync and 4 slots after the
   release, whichever is later. Crossings before the release carry no record.

Outputs when PLL A stops
~~~~~~~~~~~~~~~~~~~~~~~~

When PLL A stops its outputs with its reference, clk_core, clk_gear, clk_out,
clk_edge and clk_phase stop together. The forwarded clock and the lanes then
rest at the level they had, and the word being sent is cut in two. clk_out
has no second source, because the device has only two DCSCs, so the gearing
leaves its follow mode one clk_gear cycle after it holds its pair with the idle
select set, instead of waiting for a word end that a stopped clk_out never
gives. The
held cycles send no clock edge, so the concentrator sees the framing continue.

The supervisor detects the stop from the sampled crossing clock, like any
other loss, and enters leave at most 210 ns after the last crossing clock
edge. Leave moves the select 33 cycles (330 ns) later. After a stop at the low
level the glitchless move then completes on the next falling edge of PLL C.
The left step finds clk_core and clk_gear quiet in its first cycle, because
its counters have counted since the stop, and sets MODESEL 10 ns after the
select, which ends a stop at the high level. The idle select then reaches the
gearing through its synchronizer, and the forwarded clock runs again within
seven clk_gear cycles (29 ns). The forwarded clock therefore rests at one level
for at most 579 ns after the last crossing clock edge. The rest of the
sequence is that of any other loss.

.. list-table:: Outputs when PLL A stops
   :header-rows: 1

   * - Interval
     - Forwarded clock and lanes
   * - from the last crossing clock edge until PLL A stops
     - frames of the last crossings
   * - until the gearing sends again
     - no edge, every lane at a fixed level
   * - the forced move (MODESEL)
     - at most one runt pulse, which can cut two phases of the forwarded clock short within 20 ns, after
       which each lane can realign once within five slots
   * - after the move
     - the rest of any cut word, then idle words from PLL C at the nominal rate until 64 slots after the
       next resync

In the behavioural PLL (``SIM_STOP`` or ``stop_mode`` of ``sim/ecp5/ehxplll.v``)
the outputs stop 1.5 reference periods (37.5 ns) after the last reference edge
and LOCK falls after eight missing edges (212.5 ns). Both figures are assumed.
The outputs start again once the returned reference is locked.

STATUS[0] shows the synchronized LOCK of PLL A, STATUS[1] whether the
crossing clock is present, STATUS[2] whether the DCSCs select PLL C and
STATUS[3] whether a read path reset has started since the last resync
(:doc:`interface`, Board control and status). led[0] to led[3] show PLL A
locked, crossing clock present, all 16 lanes locked and a spy capture running.

led[0] falls on the third clk_sdram edge after LOCK of PLL A (20 to 30 ns
later), and STATUS[0] follows it through two flip-flops of clk_core. In the
behavioural model, when the crossing clock stops and the outputs of PLL A run
on, led[0] falls no later than led[1], at most 210 ns after the last change of
clk_bx. When the outputs stop, led[0] falls 232.5 to 248.75 ns after the last
reference edge.


Clock crossings
---------------

nextpnr times each clock alone, so every crossing is listed in
``constraints/crossings.txt`` with its synchronizer and the largest routed
delay it can take. T_x is the period of clock x. d_x is the insertion delay
of the tree of clock x (d_core, d_out, d_gear, d_edge), taken from the routed
design at the register of each path that clock x drives. The SDF of nextpnr
gives the global networks no delay, so d_x holds only the hop from the PLL to
its buffer and shows no skew between two trees. The table gives the
derivation of each budget. Two-flop synchronizers
get one period of the destination clock, and multi-bit values held stable
across a handshake get the time from their change to the capturing edge.

Two clocks of one PLL keep a fixed phase, so the skew between their trees
comes off both sides of every transfer between them. The check adds it
itself. It follows each clock back through its buffers and selectors to the
PLLs behind it, and on a crossing between two clocks that share a PLL a
budget must exceed the routed delay by the clock skew, and a condition must
hold with the skew to spare. The skew figure and its source are in
:doc:`budgets` (Checking hold). The pairs are those of PLL A (clk_core,
clk_out, clk_gear, clk_edge and clk_phase) and of PLL B (clk_eth, clk_eth90
and clk_sdram), and the report lists each pair that it found. Note that
clk_core and clk_gear count as clocks of PLL A although their DCSC can select
PLL C, and that a budget written for an unrelated pair, such as one period
of the destination for a two-flop synchronizer, takes the skew too when both
clocks come from one PLL. The hold check takes the same skew off the hold
slack of these crossings.

The check matches the clock buffers by their instance names, without the
``!NN.`` prefix that ``scripts/order_globals.py`` adds. Where a clock net
also drives a data pin, as ``bx_clk_p`` does, the check treats the driver of
the net as a register of that clock, so the path is timed from the pin or
buffer output and the tree upstream of it is left out.

.. list-table:: Clock crossings
   :header-rows: 1

   * - From, to
     - Mechanism
     - Budget
   * - clk_rx[b], clk_core
     - lane FIFO write pointer in Gray code, ``u_wr_gray_sync``
     - 8.33 ns, one T_rx, so at most one pointer bit is in flight
   * - clk_core, clk_rx[b]
     - lane FIFO read pointer in Gray code, ``u_rd_gray_sync``
     - 8.33 ns, as above
   * - clk_rx[b], clk_core
     - FIFO memory word, read after its pointer has passed the synchronizer
     - 25 ns, 2 T_core
   * - clk_rx[b], clk_core, both ways
     - FIFO reset request and acknowledge, ``u_sync`` of each handshake
     - T of the destination
   * - clk_core, clk_rx[b]
     - realign pulse (toggle), tap settings (quasi-static), snapshot request
     - 8.33 ns
   * - clk_core, clk_rx[b]
     - snapshot select and tag, held across the handshake
     - 16.7 ns, 2 T_rx
   * - clk_rx[b], clk_core
     - snapshot acknowledge, receiver reset state
     - 12.5 ns
   * - clk_rx[b], clk_core
     - snapshot data and tag, held across the handshake
     - 25 ns, 2 T_core
   * - clk_core, clk_out
     - latency buffer words, no synchronizer
     - 66.9 ns. The last record of crossing *N* is written by the end of step *N* + 60 and read at
       the end of out_phase 1 of slot *N* + 63, 2 x 25 + 16.93 ns later
   * - clk_core, clk_out
     - record counts copied for the read side, no synchronizer
     - 62.8 ns. The copy is written at the end of the first cycle of step *N* + 61 and used at the end
       of out_phase 2 of slot *N* + 63, 2 x 25 + 25.26 - 12.5 ns later
   * - clk_core, clk_out
     - core reset into the packet builder read side
     - 8.33 ns
   * - clk_out, clk_core
     - FRAMES_SENT Gray copy
     - 8.33 ns, one T_out of bit skew
   * - clk_out, clk_gear
     - gearbox nibbles, slot phase and cycle toggle, related clocks while both come from PLL A
     - 3.91 ns, 4.17 - 0.26. Hold: 0.26 + d_out + delay > d_gear + t_h
   * - clk_out, clk_core
     - held resync sample for the core timebase, launched at the start of out_phase 2
     - 8.07 ns. Hold: 16.93 ns to the next launch
   * - clk_out, clk_core
     - crossing count loaded while the core data path is held
     - 12.24 ns, taken at the end of the first cycle of a step
   * - clk_sdram, clk_gear
     - idle select, ``u_lanes.u_idle_sync``
     - 4.17 ns
   * - clk_phase, clk_core
     - phase marker, ``u_timebase_core.u_marker_sync``
     - 5.21 ns, 25 - 19.79. The hold side has 7.29 ns
   * - clk_phase, clk_out
     - phase marker, ``u_timebase_out.u_marker_sync``
     - 5.47 ns, 25.26 - 19.79. The hold side has 2.86 ns
   * - clk_bx, clk_sdram
     - ``bx_clk_p`` sampled as data by ``u_supervisor.u_sync_status``
     - 10 ns, one T_sdram
   * - clk_core, clk_sdram
     - core clock heartbeat, DOMAIN_RESET request
     - 10 ns
   * - clk_gear, clk_sdram
     - gearing clock heartbeat
     - 10 ns
   * - clk_core, clk_sdram
     - DOMAIN_RESET bits, held while the request is high
     - 20 ns, 2 T_sdram
   * - PLL A and PLL C LOCK, clk_sdram
     - lock inputs of the supervisor
     - 10 ns
   * - clk_rx[b], clk_sdram
     - lane locked for led[2]
     - 10 ns
   * - clk_sdram, clk_core
     - DOMAIN_RESET acknowledge, STATUS[2:0], core reset requests
     - 12.5 ns
   * - clk_out, clk_core
     - STATUS[3]
     - 12.5 ns
   * - clk_sdram, clk_out and clk_rx[b]
     - read path reset request, output timebase hold (gated by PLL A LOCK), receiver reset requests
     - 8.33 ns
   * - PLL A LOCK, clk_out
     - output timebase restart, reset synchronizer ``u_rst_out_base``
     - static
   * - PLL B LOCK, clk_sdram and clk_eth
     - reset synchronizers of clk_sdram, the spy path and clk_eth
     - static
   * - clk_sdram, clk_core and clk_gear
     - select and MODESEL of both DCSCs
     - static. A DCSC takes the select into each of its input clocks itself, and the supervisor
       changes select and MODESEL only while the core is held and the gearing sends idle words
   * - clk_eth to clk_core and clk_sdram, both ways
     - register bridge toggles, address, data and answer held until the other side has taken them
     - one T of the destination for the toggles, 2 T for the held fields
   * - ``mdio`` pin, clk_eth
     - MDIO input, ``u_host.u_mdio.u_mdio_sync``
     - 8 ns, one T_eth
   * - clk_sdram, clk_eth
     - spy path in reset, ``u_host.u_spy_reset_sync``
     - 8 ns
   * - clk_out, clk_core
     - read path reset as the register bridge sees it, ``u_host.u_block_reset_sync``
     - 12.5 ns
   * - clk_sdram, clk_eth and clk_eth_rx
     - DOMAIN_RESET[7] and [8], reset synchronizers ``u_rst_eth`` and ``u_host.u_eth_rx_reset``
     - 8 ns
   * - clk_eth_rx, clk_eth
     - receive FIFO write pointer in Gray code
     - 8 ns, one T_eth
   * - clk_eth, clk_eth_rx
     - receive FIFO read pointer in Gray code
     - 8 ns
   * - clk_eth_rx, clk_eth
     - receive FIFO word in LUT RAM, read after its pointer has passed the synchronizer
     - 16 ns, 2 T_eth
   * - clk_eth_rx and clk_eth, both ways
     - receive FIFO reset request and acknowledge
     - 8 ns
   * - clk_core, clk_sdram
     - spy FIFO write pointer and push count in Gray code, writer running
     - 10 ns, one T_sdram
   * - clk_sdram, clk_core
     - spy FIFO read pointer in Gray code
     - 10 ns
   * - clk_core, clk_sdram
     - spy FIFO word, read after its pointer has passed the synchronizer
     - 20 ns, 2 T_sdram
   * - clk_core and clk_sdram, both ways
     - spy FIFO reset request and acknowledge
     - T of the destination
   * - clk_sdram, clk_core
     - capture run level, spy path reset into the writer
     - 12.5 ns, one T_core
   * - clk_sdram, clk_core
     - capture board, held from START while the run level is high
     - 22.5 ns, T_sdram and T_core
   * - clk_eth, clk_sdram
     - spy read request and the clk_eth reset into the spy read engine
     - 10 ns, one T_sdram
   * - clk_eth, clk_sdram
     - spy read address and count, held from the rise of the request until the acknowledge
     - 10 ns
   * - clk_sdram, clk_eth
     - spy read done
     - 8 ns, one T_eth
   * - clk_sdram, clk_eth
     - spy read busy, set with done and held across the handshake
     - 16 ns, 2 T_eth
   * - clk_sdram, clk_eth
     - readout FIFO write pointer in Gray code, and the word read after it
     - 8 ns and 16 ns
   * - clk_eth, clk_sdram
     - readout FIFO read pointer in Gray code
     - 8 ns
   * - clk_sdram and clk_eth, both ways
     - readout FIFO reset request and acknowledge
     - T of the destination
   * - clk_rx_edge[b], clk_rx[b]
     - IDDRX2F gearing inside the I/O logic
     - static
   * - clk_edge, clk_out
     - IDDRX2F gearing of the resync capture, SCLK edge 0.26 ns after the ECLK edge
     - static
   * - ``resync_p`` pin, clk_edge
     - resync input captured in its I/O cell
     - budgeted in :doc:`budgets` (Resync input)
   * - board_rst_n, every domain (clk_rx[b] and clk_eth_rx included)
     - reset synchronizers, including ``u_rx_reset`` of each receiver and ``u_host.u_eth_rx_reset``
     - static

The lane FIFO, latency buffer and marker budgets assume that the Gray
pointer, record and marker registers are placed near their synchronizers,
which the shell floorplan provides.

The table holds every crossing of ``constraints/crossings.txt``. The host link
rows are derived in :doc:`host` (Clock crossings) and the spy path rows in
:doc:`spy` (Clock crossings).

Resync input
~~~~~~~~~~~~

``resync_p`` is captured by the IDDRX2F ``capture_resync`` on clk_edge, four
samples per clk_out cycle, at fixed delays from the pin. The output timebase
uses the newest sample of the group that it takes at the start of out_phase 0,
made 10.42 ns before the crossing edge. It also holds the newest sample of the
group taken at the start of out_phase 2, made 18.75 ns before the next
crossing edge, for the core timebase, which samples that register on the
crossing edge. Both samples lie in the crossing before the edge, so both
domains see a resync at the same crossing. The sample times are those of the
behavioural IDDRX2F and must be confirmed on the device. The budget is in
:doc:`budgets` (Resync input).


Global clocks
-------------

Every clock that reaches fabric flops, LUT RAM, EBR or I/O registers is
carried on one of the 16 global networks. The RTL must drive each such clock
from a DCCA of its own or from a DCSC output, so that no clock depends on
nextpnr choosing to promote it. nextpnr 0.11.1 adds a DCCA on each DCSC input
itself.

nextpnr assigns the globals by the loads of each net. A net whose loads are
all flop clocks, LUT RAM write clocks or I/O register clocks can take any
global. A net with any other load (an EBR clock pin, a DCSC input, a PLL
input or a logic pin) can take only globals 0 to 7. Each net takes the lowest
free global that it may use, so a net of the first kind also uses up globals 0
to 7 while they are free. A net that needs one of globals 0 to 7 when none is
left is skipped without an error, and its loads get no clock at all.

Global order
~~~~~~~~~~~~

nextpnr hands out the globals while it walks its cell table from the end to
the start. The DCCAs that it inserts itself are at the end of the table, so
the four DCSC inputs are served first. The netlist cells follow in reverse
order of their names, because the JSON reader sorts the cells by name and
ignores their order in the file. Every cell that the packer deletes is
replaced in the table by the cell at the end, which scrambles the order of the
cells with late names. The order of the clock buffers therefore depends on
their instance names and on the rest of the design.

``scripts/order_globals.py`` fixes the order. You run it between synthesis and
nextpnr, and it renames every DCCA and DCSC, and nothing else, to
``!NN.<instance name>``. These names sort before every other cell, so the
buffers stay at the start of the table and the packer never moves them. The
buffers of nets that need globals 0 to 7 get the higher numbers and are walked
first. The script checks the netlist against the plan below before it writes
anything, and it fails when a planned net has no buffer, a buffer is not in
the plan, a clock pin hangs on a net without a buffer, a net planned for any
global drives a load that needs globals 0 to 7, or more than eight nets need
globals 0 to 7. It notes a net planned for globals 0 to 7 whose loads could
take any global::

    python3 scripts/order_globals.py rpc_link_top.json rpc_link_top_ordered.json

The board plan is built into the script. ``--plan`` takes another one for a
test design, one net a line with ``0-7`` or ``any``.

.. list-table:: Global budget, in the order nextpnr assigns it
   :header-rows: 1

   * - Global
     - Net
     - Buffer
     - Loads
   * - 0 to 3
     - PLL A CLKOP, PLL A CLKOS, PLL C 240 MHz, PLL C 80 MHz
     - DCCA added by nextpnr on each DCSC input
     - DCSC input
   * - 4
     - clk_core
     - DCSC 0
     - flops, LUT RAM, EBR
   * - 5
     - clk_out
     - DCCA
     - flops, EBR (latency buffer read), I/O registers
   * - 6
     - clk_eth
     - DCCA
     - flops, EBR (readout FIFO read)
   * - 7
     - clk_sdram
     - DCCA
     - flops, EBR (spy FIFO)
   * - 8
     - clk_gear
     - DCSC 1
     - ODDRX1F, gearbox flops
   * - 9 to 12
     - clk_rx[0] to clk_rx[3]
     - DCCA in each receiver
     - flops, LUT RAM write (lane FIFOs), IDDRX2F
   * - 13
     - clk_eth90
     - DCCA
     - ODDRX1F of TXC
   * - 14
     - clk_eth_rx
     - DCCA
     - IDDRX1F, flops, LUT RAM write (receive buffer)
   * - 15
     - clk_phase
     - DCCA
     - one toggle flop

The budget uses all 16 globals and all eight of globals 0 to 7. A further
clock, or an EBR on a net planned for any global, must therefore replace
another clock in this table. The four clk_rx domains and clk_eth_rx fit only
because their FIFOs are in LUT RAM. clk_phase has a single load, which nextpnr
would not promote, so its DCCA must be in the RTL.

clk_bx needs no global. The pin reaches CLKI of PLL A on its dedicated route,
and nextpnr routes the same pin on general routing to the D input of the flop
that samples its activity in the clk_sdram domain.

A DCSC output on a global reaches EBR clock pins like any other global. The
DCCA that nextpnr adds on a DCSC input is placed next to the PLL output that
feeds it, and the DCSC input is reached from the global on the dedicated
center wires. That net still takes its global in all four quadrants.

Checking the globals
~~~~~~~~~~~~~~~~~~~~

``scripts/check_globals.py`` reads the nextpnr log and the routed netlist of
a run. It finds every net that drives a clock pin (flop, LUT RAM write port,
EBR, I/O register, DCSC or PLL input, clock buffer), reads the global number
from its routing, and fails unless the net is on a global or on dedicated
clock routing (edge clocks, PLL and DCCA inputs). A net with no routing, a net
on general routing, a net with an EBR, DCSC or logic load on a global above 7
and a promoted net that no global route carries are faults. Dedicated nets
that also use general wires, such as the PLL feedback from CLKOP, are marked
as such. You run it after place and route::

    python3 scripts/check_globals.py --log nextpnr.log --netlist routed.json \
        --out globals.md

Without ``--netlist`` it checks only the nets that nextpnr promoted.
``flow/checks.sh`` runs it with the hold and crossing checks on a run folder.
