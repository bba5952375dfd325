# Units timed alone

Each unit is synthesized as the shell and the cores are, with `synth_ecp5 -nowidelut` (Yosys 0.69), and
placed and routed alone with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 8 --placer static`)
against clocks a third faster than their own:

| Clock | On the board | Target alone |
|---|---|---|
| clk_core | 80 MHz | 107 MHz |
| clk_rx, clk_out | 120 MHz | 160 MHz |
| clk_eth, clk_eth_rx | 125 MHz | 167 MHz |
| clk_sdram | 100 MHz | 133 MHz |

The board receiver, the spy capture on its SDRAM pins and the host link hold I/O primitives that nextpnr
packs only next to a top-level pin, so they are placed in wrappers on their board pins
(`tests/cases/rx/board_rx_timing.sv`, `tests/cases/spy/spy_pins_timing.sv` and
`tests/cases/host/host_link_timing.sv`, each with the LPF of the same name). The other units are placed
out of context, and the spy capture is placed out of context as well, without its pin primitives. The
core of variant A is synthesized by `flow/synth_core.sh`.

You run them with `flow/unit_timing.sh <folder> <unit|all> [seed ...]`. The seeds of a unit run side by
side, at most five at a time. For every seed and clock the script prints Fmax, the target and the two
ends of the limiting path with its logic and routing delay, and for every unit a size line. It gathers
these lines in `<folder>/summary.txt`. Fmax is taken from the nextpnr report and must agree with the last
Max frequency line of the log, and every clock must be constrained to its target and have a limiting path
of its own. The script exits with 0 when every clock is met, with 2 when one is missed, and with 1 when a
tool, report, clock or path is missing or nextpnr stops on any error other than a missed clock.

## Runs without wide muxes

Every run used the working tree on the commit named, with the files of the unit as committed unless the
table names an uncommitted file. The shell units were timed once as committed, then again after the fixes
described below.

| Unit | Working tree on | Clock, target | Fmax, seeds 1 to 4 | Met |
|---|---|---|---|---|
| board receiver | 8952aa1, shell as committed | clk_rx 160 MHz | 142.7, 138.9, 132.6, 126.3 MHz | no |
| board receiver | 8952aa1, shell as committed | clk_core 107 MHz | 181.0, 176.9, 192.8, 187.7 MHz | yes |
| board receiver, decoder classes registered | 8952aa1 with `rtl/rx/dec8b10b.sv` and `rtl/rx/lane_rx.sv` as committed in 7f9fcb7 | clk_rx 160 MHz | 176.1, 170.5, 172.8, 178.9 MHz | yes |
| board receiver, decoder classes registered | as above | clk_core 107 MHz | 175.6, 174.8, 196.7, 205.5 MHz | yes |
| calibration unit | 8952aa1, as committed | clk_core 107 MHz | 114.1, 121.6, 123.1, 112.7 MHz | yes |
| packet builder | 8952aa1, as committed | clk_core 107 MHz | 119.1, 111.0, 135.3, 125.3 MHz | yes |
| packet builder | 8952aa1, as committed | clk_out 160 MHz | 189.7, 190.0, 192.6, 192.4 MHz | yes |
| spy capture, out of context | 8952aa1, as committed | clk_sdram 133 MHz | 139.3, 138.9, 122.3, 139.4 MHz | no |
| spy capture, out of context | 8952aa1, as committed | clk_core 107, clk_eth 167 MHz | 137.1 to 156.2 and 207.6 to 229.9 MHz | yes |
| spy capture on its pins | 8952aa1, as committed | clk_sdram 133 MHz | 128.3, 130.1, 123.8, 130.7 MHz | no |
| spy capture on its pins | 8952aa1, as committed | clk_core 107, clk_eth 167 MHz | 131.6 to 150.1 and 189.2 to 194.7 MHz | yes |
| spy capture, out of context, page lookup registered | 8952aa1 with `rtl/host/sdram_ctrl.sv` as committed in 7f9fcb7 | clk_sdram 133 MHz | 143.0, 145.9, 150.9, 150.3 MHz | yes |
| spy capture, out of context, page lookup registered | as above | clk_core 107, clk_eth 167 MHz | 156.5 to 173.4 and 212.8 to 232.0 MHz | yes |
| spy capture on its pins, page lookup registered | as above | clk_sdram 133 MHz | 144.1, 134.2, 144.8, 135.4 MHz | yes |
| spy capture on its pins, page lookup registered | as above | clk_core 107, clk_eth 167 MHz | 152.8 to 164.9 and 190.2 to 195.5 MHz | yes |
| window builder | 8952aa1, as committed | clk_core 107 MHz | 102.4, 98.0, 97.7, 101.8 MHz | no |
| splitter | 8952aa1, as committed | clk_core 107 MHz | 118.4, 113.1, 112.9, 114.6 MHz | yes |
| extractor | 8952aa1, as committed | clk_core 107 MHz | 111.6, 98.8, 105.9, 110.5 MHz | no |
| strip array, variant A | 8952aa1, as committed | clk_core 107 MHz | 125.6, 131.9, 129.2, 126.6 MHz | yes |
| strip array, variant B | 8952aa1, as committed | clk_core 107 MHz | 110.2, 115.5, 119.8, 112.1 MHz | yes |
| core of variant A | 8952aa1 with `rtl/core/core_regs.sv` | clk_core 107 MHz | 87.3, 89.6, 85.5, 82.0 MHz | no |
| host link on its RGMII pins | 8952aa1, as committed | clk_eth 167 MHz | 145.8, 141.3, 145.8, 139.7 MHz | no |
| host link on its RGMII pins | 8952aa1, as committed | clk_eth_rx 167, clk_core 107, clk_sdram 133 MHz | 206.7 to 244.0, 129.0 to 138.8 and 182.0 to 208.5 MHz | yes |

### Board receiver

Without wide muxes the 8b/10b decoder of a lane was ten LUT levels deep from the character register
`char_code` to the character flags (`ch_invalid`, `ch_comma`, `ch_marker`), because the running disparity
entered at the start of the decoder and every flag depended on it. Every seed ended on this path:

```
Info: 2.19 ns logic, 5.72 ns routing
ERROR: Max frequency for clock                             'clk_rx': 126.26 MHz (FAIL at 160.00 MHz)
```

A first attempt decoded each character at both disparities, registered both results and let the
disparity pick one of them. It reached 148.0, 146.6, 144.7 and 147.0 MHz on seeds 1 to 4, because one
decoder alone was still eight levels deep. The decoder is now split in two halves in `rtl/rx/dec8b10b.sv`.
`dec8b10b_classify` finds the classes of the 6b and 4b sub-blocks, which do not depend on the disparity,
and the lane registers them. `dec8b10b_check` applies the disparity and the character rules in the next
cycle, so the disparity loop closes over this half alone. `dec8b10b` joins the two halves without a
register, and the decoder bench still checks every code word at both disparities through the same logic.
The limiting path of clk_rx is now the classification itself or the comma count of the lane state
machine, with 4.1 to 4.3 ns of routing.

The lane is one clk_rx cycle longer. The receive path of the latency budget then takes 7 clk_rx cycles
(58.3 ns) to the FIFO write and 195.8 ns in all, 7.83 crossings, so a word whose last bit arrives by
crossing N + 36 still reaches its window builder before bin N closes at N + 44.

### Spy capture

In clk_sdram the command choice compared the row of the request with the open row of its bank, through a
4:1 bank select and a 13-bit compare, before it chose between READ or WRITE, PRECHARGE and ACTIVE and
formed the command and the address. That was nine LUT levels from `request_addr` to `cmd_next` and
`a_next`, with about 6 ns of routing:

```
ERROR: Max frequency for clock '$glbnet$clk_sdram_pin$TRELLIS_IO_IN': 123.76 MHz (FAIL at 133.01 MHz)
```

`sdram_ctrl` now registers this lookup a cycle ahead (`page_open`, `page_hit`). The lookup takes the bank
state as the registered command `last_cmd` will leave it, so it equals the bank state of the command
cycle and the command sequence does not change. It is made for the write and the read address alike,
because `write_valid` carries the limit compare of the spy control, and `request_write` picks the result.
A check that is left out of synthesis compares the registered lookup with the bank state in every cycle.
With the ACTIVE term planted out of the lookup it stops the spy bench with an error, and the bench fails.
clk_sdram is now limited on the pins by the spy control (`limit` and `remaining` into the read address and
the FIFO hold) and by the command choice after the lookup, at 134.2 MHz on seed 2.

```
Info: Max frequency for clock '$glbnet$clk_sdram_pin$TRELLIS_IO_IN': 144.82 MHz (PASS at 133.01 MHz)
```

### Before and after

| Unit, clock | With wide muxes (earlier rows) | Without, as committed | Without, after the fix |
|---|---|---|---|
| board receiver, clk_rx 160 MHz | 183.5 to 197.9 MHz (987b9e0) | 126.3 to 142.7 MHz | 170.5 to 178.9 MHz |
| spy capture out of context, clk_sdram 133 MHz | 138.8 to 155.9 MHz (987b9e0) | 122.3 to 139.4 MHz | 143.0 to 150.9 MHz |
| spy capture on its pins, clk_sdram 133 MHz | 139.1 to 144.4 MHz (987b9e0) | 123.8 to 130.7 MHz | 134.2 to 144.8 MHz |

Both fixes were checked on the working tree with these three files changed. The receiver benches pass
(38 checks in five Verilator benches and 33 in the four Icarus benches), the spy bench passes 31 of
31, both variants lint without findings, and the receiver's planted faults D1 to D4, B1 to B5 and B10 of
`tb/unit/rx/mutate.sh` are still caught. The CI set of top-level cases passes 32 of
32 on 8952aa1 with only these three files changed (1,413 s, one case at a time), and the Icarus run of
`smoke_idle` on the whole board passes its 12,764 checks.

### Units that miss on 8952aa1

The shell units meet every clock on all four seeds. Three units of the core and the host link miss:

- The window builder misses on every seed, by 0.89 ns at worst (97.7 MHz on seed 3). The path runs from
  the inverted timebase copy `bx_n` through the read address subtraction and the accept decision into
  `bus_valid`, ten LUT levels and a carry chain with 7.1 to 7.5 ns of routing. With wide muxes it reached
  123.2 MHz (c4ad06b).
- The extractor misses on seeds 2 and 3, by 0.78 and 0.10 ns. The next pick slot addresses the lead and
  cut LUT RAMs, whose outputs decide the push into `queue_count`.
- The core of variant A misses on every seed, by 2.85 ns at worst (82.0 MHz on seed 4). Seeds 1 and 2
  end on the extractor's slot counter `cur_slot`, which drives the read-slot copies of the whole strip
  array, and seeds 3 and 4 on the array's cluster outputs into the first stage of the six splitters, with
  8.8 to 9.4 ns of routing. These are the paths of known issue 1 of the README.
- The host link misses clk_eth on every seed, by 1.17 ns at worst (139.7 MHz on seed 4), on the frame
  parser (`parse_udp`) and the header select, with 5 to 5.4 ns of routing. It missed with wide muxes too.

### Limiting paths

| Unit | Clock | Limiting paths of seeds 1 to 4 |
|---|---|---|
| board receiver, fixed | clk_rx | `char_code` into the registered classes (seeds 1, 3, 4), `comma_count` into `byte_count` (seed 2) |
| board receiver, fixed | clk_core | the serial load of the wrapper, or the snapshot state, into `rdata` |
| calibration unit | clk_core | table EBR output into `reg_rdata` (seeds 1, 2, 4, 5.16 ns of logic), `s1_word` into `frozen` (seed 3) |
| packet builder | clk_core | the `count` registers into the lane RAMs, 5.5 to 7.2 ns of routing |
| packet builder | clk_out | `count_slot` into `used`, or the lane RAM into `q_hold` |
| spy capture, fixed | clk_sdram | `request_addr` into `page_hit`, `remaining` into `read_running`, the wait counts into `last_addr` |
| spy capture, fixed | clk_core | `pending_lost` into `core_running` in the spy writer |
| window builder | clk_core | `bx_n` into `bus_valid`, as above |
| splitter | clk_core | `s1_precedes` into `s2_split`, about 3 ns of logic |
| extractor | clk_core | the next pick slot into `queue_count`, as above |
| strip array A | clk_core | `near_any` into the cut-offset LUT RAM (seeds 1, 4), the read slot into `pair_time` (seeds 2, 3) |
| strip array B | clk_core | the chosen time of a neighbour into `held_valid`, or the newest end time into `unpaired` |
| core of variant A | clk_core | `cur_slot` of the extractor into the array's `read_slot` copies (seeds 1, 2), the array's cluster outputs into `s1_first` of the splitters (seeds 3, 4) |
| host link | clk_eth | `parse_udp` of the frame handler, and the clk_eth reset into `header_select` (seed 2) |
| host link | clk_core | the bridge address into the answer registers |

### Size without wide muxes

LUT4 counts the LUT4 cells of the netlist, and every CCU2C holds two more LUTs. The board receiver and the
host link are counted in their wrappers, whose serial load registers add to the FF count.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | Plan, LUTs and EBRs |
|---|---|---|---|---|---|---|
| board receiver (4 lanes), fixed, in its wrapper | 2,165 | 154 | 52 | 1,819 | 0 | 2,600 and 4 |
| calibration unit | 1,187 | 200 | 18 | 866 | 23 | 1,900 and 24 |
| packet builder | 1,023 | 81 | 4 | 730 | 8 | 2,600 and 8 with the output lanes |
| spy capture, out of context, fixed | 1,289 | 175 | 8 | 1,005 | 2 | 4,600 and 8 for the host, Ethernet and SDRAM shell |
| spy capture on its pins, fixed | 1,246 | 175 | 8 | 1,314 | 2 | as above |
| host link, in its wrapper | 2,434 | 514 | 3 | 2,778 | 3 | as above |
| window builder | 1,211 | 21 | 0 | 539 | 2 | 1,200 and 2 |
| splitter (one) | 1,541 | 255 | 0 | 388 | 0 | 1,300 and 1 |
| extractor | 411 | 21 | 35 | 207 | 0 | |
| strip array, variant A | 15,686 | 1,143 | 655 | 9,514 | 0 | 14,080 and 0 |
| strip array, variant B | 13,618 | 2,458 | 591 | 9,839 | 0 | 14,080 and 0 |
| core of variant A | 27,941 | 1,919 | 702 | 15,186 | 8 | 26,680 and 14 |

The fixes cost 64 LUT4 and 104 FF in the four lanes of a board receiver, and 148 LUT4 and 4 FF in the
SDRAM controller.

### Core units and host link on 419f6e3

The host link, the extractor, the splitter, the window builder, both strip arrays and the core of variant A
were timed again on the working tree on 419f6e3, in which `rtl/core/core_top.sv`, `rtl/core/extractor.sv`,
`rtl/core/splitter.sv` and `rtl/core/strip_array.sv` were not yet committed. The host link (98d19d3) and
the window builder (43f06fe) were timed as committed.

| Unit | Clock, target | Fmax | Met | Limiting path |
|---|---|---|---|---|
| host link on its RGMII pins | clk_eth 167 MHz | 181.2, 181.8, 178.1, 178.1 MHz | yes | frame handler read offset and header index into the receive buffer output register and the header entry |
| host link on its RGMII pins | clk_eth_rx 167, clk_core 107, clk_sdram 133 MHz | 207.0 to 233.9, 177.3 to 187.0 and 194.1 to 230.6 MHz | yes | the bridge address or count into the answer registers |
| window builder | clk_core 107 MHz | 117.2, 116.7, 116.8, 117.9 MHz | yes | the bin counts into themselves and into `bus_time` |
| splitter | clk_core 107 MHz | 118.0, 113.6, 106.8, 109.4 MHz | no, seed 3 | `s1_precedes` into `s2_split` |
| extractor | clk_core 107 MHz | 103.6, 105.4, 108.5, 102.3 MHz | no, seeds 1, 2, 4 | `cur_slot` into `queue_count` |
| strip array, variant A | clk_core 107 MHz | 123.2, 124.9 MHz | yes | `emitted` of a cell into `near_any` |
| strip array, variant B | clk_core 107 MHz | 124.6, 118.9 MHz | yes | the chosen time of a neighbour into `held_valid`, and the newest end time into `cand_q` |
| core of variant A | clk_core 107 MHz | 93.2, 83.8 MHz | no | `cur_slot` into a read-slot copy of the array (seed 1), `bx_n` of window builder 2 into its bin counts (seed 2) |

```
Info: Max frequency for clock   '$glbnet$clk_eth_pin$TRELLIS_IO_IN': 178.09 MHz (PASS at 167.00 MHz)
ERROR: Max frequency for clock 'clk': 83.81 MHz (FAIL at 107.01 MHz)
Info: 2.81 ns logic, 9.13 ns routing
```

The host link now meets clk_eth with at least 0.37 ns to spare, and the window builder meets on every
seed. The extractor still misses by 0.43 ns at worst (seed 4) and the splitter by 0.02 ns on seed 3. The
core of variant A misses by 2.59 ns at worst. Its two seeds end on routes of 8.5 and 9.1 ns across the
core, from the extractor's slot counter to the strip array and from a window builder's inverted timebase
copy to its bin counts, so routing, not logic depth, is its limit.

| Unit, tree | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|
| host link in its wrapper, 419f6e3 | 2,325 | 539 | 3 | 2,918 | 3 |
| window builder, 419f6e3 | 1,221 | 27 | 0 | 563 | 2 |
| splitter (one), 419f6e3 with changes | 1,809 | 199 | 0 | 391 | 0 |
| extractor, 419f6e3 with changes | 456 | 21 | 35 | 204 | 0 |
| strip array, variant A, 419f6e3 with changes | 15,705 | 1,143 | 655 | 9,750 | 0 |
| strip array, variant B, 419f6e3 with changes | 13,603 | 2,458 | 591 | 10,199 | 0 |
| core of variant A, 419f6e3 with changes | 30,494 | 1,947 | 702 | 15,534 | 8 |

### Not checked

Hold was not analysed, and no unit was placed with the rest of the shell in these runs. The strip arrays
and the core of variant A were placed on two seeds on 419f6e3, not four.

## Core units on 990fd2f

The extractor, the splitter and the variant A core were timed again on 990fd2f with `flow/unit_timing.sh`
(seeds 1 and 2, clk_core 107 MHz), beside other runs on a loaded machine.

| Unit | Fmax, seeds 1 and 2 | Met | Limiting path |
|---|---|---|---|
| extractor | 102.6, 103.1 MHz | no | `cur_slot` through the plane search into `queue_count` and `queue_head` |
| splitter | 114.6, 108.1 MHz | yes | `s1_precedes` into `s2_split` |
| core of variant A | 88.8, 96.7 MHz | no | a window builder's crossing count into its bin count enable; `cur_slot` into `cur_taken` |

A further change was built on the same tree and dropped. The extractor formed the queue head and count for
zero, one and two planes retired and let the search select one (late select), and each window builder bin
took its count enable from its own full flag instead of the count selected from the ring. The extractor
alone then reached 107.0 and 109.5 MHz and the window builder 116.0 and 117.2 MHz, and the core of
variant A 89.9 and 88.6 MHz. On the eight locked runs of the release map variant A reached 86.0, 87.6,
86.1 and 85.3 MHz on clk_core, and variant B 81.8, 86.8, 81.9 and 76.9 MHz, where 990fd2f has 83.3
to 88.5 MHz on every run. Variant B seed 4 ended on the extractor's `cur_slot` into its `cluster_inc`
register with 10.99 ns of routing. Since the full device lost a seed, the release keeps the RTL of 990fd2f.
A first form of the builder change gave each bin its own incrementer, which added 953 LUT4 to the core and
brought the core of variant A alone to 81.6 and 73.8 MHz.

## Earlier runs with wide muxes

Each unit was synthesized with `synth_ecp5` and placed and routed alone with nextpnr-ecp5 (`--85k
--package CABGA554 --speed 8`) against a clock a third faster than its own: 107 MHz for clk_core units,
160 MHz for clk_rx and clk_out. The RTL of each run is the one committed in the commit named in the table.
The board receiver contains DELAYF and IDDRX2F, which nextpnr will only pack next to a top-level pin, so it
was timed in a wrapper on the board 0 pins (`tests/cases/rx/board_rx_timing.sv`) instead of out of context.
The packet builder was timed alone, and its ODDRX2F gearing in a placed run with PLL A on the bank 3 pins.

| Unit | Commit | Clock, target | Fmax on seeds or attempts | Met |
|---|---|---|---|---|
| board receiver (4 lanes), 512-entry EBR lane FIFOs | 73d9bdc | clk_rx 160 MHz | 187.5 to 195.0 MHz, seeds 1 to 4 | yes |
| board receiver (4 lanes), 512-entry EBR lane FIFOs | 73d9bdc | clk_core 107 MHz | 172.8 to 188.8 MHz, seeds 1 to 4 | yes |
| board receiver (4 lanes), 16-entry LUT RAM lane FIFOs | 987b9e0 | clk_rx 160 MHz | 183.5 to 197.9 MHz, seeds 1 to 4 | yes |
| board receiver (4 lanes), 16-entry LUT RAM lane FIFOs | 987b9e0 | clk_core 107 MHz | 205.6 to 245.9 MHz, seeds 1 to 4 | yes |
| calibration unit | 7ebc464 | clk_core 107 MHz | 116.6 to 123.9 MHz, seeds 1 to 4 and the static placer | yes |
| window builder | c4ad06b | clk_core 107 MHz | 123.2 MHz | yes |
| strip array, variant A | c4ad06b | clk_core 107 MHz | 101.1, 110.2, 111.4 MHz on three successive versions | yes |
| strip array, variant A, read copies loaded per group | 987b9e0 | clk_core 107 MHz | 127.0 and 126.8 MHz, seeds 1 and 2 | yes |
| splitter | c4ad06b | clk_core 107 MHz | 112.5, 111.0 MHz | yes |
| extractor | c4ad06b | clk_core 107 MHz | 60.3, then 115.1 MHz after the picker was rewritten | yes |
| strip array, variant B | c4ad06b | clk_core 107 MHz | 93.1 MHz | no |
| strip array, variant B, ends on board 2k + e, pair mean registered | 987b9e0 | clk_core 107 MHz | 121.6 and 115.9 MHz, seeds 1 and 2 | yes |
| packet builder | e860cda | clk_out 160, clk_core 107 MHz | 180.5 to 198 and 129 to 134 MHz, seeds 1 to 4 | yes |
| output gearing with PLL A | e860cda | clk_out 120 MHz placed | 191.7 MHz | yes |
| spy capture (`tb/unit/spy/timing.sh`) | 987b9e0 | clk_sdram 133, clk_core 107, clk_eth 167 MHz | 138.8 to 155.9, 159.6 to 177.9 and 200.6 to 220.7 MHz, seeds 1 to 4, static placer | yes |
| spy capture on its SDRAM pins (`tests/cases/spy/spy_pins_timing.sv`) | 987b9e0 | clk_sdram 133, clk_core 107, clk_eth 167 MHz placed | 139.1 to 144.4, 159.6 to 168.5 and 183.1 to 195.7 MHz, seeds 1 to 4 | yes |
| host link on its RGMII pins (`tests/cases/host/host_link_timing.sv`) | 987b9e0 | clk_eth 167 MHz placed | 164.4, 155.9, 158.1 and 162.6 MHz, seeds 1 to 4, static placer | no |
| host link on its RGMII pins, as above | 987b9e0 | clk_eth_rx 167, clk_core 107, clk_sdram 133 MHz placed | 213.8 to 254.6, 162.8 to 179.5 and 218.6 to 244.7 MHz, seeds 1 to 4 | yes |
| host link on its RGMII pins, reset and spy read fixes | adbbbd5 | clk_eth 167 MHz placed | 149.0, 157.0, 156.7 and 155.8 MHz, seeds 1 to 4, static placer | no |
| host link on its RGMII pins, reset and spy read fixes | adbbbd5 | clk_eth_rx 167, clk_core 107, clk_sdram 133 MHz placed | 205.9 to 234.6, 143.8 to 151.8 and 213.5 to 226.5 MHz, seeds 1 to 4 | yes |

The limiting paths:

- Calibration unit: the table EBR output (4.26 ns clock to out, no output register) through the host read
  multiplexer to `reg_rdata`, 8.1 to 8.6 ns. The histogram increment alone reaches 163 MHz.
- Strip array A: the plane read, from the pick register through the cut-offset LUT RAM and the cell select
  to the gather register, 1.65 ns of logic and 7.32 ns of routing. The first version failed on the search
  for the cut point of long runs across all 16 groups, and half of that search moved into the cycle before.
- Strip array B: the adder of the pair mean feeding the link comparator in one cycle. After the fix
  described below, seed 1 is limited by the registered mean through the link compare and the reach of the
  neighbours into `held_valid` (8.23 ns), and seed 2 by the sum of the UNPAIRED counts (8.62 ns).
- Splitter: the minimum and maximum select, the spread subtraction and the compare with SPLIT_LIMIT.
- Spy capture: in clk_sdram the spy read request, from the remaining-word count through the read room check
  to the enable of the address counter, 7.20 ns on seed 4, and on the pins the command choice into the
  fabric command register. Out of context the I/O register attribute, the ODDRX1F of `sdram_clk` and the
  data tristate drivers are left out, since they need pins, and the FF count excludes the 16 data output
  registers. The pin wrapper places them in 37 I/O cells. Earlier versions and their limits are in
  `runs/spy/record.md`.
- Host link: clk_eth has no single limiting path left. After the reset and spy read fixes, three seeds end
  on the clk_eth reset into the header byte registers or the reply data select (6.38 to 6.71 ns) and seed 2
  on the header index through the header table (6.37 ns), with 64 to 77% routing. In clk_core the reset
  decode from `reg_addr` through the bridge launch term limits every seed.

### Size against the plan

| Unit | LUT4 | CCU2C | LUT RAM | FF | EBR | Plan, LUTs and EBRs |
|---|---|---|---|---|---|---|
| board receiver (4 lanes), 512-entry EBR lane FIFOs | 2,482 | 340 LUTs inside | 16 DPR16X4 | 1,469 | 4 | 2,600 and 4 |
| board receiver (4 lanes), 16-entry LUT RAM lane FIFOs | 2,624 | 308 LUTs inside | 52 DPR16X4 (36 in the lane FIFOs) | 1,713 | 0 | 2,600 and 4 |
| calibration unit | 1,802 (1,695 with -nowidelut) | 400 LUTs inside | 36 | 866 | 23 | 1,900 and 24 |
| strip cell | 110 | 9 | 5 | 58 | 0 | 110 |
| strip array, variant A | 16,267 | 1,143 | 655 | 9,394 | 0 | 14,080 and 0 |
| strip array, variant B | 13,846 | 2,458 | 591 | 9,839 | 0 | 14,080 and 0 |
| splitter (one) | 1,745 | 255 | 0 | 388 | 0 | 1,300 and 1 |
| window builder | 1,326 | 21 | 0 | 507 | 2 | 1,200 and 2 |
| core of variant A | 28,165 | 1,883 | 702 | 14,932 | 8 | 26,680 and 14 |
| packet builder and gearing | 1,132 | 81 | 4 | 728 | 8 | 2,600 and 8 |
| spy capture, out of context | 1,753 | 350 LUTs inside | 8 DPR16X4 (48 LUTs inside) | 1,001 | 2 | 4,600 and 8 for the host, Ethernet and SDRAM shell |
| host link, out of context | 2,415 | 502 | 3 DPR16X4 | 2,352 | 3 | 4,600 and 8 for the host, Ethernet and SDRAM shell |

The strip array is over its estimate by about 2,200 LUT4 plus its carry cells and the plane memory: each
cell keeps 16 planes in 5 LUT RAMs and adds about 17 LUT4 of per-strip array logic. Nothing was padded or cut
to match the estimates.

### Variant B strip array at 107 MHz

The variant B array was synthesized with `synth_ecp5` (Yosys 0.69) with VARIANT=1, C=4 and STRIPS=64, and
placed and routed alone with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 8 --freq 107
--out-of-context --placer static`), seeds 1 and 2 side by side. Every version below carries the new end
mapping, in which board 2k + e reads end e of strips 32k to 32k + 31.

