# Fixed shell and floorplan

## Flow

The shell is synthesized once, with the variant core as a black box, and each variant core is synthesized
alone. `flow/core_stub.py` writes a port-only copy of `core_top` marked `(* blackbox *)`, and
`flow/synth_shell.sh` elaborates `rpc_link_top` with it, always with `VARIANT` 0, and strips every parameter
from the core instance, so the shell netlist does not depend on the variant. `read_slang
--best-effort-hierarchy` keeps the module boundaries, and `keep_hierarchy` on each board's receiver and
calibration unit, the packet builder, the output lanes and the host keeps them apart through `synth_ecp5`.
The netlist is flattened only after mapping. `flow/synth_core.sh` does the same for `core_top` with the four
window builders kept apart, and `flow/combine.sh` flattens the core into the shell. The shell cells keep
their names in the combined netlist, and every core cell starts with `u_core.`.

| Target | Does |
|---|---|
| `make synth-shell` | shell netlist `build/synth/shell/shell.json`, content-keyed on the shell sources and the stub |
| `make synth-core VARIANT=A` | core netlist of one variant, keyed on the core sources |
| `make synth VARIANT=A` | both of the above, then the combined netlist `build/synth/A/rpc_link_top.json` |
| `make pack` | the shell and both cores side by side (three jobs), then both variants packed |
| `make shell-place` | variant A placed and routed in its regions without a map, then `constraints/shell_map.json` |
| `make pnr VARIANT= SEED=` | shell locked to the map, regions, routing, shell and region checks, then `flow/checks.sh` |

Before placement, `flow/preplace.py` (nextpnr `--pre-place`) refuses a shell netlist whose SHA-256 differs
from the map, binds every shell cell to its mapped BEL with locked strength, and constrains the remaining
cells to the regions of `constraints/regions.txt`. After routing, `scripts/check_shell.py` compares the
digest, every shell cell and every pin of `routed.json` with the map and fails on any difference.
`scripts/regions.py` lists the cells outside their region, and `scripts/placement_picture.py` draws the
placement by unit. The shell routing is redone in every run.

## Synthesis

All runs below used the RTL of d424f0f, taken with `git archive` because the working tree was being edited
(yosys 0.69, one core per job).

| Netlist | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | DP16KD | PFUMX | L6MUX21 | Wall time |
|---|---|---|---|---|---|---|---|---|
| whole design A, flat (`flow/synth.sh A`) | 42,951 | 3,533 | 25,652 | 842 | 124 | 5,816 | 310 | 18 min 37 s |
| shell | 15,152 | 1,677 | 10,725 | 140 | 116 | 2,325 | 618 | 6 min 55 s |
| core A | 28,568 | 1,919 | 14,938 | 702 | 8 | 4,375 | 181 | 6 min 31 s |
| core B | 23,290 | 2,741 | 13,882 | 638 | 8 | 4,167 | 319 | 4 min 29 s |
| shell + core A (combined) | 43,720 | 3,596 | 25,663 | 842 | 124 | 6,700 | 799 | 12 s to combine |
| shell + core B (combined) | 38,442 | 4,418 | 24,607 | 778 | 124 | 6,492 | 937 | 11 s to combine |

Keeping the units apart costs 769 LUT4 (1.8 %) and 63 CCU2C on variant A, close to the 900 LUT4 of the
earlier hierarchy experiment. Because the shell and the cores run in parallel, a variant is ready in about
7 minutes instead of 19. The units in the shell netlist, per instance:

| Unit | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| board receiver (`g_board[0].u_rx`) | 1,915 | 170 | 1,469 | 16 | 4 |
| calibration unit (`g_board[0].u_cal`) | 1,291 | 200 | 866 | 18 | 23 |
| packet builder | 1,094 | 81 | 726 | 4 | 8 |
| host (placeholder `host_shell`) | 95 | 19 | 275 | 0 | 0 |
| window builder (`u_core.g_board[0].u_builder`, core) | 1,325 | 21 | 507 | 0 | 2 |

## Regions

The device grid is 127 x 96 tiles. Logic sits in X 2 to 124 and Y 2 to 93, Y 0 is the top edge, and the
block RAM rows are Y 22, 46, 70 and 82. Each board region is sized by its block RAMs (27 per board) rather
than by its logic, which fills under half of it. Packed cells against the bels of each region, from the
shell placement run:

