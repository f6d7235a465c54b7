# Smaller router, merge and device adapter

The whole design did not route (`runs/2026-12-20-full-pnr-2.md`), and the stream registers of
the router, merge and device adapter held 6,500 flip-flops behind about thirty multiplexers 128
bits wide. The router had a two-entry register on each of its six inputs and a one-entry
register behind a two-way multiplexer on each of its twelve slice ports. The merge registered
all eight slice outputs, which the slices already register, and the adapter had two-entry
registers on its four streams although the router registers what it takes.

## What changed

- The router has one two-entry register per class, shared by both sides and all four slices.
  Its data goes to the four slices of the class, and a one-hot slice field gives each slice its
  own valid. The side that a class register takes from is a flop, so the select of its two-way
  multiplexer comes straight from a flop. A one-entry REQ register on each side lets both sides
  hand over a REQ header in the same cycle. The command and recall answer reports to the trace
  are combinational in the cycle the header leaves the link and carry only the fields the trace
  reads.
- The merge reads the slices' outputs directly. Its slice select is a one-hot flop
  chosen one cycle ahead, and a new two-entry register (`ct_stream_join`) folds its spare entry
  into the four-way AND-OR select, so the join costs three LUTs a bit instead of four.
- The adapter checks headers between the link and the router with no register, feeds the link
  from the merge's output register through its answer multiplexer and keeps its error answers
  in distributed RAM. An answer still queued while the partition link is down is dropped.

A first version shared the REQ register with no register per side. It failed `r3_touch_race`:

```
FAIL r3 host TOUCH against device RD_OWN of a shared line: every offset from -40 to 40 core
cycles raced (80 of 81 in 600 trials, missing 0)
```

One shared register takes one header a cycle, so a host and a device REQ header could no longer
leave the links in the same cycle. The per-side REQ registers (258 flip-flops) restore offset 0.

## Synthesis of each unit alone

`yosys -p "read_slang <files> --top <unit>; synth_ecp5 -top <unit> -nowidelut"`, grouped by
the source line of the flip-flops that each LUT feeds.

| Unit | LUT4 before | LUT4 after | Flip-flops before | Flip-flops after |
|---|---|---|---|---|
| ct_router | 2,907 | 994 | 3,716 | 1,089 |
| ct_merge | 1,112 | 902 | 1,568 | 548 |
| ct_device_adapter | 925 | 281 | 1,248 | 16 |
| Total | 4,944 | 2,177 | 6,532 | 1,653 |

The adapter also uses 12 TRELLIS_DPR16X4 for its error queue. No unit uses CCU2C. The 128-bit
multiplexers, counted as two-way selects, went from 19 to 6 in the router, from 8 to 2 five-way
AND-OR joins in the merge, and from 5 to 1 in the adapter.

```
before  1574   1548  ff:ct_translator_pipe.sv:27.3      router slice ports
before   872   1572  ff:ct_translator_skid.sv:38.3      router inputs
after    799    798  ff:ct_translator_skid.sv:38.3      router class registers
after    798    524  ff:ct_stream_join.sv:53.3          merge outputs
```

## Whole design (`make flow-synth`)

The committed source and the same source with these units changed, each synthesized by
`make flow-synth` (`synth_ecp5 -nowidelut -noflatten`).

| Cell | Committed source | Smaller units |
|---|---|---|
| LUT4 | 58,327 | 55,643 |
| CCU2C | 1,847 | 1,847 |
| LUT4 + 2 x CCU2C | 62,021 | 59,337 |
| TRELLIS_FF | 43,260 | 38,738 |
| TRELLIS_DPR16X4 | 507 | 519 |
| DP16KD | 138 | 138 |

No place and route was run with the smaller units.

## Out of context (`make translator-ooc`)

Router and merge together, nextpnr-ecp5 `--out-of-context --freq 67`.

| Source | Seed | TRELLIS_COMB | TRELLIS_FF | Max frequency |
|---|---|---|---|---|
| before (rerun of the committed source) | 1 | 3,995 | 5,294 | 129.05 MHz |
| after | 1 | 1,884 | 1,635 | 139.82 MHz |
| after | 2 | 1,884 | 1,635 | 139.84 MHz |

```
Info: Max frequency for clock 'clk': 139.82 MHz (PASS at 67.00 MHz)
```

The longest path of seed 1 ends at the enables of the WB class register's spare entry
(1.71 ns logic, 5.44 ns routing).

## Tests

| Check | Result |
|---|---|
| `make translator-lint` | clean |
| `make translator-smoke` | 6 passed, 0 failed |
| `make top-smoke` | 1 passed |
| `make top-regress` | 21 passed, 1 failed (`resets`) |
| random, full-rate stretches | 3.73 to 4.00 M line transfers a second through the slices |

`resets` fails with reference model mismatches after the core reset, for example

```
ct_ref mismatch: host response on line 0x00388: data differs in 128 bytes, byte 0 is 5e,
expected 00 or another image of the line
```

The line read back holds one 64-bit word, 0xab45051fcc83945e, in all sixteen places. It is the
low half of the first data beat of a host WR_FULL of another line (0x00d84, slice 1), taken
0.3 us before a device WR_FULL of line 0x388 (slice 3). That device write was taken at
225.58 us and not answered before the core reset at 233.46 us. This looks like a line write
cut off by the core reset that left a word of other data in memory, where the specification
allows only the write's own data, in whole, in part or not at all. The repeated 64-bit word points to the SDRAM
write path at the reset rather than to the router, merge or adapter, which move 128-bit beats,
but the cause was not traced further. The same test on the unchanged source fails in the same
way with `+verilator+seed+1` (1 mismatch) and `+verilator+seed+2` (4 mismatches and "memory of
line 0x005db matches none of its 2 images") and passes with seed 3. On the new source it fails
by default and with seeds 2 and 3 and passes with seed 1.

On the integrated source (this change together with the smaller slice of
`runs/2026-12-21-slice-area.md`) all 22 tests of `tests/cases/top-regress.txt` pass with the
default simulator seed, `resets` included, and `make translator-lint`, `make translator-smoke`
and `make slice-lint` pass. The `resets` failure on other simulator seeds is listed in the
README's known issues.

## Not checked

- The ready paths from a slice through the router or merge and back into a slice, and from the
  partition link through the adapter into the router, cross unit boundaries. Out of context
  they are not timed.
- `router_test` does not check which side goes first. A copy of the router in which the same
  side kept the turn passed it.
- The four-state run and the netlist smoke test were not run.
