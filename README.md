# RPC link board

The link board receives hits from four front-end (FE) boards of the barrel RPC over sixteen 8b/10b LVDS
lanes at 480 Mb/s. It calibrates every TDC fine code with a table that it builds itself from a
code-density histogram, sorts the hits into crossing windows, joins adjacent strips into clusters, assigns
each cluster to a bunch crossing and sends zero-suppressed records on eight LVDS lanes exactly 64 crossings
after the crossing. The design is one SystemVerilog source for an LFE5U-85F, speed grade 8, in the CABGA554
package, built in two variants: variant A reads 128 strips at one end, variant B reads 64 strips at both
ends.

The documents in `doc/` are the user guide:

| Document | Contents |
|---|---|
| `doc/specification.rst` | data formats and the behaviour of every stage, rates and latency |
| `doc/interface.rst` | ports, registers, the host link protocol, and the outcome where two requests meet |
| `doc/host.rst` | host link design: RGMII, MAC, frame handling, register bridges, its clocks and resets |
| `doc/spy.rst` | SDRAM controller and spy capture: commands, refresh, bandwidth and FIFO depth |
| `doc/clocks_resets.rst` | clocks, PLL settings, resets, crossing-clock loss, global clock budget, clock crossings |
| `doc/pinout.rst` | pin and bank plan, generated from the Trellis database |
| `doc/budgets.rst` | timing budgets of the external interfaces and the hold check |
| `doc/verification.rst` | test case formats and what the model cannot predict |
| `doc/design_review.rst` | review findings with their fix and covering test |
| `doc/mutants.rst` | planted faults that CI must catch |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design, in the order of `rtl/files.f` |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `model/` | the bit-exact Python model and the case generator |
| `tb/` | unit testbenches and the top-level testbench |
| `tests/` | pytest tests, generated cases (`tests/cases/`) and the planted-fault table |
| `constraints/` | pin constraints (generated), clock constraints, the crossing list |
| `flow/`, `scripts/` | synthesis, place and route, and the checks |
| `runs/` | records of the runs that decided something |

## Building and testing

The tools are those of the machine image: yosys with `read_slang`, nextpnr-ecp5 and ecppack, Verilator 5,
Icarus Verilog and Python 3 with numpy and pytest. `scripts/check_tools.sh` checks that each is present.
Make `build/` a link to a folder under `/var/cache` before the first run, or let it be created as a plain
folder.

The test command, which `.ci/run` calls as `make -j3 ci` to run its stages side by side, is:

    make ci

It checks the tools, lints both variants, runs the Python tests (model, pinout, crossing, hold, global-clock,
shell-lock and planted-fault tools), the unit testbenches (receiver, calibration, core, host link, spy capture,
SDRAM model), the CI set of top-level cases against the model over the RGMII pins, synthesizes the shell once
and both variant cores, packs both variants for the device, and runs the planted faults.

Other targets:

| Target | What it does |
|---|---|
| `make synth-shell` | the shell alone, with the core as a black box, into `build/synth/shell/` |
| `make synth VARIANT=A` | the shell and the variant core, joined into `build/synth/A/rpc_link_top.json` |
| `make pack` | both variants synthesized and packed (nextpnr pack-only) |
| `make shell-place` | variant A placed in its regions, and the shell map `constraints/shell_map.json` written from it |
| `make pnr VARIANT=B SEED=2` | place and route with the shell locked to its map, then the shell, hold, global-clock and crossing checks |
| `make seeds VARIANT=B` | four seeds side by side |
| `make sim-top-release` | every top-level case, including the release-only variant B shell cases |
| `make model` | the model figures in `runs/model/` |
| `make release` | the full-size runs, outside CI |

A stage is redone when the content of its inputs changes, not their dates (`scripts/stage.py`).

## Status

Each figure names the commit and the record that made it. The RTL has not changed in substance since
2449d12 except the testbench's four-state check.

