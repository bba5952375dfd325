# Interface outcomes where requests meet

`doc/interface.rst` states an outcome wherever two requests, or a request and a reset, meet on one address
or resource. Its three tables have 52 rows: "Register bus and the clk_core blocks" (22), "Host link and spy
capture" (14) and "Requests and resets" (16). Each row was looked up in the unit benches under `tb/unit/`
and in the top-level cases under `tests/cases/top` and `tests/cases/coverage`. The lookup used the checks
and their messages, the stimulus files and the comments that the model writes into them. A row counts as
checked only if some check would fail when the stated outcome were different. A check that reads a
register when nothing else happens, or a case that never brings the two requests together, does not count.

The first pass on the working tree on a35ff33 found 14 rows checked, 18 partly checked and 20 not
simulated. Checks were then added to the calibration, spy, supervisor and core benches for the rows that
a unit bench can reach, starting with register writes that race a resync or a running calibration, spy
requests that race a capture and requests during a reset. A second pass on the working tree on b5069cf added
cases to the host link bench for the host link rows that it can reach, which made five more rows checked and
one more partly checked.

## Rows

The first column names the table by "bus" for the first, "host" and "spy" for the second and "reset" for
the third. In the last column, "cal", "spy", "supervisor", "core", "rx" and "host" are the benches in
`tb/unit/`, and the text in quotes is the case name or the check message. "New" marks a check that this
record adds.