The mapping alone did not close the array. Its compare cycle still added the two end times of a strip and
compared the mean with the right neighbour's mean in the same cycle:

```
Info: routing 1.90 5.56 Net cand_time[440] (49,21) -> (64,28)
Info: setup 0.00 9.86 Source g_strip[48].u_cell.link_TRELLIS_FF_Q.M
Info: 3.50 ns logic, 6.36 ns routing
```

A variant B cell now registers its pair mean and the limit, mean plus W, in the compare cycle, and forms the
link from these registers in the emission cycle as two compares against the neighbour's mean and limit. The
rule is unchanged, so the model and the latency table stay as they are. The adder then left the critical
path, but seed 1 fell to 92.7 MHz on the plane read, whose first net alone took 3.0 ns:

```
Info: routing 3.03 3.43 Net read_slot[0][0] (55,59) -> (13,37)
Info: 1.29 ns logic, 9.50 ns routing
```

Synthesis had merged the 16 per-group copies of the read slot, pick type and pick rank into one, because
they were identical registers, so one register fanned out across the die again. Each group now loads its copy
only when the pick is its own or that of the group below, which are the only cycles in which it reads the
copy. The copies then differ and stay apart (120 more FF). The copies of the write slot and of the two
window settings are still merged, which did not limit either seed.

