# Trace capture at the full rate

The first trace held one event per source for its 17 sources and wrote one event a cycle,
round-robin. In the top-level test `r5_histograms` at the full rate a source fired again before
its last event was written, so events were lost (TRACE_STATUS bit 3), and the entries came out
of time order. The reference model refused the trace ("time goes backwards", occupancy out of
range), so the hardware histograms could not be compared with the model's counts.

## Change

A slice's decide and retire ports became one source, because a slice reports one stage D
operation a cycle, which leaves 13 sources. The events of each cycle are registered with the
time and pushed as one record into a queue of 16 records in distributed RAM, one column per
source. The drain writes the oldest record's events two a cycle into two trace banks of
2,048 x 72 bits (even and odd entries). Entries are in time order, and events of one cycle in a
fixed source order with responses ahead of commands, so a response is never paired with a
command taken in its own cycle. The occupancy histograms sample each slice two cycles late to
match the slices' report delay, the latency update gained a pipeline stage, and the freeze comes
at least four cycles after the trigger.

The old `r5` test had faults of its own. It started traffic during the 1,024-cycle clear, so the
model began from the wrong occupancy, and it read 1,000 entries per bridge request, which timed
out on a large trace. It now waits 1,100 cycles and reads 170 entries (510 words) a request.

## Result

| Run | Before | After |
|---|---|---|
| `r5_histograms` | 24 passed, 3 failed, events lost, trace refused | 28 passed, 0 failed, 1,381 entries, none lost, 0 histogram words differ |
| Trace unit test | | 12,130 checks, 0 errors |
| Trace out of context, seed 1 (`make trace-ooc`) | 3,192 COMB, 2,205 FF, 28 DP16KD, 62.12 MHz | 3,340 COMB, 101 RAMW, 1,708 FF, 28 DP16KD, 69.65 MHz |

```
2222376000 ps: PASS reference model: no mismatch in the run (0)
r5_histograms: 28 passed, 0 failed
```

Run on the trace alone, bursts of 30 cycles of 3 or 4 events, 23 cycles of 6 and 18 cycles of
11 are taken whole, and one cycle more loses events. In `r5_histograms` the trace took 0.34
events a cycle on average and at most 4 in one cycle, and at most 2 records waited.

The drop check was seen to fail: `r5_histograms +r5_force_drop` holds the record queue full for
200 cycles and fails "r5: no trace event lost" (a row of `tests/cases/top-faults.txt`), and the
unit test's 40-cycle burst must and does report a loss.

## Not done

- The trace is 148 LUTs larger than before and still 28 EBR against the 24 of the budget table.
  The 4 extra blocks hold the latency start times, which the budget leaves out. The occupancy
  histograms use 65 of 512 words of their blocks because each needs its own ports every cycle.
- Only seed 1 of `trace-ooc` was run.