| Table | Row | Checked by |
|---|---|---|
| bus | two requests to one register | One host: `host_link_a`, 16 writes and reads of SCRATCH with up to 8 in flight. Two hosts: host "two hosts on one register" (new), six writes and reads of one word by two hosts with their own MAC address, IP address and UDP port, queued behind a WAIT read. Each reply goes to its own sender in arrival order and each read gives the last write before it |
| bus | write to a read-only register, histogram word or unlisted address | Calibration page: cal "requests that meet a run or a resync" (new, 9 read-only registers, 2 unlisted offsets and a histogram word, values and counters unchanged). Spy page: spy "writes to read-only and unlisted spy registers have no effect" (new). Lane registers: rx "write to LANE_STATUS changed it". Core and window builder pages: core "read_only" (new), writes of all ones and then of 0 to the six core counters, 13 unlisted core offsets and four offsets of each window builder page, before the first resync and in traffic, with records, counters and settings compared with their reference values and the close delay in use compared every cycle |
| bus | read of DOMAIN_RESET | supervisor "DOMAIN_RESET reads 00000000" (new, with the board control registers in the bench) |
| bus | read of a counter while it counts | cal "histogram and counters read while hits are counted" (new): 20 reads each of HITS_IN and TEST_PULSES while hits flow, each between the reference counts at the request and at the acknowledge cycle, and HITS_IN moved during all 20. rx "word counter of lane 0 read while words arrive" (new): 40 reads through the snapshot at full load, each between the words received before the request and the words sent by the acknowledge. The clk_eth counters in host "burst read over host counters that count". `frames_sent_read_a` (new): 20 FRAMES_SENT reads while frames are sent, each compared by the testbench with the count inside the design from three clk_core cycles before the request to the acknowledge (19 of 21 reads, the final one included, came while the count moved). The clk_sdram counters are not read while they count |
| bus | burst read over several counters | host (new) "burst read of one counter": a bench counter of clk_core cycles at 0x180 to 0x18F is read 16 times in one burst, every word lies between its counts at the start and the end of the burst and each word is larger than the one before. host (new) "burst read over host counters that count": frames with a wrong MAC address and a bad FCS arrive throughout a burst of 28 words that ends in the host page, and each of RX_FRAMES to RX_IGNORED lies between its counts at the last clk_core acknowledge and at the reply. An RTL counter has one address, so one burst cannot read it twice |
| bus | read of STATUS while a clock moves or a reset ends | supervisor "STATUS read while the clock stops and restarts and a reset ends" (new): board_ctrl takes the supervisor flags and the end of DOMAIN_RESET[4] as the top level does, and every one of 316 back-to-back replies equals a state that the inputs held two to three cycles of clk_core before it. 75 replies rule out a lag of one cycle and 157 a lag of four ("STATUS replies decide both lag bounds"). PLL lock does not change in this bench, and a board_ctrl with one more synchronizer stage still passes, because its sample falls exactly three cycles before the reply |
| bus | host table write while idle, clearing or accumulating | cal "calibrated word sum, carry and borrow" (idle), "table word written during the clear" (new) and "table word written while accumulating" (new). In the last one hits of the same entry flow, and the reference takes the new entry from the cycle in which the unit performs the write, so a hit on the wrong side of it fails its comparison |
| bus | host table write during a build or a pending swap | cal "swap by crossing number against M (R4)" and "host table write during a build is refused" (CAL_REFUSED and both banks compared), `table_swap_a` |
| bus | host table read during a build | cal "table reads during the build" (new), 400 reads each the old or the built entry, and (new) 320 reads aimed at the cycle of the build write of their entry: each read in that cycle must give the built entry, one before it the old and one after it the built. In the run 159 reads fell in the write cycle (121 with old and built entries apart), 81 before and 80 after it |
| bus | host histogram read while hits are counted | cal "histogram and counters read while hits are counted" (new): 120 reads of one histogram word while flagged hits to that code arrive every cycle, each equal to the count of hits taken from the lanes before the one slot in which the read is served, with exactly one such slot a read |
| bus | host histogram read during a clear | cal "histogram read during the clear" (new), six reads each 0 or the old count |
| bus | OFFSET write while hits flow | cal "OFFSET written while hits flow" (new), every hit compared with the offset in force in its pop cycle |
| bus | START during a clear or while accumulating | cal "full 2^17-hit build of every channel" starts from the accumulation that "histogram forwarding" leaves, and its histogram is compared. During a clear: "accumulation began ... after the second START" (new, at least 8,000 cycles) |
| bus | CAL_CONTROL write with START during a build or a pending swap | cal "CAL_CONTROL after a refused START" (new, 0xD07 written, 0xB00 read back) and CAL_REFUSED in the R4 and build cases |
| bus | CAL_CONTROL without START, CAL_ENABLE or CAL_TIMEOUT during a run | cal "histogram forwarding" (HIST_PHYSICS), "settings changed during the accumulation" (new, CAL_ENABLE) and "CAL_STATUS with CAL_TIMEOUT below the steps counted" (new). The wrap of the 32-bit step count is not simulated |
| bus | CAL_SWAP_XING write | cal "swap by crossing number against M (R4)" (accepted while a build waits, refused behind BX). New: *M* exactly *D* and 2048 crossings ahead refused, *D* + 1 and 2047 ahead accepted, refused while idle, with AUTO_SWAP set, after an accepted *M* (which stands) and in the first cycle of a resync step. A probe of the unit confirms the distance and the cycle at which each write is taken |
| bus | AUTO_SWAP set while a build waits for its *M* | cal (new) "M with AUTO_SWAP set" refused, CAL_STATUS 4 after 500 steps, swap at the next resync |
| bus | resync during a pending swap | cal "host table write during a build is refused" (armed), and the two new resyncs with the swap still waiting for its *M* |
| bus | resync during a clear, an accumulation or a build | cal (new) "CAL_STATUS after a resync in the clear", "... and a resync" in the accumulation, and both banks compared after a resync in the build |
| bus | CLOSE_DELAY write | core "close_delay" (new, the close delay in use compared every cycle, 44 before the next resync and 50 after it), `core_registers_a` (15 and 61 ignored), `late_records_a` |
| bus | LANE_CONTROL write with realign | rx "manual tap and realign request on lane 0" (locked lane, tap in the same write, realign alone), and (new) "realign written while lane 0 trains" (a whole alignment again, 169 us against 169 us for a realign alone), "manual tap with realign written while lane 0 trains" (locks on the written tap within 2 us) and "manual tap written without realign is used at the next alignment" (the lane keeps its tap, and after a bit slip forces a loss it locks on the written tap with one loss counted) |
| bus | lane read while the forwarded clock is stopped | `fe_clock_stop_a` (new): board 1's forwarded clock stops for 603 crossings. A LANE_STATUS read and a counter read are each answered 0x02 and BUS_TIMEOUTS reads 2, and LANE_CONTROL is written and read back during the stop and after the relock. The model expects one alignment loss a lane of board 1, which the RTL counts, and board 1's hits after the relock are compared as usual |
| host | two requests in one frame, or a second frame while one runs | host "nothing answered while the first frame waits" and the replies in arrival order. New: "frame with two writes answered for the first alone", with the second write neither performed nor answered and REQUESTS counting the frame once |
| host | request while a bridge waits for a timed-out answer | host "requests behind an abandoned one" (0x02 after 2,048 cycles, served once clk_core returns, the given-up write never performed) |
| host | write to MAC_HIGH, MAC_LOW, IP_ADDRESS or UDP_PORT | `host_link_a` checks each reply against the addresses in force before the write, and one request goes between the MAC writes. host (new) "address writes with frames waiting": the IP_ADDRESS and UDP_PORT writes are answered from the old addresses, and of six frames queued behind them the reads and the ARP request for the old addresses are counted in RX_IGNORED while those for the new ones are answered from them. host (new) "MAC address between its two writes": the old address goes unanswered, the mixed one is answered, and each MAC write is answered from the address that it replaces. host (new) "MAC address writes with frames waiting", for MAC_HIGH and for MAC_LOW: a read sent to the old address behind the write is served and answered from the new address, and a write sent to the new address is never performed, gets no reply and is counted in RX_IGNORED |
| host | PHY_MDIO write while a frame runs | host "PHY_MDIO write during a frame is refused" and "PHY_MDIO[16] stays set after the frame", cleared by the next accepted write |
| host | PHY_RESET write while a count runs | host (new) "count restarts from 2" (a write of 2 about 3,000 cycles into a count of 8 holds phy_rst_n low for 2,048 cycles from the write, in one pulse) and "PHY_RESET write of 0 during a count releases phy_rst_n" in the cycle after the write |
| host | PHY_RESET write of 1 or more | host "PHY_RESET write of 2 takes phy_rst_n low" (phy_rst_n low when the reply arrives) |
| spy | spy read while a capture runs | spy "spy read during a capture answered busy" and the capture then completes, host "spy read during a capture answers 0x05", `spy_capture_a` |
| spy | START while a capture or a spy read runs, or the SDRAM is not ready | spy "START during a capture refused and counted" and "SPY_CONTROL keeps the board of the capture". New: "START during a spy read is refused and counted", "START before the SDRAM is ready is refused" |
| spy | START and STOP in one write | spy (new) "START with STOP starts a capture when none runs", "START with STOP during a capture is refused and stops it" |
| spy | STOP while no capture runs | spy "STOP while no capture runs has no effect" (SPY_STATUS[0]) and (new) "STOP while no capture runs leaves every spy register", with a count and a status held from the capture before |
| spy | STOP before the writer in clk_core has started | spy (new) "STOP before the writer has started holds the capture", "held STOP ends the capture once the writer runs" |
| spy | STOP while the capture waits to arm | spy "STOP while the capture waits to arm ends it", "no capture once clk_core returns" |
| spy | SPY_LIMIT write while a capture runs | spy (new) "SPY_LIMIT of 0 during a capture acts as 0x800000", "SPY_LIMIT below SPY_COUNT stops the capture at once". A value above 0x800000 is written only while idle (`host_link_a`) |
| spy | SPY_CONTROL write with a new board during a capture | spy "SPY_CONTROL keeps the board of the capture" (a refused START of board 1), and (new) "SPY_CONTROL write of board 3 during a capture keeps board 0", with the words read back from board 0 |
| reset | request to a block in reset, with and without WAIT | host "read in a domain in reset answers 0x03", "WAIT read answers after the reset" (issued in the first cycle after it), "WAIT gives up with 0x03", the same for lanes and spy registers, and the probe of every reset case in `tests/cases/top` |
| reset | write with WAIT to a domain in reset | host (new) "WAIT write performed after the reset and kept" and "WAIT write issued in the first cycle after the reset". The slave model of the bench returns its data path words to their first values during the reset, so a write made in the reset would be lost |
| reset | access in the first cycle after a reset | probes of the top reset cases, cal "clk_core reset in mid-traffic", rx "register read just after the rx reset", spy "SPY_COUNT read in the first cycle after the reset" |
| reset | DOMAIN_RESET or clock loss with an access on the bus | host, with the clk_core data reset driven at the bridge and a slave that acknowledges 16 cycles late: "read acknowledged before the domain reset answered normally" (reset from the cycle after the acknowledge), "read cut by the domain reset answers 0x02 after the bus time-out" (reg_req held 65 cycles of clk_core, as long as for an access that is never acknowledged) and BUS_TIMEOUTS counting it. `clock_loss_bus_a` (new): a read of a lane 9 counter reaches the bus 4 crossings before the crossing-clock loss holds the data path and waits for its snapshot, and is answered 0x02 with BUS_TIMEOUTS 1. A DOMAIN_RESET[4] write cannot meet an access on the board, because the host link serves one request at a time: in `reset_core_a` the write is acknowledged at crossing 8848.5, the data path reset rises at 8850.0 and the reply frame starts at 8854.3, and the next request is only looked at after it. The outcome of that half is therefore checked at the bridge alone |
| reset | lane read waiting for its snapshot when the clk_rx reset starts | rx "lane read pending when the rx reset starts" (acknowledged, value 0) |
| reset | DOMAIN_RESET write while an earlier one is on its way | supervisor (new) "DOMAIN_RESET writes behind a request in flight are merged" |
| reset | DOMAIN_RESET of a domain whose reset still runs | supervisor (new) "second request during DOMAIN_RESET[4]" (ends 256 cycles after the new request, with a bit first set in it) |
| reset | DOMAIN_RESET that resets clk_eth | `spy_reset_eth_a` (UDP port back to 21072), host "RX_FRAMES restarts" and "PHY_RESET reads 0 after the clk_eth reset". New: host "frames waiting at a clk_eth reset", in which a write, an echo request and a read that wait behind a held WAIT read get no reply, the write is never performed although it is sent to the UDP port that the reset restores, and afterwards every counter reads 0 except RX_FRAMES, which counts the read of the counters. The bench drives the clk_eth reset itself, so the lost reply to the DOMAIN_RESET write is left to `spy_reset_eth_a`, whose host driver allows it but does not require it. `reset_eth_waiting_a` (new) requires it: with MAC_LOW, IP_ADDRESS and UDP_PORT moved from their reset values, a long echo request holds the host link while the DOMAIN_RESET[7] write and a SCRATCH write to the reset IP address and port wait behind it. The board starts no frame after the echo reply until long after the reset, SCRATCH is unchanged, the first request after the reset counts only itself, and the board answers ARP and requests at 192.168.1.50 with every host register at its reset value |
| reset | DOMAIN_RESET that leaves clk_eth running | every top reset case except clk_eth checks the reply to its DOMAIN_RESET write |
| reset | DOMAIN_RESET[4] or a clock loss during a calibration run | cal "clk_core reset during a run and a pending swap" (new): CAL_STATUS 0, settings at reset values, histogram, tables and bank bits kept, CAL_BANK unchanged after step *M* + *D*. `clock_loss_cal_a` (new): the crossing clock is lost while board 0 accumulates and while board 2 holds a built bank with *M* armed. After the loss both read CAL_STATUS 0, CAL_BANK and CAL_SWAPS stay 0 through the next resync, every setting reads its reset value, offsets, histograms and the built tables are kept, later pulses are not counted and board 2 calibrates with its old bank |
| reset | DOMAIN_RESET[4] or a clock loss during a spy capture | spy "clk_core reset ends the capture, marked incomplete", and (new) "START during the clk_core reset is accepted", "capture begins when the clk_core reset ends" and "hits lost at the start of the capture counted". See the note below. `clock_loss_spy_a` (new): a capture that the crossing-clock loss ends reads SPY_STATUS 0x14 with an exact SPY_COUNT and SPY_LOST 0, a START during the loss is accepted (SPY_REFUSED 0), and that capture begins at the release and reads back exactly |
| reset | DOMAIN_RESET[6] during a capture | spy "SPY_COUNT read in the first cycle after the reset", "no capture after the reset", `spy_reset_sdram_a`, and (new) "SPY_LIMIT and SPY_REFUSED at their reset values after the reset" and "words stored before the clk_sdram reset read back after it" |
| reset | DOMAIN_RESET[6] during a spy read | host "spy read cut after 3 words" and the 0x02 answers after 2,048 cycles, spy "spy read issued in the clk_sdram reset acknowledged only after it" |
| reset | clk_eth reset during a spy read | spy "spy read after the clk_eth reset, no stale word", `spy_reset_eth_a` |
| reset | resync during DOMAIN_RESET[4] or [5] | `reset_core_resync_a`, `reset_out_resync_a` and their B cases (new). Each gives one resync early in a reset, so that the frames resume 4 slots after the reset ends, and one late in a second reset, so that they resume 64 slots after the resync. Every slot up to the later bound must be idle and the frames after it equal the model numbered from the resync in the reset. RESYNCS reads 3. In the [5] cases the core writes records throughout, so a frame sent too early would carry them. In the [4] cases the data path writes no record in its reset, so a wrong bound shows only if records from before the reset leaked out |
| reset | resync while the crossing clock is lost or PLL A relocks | `clock_resync_lock_a`, `clock_resync_window_a` and their B cases |

