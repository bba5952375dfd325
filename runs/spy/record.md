# Spy capture runs

All runs are on the RTL of `rtl/host/sdram_ctrl.sv`, `spy_writer.sv`, `spy_control.sv`, `spy_read_port.sv` and
`spy_capture.sv` at the commit that adds them (987b9e0), with the SDRAM model
`tb/models/sdram_model.sv` as it stood beside them. Verilator 5.046, Yosys 0.69, nextpnr-ecp5 0.11.1.

## Full-length capture

`tb/unit/spy/run.sh full` captures board 2 with SPY_LIMIT at 0x800000 while all four boards send 16 Mword/s
with a 32-hit burst every 50 us (16.6 Mword/s on average), then reads the 8 Mi words back in spy reads of 256
words with random stalls on spy_word_ready and compares them with the board's sequence.

```
tb: capture ended at 508465365000 after 508.264 ms
tb: SPY_STATUS 00000012, SPY_COUNT 8388608, SPY_LOST 0, SPY_FIFO_PEAK 20, SDRAM_REFRESHES 65170
tb: PASS 8 Mi words stored at the rated rate, none lost
tb: PASS 8 Mi words read back and compared (8388608 words, 0 mismatches)
tb: PASS SDRAM model: 0 timing or protocol errors, 87556 refreshes
5 passed, 0 failed
- Verilator: $finish at 683ms; walltime 531.314 s; speed 1.312 ms/s
- Verilator: cpu 520.718 s on 1 threads; allocated 233 MB
run.sh: full run took 532 s
```

| Figure | Value |
|---|---|
| Words stored, lost | 8,388,608, 0 |
| Highest spy FIFO fill | 20 of 512 words |
| Capture time | 508.3 ms of simulated time |
| Read-back time for 8 Mi words | about 175 ms of simulated time |
| Run time | 532 s of wall time, one thread, 233 MB |

Two earlier full runs were made on revisions before the last timing changes. The first stored the 8 Mi words
with none lost (peak fill 20, 65,170 refreshes) and was stopped during its read-back because the RTL had
changed. The second passed all five checks in 553 s. The figures above are from the run of the final
revision.

## Unit bench

`tb/unit/spy/run.sh` takes 4 to 7 s and ends with `31 passed, 0 failed`. Its cases are listed in the spy
capture guide (Verification). Lines from the log:

```
tb: SPY_STATUS 00000012, SPY_COUNT 30000, SPY_LOST 0, SPY_FIFO_PEAK 18
tb: START acknowledged in clk_core cycle 16093, last hit skipped -1, first stored 16109
tb: overflow SPY_STATUS 00000016, SPY_COUNT 20000, SPY_LOST 732, SPY_FIFO_PEAK 513
tb: PASS SDRAM model: 0 timing or protocol errors, 754 refreshes
```

Two faults were planted in copies of the RTL (`SPY_RTL=<copy> tb/unit/spy/run.sh`):

| Planted fault | Result |
|---|---|
| refresh interval 7,800 cycles instead of 780 | first copy not caught, see below; after the fix `sdram: ERROR at 271124000 ns: no auto refresh for 70320.0 ns`, 29 passed, 2 failed |
| read capture one cycle early (READ_LATENCY 2) | 24 passed, 7 failed, every read-back comparison fails |

The first refresh plant passed every check. The refresh counter was 10 bits wide, so the parameter 7,800 was
cut to 632 and the device was refreshed more often, not less. The counter width is now derived from the
interval, and the same plant is caught by the model's refresh gap check.

## Timing out of context and on the pins

