# Line writes cut off by a core reset

The top-level `resets` test failed on some simulator seeds with reference model mismatches
after its core reset. On this source it fails with `+verilator+seed+1` and `+verilator+seed+8`
and passes with the default seed and seeds 2 to 7 and 9. Seed 1 reads line 0x00e71 back with
one 64-bit word in all sixteen places.

```
ct_ref mismatch: device response on line 0x00e71: data differs in 128 bytes, byte 0 is 86,
expected 00 or another image of the line
```

## Cause

A core reset resets the SDRAM queues but not the engine, so the engine still holds up to two
lines in its slots. They are marked orphan and finish their bursts, and an orphan line stops
taking entries from the write data crossing. The data pins were still driven from the
crossing's head with DQM low, however. After the reset the crossing's read pointer is zero,
and its head is the old entry 0, which belongs to whatever line last passed through it. An
orphan line that had not started was therefore written with one 64-bit word of another line in
all sixteen places. A burst running when the reset arrived kept taking entries from the crossing
while it was in reset, with the same effect on the rest of that burst. The specification allows
a cut write to leave only its own data, so both are faults.

## Fix

The engine now masks every word whose entry did not come from the crossing while the crossing
was valid and the line was not orphan (`ct_sdram_engine.sv`). A queue reset also marks the
running burst orphan, so it takes no more entries. A cut line therefore keeps a prefix of its
new words, in whole entries, and its old words after that. A line that had not started is not
written.

## Results

| Run | Before | After |
|---|---|---|
| `resets`, default seed | pass | pass |
| `resets`, seed 1 | fail, 3 mismatches | pass |
| `resets`, seeds 2 to 7, 9 | pass | pass |
| `resets`, seed 8 | fail, 5 mismatches and final memory | fail, 1 mismatch (cut line, see below) |
| `make sdram-smoke`, seed 1 | fail, 741 errors (new test) | pass |
| `make sdram-smoke` with `SEED=2` and `SEED=3` (binaries run directly) | not run | pass |
| `make top-smoke` | not run | pass |
| `make top-regress`, 22 tests, three at a time | not run | 22 passed |
| `make sdram-ooc`, seed 1, SDRAM / core clock | 181.85 / 116.16 MHz | 180.02 / 111.98 MHz |
| `make sdram-ooc`, seed 1, TRELLIS_COMB / TRELLIS_FF | 2,174 / 1,562 | 2,177 / 1,563 |

The smoke test now cuts line writes with a core reset at each of 48 SDRAM-cycle offsets from a
line's first burst and then reads every line written in the run back. Each word must equal the
same word of one of the line's images. On the old engine it fails as the top level did.

```
[slice 1] ERROR at 2173710000: line 05484 word 22 read 2d022fb6, which matches none of its 8 images (first bf45c8c7)
[tb] FAIL with 741 errors
```

With the fix, seed 1 gives these lines.

```
[tb] read back after the cut line writes: 128 lines hold a cut write, 17 reads so far found a mix of images
[tb] write words masked at resets: 936
[tb] PASS
```

A copy of the engine that masks the third burst of every line fails the new check that no write word is
masked before the first core reset ("21024 write words masked before the first core reset").

## Seed 8 after the fix

Seed 8 still fails once. Line 0x007e6 reads back with the first 32 bytes of the device WR_FULL
that the core reset cut off and zeros after them, its old image. That is the first burst of the
line, and the specification allows it, but the reference model accepts only a whole image of an
unsettled line. The model now accepts any line in which every 32-bit word equals the same word
of one of the line's images, for responses and for the final memory, and its unit tests gained a
case for such a mix, which the unchanged model fails. With it, seed 8 passes on the new engine,
and the old engine still fails on seeds 1 and 8 (3 and 5 mismatches).

## Not checked

The pin-level test (`ct_sdram_pins_tb`) has no core reset, so DQM at a cut write was not
checked against the SDRAM model's setup and hold rules. Coverage, the netlist smoke run and the
four-state run were not repeated. The `resets` test at the top level cuts one line write per
run at most, so the top level shows the fix on seeds 1 and 8 only.