The result is 52 rows checked. The clk_sdram counters of the counter row are not read while they count.

## New checks and their bad inputs

Every bench was run before and after on the working tree on a35ff33 with Verilator 5.046, and the host link
bench on the working tree on b5069cf. The core figure before is from an unchanged copy of the bench, because
the core run had started when its files were edited.

| Bench | Before | After |
|---|---|---|
| `tb/unit/cal/run.sh` | 11 of 11 cases | 13 of 13 cases (368,626 and 158,058 checks in the new ones) |
| `tb/unit/spy/run.sh` | 38 of 38 checks | 59 of 59 checks, with the SPY_LOST check of the start in a clk_core reset |
| `tb/unit/supervisor/run.sh` | 51 of 51 checks | 61 of 61 checks |
| `tb/unit/core/run.sh` | 16 of 16 cases | 17 of 17 cases |
| `tb/unit/host/run.sh` | 191 of 191 checks | 237 of 237 checks, and 271 of 271 on the working tree on 26044d1 |
| `tb/unit/cal/run.sh` on the working tree on 2b521e8 | 13 of 13 cases | 14 of 14 cases |
| `tb/unit/rx/run.sh` on the same tree | board_rx 15 of 15 in Verilator and Icarus | board_rx 19 of 19 in Verilator and Icarus, the other seven benches unchanged |
| `tb/unit/supervisor/run.sh` on the same tree | 61 of 61 checks | 64 of 64 checks |
| `tb/unit/core/run.sh` on the same tree | 17 of 17 cases | 18 of 18 cases |