| Region | Tiles (X, Y) | Units | Logic cells | DP16KD |
|---|---|---|---|---|
| board1 | 2-35, 2-46 | receiver and calibration of board 1 | 4,557 / 11,152 | 27 / 30 |
| board0 | 2-35, 47-93 | board 0 | 4,398 / 11,968 | 27 / 30 |
| board2 | 87-124, 2-46 | board 2 | 4,644 / 12,464 | 27 / 32 |
| board3 | 87-124, 47-93 | board 3 | 4,539 / 13,376 | 27 / 32 |
| output | 66-124, 52-93 | packet builder and output lanes | 1,344 / 18,408 | 8 / 48 |
| centre | 54-70, 40-55 | core timebase and core reset synchronizers | 52 / 2,040 | 0 |
| host | 36-86, 2-23 | host, board control, supervisor | 700 / 8,160 | 0 |
| builder0 to builder3 | 17 columns beside each board region | window builder of that board | about 1,490 / 5,600 each | 2 / 14 to 16 |
| core | 24-100, 8-93 | the rest of the core | 32,060 / 48,664 | 0 |

On a small design both placers kept every cell inside a rectangular region and inside a region built from a
list of bels. On the full board neither placer keeps every cell inside. The static placer left 8 of about
84,800 constrained cells outside their region in each run, most one or two tiles over the edge in a slice
shared with a cell of the neighbouring region (`g_board[1].u_cal.out_word_TRELLIS_FF_Q_28` at X36/Y12, one
column east of board1), a few further (`u_rst_core_data.rst_async_LUT4_Z_D_LUT4_D` at X62/Y21, in a slice of
the supervisor). HeAP (`--placer heap`) on the same netlist and table left 47 outside, took 1,194 s to place
and 703 s to refine against about 9 minutes and 833 s for the static placer, and 76 minutes in all against
36. The static placer therefore stays in the flow. `scripts/regions.py` lists the cells outside their
region after every run, and `flow/pnr.sh` reports the list without failing on it.

## Placed runs

nextpnr-ecp5 0.11.1, LFE5U-85F, grade 8, CABGA554, `--placer static` unless noted, every pin constrained, no
allow-fail option. Seeds ran side by side, one core each. Variant A: 58,487 logic cells (69 %), 25,663 FFs,
842 RAMW, 124 DP16KD, 91 I/O.

| Run | Place and route time | clk_core (80) | clk_rx[0] | clk_rx[1] | clk_rx[2] | clk_rx[3] (120) | clk_out (120) | clk_sdram (100) |
|---|---|---|---|---|---|---|---|---|
| earlier flat netlist, A seed 1 (2566ad7) | about 20 min | 67.0 | 114.0 | 112.2 | 139.3 | 115.9 | 179.1 | 165.1 |
| separate synthesis, no regions, A seed 1 | 34 min | 69.8 | 107.8 | 105.6 | 157.9 | 143.5 | 157.6 | 115.8 |
| regions without centre, A seed 1 | 36 min | 72.2 | 172.1 | 198.9 | 168.4 | 148.8 | 144.3 | 194.3 |
| regions without centre, HeAP placer, A seed 1 | 76 min | 79.8 | 168.5 | 190.6 | 182.0 | 164.7 | 148.8 | 192.5 |
| regions with centre, A seed 1 (shell placement of the map) | 43 min | 81.4 | 165.2 | 191.1 | 147.2 | 187.9 | 147.2 | 196.0 |

The regions lift every clk_rx above 120 MHz with margin and clk_sdram to about 195 MHz. Without the centre
region, clk_core rose only from 69.8 to 72.2 MHz, and its worst path was the crossing count broadcast:

    clk-to-q  0.40  u_timebase_core.bx_TRELLIS_FF_Q_11 (116,20)
    routing   6.58  bx[0] (116,20) -> (39,89)          window builder of board 0
    then 12 logic levels of u_core.g_board[0].u_builder.accept_after
    2.47 ns logic, 11.38 ns routing, 13.85 ns