| Version | Seed 1 | Seed 2 | Limiting path |
|---|---|---|---|
| old mapping, c4ad06b | 93.1 MHz | not recorded | pair mean into the link compare |
| new mapping | 101.4 MHz | 96.3 MHz | pair mean into the link compare |
| pair mean and limit registered | 92.7 MHz | 106.0 MHz | plane read from the merged read slot |
| read copies loaded per group | 121.6 MHz | 115.9 MHz | link compare into the emission, UNPAIRED sum |

The last version meets 107 MHz on both seeds. The per-group copies are shared with variant A, whose array
was timed again in the same way. It reaches 127.0 and 126.8 MHz on seeds 1 and 2 (111.4 MHz in the earlier
row) with 16,309 LUT4, 1,143 CCU2C, 655 LUT RAM and 9,514 FF. Seed 1 is limited by the plane read and seed 2
by the cut search into the cut-offset LUT RAM. Hold was not analysed, because nextpnr prints no hold figure for this device. Neither array was placed with the fixed
shell in these runs, and seeds 3 and 4 were not run.

### Host link at 167 MHz

`host_link` was synthesized alone with `synth_ecp5` (Yosys 0.69) and, inside the wrapper
`tests/cases/host/host_link_timing.sv` with `tests/cases/host/host_link_timing.lpf`, placed and routed with
nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 8 --placer static --freq 167`). The wrapper keeps the
RGMII and MDIO ports on their board pins, because nextpnr packs an IDDRX1F only next to a top-level input
(`ERROR: IDDRX1F 'u_rgmii_rx.g_pin[4].u_iddr' D input must be connected only to a top level input` with
`--out-of-context`). The other ports are loaded serially and folded into one pin per clock, as for the board
receiver. The placed wrapper takes 3,815 TRELLIS_COMB, 2,668 TRELLIS_FF, 3 DP16KD and 3 TRELLIS_RAMW.

The first version reached 106.2 MHz on clk_eth. Most of its long paths were arithmetic on held frame fields
that fed the handler state in the same cycle, so each check or sum now has a register of its own and is
ready before the state that uses it. The receive and transmit buffers read through the EBR output register.
Range tests inside functions synthesized to carry chains, so the reply place of each parsed byte and the
source of each header byte are looked up in constant tables.

| Step (of 22 runs on seed 1) | clk_eth, seed 1 | Limiting path after the step |
|---|---|---|
| first version | 106.2 MHz | spy range check (33-bit add) into the reply registers |
| frame checks registered | 109.0 MHz | receive buffer output (4.26 ns) into the IPv4 header sum |
| EBR output registers | 121.6 MHz | end of frame sums in `mac_tx` at the start |
| reply place found a cycle ahead | 130.7 MHz | address decode into the handler state |
| sums folded in later cycles | 148.9 MHz | spy range check |
| spy range check registered | 153.2 MHz | echo copy end compare into the reply |
| receive position kept as a register | 163.9 MHz | ICMP checksum update |
| MDC edges decoded a cycle early (seeds 2 to 4: 156.5, 159.2, 166.0 MHz) | 159.0 MHz | reply place, range tests built as carry chains |
| reply place from a table | 165.7 MHz | echo length adder shared with the length check |
| header source from a table, receive flags registered | 164.4 MHz | see the limiting paths above |

The last version misses 167 MHz on all four seeds, by 0.43 ns at worst (seed 2), and meets the 125 MHz of
clk_eth with at least 1.5 ns of slack. The host link was not placed with the rest of the shell in these runs,
hold was not analysed, and the RGMII input and output timing is covered only by the budget in the timing
budgets guide.

### Host link after the reset and spy read fixes

The host link was timed again in the same wrapper and with the same nextpnr options after the WAIT
access took the lane reset level from `board_rx`, the receive path reset was held until the receive FIFO
reopens, the spy read got its word register and owed word count, and `mac_tx` started with the first
header byte. The first placement of these changes reached 158.8 to 163.9 MHz on clk_eth. Three further
versions registered the field checks of the frame, the checksum terms, the reply data select, the wait
count compares and the spy drain decisions, each against the limiting path of the one before it:

| Version | clk_eth, seeds 1 to 4 | Limiting paths |
|---|---|---|
| RTL of 987b9e0, placed again in this run (seeds 1 and 2 only) | 165.3, 167.8 MHz | |
| fixes, first version | 162.1, 160.8, 163.9, 158.8 MHz | read offset into the place table, field checks into `echo_request`, checksum term into its sum |
| field checks and checksum terms registered | 143.8, 143.0, 134.7, 143.1 MHz | answer decision into the constant-zero reset of the reply data |
| reply data from a registered select | 125.4, 142.1, 121.0, 115.6 MHz | wait count compares into the reply select |
| wait compares a cycle ahead, spy drain and owed count registered | 149.0, 157.0, 156.7, 155.8 MHz | clk_eth reset and header index into the header registers |

```
Info: Max frequency for clock   '$glbnet$clk_eth_pin$TRELLIS_IO_IN': 156.99 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock  '$glbnet$clk_core_pin$TRELLIS_IO_IN': 143.82 MHz (PASS at 107.01 MHz)
```

The last version is the one committed. It misses 167 MHz by 0.72 ns at worst (seed 1) and keeps 1.2 ns
of slack at 125 MHz, which is worse than the figures of 987b9e0. Between versions the limiting path moved
among paths of 6.4 to 7 ns with 64 to 80% of their delay in routing, so the placement varies more than
the logic depth. clk_core fell from 168.8 and 171.5 MHz (987b9e0, seeds 1 and 2) to 143.8 to 151.8 MHz
on the decode of the block reset behind `reg_addr` into the bridge answer registers, and still meets
107 MHz. `host_link` alone now has 2,417 LUT4, 514 CCU2C, 2,458 FF, 3 DP16KD and 3 DPR16X4. Hold was not
analysed, the host link was not placed with the rest of the shell, and seeds 3 and 4 of 987b9e0 were not
placed again.

## Core units at S = 3

The S = 3 core was timed alone with `flow/unit_timing.sh` on two kinds of tree. The strip arrays ran on a
copy of 11fb853 with `-G S=3` added to their synthesis, whose array, cell and bin RTL is that of 0eda2fe
except for the default of S. The splitter, the extractor and the core of variant A ran on a clone of
0eda2fe. Seeds 1 and 2 were run for the latter three, seeds 1 to 4 for the arrays.

| Unit | Clock, target | Fmax | Met | Limiting path |
|---|---|---|---|---|
| strip array, variant A | clk_core 107 MHz | 114.6, 105.3, 120.5, 121.3 MHz | no, seed 2 | `emitted` of a cell into `near_last` (seed 2), a cell's bins into its link (seeds 1, 3) |
| strip array, variant B | clk_core 107 MHz | 112.8, 106.6, 98.1, 107.1 MHz | no, seeds 2, 3 | `unpaired_group` into `unpaired_count` (seeds 2, 3), a neighbour's chosen time or limit into `held_valid` |
| splitter | clk_core 107 MHz | 108.9, 118.4 MHz | yes | `s1_precedes` into `s2_split` |
| extractor | clk_core 107 MHz | 99.1, 99.0 MHz | no | `cur_slot` into `queue_count` and `queue_head` |
| core of variant A | clk_core 107 MHz | 68.6, 86.4 MHz | no | window builder 3's bin count into `bus_channel` with 12.56 ns of routing (seed 1), the extractor's `cur_slot` into a group's pick copy (seed 2) |

Three record queues were tried in the core of variant A before the one of 0eda2fe, each on seeds 1 and 2:

| Record queue | Working tree | Core of variant A | Limiting path |
|---|---|---|---|
| decision and LUT RAM write in the cycle of arrival, budgets compared in the queue | 6e211c0 | 61.7, 59.3 MHz | a splitter's `s2_median_whole` into a bank of the queue's LUT RAM, 12.7 and 13.1 ns of routing |
| as above, the budgets compared with the waiting count in the splitters a cycle ahead | working tree on 6e211c0 | 60.4, 61.3 MHz | the same, 13.5 and 13.4 ns of routing |
| an input register before the decision (L = 9), before two fixes of 0eda2fe that change no path | working tree on 6e211c0 | 84.8, 89.7 MHz | window builder and extractor, no longer the queue |

The input register is what 0eda2fe keeps; it adds one cycle to L (`doc/specification.rst`, Record timing).
In the locked runs the queue limits again through its decision and the resync mute
(`runs/release/locked_0eda2fe.md`).

Sizes, S = 3 against release 1.0 (990fd2f):

| Unit | LUT4 | CCU2C | LUT RAM (DPR16X4) | FF | LUT4 at S = 2 | CCU2C at S = 2 | FF at S = 2 |
|---|---|---|---|---|---|---|---|
| splitter (one) | 2,023 | 311 | 0 | 483 | 1,541 | 255 | 388 |
| extractor | 471 | 27 | 35 | 278 | 411 | 21 | 207 |
| strip array, variant A | 18,518 | 1,397 | 783 | 12,126 | 15,686 | 1,143 | 9,514 |
| strip array, variant B | 16,271 | 2,714 | 591 | 12,511 | 13,618 | 2,458 | 9,839 |
| core of variant A | 33,400 | 2,556 | 842 | 18,742 | 27,941 | 1,919 | 15,186 |

On the full device the core region keeps 49 % of its LUT and carry halves free in variant A and 55 % in
variant B (`runs/release/locked_0eda2fe.md`).

### Third attempt

The units changed by the third timing attempt were timed alone again with `flow/unit_timing.sh` on a
clone of 2cbc9b6 (RTL of 5a0e07f), seeds 1 and 2. The extractor did not change and was not run again.

| Unit | Fmax at 107 MHz | Met | Limiting path | Before (0eda2fe) |
|---|---|---|---|---|
| strip array, variant A | 131.0, 128.8 MHz | yes | a neighbour's link into a cell's held bin choice (seed 1), a group's pick copy into the gather (seed 2) | 114.6, 105.3 MHz |
| strip array, variant B | 99.1, 103.5 MHz | no | a neighbour's pair mean through the link and the emission into a cell's held bin choice or held valid bits, 7.2 to 7.5 ns of routing | 112.8, 106.6 MHz |
| splitter | 114.0, 112.7 MHz | yes | `s1_precedes` into `s2_split` | 108.9, 118.4 MHz |
| core of variant A | 91.5, 90.9 MHz | no | window builder 0's bin count (seed 1), a splitter's `s1_precedes` into `s2_split` (seed 2), 8.2 to 9.1 ns of routing | 68.6, 86.4 MHz |

The held bin choice takes the compare out of the limiting paths of variant A, where the link compare now
starts from registers. In variant B the emission cycle limits instead, because the removal of an emitted
hit now selects the held choice of both strip ends as well as their valid bits. The record queue no longer
appears among the limiting paths of the core of variant A.

Sizes against 0eda2fe:

| Unit | LUT4 | CCU2C | LUT RAM (DPR16X4) | FF | LUT4 at 0eda2fe | FF at 0eda2fe |
|---|---|---|---|---|---|---|
| splitter (one) | 1,906 | 311 | 0 | 483 | 2,023 | 483 |
| strip array, variant A | 21,794 | 1,397 | 783 | 13,542 | 18,518 | 12,126 |
| strip array, variant B | 19,811 | 2,722 | 591 | 14,191 | 16,271 | 12,511 |
| core of variant A | 36,204 | 3,020 | 842 | 20,681 | 33,400 | 18,742 |

The held choice costs about 3,300 LUT4 and 1,400 flip-flops in the array of variant A (26 LUT4 and 11
flip-flops a strip end) and 3,500 LUT4 and 1,700 flip-flops in that of variant B. The rest of the core of
variant A grew by about 500 flip-flops, most of them the six input register sets of the record queue.

### Floorplan of the S = 3 core

The units changed for the floorplan were timed alone with `flow/unit_timing.sh`, seeds 1 and 2 unless the
table says otherwise, each on a copy of the commit named with the unit's files as described.

| Unit | Tree | Fmax at 107 MHz | Met | Limiting path |
|---|---|---|---|---|
| strip array, variant A, held choice removed | d5a1161 | 120.1, 117.1 MHz | yes | a neighbour's bins into a cell's `link` |
| strip array, variant B, held choice removed | d5a1161 | 89.7, 114.7 MHz | no, seed 1 | a cell's `chosen_time` into its `held_valid`, 8.95 ns of routing |
| strip array, variant A, cut search split | 917aaa8 | 118.5, 120.7 MHz | yes | a cell's `held_valid` into `link` |
| strip array, variant B, cut search split | 917aaa8 | 111.8, 106.6 MHz | no, seed 2 | `chosen_time` into `held_valid` |
| splitter, area reduced | 1ef2b78 | 109.6, 107.1, 108.6, 112.4 MHz (seeds 1 to 4) | yes | `s1_precedes` into `s2_split` |
| back end (six splitters, offset register, record queue) | 98bc0be | 92.5, 93.0 MHz | no | the queue's `waiting` through the budget compare into `source_fits` |

The held choice made the array of variant A faster alone (131.0 and 128.8 MHz at 5a0e07f), but on the full
device it did not shorten the limiting paths (`runs/release/locked_5a0e07f.md`) and it took about 3,300
LUT4 of a nearly full die, so it was removed. The split cut search shortens the worst path into the cut
memory from 7.85 to 6.72 ns (A) and from 8.42 to 5.87 ns (B) on seed 1, measured from the routed SDF. It
was not the limiting path alone either before or after, and the seed-to-seed spread of the arrays is up
to 25 MHz. The splitter's area dropped from 2,528 to 2,085 LUT sites (1,906 to 1,595 LUT4, 311 to 245
CCU2C, 483 to 447 FF). Its seed 2 meets with 0.1 MHz to spare.

A record queue that decides in the cycle of its records' arrival (L = 8) was built once more, in a copy of
the tree that was not committed: the splitters form the budget at the take and compare it against four
queue limit registers, and the queue only merges, counts the records that fit and selects precomputed next
states. Its back end reached 97.8 and 98.5 MHz placed freely and 99.4 and 99.5 MHz with the splitters and
the queue in adjacent regions, limited by `s2_split` into `later_first` and by the first-stage median into
the whole-cluster fits. A trace comparison against the committed back end, one cycle apart, agreed on
300,000 cycles three times and failed on four planted faults. L = 8 would also need an extractor expiry
one cycle later, in the middle of a step, which the step-based expiry cannot give. This is the third
attempt at L = 8 (after the two of R42 at about 60 MHz), so the loss bar of variant A stays a known issue.
