# Netlist smoke test

The release asks that the smoke test of the testbench passes on the synthesized netlist.
`scripts/netlist_smoke.sh <A|B> <out folder>` synthesizes the shell and the core of one variant with
`flow/synth_shell.sh`, `flow/synth_core.sh` and `flow/combine.sh`, with the arguments of `make synth`, writes
the joined netlist as Verilog and runs two cases of the top-level testbench on it:

| Variant | Cases |
|---|---|
| A | `tests/cases/top/smoke_idle`, `tests/cases/top/span_three_a` |
| B | `tests/cases/netlist/smoke_idle_b`, `tests/cases/top/span_three_b` |

`span_three_a` and `span_three_b` split clusters of the largest size into three parts, which the S = 3
core must do. The runs up to the release of 907008c used `normal_a` and `normal_b` instead.

`smoke_idle_b` is `smoke_idle` with the variant B identifier in the ID read. It sits outside
`tests/cases/top`, because `make cases-check` accepts only model-generated cases there, apart from
`smoke_idle`.

The cells are simulated with the yosys models of `cells_sim.v` (LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4),
the models of `sim/ecp5` (IDDRX2F, IDDRX1F, DELAYF, ODDRX1F, DCCA, DCSC, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF,
EHXPLLL) and two models of `tb/netlist`. yosys gives DP16KD only as a black box, so `tb/netlist/dp16kd.v`
models it, and `tb/netlist/tbuf.v` models the 17 `$_TBUF_` cells that drive the SDRAM data and MDIO pins.
Before the build, the script checks that every cell type of the netlist has a model. It fails on any failed
step, missing file, case failure, time-out or missing summary line.

## Probes and guards

The testbench reads nets inside `rpc_link_top`: `clk_core` and the register request of the host driver,
the reset ends of its first-access checks, and `spy_valid` and `spy_word` of every calibration unit for the
calibrated-hit comparison. `tb/netlist/probe_shim.py` writes an `rpc_link_top` that wraps the netlist,
renamed `rpc_link_netlist`, and presents those nets under their RTL names. It takes them from the flat
netlist, where synthesis kept their names, and stops when one is missing or has another width. The
calibrated hits are therefore compared on the netlist as on the RTL.

The register copy comparisons, the supervisor step names and the PLL stop level need registers that
synthesis inverts, renames or re-encodes (the builder's `bx` copy is kept inverted, the supervisor state
is one-hot). `tb/top/tb_top.sv` leaves them out when `NETLIST` is defined, prints
`copies: not compared on the netlist`, reports the supervisor step as unknown and fails a case that names
a PLL stop level. A clock case with `steps.txt` or `pll_stop.txt` therefore fails on the netlist.

## Block RAM model

The DP16KD model holds 1,024 rows of two 9-bit bytes. Ports of 1, 2 and 4 bits use the low eight bits of
each byte, a 36-bit port spans two rows, and INITVAL_nn holds 16 rows in 20-bit slots. This layout is
the one the yosys memory mapper writes, so it is assumed rather than taken from the device data sheet.
`tb/netlist/ram_check.sv` checks it on every run of the script: it maps memories of 1, 2, 4, 9, 18 and 36
bits with known initial contents through `synth_ecp5 -nowidelut`, and compares the netlist with the RTL
over 40,000 cycles of reads and writes in Icarus.

    netlist: DP16KD model matches every width, 240000 passed, 0 failed

With the 1-bit offset planted as eight bits a byte instead of nine, the same check reported
`235418 passed, 4582 failed`.

## Simulator

Verilator was chosen by measured speed, on the netlist of variant A (working tree on 8952aa1):

| Simulator | Build | smoke_idle, 15,500 crossings |
|---|---:|---|
| Verilator 5.046, two build jobs | 819 s | passed in 39 s |
| Icarus 13 | 515 s | stopped by hand after 580 s, at crossing 3,010 |

Icarus is more than 70 times slower on the netlist, so the four-state run of the release stays on the RTL.

## Results

Both variants passed on da8ebb1, with the files of this test added and `tb/top/tb_top.sv` of da8ebb1
guarded as above. The two variants ran side by side, each as
`BUILD_JOBS=2 bash scripts/netlist_smoke.sh A <out folder>` (or B), on a machine that other runs kept
at a load average near 20 on its 15 cores.

    netlist: synthesis done after 193 s
    probe_shim: cells 17 $_TBUF_, 4210 CCU2C, 4 CLKDIVF, 10 DCCA, 2 DCSC, 16 DELAYF, 113 DP16KD, ...
    netlist: testbench built in 883 s
    netlist: case smoke_idle PASS, 12770 passed, 0 failed, 48 s
    netlist: case normal_a PASS, 9165 passed, 0 failed, 45 s

| Variant | Synthesis | Build | Case | Checks | Result | Time |
|---|---:|---:|---|---:|---|---:|
| A | 193 s | 883 s | smoke_idle | 12,770 | pass | 48 s |
| A | | | normal_a | 9,165 | pass | 45 s |
| B | 228 s | 762 s | smoke_idle_b | 12,770 | pass | 36 s |
| B | | | normal_b | 9,171 | pass | 42 s |

Each variant took about 20 minutes in all (1,199 s for A, 1,104 s for B). The netlist makes 24 checks
fewer than the RTL in the same case (12,794 for `smoke_idle_b` on the RTL), which are the register copy
comparisons it leaves out. The calibrated hits of all four boards matched on the netlist (839, 821, 815
and 765 hits in `normal_a`).