The timebase had no region, so the placer put it in the north-east, and its `bx` register drove all four
window builders and calibration units from one corner. The run without regions failed on the same broadcast
(`bx[0]`, 4.68 ns to the builder of board 2, which the free placement put in the south-west). A region
`centre` in the middle of the die for the core timebase and the core reset synchronizers brings every
builder within about 70 tiles of it, and with it variant A met every clock on seed 1, clk_core at 81.4 MHz.
The map written from that run was replaced later (see below). Routing took 1,331 s, longer than the 747 s without the centre
region. HeAP without the centre region reached 79.8 MHz, so part of the static placer's shortfall there is
the placer, not the floorplan. Only seed 1 of variant A was placed with each setting, so the seed spread is
not known.

![shell placement, variant A, seed 1, regions with centre](placement_a_seed1_centre.png)
![variant A, seed 1, regions without centre](placement_a_seed1_regions.png)
![variant A, seed 1, no regions](placement_a_seed1_free.png)

## Shell map and lock

`scripts/shell_map.py` wrote the map from the run with the centre region: 31,490 cells and 91 pins, keyed
by the SHA-256 of `shell.json` (8ca90d4951f59117...). `make synth-shell`, run afterwards from the same
sources, wrote a byte-identical `shell.json`. Packed cell names were compared between the variants from
the key lists that `flow/preplace.py` writes before placement (`shell_keys.tsv`). Of the 31,581 shell cells,
30,489 keep the same name in variant A and variant B. The other 1,092 are carry feed cells that the packer
names `$nextpnr_CCU2C_<n>`, and every one of them is numbered differently in variant B
(`$nextpnr_CCU2C_1251` in A is `$nextpnr_CCU2C_1517` in B). The map keys such a cell by the nearest named
cell of its carry chain, its distance along the chain and its half of the slice
(`g_board[0].u_cal.auto_swap_LUT4_B_D_CCU2C_COUT$CCU2_COMB1+1:CCU2_COMB0`). With these keys both variants
give the same 31,581 keys. Constant drivers (`$PACKER_GND`, `$PACKER_VCC`) serve both sides and are not
locked.

Locking variant B to the map failed three ways before it placed and routed, each time on seed 1 and 2:

| Attempt | Seed 1 | Seed 2 | Cause and fix |
|---|---|---|---|
| every shell cell locked, the rest of each slice free | annealer abort, `Assertion failure: slot == nullptr` (arch.h:585) | `Failed to find a route for arc 10 of net u_pkt.resync_LUT4_C_Z_LUT4_D_Z[2]` | a movable cell beside a locked one in the same slice; movable cells are now kept out of the 12,911 slices that hold a shell cell, by building the regions of a locked run from their free bels |
| slices of the shell closed to the core | the same route failure | the same route failure | see next row |
| the same, on the map with the centre region, router1 and router2 | `Failed to find a route for arc 1 of net u_pkt.frame_live` | | |

The last failure shows the cause: router2 reported the arc from X120/Y85/F0 to X121/Y86/DI3 of
`u_pkt.ready_TRELLIS_FF_Q`. DI is reachable only from the LUT of the same slice. The placer moves a
flip-flop's data to the bypass input M when it places the cell apart from its LUT, and it does so only for
cells it places, so a flip-flop locked by the pre-place script stays on DI. The map now lists the shell
flip-flops that use M in the mapped run (`bypass_inputs`, 5,193), and the lock moves those still on DI to M
before placement (7 in variant B). With this fix, variant B seeds 1 and 2 on the committed map
locked all 31,581 shell keys, placed, and routed past 119,000 and 159,000 arcs without a failed arc (the
earlier attempts failed by 83,000). They were still routing when this record was written
(`build/shell/src/build/pnr/B1m`, `B2m`, RTL of d424f0f), so variant B timing and the shell check on a
routed variant B are not known yet.

## Checks

The check passes on the run that wrote the map and fails on both planted faults:

| Case | Result |
|---|---|
| run without the centre region against its own map | PASS, 31,490 cells and 91 pins match |
| shell synthesized from a copy of the RTL with `BOARD_BASE` of `rpc_link_top.sv` offset by 0x800 | pre-place refuses the netlist (sha256 bbd7089e84ee9cf9 against 8ca90d4951f59117), nextpnr exits 125 after 72 s; `check_shell.py` alone fails on the digest |
| map copy with `g_board[2].u_cal.out_word_TRELLIS_FF_Q_28` moved from X93/Y7/SLICEB.FF0 to X100/Y20/SLICEA.FF0 | FAIL, 1 cell differs |

