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
requests that race a capture and requests during a reset. The host link bench was left unchanged, so the
host link rows that need new cases stay open.

## Rows

The first column names the table by "bus" for the first, "host" and "spy" for the second and "reset" for
the third. In the last column, "cal", "spy", "supervisor", "core", "rx" and "host" are the benches in
`tb/unit/`, and the text in quotes is the case name or the check message. "New" marks a check that this
record adds.

| Table | Row | Checked by |
|---|---|---|
| bus | two requests to one register | partly. One host: `host_link_a`, 16 writes and reads of SCRATCH with up to 8 in flight. Two hosts: not simulated, because both host models use one MAC and IP address |
| bus | write to a read-only register, histogram word or unlisted address | partly. Calibration page: cal "requests that meet a run or a resync" (new, 9 read-only registers, 2 unlisted offsets and a histogram word, values and counters unchanged). Spy page: spy "writes to read-only and unlisted spy registers have no effect" (new). Lane registers: rx "write to LANE_STATUS changed it". Core and window builder pages: not simulated |
| bus | read of DOMAIN_RESET | supervisor "DOMAIN_RESET reads 00000000" (new, with the board control registers in the bench) |
| bus | read of a counter while it counts | not simulated. Counters are read at rest, so the cycle window between request and acknowledge and the lag of the FRAMES_SENT copy are not compared |
| bus | burst read over several counters | not simulated. The statement is order free, and host "burst words in address order" checks addresses only |
| bus | read of STATUS while a clock moves or a reset ends | not simulated. STATUS is polled with a mask, and the lag of two to three cycles is not measured |
| bus | host table write while idle, clearing or accumulating | cal "calibrated word sum, carry and borrow" (idle), "table word written during the clear" (new) and "table word written while accumulating" (new). In the last one hits of the same entry flow, and the reference takes the new entry from the cycle in which the unit performs the write, so a hit on the wrong side of it fails its comparison |
| bus | host table write during a build or a pending swap | cal "swap by crossing number against M (R4)" and "host table write during a build is refused" (CAL_REFUSED and both banks compared), `table_swap_a` |
| bus | host table read during a build | partly. cal "table reads during the build" (new), 400 reads each the old or the built entry. A read in the same cycle as the build write of that entry is not aimed at |
| bus | host histogram read while hits are counted | not simulated. The histogram is compared only after the lanes have drained |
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
| bus | LANE_CONTROL write with realign | partly. rx "manual tap and realign request on lane 0" (locked lane, tap in the same write, realign alone). Realign while training and a tap written without realign: not simulated |
| bus | lane read while the forwarded clock is stopped | not simulated. No bench stops a board clock with its registers on the bus |
| host | two requests in one frame, or a second frame while one runs | partly. host "nothing answered while the first frame waits" and the replies in arrival order. Two requests in one frame: not simulated |
| host | request while a bridge waits for a timed-out answer | host "requests behind an abandoned one" (0x02 after 2,048 cycles, served once clk_core returns, the given-up write never performed) |
| host | write to MAC_HIGH, MAC_LOW, IP_ADDRESS or UDP_PORT | partly. `host_link_a` checks each reply against the addresses in force before the write, and one request goes between the MAC writes. Frames waiting in the receive buffer against the new address: not simulated |
| host | PHY_MDIO write while a frame runs | host "PHY_MDIO write during a frame is refused" and "PHY_MDIO[16] stays set after the frame", cleared by the next accepted write |
| host | PHY_RESET write while a count runs | not simulated. The bench writes PHY_RESET only when no count runs |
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
| reset | write with WAIT to a domain in reset | not simulated. The first access after a reset is a read in every case, and the host bench sends WAIT with reads only |
| reset | access in the first cycle after a reset | probes of the top reset cases, cal "clk_core reset in mid-traffic", rx "register read just after the rx reset", spy "SPY_COUNT read in the first cycle after the reset" |
| reset | DOMAIN_RESET or clock loss with an access on the bus | not simulated |
| reset | lane read waiting for its snapshot when the clk_rx reset starts | rx "lane read pending when the rx reset starts" (acknowledged, value 0) |
| reset | DOMAIN_RESET write while an earlier one is on its way | supervisor (new) "DOMAIN_RESET writes behind a request in flight are merged" |
| reset | DOMAIN_RESET of a domain whose reset still runs | supervisor (new) "second request during DOMAIN_RESET[4]" (ends 256 cycles after the new request, with a bit first set in it) |
| reset | DOMAIN_RESET that resets clk_eth | partly. `spy_reset_eth_a` (UDP port back to 21072), host "RX_FRAMES restarts" and "PHY_RESET reads 0 after the clk_eth reset". That the reply is lost is allowed but not required by the host driver. Frames in the receive buffer dropped uncounted: not simulated |
| reset | DOMAIN_RESET that leaves clk_eth running | every top reset case except clk_eth checks the reply to its DOMAIN_RESET write |
| reset | DOMAIN_RESET[4] or a clock loss during a calibration run | partly. cal "clk_core reset during a run and a pending swap" (new): CAL_STATUS 0, settings at reset values, histogram, tables and bank bits kept, CAL_BANK unchanged after step *M* + *D*. A clock loss during a run: not simulated |
| reset | DOMAIN_RESET[4] or a clock loss during a spy capture | partly. spy "clk_core reset ends the capture, marked incomplete", and (new) "START during the clk_core reset is accepted", "capture begins when the clk_core reset ends" and "hits lost at the start of the capture counted". See the note below. A clock loss during a capture: not simulated |
| reset | DOMAIN_RESET[6] during a capture | spy "SPY_COUNT read in the first cycle after the reset", "no capture after the reset", `spy_reset_sdram_a`, and (new) "SPY_LIMIT and SPY_REFUSED at their reset values after the reset" and "words stored before the clk_sdram reset read back after it" |
| reset | DOMAIN_RESET[6] during a spy read | host "spy read cut after 3 words" and the 0x02 answers after 2,048 cycles, spy "spy read issued in the clk_sdram reset acknowledged only after it" |
| reset | clk_eth reset during a spy read | spy "spy read after the clk_eth reset, no stale word", `spy_reset_eth_a` |
| reset | resync during DOMAIN_RESET[4] or [5] | not simulated. In `reset_core_a`, `reset_out_a` and their B cases the resync comes after the reset has ended |
| reset | resync while the crossing clock is lost or PLL A relocks | `clock_resync_lock_a`, `clock_resync_window_a` and their B cases |