Each new check was seen to fail on a copy of the RTL with one to three planted faults, or on a bad input or
a wrong expectation in a copy of the bench. The copies were run through the runners' own switches
(`CAL_RTL`, `SPY_RTL`, `CORE_RTL` and `HOST_RTL`) or in a copied tree (supervisor, the spy bench input and
the host link bench inputs).

| Fault in the copy | Check that failed |
|---|---|
| START ignored during a clear | accumulation began 5153 cycles after the second START |
| a refused START still writes CAL_CONTROL | CAL_CONTROL after a refused START is 0xd06 |
| a second *M* accepted | CAL_SWAP_XING keeps the first M |
| CAL_TIMEOUT compared with `>=` | CAL_STATUS with CAL_TIMEOUT below the steps counted is 0x3 |
| *M* accepted in the first cycle of a resync step | CAL_REFUSED is 0x49f, expected 0x4a0 |
| *M* accepted at *D* ahead and refused at 2047, or accepted at 2048, or refused at *D* + 1 | CAL_REFUSED after M at D ahead, at 2047 ahead, at 2048 ahead and at D + 1 ahead |
| *M* accepted while idle, a resync ends the clear | CAL_REFUSED after M while idle, CAL_STATUS after a resync in the clear |
| a resync starts the build | CAL_STATUS with CAL_TIMEOUT below the steps counted and a resync is 0x3 |
| OFFSET written one cycle late, a write to CAL_REFUSED clears it, a resync abandons the build | window builder lane 2 gave 301fb070, CAL_REFUSED is 0x0, both banks after the build |
| CAL_ENABLE ignored while accumulating | channel 20 code 45 counts 50, expected 0 |
| AUTO_SWAP left out of the *M* check | CAL_REFUSED after M with AUTO_SWAP set |
| table and histogram reads altered in a build and a clear | table read during the build gives ..., histogram read during the clear gives 77777 |
| host table writes refused while accumulating, or while clearing | table word written while accumulating, table word written during the clear |
| the reset keeps the state and CAL_TIMEOUT, or keeps a pending swap | CAL_STATUS and CAL_TIMEOUT after a reset in the accumulation, CAL_STATUS after a reset with the swap pending |
| START allowed during a spy read and before the SDRAM is ready, START with STOP not started, SPY_LIMIT 0 stored | 8 checks, among them both START with STOP checks, SPY_LIMIT of 0, START during a spy read and START before the SDRAM is ready |
| STOP not held until the writer runs, limit compared with `==` | held STOP ends the capture, SPY_LIMIT below SPY_COUNT stops the capture |
| SPY_CONTROL takes the board on every write | SPY_CONTROL write of board 3 during a capture keeps board 0 |
| a write to SPY_REFUSED clears it | writes to read-only and unlisted spy registers have no effect |
| STOP clears SPY_COUNT while idle | STOP while no capture runs leaves every spy register |
| the spy path reset keeps SPY_LIMIT | SPY_LIMIT and SPY_REFUSED at their reset values after the reset |
| the bench looks for the words of another capture (a wrong first hit number, a bad input of the bench) | words stored before the clk_sdram reset read back after it |
| a repeated DOMAIN_RESET bit does not restart its count | second request during DOMAIN_RESET[4] |
| DOMAIN_RESET reads the bits last sent, or a new write replaces the pending bits | DOMAIN_RESET reads 00000010, writes behind a request in flight are merged |
| CLOSE_DELAY taken at once, or values outside 16 to 60 taken | close delay in use is 50, expected 44, and 61, expected 50 |
| a PHY_RESET write ignored while a count runs | PHY_RESET reads 5 after the write of 2, phy_rst_n released 4,960 cycles after it, and the write of 0 releases nothing |
| a PHY_RESET write during a count ends it | PHY_RESET write of 2 during a count of 8 answered, PHY_RESET reads 0, count restarts from 2 |
| WAIT ignored on writes | WAIT write performed after the reset and kept (status 3), and issued in the first cycle after the reset |
| every write waits out a reset | write without WAIT in a domain in reset answers status 2 |
| an access answered 0x03 when its domain reset starts | read cut by the domain reset (status 3, reg_req held 5 cycles), BUS_TIMEOUTS counts 1 of 2 |
| an acknowledge ignored in the cycle in which the reset starts | read acknowledged before the domain reset (status 2) |
| IP address and UDP port compared with their reset values | the waiting read and ARP request for the new IP address, the UDP_PORT write, the read for the new port, both writes back and RX_IGNORED (7, expected 3) |
| the reply MAC address taken when the reply is written | MAC_HIGH write, MAC_LOW write and the write back, each answered from the new MAC address |
| the destination compared with the reset MAC address | the old MAC address answered between the MAC writes, and the mixed and new addresses not |
| the clk_eth reset keeps the receive buffer pointers | frames waiting at the clk_eth reset answered (2 replies), counted in RX_IGNORED (2) and the write performed |
| bench inputs: two writes sent in two frames, a frame for the new UDP port queued behind the address writes, a request queued ahead of the WAIT read that should hold it, no WAIT read held, UDP_PORT written at an unused address | no reply to the second write of the frame, only the first performed, REQUESTS counts the frame once, both WAIT read and waiting checks of the two-host and address cases, each of the six two-host requests and the last write of the two hosts, no other reply behind the address writes and RX_IGNORED (2), UDP_PORT set before the clk_eth reset and frames wait before it |
| bench expectations: the reply for the second request of the frame, the IP_ADDRESS and UDP_PORT replies from the new addresses | frame with two writes answered for the first alone, IP_ADDRESS write and UDP_PORT write answered from the old addresses |

