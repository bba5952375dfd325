# Units timed alone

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

## Size against the plan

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

## Variant B strip array at 107 MHz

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

## Host link at 167 MHz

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

## Host link after the reset and spy read fixes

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