The result is 34 rows checked, 9 partly checked and 9 not simulated.

## New checks and their bad inputs

Every bench was run before and after on the working tree on a35ff33 with Verilator 5.046. The core figure
before is from an unchanged copy of the bench, because the core run had started when its files were edited.

| Bench | Before | After |
|---|---|---|
| `tb/unit/cal/run.sh` | 11 of 11 cases | 13 of 13 cases (368,626 and 158,058 checks in the new ones) |
| `tb/unit/spy/run.sh` | 38 of 38 checks | 59 of 59 checks, with the SPY_LOST check of the start in a clk_core reset |
| `tb/unit/supervisor/run.sh` | 51 of 51 checks | 61 of 61 checks |
| `tb/unit/core/run.sh` | 16 of 16 cases | 17 of 17 cases |

Each new check was seen to fail on a copy of the RTL with one to three planted faults, or in one case on a
bad input of the bench. The copies were run through the runners' own switches (`CAL_RTL`, `SPY_RTL` and
`CORE_RTL`) or in a copied tree (supervisor, and the spy bench input).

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

The host link rows that are still open need new cases in the host link bench or the top-level set: two
requests in one frame, requests of a second host, frames waiting in the receive buffer across an address
write, a PHY_RESET write while a count runs, a WAIT write to a domain in reset, a reset with an access on
the bus, and the frames dropped by a clk_eth reset. A resync during DOMAIN_RESET[4] or [5] and a clock
loss during a calibration run or a capture need new top-level cases.
