# Full place and route, run 3: the smaller design routes and meets every clock

Run 2 left the whole design unrouted at 78% logic fill (`runs/2026-12-20-full-pnr-2.md`). This
run first looked for the cause in router2's congestion maps and in synthesis settings, then
routed the design again after the slice, router, merge and adapter were made smaller
(`runs/2026-12-21-slice-area.md`, `runs/2026-12-21-router-area.md`). Every attempt used
nextpnr-ecp5 0.11 with `--85k --package CABGA554 --speed 7 --timing-allow-fail`, as a first
full-size run may.

## Where the congestion was

Attempt B of run 2 (netlist of commit `21e7592`, static placer, seed 1, router2) was repeated
with `--router2-heatmap`. At iteration 3 the overused wires lay in the right half of the
device, across the rows where the slices, the router and the merge meet, and the most congested
nets were the selects and enables of 128-bit multiplexers and stream registers:

```
core_reset,191
translator.merge.g_dest[0].grant_LUT4_D_3_Z[2],160
translator.g_slice[2].slice_unit.memory_beat,145
translator.router.g_port_class[1].g_port[3].output_register.in_ready_...,132
translator.g_slice[3].slice_unit.req_wants,127
translator.g_slice[2].slice_unit.device_output.stream.main_full_...,127
```

Overuse was spread over every kind of general wire (the span-2 vertical wires most), not one
kind, so the demand for wires in that region was simply too high. The stream registers held
8,864 of the 43,252 flip-flops (`ct_translator_skid` 6,264, `ct_translator_pipe` 2,600).

## Synthesis settings

| Setting (RTL of commit `f9d9a4e`) | LUT4 + 2 x CCU2C | Note |
|---|---|---|
| `synth_ecp5 -nowidelut -noflatten` (the flow) | 61,864 | |
| flat, `-nowidelut` | 62,158 | no gain |
| `-noflatten` with wide LUTs | 62,956 and 5,179 PFUMX | placed wire length 591,143 against 507,295 |

Neither setting helps, so the flow keeps its own.

## A design with three slices