The checks of "START during the clk_core reset is accepted" and "capture begins when the clk_core reset ends"
were seen to fail only as a consequence of the held-STOP fault, whose earlier capture never ended.

## Mismatch and open points

A capture whose START arrives during a clk_core reset begins when the reset ends, as the table states, but
its first hits can be lost. The spy FIFO keeps its write port closed for its reset handshake, while the
writer takes hits two cycles after the reset. The spy bench as run by its runner loses one hit there and
ends with SPY_LOST 1 and SPY_STATUS[2] set, and so does `+verilator+seed+2`. Twelve other seeds lose none.
The Spy capture section counted in SPY_LOST only words that found the FIFO full. The shell RTL is kept with
the release, so the row and that section now state the loss, and the spy bench checks that SPY_STATUS[2] is
set exactly when SPY_LOST is not 0 ("hits lost at the start of the capture counted", 59 of 59 checks; with
the condition inverted it fails).

The host link bench reaches every host link row that it can. The rows that need the whole board, a clock
loss with an access on the bus, the lost reply to a DOMAIN_RESET write that resets clk_eth and a lane read
while a board's forwarded clock is stopped, have top-level cases since the working tree on 2cf256c (below).

Six top-level cases were added on the working tree on 33e72e7 (`model/cases_meet.py`) for a resync during
DOMAIN_RESET[4] and [5] and for a crossing-clock loss during a calibration run and during a capture. Their
slot bounds rest on a figure measured in the testbench and marked assumed in the generator: a DOMAIN_RESET
write sent at crossing *R* holds the clk_core data path from 0.72 into *R* + 49 to the start of *R* + 153
and the clk_out read path to 0.68 into *R* + 152, on both variants. If the host link timing moves, these
cases fail and the figure must be measured again. The model now keeps the outputs idle until 4 slots after a
data path or read path reset that is still running at a resync (`model/chain.py`), and every earlier case
generates unchanged. Each new check was seen to fail on a planted fault in a copied tree: the 4-slot rule
left out of the model, a resync in a [4] reset dropped, a pending swap kept through the loss, a run not
abandoned, and edited expectations of RESYNCS, FRAMES_SENT, single slots and every new register read.

