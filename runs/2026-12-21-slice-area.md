# Slice area: output streams, waiter links and resets

The whole design does not route at 78% logic fill, so this run (RTL of commit `f07b87c`) makes
the coherence slice smaller without changing what it does at its ports. Each step was measured with
`synth_ecp5 -nowidelut` on `ct_slice` alone, and the LUTs were attributed to the flip-flop,
RAM or port that each one feeds (a LUT that feeds several is shared out between them).

## What changed

**Output streams.** The host, device and memory write streams each had a two-entry 129-bit
skid behind a 128-bit header and data multiplexer, 774 flip-flops in all. The line buffer's read
data stays at the block RAM output until the next read, so the RAM output is now the stream's
data stage. The read engine issues a read only when its client's beat is gone or is taken in that
cycle, and it stays with the client until the last beat is taken. The memory write data is the
RAM output itself, and each response output keeps one 53-bit header register, loaded only while
it is empty, so no ready reaches back into it. The path from the merge's grant to the RAM read
enable is the output's ready, an AND with the held-beat flag and the read enable. The header of
a message with data still waits until the engine serves its output.

**Error answers.** Input errors used a 50-bit three-way multiplexer for each side. They are rare,
so one multiplexer now serves both outputs, and the errors leave one at a time.

**Waiter links.** The six-bit `next` link of each entry was read through a 64-way one-hot
AND-OR in stage D. It is now a 64 x 6 distributed RAM, written at the end of stage D at the
encoded tail entry and read in the cycle after D through the engine's registered entry index,
where the new list head is written. The separate WB and REQ tail vectors became one, because
stage C already knows the class of its command.

**Resets.** Only the live, waiting and held flags and the loss marks keep their asynchronous
reset. The tracker's line index, side, command, state, list flags and the merge, silent,
answer-wait and loss-waiting flags are written when their entry is allocated and read only
while it is busy. The flip-flops on the core reset fell from 3,556 to 1,176.

## Size

| Step | LUT4 + 2 x CCU2C | Flip-flops | DPR16X4 |
|---|---|---|---|
| HEAD (`f9d9a4e`) | 10,837 | 6,161 | 58 |
| RAM output as stream stage | 10,552 | 5,405 | 58 |
| one error multiplexer | 10,452 | 5,405 | 58 |
| waiter links in RAM, one tail vector, tracker fields without reset | 10,052 | 4,951 | 66 |
| entry flags without reset | 9,767 | 4,951 | 66 |

| Group (source of the flip-flops) | Before LUTs / FFs | After LUTs / FFs |
|---|---|---|
| match vectors of stage C | 2,265 / 448 | 2,174 / 384 |
| entry flags | 1,321 / 448 | 1,104 / 448 |
| output skids, then header registers and output ports | 1,102 / 774 | 658 / 108 |
| late state and list head | 577 / 72 | 308 / 66 |
| lost-line and error counters | 649 / 76 | 640 / 76 |

```
before: 10591 LUT4, 123 CCU2C, 6161 TRELLIS_FF, 58 TRELLIS_DPR16X4, 22 DP16KD
after:   9521 LUT4, 123 CCU2C, 4951 TRELLIS_FF, 66 TRELLIS_DPR16X4, 22 DP16KD
```

The slice is now 9,767 LUT-equivalents against the 7,000 of the budget table, so it is still
1.4 times over.

## Timing out of context

`make slice-ooc` at 67 MHz, seeds side by side, each in its own build folder.

| Seed | `f9d9a4e` (MHz) | Before `no_rw_check` (MHz) |
|---|---|---|
| 1 | 72.00 | 72.61 |
| 2 | 66.97 | 70.44 |
| 3 | 62.18 | 69.55 |
| 4 | 72.27 | 69.92 |

With `no_rw_check` on the RAM wrapper (commit `f07b87c`, the slice as committed), `make
slice-ooc` gives:

| Seed | Max frequency (MHz) |
|---|---|
| 1 | 70.34 |
| 2 | 68.34 |
| 3 | 71.44 |
| 4 | 67.76 |

All four seeds meet 67 MHz both times. Before `no_rw_check`, seed 1 ended in the ordering loop
(`m_wb_head` through the verdict to `m_tail`, 13.77 ns), and seeds 2 to 4 in the event engine's
write of an `answer_wait` flag (14.20 to 14.38 ns).

## Tests

`make slice-lint` is clean. `make slicever-regress` passes all 17 lists on the final RTL and on
each step before it, and `make slicever-smoke` passes. `make slice-smoke` passes. The 22 tests of
`tests/cases/top-regress.txt` all pass on the final RTL (`make top-run` on three parts of the
list side by side, the longest `collide` with 360 checks and `r4_castout_race`), and no
top-level run was made on the steps before it.

The stream change was checked against a planted fault: a copy of the slice that flags beat 6 of
a burst as the last one fails the slice testbench's `smoke` test (0 passed, 3 failed) on its
output length check ("RSP_DATA ... has 8 beats") and its memory port check ("memory write beat
8 has last 0").

## What failed or went unchecked

- The FPGA body of `ct_ram_sdp` made Yosys emulate a read of a word written in the same cycle on
  every block RAM (a write register stage and a bypass multiplexer, about 150 flip-flops and a
  128-bit multiplexer for the line buffer alone). The body now carries `no_rw_check`, and in
  simulation such a read returns the complement of the stored word. With both in place the slice
  synthesizes to 9,386 LUT4 and 123 CCU2C (9,632 LUT-equivalents) and 4,536 flip-flops, and
  `make slicever-regress` (17 of 17) and the 22 top-level tests pass.
- The line buffer write multiplexer (four 128-bit sources, about 380 LUTs) is unchanged. Its
  selects cannot come from flip-flops without a register stage on the memory read data, and a
  registered grant among the three inputs does not reduce a four-way multiplexer below three
  LUT4 a bit without wide LUTs.
- The 64-way reductions of the waiter's side, command and silent flags in stage D were not moved
  into distributed RAM, because their index is known only at the end of stage C and the verdict
  needs them early in stage D.
- The slice is still 1.4 times its budget of 7,000 LUTs.
- The four-state run and the netlist smoke run were not repeated with this slice alone; see the
  README for the runs on the integrated design.
