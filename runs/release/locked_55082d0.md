# Locked runs of the S = 3 core, 55082d0

The first run of the third timing attempt on the S = 3 core: `make pnr-all` on a copy of the tree at
55082d0, four seeds a variant locked to the release map of c350dc5, as for `locked_c55894a.md`. Only the
nextpnr logs were read. `flow/checks.sh` and `scripts/pnr_report.py` were not run, because clk_core
failed on seven of the eight runs and the cause was clear from the logs.

## Change against c55894a

- Each strip end chose its earliest bin for the next compare at the emission and held the choice (bin,
  time, valid) in registers, with both outcomes of the emission prepared and the removal selecting
  between them.
- The record queue took each splitter's records into an input register set of its own and merged the six
  sets in the decision cycle. The budget compare stayed in the cycle of the route, now with no merge logic
  in front of it.
- The sum of the unpaired counts of the sixteen groups was split into two halves a cycle apart.

## Result

| Run | clk_core | Limiting path | Logic, routing |
|---|---|---|---|
| A seed 1 | 82.8 MHz, met | queue `source_fits` through the merge and decision into a bank's LUT RAM data | 2.38, 9.70 ns |
| A seed 2 | 78.7 MHz | the same | 2.38, 10.34 ns |
| A seed 3 | 76.7 MHz | queue `pushed` through the decision into a bank's LUT RAM data | 2.56, 10.49 ns |
| A seed 4 | 61.7 MHz | window builder 1's `bus_channel` through a cell's bus load into its held bin choice | 1.65, 14.56 ns |
| B seed 1 | 67.8 MHz | the same bus path, strip 13 end B | 2.02, 12.73 ns |
| B seed 2 | 63.5 MHz | queue `pushed` into a bank's LUT RAM write enable | 2.64, 13.10 ns |
| B seed 3 | 59.2 MHz | the bus path, strip 11 end B | 2.02, 14.87 ns |
| B seed 4 | 76.8 MHz | queue `source_valid` into a bank's LUT RAM data | 2.19, 10.83 ns |

Every other clock met its target on all eight runs.

The bin choice removed the priority mux from the compare cycle, and the compare no longer limits. But the
newest bin can still load from the bus in the emission cycle, when its first hit of the step comes in the
second cycle, so taking it into the choice put the window builders' bus, the channel match and the
four-slot load in front of the choice's own mux. That is a path across the array of up to nine LUTs
(`load_hit`, `load_time` and the choice):

```
Info:    routing  2.89  5.30 Net u_core.u_array.g_strip[0].u_cell.g_pair.u_end_b.bus_valid[0] (77,14) -> (23,27)
Info:    routing  2.20  7.90 Net u_core.u_array.g_strip[13].u_cell.g_pair.u_end_b.load_time[2] (23,27) -> (6,47)
Info: 2.02 ns logic, 12.73 ns routing
```

Without the merge in front of it, the queue's route cycle left the limiting paths. The merge moved into the
decision cycle instead, which now runs from the six source registers through the late, full and keep
chain and the push count into the write ports of the four LUT RAM banks, eleven LUTs with the banks
spread over about 30 tiles.

## Fix

Both follow in the next run. The held choice covers the held bins only, and the compare cycle chooses
between it and the newest bin's register with one 2:1 mux, so that no bus path reaches the choice. The
record queue writes its banks a cycle after the decision, from registered words, first position and tail,
so that the decision ends at flip-flops. A record pushed in one cycle that is the head in the next is read
from those registers.