`tests/test_shell_flow.py` repeats the flow on a small shell and core in `tests/cases/shell/` in about 20 s:
the free placement of variant A stays in its regions, variant B locked to the map passes the check, and the
check fails on a planted change of the shell source, on a moved cell and on a moved pin.

## Shell cells moved by the legaliser

In the locked runs of variant B on seeds 2 and 3 (`runs/release/record.md`) the shell check failed on one
flip-flop, `u_spy.u_control.read_done_TRELLIS_FF_Q`. Its data input DI is driven by `$PACKER_VCC`, the one
constant-1 LUT of the design (567 loads, and this is its only DI load). DI can be reached only from the LUT
of the same slice half, so the two cells form one cluster with the LUT as root. The constant drivers are
not shell cells, so the lock leaves `$PACKER_VCC` free, and the regions keep it out of every slice that
holds a shell cell, including X81/Y3/SLICEA, where it sat in the shell placement. When the static placer
legalises the cluster, it binds the child at the BEL that matches the root's new position without
unbinding it from its locked BEL, so the locked flip-flop moves with the LUT and its old slot still names
it. The two cells share a slice half in every routed run:

| Run | `read_done_TRELLIS_FF_Q` | `$PACKER_VCC` |
|---|---|---|
| B seed 1, shell placement (map) | X81/Y3/SLICEA.FF0 | X81/Y3/SLICEA.K0 |
| B seed 2, free | X81/Y2/SLICEA.FF0 | X81/Y2/SLICEA.K0 |
| B seed 2, locked | X83/Y8/SLICEA.FF0 | X83/Y8/SLICEA.K0 |
| B seed 3, locked | X81/Y3/SLICED.FF0 | X81/Y3/SLICED.K0 |
| B seed 2, locked, with the restore | X81/Y3/SLICEA.FF0 | X81/Y3/SLICEA.K0 |

`flow/restore_shell.py` runs between placement and routing (nextpnr `--pre-route`, passed by `flow/pnr.sh`
whenever a shell map is given). It reads the map and keys the shell cells as the lock does, and lists
every shell cell away from its mapped BEL. It lifts those cells, frees any stale slot, binds each one at
its mapped BEL with locked strength, and brings the LUT or flip-flop outside the shell that shares its DI
connection into the same slice half. A core cell found on a mapped BEL is moved, together with its own
DI partner, to the BEL the shell cell left, or else to the nearest free legal BEL within 6 tiles outside
the slices of the shell. Every BEL it touches must pass the architecture's validity check, and every DI
pair must end in one slice half. Otherwise the script raises, nextpnr exits non-zero and nothing is
routed. A carry, wide-mux or LUT RAM cell in the way always stops the run, because it cannot be moved
alone.

Variant B, seed 2, locked, on the netlists and map of the earlier locked runs (RTL of 2449d12, map of
bbc4322), 32 minutes on four shared cores. The placement before the restore repeated the earlier run
(HPWL 419478.0 after legalisation in both, and the same cell at X83/Y8/SLICEA.FF0). The restore reported:

    restore_shell: 1 of 40771 shell cells are away from their mapped BELs
    restore_shell:   u_spy.u_control.read_done_TRELLIS_FF_Q is at X83/Y8/SLICEA.FF0, the map has X81/Y3/SLICEA.FF0
    restore_shell:   cleared the stale slot X81/Y3/SLICEA.FF0 of u_spy.u_control.read_done_TRELLIS_FF_Q
    restore_shell:   restored u_spy.u_control.read_done_TRELLIS_FF_Q: X83/Y8/SLICEA.FF0 -> X81/Y3/SLICEA.FF0
    restore_shell:   partner $PACKER_VCC: X83/Y8/SLICEA.K0 -> X81/Y3/SLICEA.K0
    restore_shell: restored 1 shell cells, moved 1 other cells, every shell cell is at its mapped BEL
    check_shell: 40680 shell cells, 0 differ; 91 pins, 0 differ
    check_shell: PASS: shell netlist, cells and pins match the map