A copy of the working tree on 8dfe01b, taken at 16:47 UTC with the new copy comparisons of the strip
groups, splitters and board address guarded the same way, also passed on variant A (`smoke_idle` with
12,548 checks in 42 s, `normal_a` with 8,835 checks in 49 s, 1,305 s in all).

The tree of 17:30 UTC (working tree on e271557, whose RTL had no uncommitted change, with the guards
applied to `tb/top/tb_top.sv` of that commit) passed on both variants:

| Variant | Synthesis | Build | Case | Checks | Result | Time |
|---|---:|---:|---|---:|---|---:|
| A | 230 s | 895 s | smoke_idle | 12,548 | pass | 40 s |
| A | | | normal_a | 8,835 | pass | 43 s |
| B | 229 s | 784 s | smoke_idle_b | 12,548 | pass | 38 s |
| B | | | normal_b | 8,835 | pass | 42 s |

Variant A now has 48,888 LUT4 and 30,221 TRELLIS_FF in the netlist. A first attempt on this tree was
stopped by a SIGTERM from outside the script during both Verilator builds and failed as it should
(`netlist: FAIL, the testbench does not build`). It was started again unchanged.

`make release` on a fresh clone of 58d63e9 ran the test on the release RTL (990fd2f) and passed on both
variants (`runs/release/make_release_58d63e9.md`):

| Variant | Synthesis | Build | Case | Checks | Result | Time |
|---|---:|---:|---|---:|---|---:|
| A | 189 s | 822 s | smoke_idle | 12,548 | pass | 37 s |
| A | | | normal_a | 8,835 | pass | 39 s |
| B | 193 s | 722 s | smoke_idle_b | 12,548 | pass | 38 s |
| B | | | normal_b | 8,835 | pass | 40 s |

The S = 3 core passed on both variants on a clone of 7da8c79 (RTL of 5a0e07f), the two variants side by
side on a machine that other runs kept at a load average near 15:

| Variant | Synthesis | Build | Case | Checks | Result | Time |
|---|---:|---:|---|---:|---|---:|
| A | 265 s | 924 s | smoke_idle | 12,548 | pass | 39 s |
| A | | | span_three_a | 8,435 | pass | 41 s |
| B | 206 s | 911 s | smoke_idle_b | 12,548 | pass | 39 s |
| B | | | span_three_b | 8,435 | pass | 41 s |

Each variant took about 21 minutes (1,299 s for A, 1,226 s for B).

| Before | After |
|---|---|
| not run | both variants pass `smoke_idle` and their normal case on the synthesized netlist, da8ebb1, e271557 and 58d63e9 |

## Planted fault

To show that the test sees a netlist fault, the D0 and D1 inputs of the ODDRX1F on `rgmii_txd[0]` were
swapped in a copy of the variant A netlist (working tree on 8952aa1). `smoke_idle` failed:

    [933] FAIL rgmii: FCS of frame 1 from the board is c6f0de9b, expected 9d9ffe0e
    12491 passed, 22 failed

Without the swap the same netlist passed `smoke_idle` (12,770 checks) and `normal_a` (9,165 checks).

With `tb/netlist/tbuf.v` left out of the model list, the wrapper stopped before the build with
`probe_shim: no model for the cells $_TBUF_`.

## Final S = 3 RTL, 8c0eec8

On a copy of the tree of 8c0eec8 (RTL of 85c2bf3), both variants passed: variant A smoke_idle (12,548
checks) and span_three_a (8,435), variant B smoke_idle_b (12,548) and span_three_b (8,435), the DP16KD
model matching every width in both. The first run of variant A stopped in the shell synthesis with a
segmentation fault of yosys (README, known issue 19); the second, with the same inputs, passed in 2,708 s.

## RTL of c105a1d

On a copy of the tree of 290149f (RTL of c105a1d, with the owed resync markers and the overwrite count),
both variants passed: variant A smoke_idle (12,548 checks) and span_three_a (8,435) in 1,232 s, variant B
smoke_idle_b (12,548) and span_three_b (8,435) in 1,159 s, the DP16KD model matching every width in both.
Yosys did not crash in either run. The netlist cases do not reach the changed stale window or overwrite
count.

## RTL of 5572840

On a copy of the tree of 7f24435 (RTL of 5572840, with the two-bit owed-marker counts), both variants
passed: variant A smoke_idle (12,548 checks) and span_three_a (8,435) in about 1,220 s, variant B
smoke_idle_b (12,548) and span_three_b (8,435) in about 1,140 s, side by side and beside the full-length
runs, the DP16KD model matching every width in both. The netlist cases do not reach the owed-marker counts
across a reset.

## What failed or was not checked

A first run of variant B on a copy of the working tree taken at 14:42 UTC failed `normal_b` with 538 frame
differences. The RTL failed the same case in the same copy with the same 538 differences at the same
slots. The copy held the new POS_SHIFT default of `rtl/core/core_regs.sv` but not yet the variant B frames
made for it. The runs above use the committed tree, where both are present.

The simulation has no delays, so it checks the logic of the netlist, not its timing, and it runs the
synthesized netlist, not the placed and routed one. The register copies, the supervisor steps and PLL stop
levels are not checked on the netlist, as described above. Only the four cases above were run. GSR is not
modelled: every TRELLIS_FF starts at its reset value.