| Item | Result | Record |
|---|---|---|
| Model, clusters assigned to the right crossing, strip spread up to a third of a crossing | variant A 99.66 %, variant B 99.79 % with the new strip-end mapping (bar 99 %), 987b9e0 | `runs/model/figures.md` |
| Model, lost records at the rated rate with every hit its own cluster | 6.2e-5, variant A (bar 1e-4) | `runs/model/figures.md` |
| Top-level CI set against the model, bit for bit, every register access over RGMII | 32 of 32 pass, 2449d12 | `runs/sim/top_cases.md` |
| Top-level release set (CI set plus the variant B shell cases) | 45 of 45 pass, 2449d12; the variant B clock cases added later (`clock_resync_lock_b`, `clock_steps_b`) pass at 1dd82eb | `runs/sim/top_cases.md` |
| Unit benches | receiver and host link (76 of 76) pass at 2449d12; spy capture 31 of 31, SDRAM model 20 of 20 and core 15 of 15 at 987b9e0 | `runs/sim/top_cases.md`, `runs/spy/record.md` |
| Full-length spy capture, 8 Mi words at 16 Mword/s, read back and compared | none lost, no mismatch, spy path with the real controller and the SDRAM model, 532 s | `runs/spy/record.md` |
| `make ci` (`.ci/run`) in a fresh clone with an empty HOME | every stage passed, 9e6e307, 1,497 s on a machine shared with three place-and-route runs | `runs/sim/top_cases.md` |
| Icarus four-state run, smoke_idle on the whole board | 12,740 checks pass, no unknown control output from 50 us after reset; fails as it should with `+plant=unknown` | `runs/sim/top_cases.md` |
| Planted faults | 6 of 6 listed rows caught, one more shown equivalent, 2449d12 | `tests/mutants.tsv` |
| Units timed alone, a third faster than their clocks | met, except clk_eth of the host link (known issue 3); the variant B strip array now meets 107 MHz (121.6 and 115.9 MHz) | `runs/units/out_of_context.md` |
| Synthesis, shell and cores apart, 2449d12 | A: 47,008 LUT4, 4,207 CCU2C, 997 LUT RAM, 29,021 FF, 113 EBR; B: 41,549 LUT4, 5,412 CCU2C, 933 LUT RAM, 28,542 FF, 113 EBR | `runs/release/record.md` |
| Full device, variant A, seed 1, shell free, RTL of d424f0f (no host logic) | every clock met, clk_core 81.4 MHz | `runs/shell/record.md` |
| Full device, variant B, seed 1, shell free, 537f982 | clk_core 76.5 MHz (80), clk_gear 223.3 MHz (240), clk_eth 110.4 MHz (125); every other clock met; hold met; every clock on a global | `runs/release/record.md` |
| Shell placement, variant B, seed 1, 2449d12 (writes the committed map) | every clock met except clk_core 74.4 MHz; hold met; every clock on a global; one crossing fault (known issue 4) | `runs/release/record.md` |
| Variant B, seed 2, locked to the map, 2449d12 | every clock met except clk_core 76.3 MHz; hold met; globals pass; the shell check fails on one moved flip-flop (known issue 7); one crossing fault (known issue 4) | `runs/release/record.md` |
| Variant B, seed 3, locked to the map, 2449d12 | every clock met except clk_core 74.5 MHz; hold met; globals pass; the same moved flip-flop and crossing fault | `runs/release/record.md` |
| Variant A locked to the map | not converged in global placement when the session ended (known issue 2) | `runs/release/record.md` |

Variant B is linted, simulated, synthesized and packed in CI. The release runs of the requirements (four
seeds of both variants locked to the shell, coverage, the netlist smoke test) have not been run.

## Known issues

Each entry says what is missing or missed and why.

1. **Full-device timing is not met.** Three well-founded attempts have missed it: the flat netlist (clk_core
   67.0 MHz, A), the separate shell synthesis with regions (72.2 MHz, A), and regions with a centre region for
   the core timebase (81.4 MHz on A without host logic, met; 74.4 to 77.0 MHz on B with the host logic). On the
   current RTL every clock but clk_core meets its target on variant B seeds 1 and 2 (clk_gear 241.8 MHz, clk_eth
   145.5 MHz); the best clk_core is 77.0 MHz (seed 2, shell free) and 76.3 MHz locked to the shell. The limit is
   routing: the receiver reset state of each board that the register bridge now waits on travels from the west
   edge to the north and back into the register read data (10.7 ns of routing), and behind it the
   crossing-count broadcast from the centre to the window builders. The fixes are written in
   `runs/release/record.md` and are not made.
2. **Variant A does not place with the regions and the host logic.** Its global placement stayed above the
   static placer's overlap target (about 21 % against 20 %) in three of four runs, so the shell is placed on
   variant B, and with the shell locked there the two variant A runs stayed at 30 to 44 % overlap until the
   session ended. No variant A run of the current RTL exists.
