# Slice timing and size out of context

One `ct_slice` was synthesized alone with Yosys `synth_ecp5 -nowidelut` (read_slang) and placed
and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 67`,
a third above the 50 MHz core clock, by `make slice-ooc` (seed 1, `SLICE_SEED=N` for others).
The ports are unconstrained in this flow, so only register-to-register paths are timed.

The first complete version kept about 35 work flags in every one of the 64 tracker entries, each
with its own next-state logic, and counted lost lines with a 64-term popcount. It took 17,426
LUT4 and reached 9 MHz, limited by the popcount, which Yosys builds as a serial chain of adders.
The per-entry work state then moved into records that a single event engine reads, advances and
writes back one event a cycle. Stage D and the compare keep only the fields they need in
flops. The records went into the block RAM that the castout tags already occupied, with its
output register, so the EBR count stayed at 22. Link-loss work became one engine event per
entry, which removed the popcounts.

The remaining paths are the decision loop itself and the engine. Stage D writes the new state,
the new head of a waiter list and the opened merge one cycle late, because nothing reads them
in the next cycle, and it works out the verdict for the command and for both possible waiters
in parallel with the state selection. Run 4 met 67 MHz. The fixes that followed were found by
simulation and cost timing again: round-robin pickers (a fixed lowest-first pick starved high
entries for more than 20,000 cycles under load), the link-loss rules of the specification's
*Link loss* section, and the lost-line count. Registering every pick and decoupling the sweep
read from the stage Q issue brought the final version back to 58 to 61 MHz over three seeds.

| Run | Change before the run | LUT4 (Yosys) | Comb. cells (nextpnr) | FF | EBR | Fmax MHz | Limiting path |
|---|---|---|---|---|---|---|---|
| 1 | first complete version | 17,426 | 19,202 | 6,914 | 22 | 8.97 | serial 64-term lost-line popcount |
| 2 | event engine, records in flops, no popcounts | 13,322 | 14,114 | 6,719 | 22 | 50.21 | 64:1 record mux into the engine |
| 3 | records in EBR, counter inputs registered | 11,626 | 12,270 | 5,993 | 22 | 55.58 | EBR clock-to-output (4.85 ns) into the engine |
| 4 | record RAM output register, late state, head and merge writes | 11,633 | 12,257 | 6,319 | 22 | 67.20 | free-entry search into the tracker |
| 5 | round-robin pickers | 12,376 | not kept | not kept | 22 | 62.47 | waiter head OR, verdict, tracker state |
| 6 | verdicts in parallel, link-loss fixes | 12,701 | not kept | not kept | 22 | 56.15 | link-loss pick into the event arbiter |
| 7 | link-loss pick and all other picks registered | 13,475 | not kept | 7,046 | 22 | 56.95 | stage Q issue, sweep read, EBR address |
| 8 | sweep read decoupled from the stage Q issue | 13,192 | 14,088 | 7,046 | 22 | 63.57 | waiter fields, verdict, 64 merge flags |
| 9 | merge flag from one registered recall bit | 13,149 | 14,045 | 6,983 | 22 | 58.42 | entry state mux, link-loss step, flag writes |
| 10 | work queues instead of pickers, loss scan | 10,519 | 11,199 | 6,155 | 22 | 66.88 | stage D reductions, allocation, next compare |
| 11 | every command in D writes the picked entry, held-match rule | 10,376 | 11,056 | 6,155 | 22 | 74.65 | engine record step |
| 12 | a header waits for the read engine (deadlock fix), lost-line count at the loss cycle | 10,476 | 11,156 | 6,155 | 22 | 73.95 | not read |
| 13 | a DATA or CLEAN recall answer ends its entry's wait when it is taken | 10,749 | not kept | not kept | 22 | 72.20 | engine record step into the finish queue write |
| 14 | the engine's work registered before the queues | 10,591 | not kept | 6,155 | 22 | 72.00 | see below |

Run 9 is the delivered RTL. Seeds 2 and 3 on the same netlist give 61.46 and 57.96 MHz, so the
difference between runs 8 and 9 is mostly placement. The critical path of run 9 (seed 1):

```
Info: 	              DP16KD:      22/    208    10%
Info: 	          TRELLIS_FF:    6983/  83640     8%
Info: 	        TRELLIS_COMB:   14045/  83640    16%
Info:   clk-to-q  0.46  0.46 Source track_next_LUT4_Z_417_..._TRELLIS_FF_Q.Q
Info:      logic  0.21  3.91 Source loss_take_LUT4_A_C_..._CCU2C_COUT_S1_LUT4_Z_B_LUT4_B_Z_LUT4_Z_1.F
Info:      setup  0.00  17.12 Source loss_take_LUT4_A_C_..._TRELLIS_FF_CE.CE
ERROR: Max frequency for clock 'clk': 58.42 MHz (FAIL at 67.00 MHz)
```

The net names are those that ABC left. Between the two ends the path runs through the engine's
stage C logic (cells named after `unmatched_pulse`, `set_memory_write` and `castout_lost`) to
the clock enable of an entry flag: 12 LUT levels, with 14.16 ns of the 17.12 ns in routing.

Run 4's critical path, for comparison, was 14.88 ns through the free-entry carry chain, and run
8's was 15.73 ns from `m_req_head` through the waiter reductions and the verdict to the merge
flags.

## What failed or went unchecked in the first pass

- The 67 MHz target is not met by the delivered version (best 61.46 MHz over seeds 1 to 3).
  The core clock of 50 MHz is met with 8 to 11 ns of slack out of context. The next step is to
  register the engine's 64-way reads of the entry state and link-loss flags one stage earlier,
  with a forward for a write in between.
- The slice is 13,149 LUT4 against the 7,000 of the budget table, 1.9 times over. About 4,000
  of it is per-entry logic that the architecture needs (the 17-bit compare, the tracker and
  waiter-list fields, the want flags), about 2,000 the pickers and stage D's reductions, and
  the rest datapath (line buffer write mux, output streams, sweep). No run went below 11,600.
- Only seed 1 was run for runs 1 to 8. No run was made with the slice inside the full design.

## Second pass: work queues

Run 9's slice was too large for the whole device to route (see the first whole-design record),
so the second pass went after area first. A word-level count of the netlist (Yosys `proc`,
`flatten`, `opt`, then cells weighted by width and grouped by source line) showed the four
round-robin pickers, their 64-bit want vectors and their one-hot encoders as the largest block
after the tracker itself, about 2,100 LUTs. Run 10 replaces them with queues. The event engine
pushes each output message, memory command and finish into a queue as it sets it, so the queues
hold the work in the order the engine decided it. Nothing is queued toward a side that is down,
and a loss flushes the queue toward the lost side, whose entries the loss work settles anyway,
so the recall, response and castout-answer flags went too. The link-loss search became a
counter that scans both sides' marks one entry a cycle. The queues are 128 places toward each
side (an entry has at most a recall or a response and a castout answer queued toward a side)
and 64 for memory and finish work, and each has an overflow assertion in simulation.

Run 10 then met 67 MHz on two of four seeds (66.88, 69.12, 65.12 and 69.57 MHz). Seeds 2 and 3
failed in the ordering loop: the merge decision fed the allocation write of all 64 entries and
from there the next compare. Run 11 lets every command in D write the picked free entry, merged
or not. A merged command leaves it with no flag set, so it stays free and the pick moves on,
and the merge decision no longer reaches the tracker write. Run 11 also builds the held-match
rule of model finding F4, which the first pass left out: when D allocates a live entry from a
held match, that held entry stops matching.

| Seed | Run 10 (MHz) | Run 11 (MHz) |
|---|---|---|
| 1 | 66.88 | 74.65 |
| 2 | 69.12 | 71.42 |
| 3 | 65.12 | 70.74 |
| 4 | 69.57 | 72.05 |

```
Info: 	          TRELLIS_FF:    6155/  83640     7%
Info: 	        TRELLIS_COMB:   11056/  83640    13%
Info: Max frequency for clock 'clk': 74.65 MHz (PASS at 67.00 MHz)
```

Run 11's worst path on seed 1 is in the event engine (the record forward, the step, the new
record), no longer in the ordering loop.

A simulation assertion now stops the run when more than one held entry matches a command in D.
In this RTL the finish path takes five cycles, so retirements are at least five cycles apart
and at most one entry is held at a time. The assertion was seen to fail on a copy of the slice
with a 60-cycle hold and no held-match rule (every slice test list stopped with "2 held entries
match line ..."), and the same copy with the rule gave no such stop.

`make slicever-regress` on run 11's RTL: 15 of 17 lists pass, and linkloss-1 and linkloss-2
fail 4 of their 92 runs on the lost-line count, as they did at commit `97724d7` (4 of 92 there
too, in other runs). `make slice-smoke` and `make slicever-smoke` pass.

Still open: the slice is 10,376 LUT4 against the 7,000 of the budget table. The largest parts
left are the per-entry tracker fields with their compare (about 4,500 LUTs), stage D's 64-way
reductions and the line buffer and output data paths.

Run 12 is the RTL of commit `3ac86cc`, with the header of a message with data held until the
line buffer's read engine serves it (see `runs/2026-12-20-top-sim.md`). Seeds 1 and 2 give
73.95 and 71.66 MHz; seeds 3 and 4 were not run on it.

Runs 13 and 14 are the last two changes of the session (commits `47a421a` and `12c59c9`). Run 13
gave 72.20 and 66.09 MHz on seeds 1 and 2, with seed 2 limited by the engine's record step
ending in the finish queue's write enable, so run 14 registers the engine's work before it
enters the queues. Run 14 on seeds 1 to 4:

| Seed | MHz | Limiting path |
|---|---|---|
| 1 | 72.00 | |
| 2 | 66.97 | ordering loop: match flags, reductions, allocation, next compare (14.93 ns) |
| 3 | 62.18 | stage D's retire decision into the write enable register of an ownership block 31 columns away (16.08 ns, 12.3 ns of it routing) |
| 4 | 72.27 | |

So the final slice meets 67 MHz on seeds 1 and 4 only. Seed 2 misses by 0.03 MHz in the loop
that run 11 had brought to 70.7 MHz or more, and seed 3 by a long route from stage D to the
ownership blocks, which the placer spread over the device. By reading the RTL, runs 13 and 14
did not change the logic of either path, so the misses come from placement; neither was fixed.

