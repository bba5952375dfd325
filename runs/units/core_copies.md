# Core copies beside their loads (working tree on cebd5a3)

Two kinds of clk_core path carried the whole die in one cycle. The extractor's next-pick search drove the
load enables of all 16 strip groups (variant B seed 4 of d00f5b9 missed at 78.0 MHz on it), and the strip
array's first-strip flag register fanned out to the six splitters, where it entered the deepest logic of
their first stage.

Each strip group now holds its own copy of the extractor's current pick (valid, slot, group, type, rank),
loaded from the same next values as the extractor's registers, and decodes it after the register. Each
splitter holds its own copy of the first-strip offset, loaded from the array's flag OR a cycle early and
only when that splitter takes the next cluster. The flags are encoded before the register. The latency and
every record are unchanged.

Synthesis merged such copies in three ways, and each was checked in the netlist. Identical registers were
merged into one by opt_merge, which before this change had also reduced the group copies of the link window,
pair window and plane write slot to a single copy, so every copy register now carries a keep. The slot copy
was folded into the read ports of the plane memories and one copy then served all 591 of them, which a
power-up value prevents. The extractor's own pick registers were merged into the copies of group 0, so they
carry a keep as well.

    core_a seed 1 before  87.3 MHz  u_extractor.cur_slot -> u_array.read_slot[1] enable, 2.38 ns logic, 9.08 ns routing
    core_a seed 1 after   95.3 MHz  u_extractor.cur_slot -> u_array.g_copy[4].cur_rank, 2.38 ns logic, 8.12 ns routing
    B seed 4 after        84.64 MHz u_host.u_core_bridge.bus_addr -> g_board[0].u_rx.rdata, 2.19 ns logic, 9.62 ns routing

| Run | Before | After |
|---|---:|---:|
| extractor alone, seeds 1, 2 | 111.6, 98.8 | 110.2, 108.8 |
| strip_array_a alone, seeds 1, 2 | 125.6, 131.9 | 123.2, 124.9 |
| strip_array_b alone, seeds 1, 2 | 110.2, 115.5 | 124.6, 118.9 |
| splitter alone, seeds 1, 2 | 118.4, not run | 115.3, 110.1 |
| core_a alone, seeds 1, 2 | 87.3, 89.6 | 95.3, 88.6 |
| variant B seed 4, locked, clk_core | 78.0 (d00f5b9) | 84.64 |

The units were timed alone at 107 MHz with `flow/unit_timing.sh`. After the change the limiting paths of
core_a are the extractor's search into one group copy (seed 1) and a window builder counter (seed 2), and
variant B seed 4 is limited by the register bridge, the third kind of known issue 1. The variant B run meets
every clock and passes the shell, global clock and crossing checks. Its hold check fails in clk_core at
-0.086 ns on the extractor's oldest_mem LUT RAM into hold_oldest, the same path and slack found on 33946cc
when the 0.30 ns skew was added to the check.

The CI set of top-level cases passes, 34 of 34 in Verilator, with every copy compared in every case, and
smoke_idle passes in Icarus with no unknown control output. With `+plant=copy` the new comparisons fail in
normal_a and normal_b. Not run: the other locked runs and the release-only cases.

## Splitter copies and synthesis sharing

The runs above are of the working tree on cebd5a3 with a copy of the offset in each splitter. In the joined
netlist of variant A that version had 1,516 CCU2C and 7,874 LUT4 in the six splitters against 336 and
5,754 before: with one offset register per splitter, synthesis could no longer share the offset logic of
the six splitters, which all see the same array lanes. A free placement of variant A with that core (the
shell placement run, seed 1) stayed at 35 to 43 % COMB overlap after 7,600 iterations of the static placer
and was stopped after 50 minutes, and a locked variant A seed 2 run with it was stopped still placing after
36 minutes. Splitting the pair compare into a shared time compare and a position compare behind each copy
brought the CCU2C back to 340 but left 8,280 LUT4, and the next free placement of variant A (0aba2e2) again
stalled, at 21 to 25 % COMB overlap after 2,500 iterations, where the same shell with the earlier core had
converged at 19.2 % in 664 iterations (419f6e3).

The splitters therefore share one offset register in `core_top`, loaded every cycle from the encoded flag
OR of the array a cycle early (1c54739). Their logic is shared again, and the encoder moved in front of the
register, but the route from that register to the six splitters stays one cycle long. The copies of the
pick in each strip group are kept.

## Offset decode before the shared register, and the pick's valid with its reset (990fd2f)

On the locked runs of 5ffa845 variant A missed clk_core on seeds 1, 3 and 4. Seeds 1 and 4 began at the
shared offset register, 3.3 to 3.6 ns from the first LUT of the splitters' shared first stage, which then
went eight LUTs deep into a splitter's stage-1 register. Seed 3 was the extractor's search, whose valid bit
passed through a merged reset gate at X97 on its way from the search at X54 to group 15's copy at X39:

    seed 3, 5ffa845: queue_group read (75,40) -> pick_valid_next (96,40) -> reset gate (97,47), 0.97 ns,
                     -> g_copy[15].cur_valid (39,47), 2.72 ns; 2.38 ns logic, 11.59 ns routing

The changes:

- The shared register now holds, beside the offset, the lane positions and the strip order of every lane
  pair that follow from it, decoded before the register (80 bits for variant A). Registering the same terms
  in each splitter was tried first: core A synthesized to 30,016 LUT4 against 27,989, because the compares
  after a per-splitter position are no longer shared, the failure mode described above, and it was stopped
  before routing. With one shared register core A is 28,105 LUT4 and 1,943 CCU2C, as before.
- The extractor's pick valid carries the reset, and every copy loads it straight. The gate that was merged
  from the 17 copies is gone.

tb_top compares the positions and pair order that each splitter takes with the values that the array's
flags give, and `+plant=copy` now also inverts one pair-order bit; both comparisons fail in normal_a with
it. The core bench passes 16 of 16, and normal_a, normal_b, boundary_a and pairing_default_b pass. The
eight locked runs of 990fd2f meet clk_core on every seed (variant A 86.7, 88.5, 83.2, 87.4 MHz, variant B
86.3, 86.2, 83.3, 85.1 MHz, `runs/release/record.md`). The splitter offset no longer limits any run; the
extractor's search into a group copy limits variant B seeds 3 and 4 at 12.02 and 11.76 ns.