| Case | Checks | Time | Result |
|---|---:|---:|---|
| reset_core_resync_a | 9,094 | 27 s | pass |
| reset_core_resync_b | 9,094 | 29 s | pass |
| reset_out_resync_a | 9,016 | 28 s | pass |
| reset_out_resync_b | 9,016 | 24 s | pass |
| clock_loss_cal_a | 36,392 | 64 s | pass |
| clock_loss_spy_a | 13,436 | 36 s | pass |

A third pass on the working tree on 2b521e8 added unit-bench checks for a histogram read while hits are
counted, counters read while they count, realign and manual-tap writes while a lane trains, STATUS read while
its inputs move, and writes to read-only and unlisted core and window builder addresses. Each new check was
seen to fail on a planted fault or a bad input in a copied tree. The planted faults are now rows of the
calibration and core fault lists (`tb/unit/cal/plant.py`, `tb/unit/core/plant.py`): a host read that skips
the histogram forwarding and HITS_IN counted one stage later, both caught only by the new calibration case, and
a window builder write that clears WB_LATE and a core write decode on three offset bits, both caught only by
core "read_only". The receiver faults (a realign ignored while sweeping, a manual-tap write that also
realigns, a counter read without its pending events, the previous snapshot returned) and the supervisor
faults (a one-stage synchronizer) were planted by hand in copies and are not in a fault list.

