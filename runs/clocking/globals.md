# Global clock order

## Fault in the variant A run on seed 1

In the routed run of variant A on seed 1 (flow/pnr.sh, nextpnr 0.11.1, 4a353d9),
clk_core and board 0's clk_rx have no routing at all. Their ROUTING attributes in the routed netlist are
empty, and the global section of the log lists eight nets without them:

    Info: Routing globals...
    Info:     routing clock net $glbnet$u_clocks.pll_c_core using global 0
    Info:     routing clock net $glbnet$u_clocks.pll_a_core using global 1
    Info:     routing clock net $glbnet$u_host.jtag_tck using global 2
    Info:     routing clock net $glbnet$clk_sdram using global 3
    Info:     routing clock net $glbnet$clk_out using global 4
    Info:     routing clock net $glbnet$g_board[3].u_rx.clk_rx using global 5
    Info:     routing clock net $glbnet$g_board[2].u_rx.clk_rx using global 6
    Info:     routing clock net $glbnet$g_board[1].u_rx.clk_rx using global 7

nextpnr printed no warning. Eight nets of that netlist needed globals 0 to 7 (two DCSC inputs, clk_core,
clk_out and the four clk_rx, which then had EBR loads), which is exactly the number there is. jtag_tck and
clk_sdram, which clock only flops, were walked earlier and took globals 2 and 3, so the last two nets that
needed one of globals 0 to 7 found none and were skipped. The corrected check on that run:

    $ python3 scripts/check_globals.py --log build/pnr/A/seed1/nextpnr.log --netlist build/pnr/A/seed1/routed.json
    * $glbnet$g_board[0].u_rx.clk_rx (4 EBR, 4 I/O register, 64 LUT RAM write, 1172 flop) has no routing at all
    * clk_core (224 EBR, 3112 LUT RAM write, 20319 flop) has no routing at all, so its loads get no clock
    * clk_phase (1 flop) reaches its loads on general routing, not on a global
    Globals used: 0, 1, 2, 3, 4, 5, 6, 7 (8 of 16, 8 of the 8 fabric-capable ones).

## Walk order of nextpnr 0.11.1

nextpnr gives each DCCA and DCSC output the lowest global that its loads allow, in the order in which it
walks its cell table. Six DCCAs named u_dcc_m, u_dcc_b, u_dcc_z, u_dcc_a, u_dcc_q and u_dcc_c, each with
eight flops, got their globals in the order b, a, z, q, m, c. Three copies of the netlist with the cells
reversed, with the DCCAs moved to the front and with the DCCAs permuted gave the same order, so the order of
the JSON file has no effect. A Python script run by `--pre-pack` and `--pre-place` that lists `ctx.cells`
showed why:

* the JSON reader adds the cells sorted by name, each followed by the constant drivers of its inputs, and
  then the top-level I/O buffers,
* the table is walked from its last entry to its first,
* every cell that the packer deletes is replaced by the entry at the end of the table, so cells with late
  names end up in gaps lower down (u_dcc_c, u_dcc_m, u_dcc_q and u_dcc_z moved below u_dcc_a and u_dcc_b),
* the DCCAs that nextpnr inserts on promotion and on the DCSC inputs are appended after packing, so they
  are walked first, the DCSC inputs before the promoted nets.

Cells whose names sort before every other cell stay where they are, because no gap opens below them. That
is what `scripts/order_globals.py` uses.

## Reduced clock network

tests/cases/globals/board_clocks.v has the board's 16 global nets: both DCSCs, three PLLs at their sites,
four receivers with ECLKSYNCB, CLKDIVF, IDDRX2F and LUT RAM, an EBR between clk_core and clk_out and one
between clk_sdram and clk_eth, the ODDRX1F of clk_gear and clk_eth90, the IDDRX1F and LUT RAM of clk_eth_rx
and the phase toggle flop. It was built with yosys and `nextpnr-ecp5 --85k --package CABGA554 --speed 8`
and the pin file beside it, in build/globals/board.

| Netlist | Globals routed | Nets left without a global |
|---|---|---|
| no DCCA in the RTL, nets promoted by load count (`BUFFERS=0`) | 12 | clk_core, clk_out, clk_sdram unrouted; clk_phase on general routing |
| DCCA on every clock, names as in the RTL | 13 | clk_out, clk_eth, clk_sdram unrouted |
| same netlist after `scripts/order_globals.py` | 16 | none |

The first two runs used `--timing-allow-fail`, the third did not and met every clock. The ordered run gave
globals 0 to 3 to the DCSC inputs, then clk_core 4, clk_out 5, clk_eth 6, clk_sdram 7, clk_gear 8, clk_rx[0]
to clk_rx[3] 9 to 12, clk_eth90 13, clk_eth_rx 14 and clk_phase 15, and `scripts/check_globals.py` passed on
it. tests/test_order_globals.py repeats the synthesis, both placements and both checks (about one minute).

The routed netlist of the ordered run also answers the questions about the DCSCs and clk_bx:

* clk_core, driven by u_core_select at X66/Y70/DCS1, is on global 4 and reaches the EBR clock pin
  X114/Y46/JCLKA_EBR.