| Result | Before (locked, no restore) | After (locked, restore) |
|---|---|---|
| shell check | 1 of 40,680 cells differs, fail | pass |
| clk_core (80 MHz) | 76.3 | 76.32 |
| clk_out (120 MHz) | 127.7 | 129.80 |
| clk_rx[0] to clk_rx[3] (120 MHz) | 165.4 to 182.6 | 164.74 to 183.65 |
| clk_gear (240 MHz) | 241.8 | 241.78 |
| clk_eth (125 MHz) | 145.5 | 145.22 |
| clk_sdram (100 MHz) | 137.5 | 136.78 |
| hold, global clocks | pass | pass |
| crossings | 1 fault, row 72, 8.898 ns against 8.33 | 1 fault, row 72, 8.807 ns against 8.33 |

The run still fails as a whole on clk_core and the crossing fault of row 72, as before.

`tests/test_restore_shell.py` checks the script on a model of the slice bindings (12 cases, among them the
stale slot of a carried flip-flop, a core pair moved together and five ways to fail) and runs nextpnr on the
small shell of `tests/cases/shell/` with a planted move: a shell flip-flop and its LUT moved to a free slice
and a core flip-flop put on the mapped BEL. Without the restore the shell check fails on the 2 moved cells.
With it the check passes, and a carry cell planted on a mapped BEL stops the run before routing. The 16
cases pass in 29 s. Each of five faults planted in a copy of the script (no DI partner move, no stale-slot
clearing, tied cells moved, no validity check after a relocation, no restore at all) failed at least one
case.

Not run or not settled:

* The same run with the current pre-place script, which leaves the 183 I/O, I/O logic, PLL and edge-clock
  cells with a BEL attribute to the placer, did not leave strict legalisation of the 27,487 logic cells in
  84 minutes and was stopped, so it never reached the restore. The run above was past that step 12 minutes
  after its start. Why that difference stalls the legaliser was not found; `flow/preplace.py` now binds
  those cells itself again when the static placer runs, and leaves them to the placer only for HeAP.
* Seed 3 and variant A were not run with the restore on that map. The restore ran on every locked run of the
  map of a950c90 (`runs/release/record.md`).
* The restore has been seen to move only this one pair on the full board. The nextpnr runs of a displaced
  core cell and of a failing restore exist only on the small shell.

## Boundary nets

Worst routed delay from a driver on one side to a register or memory pin on the other, from
`flow/boundary_nets.py` (clk_core period 12.5 ns). nextpnr lists net delays only to timing endpoints, so nets
that enter logic first, such as `bx` and `close_delay`, appear only in the critical paths.

| From | To | Without centre (ns) | With centre (ns) | Worst net with centre |
|---|---|---|---|---|
| timebase | core | 6.39 | 4.70 | `step_first` |
| core reset synchronizer | core | 4.43 | 4.69 | `rst_core_data` |
| host (register bus) | core | 3.94 | 3.95 | `reg_wdata[11]` |
| core | packet builder | 4.08 | 3.74 | `rec_data[8]` |
| calibration | core | 2.79 | 3.15 | `spy_word[37]` |

Without the centre region the timebase broadcast limits clk_core (`bx[0]` 6.58 ns of a 13.85 ns path).
With it, the worst clk_core path (12.28 ns, met) starts at the close delay register of the core
(`close_delay[0]`, 3.55 ns from (64,37) to the builder of board 0 at (39,78)), which is inside the core. The
hits from calibration to the window builders and the records to the packet builder stay under 4.1 ns.

## Open

* The runs above used the RTL of d424f0f. The committed map (bbc4322) was written again by `make shell-place`
  from variant B seed 1 on the RTL of 2449d12, and the runs locked to it are in `runs/release/record.md`.
* `make pack` was run as `make pack-B` (shell, core B, combine and pack, 10 min 17 s on one core) and its
  stages were seen to be kept on a second call; `make pack` with both variants and `make ci` were not run.
* `make pnr` calls `flow/checks.sh`, which was not run here.
* The region check lists 8 (static) or 47 (HeAP) cells outside their region and does not fail the run.
* nextpnr lists boundary-net delays only to registers and memories; the nets into logic were read from the
  critical paths only.