3. **clk_eth of the host link alone** reaches 149.0 to 157.0 MHz against 167 MHz (125 MHz is met with 1.2 ns to
   spare); the limiting paths are the clk_eth reset and the header index, 64 to 77 % routing.
4. **DOMAIN_RESET request into the receiver reset synchronizers** misses its crossing budget (8.77 ns against
   8.33 ns) because `domain_reset` is a combinational decode of the supervisor's counters, which can also glitch
   as a count ends. The fix is to register `domain_reset` in clk_sdram; it changes the shell and is not made.
5. **Board 3's edge clock.** nextpnr ignores a LOCATE or BEL constraint on board 3's ECLKSYNCB and CLKDIVF, so
   the resync input is captured by an IDDRX2F on a PLL A edge clock that claims ECLK0 of bank 2. This works only
   because nextpnr hands out a bank's edge clocks in instance-name order and `capture_resync` sorts first; the
   CI pack fails if that changes.
6. **Global clocks** use all 16 networks and all eight that reach EBR, DCSC and logic pins. The allocation
   depends on nextpnr 0.11.1 walking cells by name (`scripts/order_globals.py`); `scripts/check_globals.py`
   fails a run if that changes.
7. **Shell lock** depends on two behaviours of nextpnr found by experiment: flip-flops of the shell that used
   the slice bypass pin are moved to it before placement, and slices that hold shell cells are closed to the
   core. In the locked runs of variant B seeds 2 and 3 one of 40,680 shell cells (the same flip-flop of the spy
   control, `u_spy.u_control.read_done`) still moved, and the shell check failed both runs; the cause is not
   found. The static placer leaves a few cells one
   or two tiles outside their regions; the region report lists them and does not fail the run.
8. **Size against the estimates.** Variant A comes to about 57,400 LUT4 equivalents (two for each CCU2C),
   against 51,880: the strip array (16,267 LUT4 against 14,080), the splitters (1,745 against 1,300 each) and
   keeping the per-board units apart (769 LUT4). The host link and spy capture are about 4,200 LUT4 and 5 EBR
   against 4,600 LUTs and 8 EBR, more than the estimate once each CCU2C counts as two. Nothing was padded or cut.
9. **S = 3** is specified for the model but refused by the RTL, whose record queue takes two records a cycle.
10. **Release runs not made:** four locked seeds of both variants (B seeds 1 to 3 and two A attempts were
    run), coverage of 90 % of the lines, the smoke test on the synthesized netlist, and full-length Verilator
    runs of the whole board at the rated rate (the full-length spy capture ran on the spy path alone).
11. **Tests not written:** frames with a receive error, longer than 1522 bytes or filling the receive buffer, a
    malformed request, a spy read past the end of the memory, a PHY_RESET write, MDIO answered by the PHY model,
    a resync inside the window just after PLL A locks, and PLL A stopping (the PLL model never stops, so the
    forced DCSC path is not simulated).
12. **FE latency margin.** In the model's boundary-stress run of variant B one word arrives 38 crossings after
    its crossing, against the assumed FE figure of 36, and is counted late (WB_LATE = 1).
13. **Position range.** With the default POS_SHIFT of 8 and PAIR_WINDOW of 90, positions 0, 1, 14 and 15 cannot
    occur; `pairing_b` sets POS_SHIFT to 6 to reach both ends.
14. **Clock-tree skew in the crossing and hold checks.** nextpnr's SDF gives every global network zero delay, so
    the checks see no skew between the clk_out and clk_gear trees; the hold check uses the SDF minimum delays
    and assumes the LUT RAM clock-to-out.
15. **Assumed device figures** in the simulation models and budgets (IDDRX2F bit order, DELAYF step, DCSC
    select encoding and low-phase stretch, PLL phase convention, ODDRX1F latency and pin skew, SDRAM and PHY
    figures) are marked assumed where they are used.
16. **Lock time.** A lane sweeps all 128 DELAYF taps with 32 characters a tap before it locks, about 4,000
    crossings after start-up, and the cases wait for it.
17. **Not compared with the model:** lane invalid-character and framing counters, LANE_STATUS taps and BX,
    which depend on the lane phases and the clock start.
18. **CI time.** The top-level CI set takes about 15 minutes on five cores, because every register access now
    crosses the RGMII pins; the whole of `make ci` took 25 minutes in the last clean-clone run, over the 20-minute aim, on a machine shared
    with three place-and-route runs.