`tb/unit/spy/timing.sh 1 2 3 4` synthesizes `spy_capture` alone with `synth_ecp5` and places and routes it
with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static` at 133 MHz for
clk_sdram, 107 MHz for clk_core and 167 MHz for clk_eth. Out of context the pin cells cannot be placed, so
the script then places the same RTL in the wrapper `tests/cases/spy/spy_pins_timing.sv` on the bank 1 SDRAM
pins of the board pinout (`tests/cases/spy/spy_pins_timing.lpf`), with the same clocks and without the
out-of-context option.

| Revision | Run | clk_sdram | clk_core | clk_eth | Limiting path |
|---|---|---|---|---|---|
| first | out of context, seed 1 | 73.2 MHz | 151.3 | | spy FIFO EBR output through the entry decode and the command choice to the FIFO pop, one cycle |
| stage register, request register | out of context, seed 1 | 115.2 MHz | 149.0 | 261.5 | request row compare, command choice and bank state update in one cycle |
| one command in two cycles | out of context, seeds 1 to 4 | 134.0 to 153.8 MHz | 154.2 to 177.3 | 257.3 to 270.3 | seed 2 at 134.0: read room sum into the read address enable |
| read room check registered | out of context, seeds 1 to 4 | 141.4 to 154.3 MHz | 154.4 to 162.4 | 240.7 to 250.3 | remaining-word count to the read address enable, 7.07 ns |
| read room check registered | on the pins, seed 1 | 107.6 MHz | 155.6 | 129.1 | command choice to the data output register in the I/O cell, 7.22 ns of logic and 1.97 ns of routing to the top edge |
| fabric command register ahead of the pin registers, final | out of context, seeds 1 to 4 | 155.9, 147.7, 150.6, 138.8 MHz | 159.6 to 177.9 | 200.6 to 220.7 | remaining-word count to the read address enable, 7.20 ns |
| final | on the pins, seeds 1 to 4 | 144.4, 141.8, 139.1, 140.8 MHz | 159.6 to 168.5 | 183.1 to 195.7 | command choice to the data enable count and the fabric command register, 6.9 to 7.2 ns |

The first version fed the output of the spy FIFO straight into the controller. A stage register in the
control block and a one-entry request register in the controller cut that path. The second limit was the
bank state: the command, chosen from the request and the bank rows, also loaded the bank row, the spacing
counts and the look-ahead registers in the same cycle. The controller now issues at most one command in two
cycles and updates its bank state from the registered command, which costs no bandwidth because a burst of
two already takes two cycles of the data bus.

On the pins the command choice had to reach the I/O registers on the top edge in the same cycle. A fabric
register now holds the command, address and write data for one cycle ahead of the I/O registers, and the
data enable and the read capture count one cycle more. In every pin run nextpnr packs 37 I/O cells: 20 with
command and address output registers, 16 data pins with both an input and an output register
(`IREG_OREG`), and the ODDRX1F of `sdram_clk`.

In the first pin run clk_eth reached only 129.1 MHz because the wrapper folded `spy_word` straight from the
readout FIFO, whose EBR has no output register (4.26 ns clock to out). The wrapper now registers it first,
as the host link must.

Size of the final revision, out of context, seed 1: 1,753 LUT4 (350 in 175 CCU2C, 48 in 8 DPR16X4),
1,001 FF, 2 DP16KD. Yosys reports 1,399 LUT4, 175 CCU2C, 8 DPR16X4, 1,085 TRELLIS_FF (52 of them I/O
registers) and 2 DP16KD before the pin cells are dropped. An earlier revision gave 556 LUT4, 21 CCU2C and
363 FF for the controller alone. Against the plan of 4,600 LUTs and 8 EBR for the host, Ethernet and SDRAM
shell together, the spy path takes about 38% of the LUTs and 2 EBR.

## Not checked

- The pin run times the paths into the I/O registers, but nextpnr does not time the pads, so the SDRAM
  budget in the timing budgets guide still rests on assumed figures, and the output enable path has not
  been read from a routed design of the whole board.
- The testbench delays the SDRAM clock by 4 ns, the shortest round trip of the budget. The longest round
  trip (6 ns) was not simulated.
- The full-length run was made once, on seed-fixed random traffic.