* The DCCA that nextpnr puts on PLL A CLKOS is placed at RDCC6, beside PLL A, and reaches the DCSC input
  through G_CLKO_RDCC6, G_HPFW0600 and G_DCS1CLK0. The same net also holds global 3 in all four quadrants.
* bx_clk_p reaches CLKI_PLL of PLL A through REFCLK0 and the PLL reference select, and the same pin net is
  routed from JPADDIC_PIO on V06, H06 and V02 wires to the M3 input of the slice that samples it. clk_bx
  therefore needs no global.
* The CLKFB input of each PLL is fed from its CLKOP through local general wires (JF0, then H01 or H02, V00,
  JCLK0 and JCLKFB3). The check marks these nets as dedicated, partly on general routing.

## Walk order on the board netlist

The variant A netlist of that run was given DCCAs on clk_out, clk_phase, clk_sdram, the four clk_rx,
jtag_tck and the clk_bx toggle flop, as the RTL would have them, by a scratch script that moved the clock
pins of each net onto a new DCCA (kept in the build folder only). The walk order was printed by a
`--pre-place` script after packing (about 79,500 cells before packing, pins from constraints/rpc_link.lpf).

| Walk | Without the script | After `scripts/order_globals.py` |
|---|---|---|
| 1, 2 | DCCAs on the DCSC inputs | DCCAs on the DCSC inputs |
| 3 | clk_core | clk_core |
| 4 | clk_rx[3] | clk_out |
| 5 | jtag_tck | clk_rx[0] |
| 6 to 8 | clk_rx[2], clk_rx[1], clk_rx[0] | clk_rx[1], clk_rx[2], clk_rx[3] |
| 9, 10 | clk_sdram, clk_phase | clk_sdram, jtag_tck |
| 11, 12 | clk_out, bx toggle | clk_phase, bx toggle |

Both netlists were then placed with the static placer on seed 1 (`nextpnr-ecp5 ... --lpf
constraints/rpc_link.lpf --placer static --seed 1`). The globals were handed out in the order printed before
placement. Without the script jtag_tck took global 4 and clk_out, walked eleventh, was skipped:

    Info:     routing clock net u_host.jtag_tck using global 4
    ...
    Info:     routing clock net g_board[0].u_rx.clk_rx using global 7
    Info:     routing clock net clk_sdram using global 8
    Info:     routing clock net clk_phase using global 9
    Info:     routing clock net bx_clk_p$rename$0 using global 10

After the script every buffered net got a global, the eight that need globals 0 to 7 on 0 to 7:

    Info:     routing clock net clk_core using global 2
    Info:     routing clock net clk_out using global 3
    Info:     routing clock net g_board[0].u_rx.clk_rx using global 4
    ...
    Info:     routing clock net g_board[3].u_rx.clk_rx using global 7
    Info:     routing clock net clk_sdram using global 8
    Info:     routing clock net u_host.jtag_tck using global 9
    Info:     routing clock net clk_phase using global 10
    Info:     routing clock net bx_clk_p$rename$0 using global 11

| Board netlist, seed 1 | Nets on globals | Skipped |
|---|---|---|
| DCCAs added, names as they came | 11 of 12 | clk_out |
| after `scripts/order_globals.py` | 12 of 12 | none |

`scripts/check_globals.py --log` on the first run reports `clk_out was promoted to a global but is routed
on none`. That run was stopped in the router, which still had 9,987 arcs to route after 340,000 iterations
and 27 minutes, so it has no routed netlist. The ordered run routed to the end, and `scripts/check_globals.py`
passed on its log and routed netlist
(12 of 16 globals, 8 of the 8 fabric-capable ones). Its timing figures mean nothing, because
constraints/clocks.lpf was left out and the PLL A clocks of that netlist, whose reference passed through a
LUT, were timed at the default 12 MHz.

## Fix

* Every clock gets its own DCCA in the RTL, or comes from a DCSC output, so that no clock depends on
  promotion and the phase toggle clock is on a global at all.
* `scripts/order_globals.py` runs between synthesis and nextpnr. It renames the DCCAs and DCSCs to
  `!NN.<instance name>`, with the buffers of nets that need globals 0 to 7 walked first, checks the netlist
  against the plan in doc/clocks_resets.rst, and fails before nextpnr runs when the plan cannot be met.
* `scripts/check_globals.py` looked for every promoted net under its `$glbnet$` name, which only nets with a
  DCCA inserted by nextpnr have, so every DCCA of the RTL and every DCSC output was reported as promoted
  and not routed. It now also counts logic loads of a global net against the rule for globals above 7 and
  marks dedicated clock nets that use general wires.

## Not run

The whole board has not been placed and routed with the DCCAs in its RTL, because the RTL change is not in
yet, and the flow scripts do not run `scripts/order_globals.py` yet. On the variant A netlist of the seed 1
run the script stops, as it should, because no DCCA drives eleven of the planned nets. The supervisor's
activity flop on clk_bx will also stop it until clk_bx is sampled as data in the clk_sdram domain. The
renamed DCCAs of the receivers are shell cells, so the shell map must be made from a netlist that went
through the script. Timing of the board netlist was not assessed.