The core fault list had one row, `link_edge`, whose original text was no longer in `strip_cell.sv`, so it
reported 6 of 7 faults caught. The row now plants the edge fault in the shared window compare, and the list
gave 7 of 7 caught on the same tree.

The host link checks the destination MAC address when a frame arrives and the IP address and UDP port when
the frame is served. So a frame queued behind a MAC_HIGH or MAC_LOW write and sent to the old address is
served and answered from the new one, and a frame sent to the new address is dropped on arrival and counted
in RX_IGNORED. The host link bench checks both since the working tree on 26044d1, and the same run added
checks of a burst that reads one counter many times, of host counters that count during a burst, and of
UDP requests whose IPv4 total length is 19, 20, 27 and 28 (the Register requests section now states that a
total length below 28 is ignored and counted in RX_IGNORED). Each of the 34 new checks was seen to fail on a
wrong expectation or a bad input in a copied tree, and the IPv4 length checks also on a copy of the host RTL
that accepts total lengths from 20.

## Cases that need the whole board

Three top-level cases were added on the working tree on 2cf256c (`model/cases_bus.py`), with new stimulus
lines for a stopped forwarded clock and for a second sender on the PHY (`doc/verification.rst`, Stimulus
file). Their timing rests on figures measured in the testbench: a read reaches the bus 48 crossings after it
is sent, and the hold of a crossing-clock loss starts 2 crossings after the clock stops. If the host link
timing moves, `clock_loss_bus_a` fails with status 0x00 or 0x03 and the figures must be measured again. The
CI set gave 42 of 42 before the testbench change (on an unchanged copy) and 45 of 45 after it, every earlier
case with its earlier check count, and the Icarus run of smoke_idle still gave 12,598 checks.