To find how much smaller the design had to be, slice 3 was replaced by a stub in a copy of the
RTL (51,100 LUTs, 36,417 flip-flops, about the budget's 51,500 LUTs). It did not route either:

| Placer | Lowest overuse (iteration) | Then |
|---|---|---|
| static, seed 1 | 15,029 (10) | rising |
| static, seed 2 | 8,284 (16) | rising |
| static, seed 2, `--no-tmdriv` | 11,803 (8) | rising |
| heap, `--placer-heap-beta 0.75` | 22,965 (5) | stopped |

So the LUT count alone does not decide it: the wide stream registers and multiplexers around the
router and merge had to go as well. The same `--no-tmdriv` placement of the whole design of
`f9d9a4e` reached 34,661 overused wires at iteration 8.

## The smaller design

The RTL of commit `56249ac` (smaller slices, one router register per class, no merge or adapter
stream registers, `no_rw_check` on the block RAMs), `make flow-synth` settings, 15 minutes:

| Cell | Run 2 (`21e7592`) | Run 3 (`56249ac`) | Budget |
|---|---|---|---|
| LUT4 | 58,170 | 49,192 | |
| CCU2C | 1,847 | 1,845 | |
| LUT4 + 2 x CCU2C | 61,864 | 52,882 | 51,500 |
| TRELLIS_FF | 43,236 | 31,638 | |
| TRELLIS_DPR16X4 | 507 | 551 | |
| DP16KD | 138 | 138 | 134 |

```
Info: 	          TRELLIS_FF:   31449/  83640    37%
Info: 	        TRELLIS_COMB:   57570/  83640    68%
Info: 	              DP16KD:     138/    208    66%
```

By the names of the nets they drive, the four slices take 36,214 LUTs (about 9,050 each), the
links 4,538 and 4,514, trace capture 2,159, the merge 1,329, the router 703 and the registers
700.

Estimates after placement, static placer, seed 3 (no routing):

| Clock | Target (MHz) | Estimate (MHz) |
|---|---|---|
| core | 50 | 42.18 |
| SDRAM | 125 | 136.39 |
| partition link | 120 | 152.28 |
| host link | 120 | 98.21 |
| bridge | 100 | 106.51 |
| register | 25 | 60.78 |

![Placement of the routed design, static placer, seed 2](2026-12-21-full-pnr-3.png)

Slices 0 to 3 are red, green, blue and yellow, the host link purple, the partition link cyan,
the SDRAM controller brown, the router, merge and adapter pink and trace, registers and bridge
grey.

## Routing attempts on the smaller design

| Attempt | Placer | Router | Result |
|---|---|---|---|
| G | static, seeds 1, 2 and 3 | router2 | lowest overuse 5,893 (seed 1, iteration 21), 6,437 (seed 2, iteration 18) and 4,353 (seed 3, iteration 16), then rising; stopped |
| H | heap, seed 1 | router2 | 48,731 overused wires at iteration 3; stopped |
| I | static with the slice regions of `flow/floorplan.py`, seeds 1 and 3 | router2 | strict legalisation had not finished after 10 minutes; stopped |
| J | static, seeds 1, 2 and 3 | router1 (the flow's default) | seeds 1 and 2 routed in 39 and 38 minutes (2,351 and 2,293 s of routing); seed 3 had 188,011 arcs left after 134,000 iterations and was stopped |

```
Info:     iter=16 wires=1165872 overused=4353 overuse=4378 archfail=NA
Info:     iter=27 wires=1187079 overused=5239 overuse=5279 archfail=NA
```

## The routed design

Attempt J is `make flow-pnr` as the flow runs it (static placer, router1) on the netlist of
commit `56249ac`, with `--timing-allow-fail` added. Both routed seeds meet every clock, so the
option changed nothing here. The summary is `scripts/timing_summary.py` on each run folder.

| Clock | Target (MHz) | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|
| core | 50 | 50.95 | 54.09 |
| register | 25 | 60.79 | 65.33 |
| host link | 120 | 149.54 | 157.26 |
| partition link | 120 | 162.97 | 152.84 |
| SDRAM | 125 | 158.50 | 151.98 |
| bridge | 100 | 121.89 | 147.17 |

```
Info: Max frequency for clock              '$glbnet$core_clk': 54.09 MHz (PASS at 50.00 MHz)
Info: Router1 time 2292.78s
Info: Program finished normally.
```

The core clock's critical path on seed 2 is the slice's ordering loop: 18.49 ns, 2.08 ns of it
logic in 23 steps, from slice 0's registered match vector `m_wb_head` through the tracker's
next-state logic and the retire decision to the write of ownership block 9. On seed 1 it is
the partition link's core side: 19.63 ns (2.91 ns logic, 31 steps) from the link-up flag of
the link control to the write of the receive buffer. The estimate after placement (42.18 MHz for
the core on seed 3, a seed that did not route) was well below the routed figures of seeds 1 and
2, so the placer's estimate is no guide to the routed core clock here.

`ecppack --compress` packs the configuration of seed 2 into a bitstream of 1,558,178 bytes in
5 seconds. The placement picture above is the routed design of seed 2.

## Synthesis of the final RTL

`make flow-synth` on commit `0b439dc` (the link reset of the bring-up fix, the SDRAM cut-write fix
and the registered link ready on top of `56249ac`):

```
LUT4             49541
TRELLIS_FF       31647
CCU2C            1847
TRELLIS_DPR16X4  551
LUT4 + 2 x CCU2C 53235 against 51500
DP16KD 138 against 134
```

`make flow-seeds` on it started only seed 2: its four makes recomputed the source checksum at once
through one temporary file, and three of them failed before placing. Commit `b15ed4c` gives each
make its own temporary file.

## Four seeds of the final RTL

`make flow-pnr SEED=n` for seeds 1 to 4 side by side on that netlist, as the flow runs it, with
no `--timing-allow-fail`. Seed 3 routed and meets every clock:

| Clock | Target (MHz) | Seed 3 (MHz) |
|---|---|---|
| core | 50 | 52.16 |
| register | 25 | 61.68 |
| host link | 120 | 152.14 |
| partition link | 120 | 151.88 |
| SDRAM | 125 | 142.03 |
| bridge | 100 | 141.24 |

```
Info: Max frequency for clock              '$glbnet$core_clk': 52.16 MHz (PASS at 50.00 MHz)
Info: Router1 time 2503.50s
Info: Program finished normally.
```

Its core clock's critical path is the partition link's core side again: 19.17 ns (3.12 ns logic,
33 steps) from the link-up flag to the write of the receive buffer. When this record was written, after about 55 minutes, seeds 2, 1 and 4 were still routing with
40,126, 159,228 and 217,558 arcs left. Their results, and the hold and crossing checks on seed
3, are not in this record.

## Not run

Seed 4, a run without `--timing-allow-fail`, the hold check and the routed crossing bounds
(`make signoff`) were not run on these netlists for this record. Attempts G to J were stopped by
hand where the table says so, not by a time limit of the flow.
