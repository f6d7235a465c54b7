# Line reads cut by a core reset

A copy of the SDRAM engine in which the queue reset no longer clears the read capture count
(`capture_word <= '0` removed from the reset branch in `ct_sdram_engine.sv`) passed every check
of CI on commit `ce00ba6`. After a core reset that meets a line read while its data is being
captured, the count runs on from where the reset left it and pushes the rest of the burst into
the emptied read data queue, under tag 0 of slice 0. The port then pairs and counts the beats of
every later read wrongly.

## Why no CI check failed

No check of CI made a core reset meet read data on purpose. The SDRAM smoke test cut line writes
at every offset, but with writes only, and its one core reset under mixed traffic met no read
capture. The top-level `resets` test, which has one core reset, fails on the copy with the
default simulator seed (below), but it runs in `make top-regress`, outside CI, and its reset
lands where the seed's traffic puts it.

## Tests added

Commit `5e1fba8` adds two tests. No RTL changed.

- `make sdram-smoke` (CI) now cuts line reads, as it cut line writes, with a core reset at each
  of 48 SDRAM-cycle offsets from a line's first read burst, under reads only. The slice drivers
  fail every read beat that no read accepted after the reset asks for, and every beat with
  another read's tag, beat order or data. The test fails unless at least one reset meets read
  data being captured. A reset counts when the capture word at the SDRAM edge before it was 1 to
  5, so that the word the reset meets is not zero even when the reset arrives on an edge.
- The top-level test `core_reset_read_cut` (`make top-regress`) writes 64 lines and then floods
  them with RD_NC from both sides while it writes RESET bit 0 over the bridge. The bridge path
  does not fix the reset's SDRAM cycle, and about half of the resets meet read data, so the test
  repeats until three have, in at most 16 attempts. After each reset it floods again for 10 us,
  and every answer is checked against the reference model at the link pins. It fails unless
  RD_NC are answered with data after every reset and three resets met read data.

## Results

| Run | Commit `5e1fba8` | Copy without the capture clear |
|---|---|---|
| `make sdram-smoke`, seed 2 (the default) | pass, 23 of 48 read cuts met capture | fail, stray beats, then the time limit |
| `make sdram-smoke`, `SEED=1` and `SEED=3` | pass, 23 and 25 of 48 | not run |
| `core_reset_read_cut`, default seed | pass, 3 of 6 resets met read data | fail after each reset that met read data (2, 4 and 6 of 6) |
| `core_reset_read_cut`, simulator seeds 1, 2, 3 | pass, 3 of 6, 3 of 4, 3 of 6 | fail on each seed |
| `resets`, default seed | pass (commit `ce00ba6`, same RTL) | fail |

The copy in the smoke test:

```
[slice 0] ERROR at 2329230000: read tag 0, expected 32
[slice 0] ERROR at 2329230000: line 17c14 word 0 read 00000000, which matches none of its 3 images (first e4bde52c)
[20000000000] %Fatal: ct_sdram_smoke_tb.sv:493: Assertion failed in ct_sdram_smoke_tb: [tb] time limit reached
```

The copy at the top level, default seed. After the reset that met read data, the card stopped
answering reads at the link pins, and 32 RD_NC of each side were still waiting at the end:

```
812440000 ps: core_reset_read_cut: core reset 2 met line read data in the SDRAM engine (capture word 3 the cycle before)
1222440000 ps: FAIL agents and slices go idle
1222440000 ps: FAIL core_reset_read_cut: 0 RD_NC answered with data after core reset 2
5113060000 ps: FAIL host: every command answered exactly once with its tag (476 sent, 252 answered, 0 failures, 32 unanswered, 192 lost with the link)
5114496000 ps: FAIL reference model: no mismatch in the run (147)
core_reset_read_cut: 40 passed, 12 failed
```

The same RTL on commit `5e1fba8`, default seed:

```
1660720000 ps: core_reset_read_cut: core reset 5 met line read data in the SDRAM engine (capture word 5 the cycle before)
1943420000 ps: core_reset_read_cut: core reset 6 met line read data in the SDRAM engine (capture word 3 the cycle before)
1973680000 ps: PASS core_reset_read_cut: 3 of 6 core resets met line read data (at least 3)
core_reset_read_cut: 42 passed, 0 failed
```

The new check of the smoke test, that a reset met read data, was seen to fail on a copy of the
test that stops the traffic and waits for every read before each reset:

```
[tb] 0 of 48 core resets cut a line read while its data was being captured
[tb] ERROR at 2528370000: no core reset cut a line read while its data was being captured
```

## Not run

Line coverage was not measured again with the new test in the regression list, and the rest of
`make top-seeds` and the netlist runs were not repeated, because no RTL changed. The top-level
test counts a reset only at capture words 1 to 5 of the edge before. At a hit rate of one half,
fewer than three hits in 16 attempts has a chance of 137 in 65,536 (0.2%), and the test then
fails its count rather than passing.