| Case | Checks | Time | Result |
|---|---:|---:|---|
| reset_eth_waiting_a | 8,092 | 22 s | pass |
| clock_loss_bus_a | 12,045 | 26 s | pass |
| fe_clock_stop_a | 16,442 | 32 s | pass |

Each new check was seen to fail in a copied tree: the clk_eth reset keeping the receive buffer pointers, or
keeping IP_ADDRESS; the side write placed ahead of the DOMAIN_RESET write; a pending lane read acknowledged
when the data path reset starts; bus time-outs not counted; the read sent 20 crossings early; LANE_CONTROL read
through the snapshot; the clock of board 2 stopped instead of board 1; no restart line; the model given no
alignment loss; and wrong expectations of RX_FRAMES and the IP address.

## Table reads in the build write cycle and FRAMES_SENT

On the working tree on 365fe0c the calibration bench aims table reads at the cycle in which the build writes
their entry (14 of 14 cases), and the top-level bench compares every FRAMES_SENT read with the count inside
the design (`tb/top/tb_top.sv`, left out on the netlist). `frames_sent_read_a` reads FRAMES_SENT during
traffic and passes with 9,301 checks. The CI set passed 45 of 45 with the new testbench check, which adds one
check to each case that reads FRAMES_SENT, and the Icarus run of smoke_idle still gave 12,598 checks.

A copy of the calibration RTL without the same-cycle bypass of the table read failed 124 checks of the new
reads, exactly the same-cycle reads whose old and built entries differ, while the unchanged bench passed it.
In a copied tree with FRAMES_SENT reads added to `normal_a` during traffic, an RTL copy with two more Gray
stages failed five reads, and a bound with no lag failed 16. One more stage passes, because in the testbench
the count changes about 8.6 ns after a clk_core edge, so the lag stays within two cycles against the three
that the specification allows.
