# Full place and route, run 2: 78% logic fill still does not route

Whole design of commit `d21b97f` (slices with work queues and the held-match rule, the smaller
link), synthesized by `make flow-pnr BUILD=... SEED=1 PNR_EXTRA=--timing-allow-fail`, then placed
and routed by nextpnr-ecp5 0.11 (`--85k --package CABGA554 --speed 7`) with the settings of each
attempt below. Every attempt was allowed to fail timing. None of them routed, so there is no
routed frequency, no critical path and no bitstream from this run.

## Synthesis (Yosys 0.69, `synth_ecp5 -nowidelut -noflatten`, 12 minutes)

| Cell | Run 1 | Run 2 | Budget |
|---|---|---|---|
| LUT4 | 69,207 | 58,321 | |
| CCU2C | 2,795 | 1,821 | |
| LUT4 + 2 x CCU2C | 74,797 | 61,963 | 51,500 |
| TRELLIS_FF | 46,864 | 43,730 | |
| DP16KD | 138 | 138 | 134 |
| TRELLIS_DPR16X4 | 206 | 406 | |

By the names of the nets they drive, the slices take 10,424 to 10,680 LUT-equivalents each
(against 7,000), the links 4,672 and 4,776 (against 4,500), trace capture 3,345 (against
3,500), the router 2,101, the merge 1,081 and the device adapter 942.

```
Info: 	          TRELLIS_FF:   43541/  83640    52%
Info: 	        TRELLIS_COMB:   65761/  83640    78%
Info: 	              DP16KD:     138/    208    66%
```

## Post-placement estimates (static placer, seed 1)

| Clock | Target (MHz) | Estimate (MHz) |
|---|---|---|
| core | 50 | 43.35 |
| SDRAM | 125 | 117.04 |
| partition link | 120 | 109.13 |
| host link | 120 | 114.13 |
| bridge | 100 | 100.17 |
| register | 25 | 61.24 |

Run 1 estimated the core clock at 37.26 MHz at 95% fill.

## Routing attempts

| Attempt | Placer | Router | Result |
|---|---|---|---|
| A | static, seed 1 | router1 | 182,623 arcs left after 240,000 iterations, then under 1,000 iterations in several minutes; stopped |
| B | static, seeds 1 and 2 | router2 | seed 1: overused wires 129,850 at iteration 1, 30,708 at iteration 9, then rising to 41,887 at iteration 16; seed 2: 34,963 at iteration 7; stopped |
| C | heap, density 0.75, seed 1 | router2 | core estimated at 34.63 MHz after placement; 50,470 overused wires at iteration 4 against 41,830 for B, 46,603 at iteration 10; stopped |
| D | static and heap, slice regions of `flow/floorplan.py` | router2 | static: strict legalisation had not finished after 40 minutes; heap: "Unable to find legal placement" for a carry-chain cell |
| E | static, seed 1, netlist with a DCCA inserted on the core reset (its 14,776 flip-flop resets moved to a global network) | router2 | 37,902 overused wires at iteration 5, against 35,006 for B |
| F | static seeds 1, 3 and 4, static with `--router2-alt-weights`, and heap at its default density, on the netlist of commit `e1bffc7` with a DCCA on the core reset in the top level (61,949 LUTs) | router2 | lowest overuse 33,324 (static, seed 4, iteration 9) and 33,719 (heap, iteration 8), then rising in every run; alternate weights 45,136 at iteration 7; stopped |

```
Info:     iter=9 wires=1421711 overused=29865 overuse=30708 archfail=NA
Info:     iter=13 wires=1455921 overused=34388 overuse=35450 archfail=NA
Info:     iter=16 wires=1481438 overused=40610 overuse=41887 archfail=NA
```

The picture is the placement of attempt B's seed, written by a `--no-route` run of the same
netlist and drawn by `scripts/placement_picture.py`, because no attempt wrote its routed design.

![Placement of attempt B, seed 1, before routing](2026-12-20-full-pnr-2.png)

The floorplan of attempt D puts the four slices side by side across the middle rows (x 2 to
125 in four columns, y 12 to 84), as the plan's floorplan intends. Neither placer took it as
written, so it is not part of `make flow-pnr`.

## Cause and what follows

Router2's overuse stops falling at about 30,000 wires with 78% of the logic cells used, so the
design is still too dense for nextpnr to route. Only the clock nets are on global networks. The
core reset is routed on general wires to the asynchronous resets of 14,776 of the 42,048
flip-flops, and each link reset to 2,954, but attempt E shows that moving the core reset to a
global network does not help, so the overuse comes from the logic itself. The next run needs a
smaller design: the slices' per-entry fields that stage D does not read can move into
distributed RAM, and the 128-bit multiplexers in front of each slice's line buffer and outputs
can shrink. The floorplan is worth another try with regions that keep carry chains whole. The
slice alone meets 67 MHz out of context (`runs/2026-12-20-slice-ooc.md`), but the whole design
is estimated at 43.35 MHz after placement, so timing closure at 50 MHz is open as well.

## Not run

Routed timing of any clock, hold, the routed crossing bounds, four seeds and the bitstream,
because no attempt routed.

The last RTL of the session (commit `21e7592`, with the deadlock and drain fixes) synthesizes
to 58,170 LUT4, 1,847 CCU2C (61,864 LUTs), 43,236 flip-flops, 507 TRELLIS_DPR16X4 and 138
DP16KD. Placed with the heap placer (seed 1) and the static placer (seed 4) and routed with
router2, it had 44,501 and 39,693 overused wires at iterations 11 and 10, and both runs were
stopped.

