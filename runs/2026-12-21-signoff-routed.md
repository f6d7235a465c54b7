# Hold and clock-crossing checks on the first routed netlists

The sign-off checks of `scripts/signoff` had only run on their own small test designs
(`runs/2026-12-20-signoff.md`). This run applied them to the routed netlists of seeds 1 and 2 of
commit `56249ac` (`runs/2026-12-21-full-pnr-3.md`), with `make signoff-crossings signoff-hold
SEED=n` on a build folder that holds each seed's `routed.json` and `report.json`. nextpnr wrote
an SDF from each routed netlist.

## Hold

```
hold: 82989 checked, none failing, worst slack 0.228 ns; report in .../signoff/seed1/hold.txt
```

| Clock | Endpoints | Worst slack, seed 1 (ns) | Worst slack, seed 2 (ns) |
|---|---|---|---|
| core | 61,932 | 0.402 | 0.428 |
| host link | 8,712 | 0.447 | 0.402 |
| partition link | 8,712 | 0.228 | 0.228 |
| register | 1,304 | 0.447 | 0.447 |
| SDRAM | 1,856 | 0.402 | 0.447 |
| bridge | 473 | 0.447 | 0.447 |

One path is under the 0.3 ns allowance for skew inside a clock tree: the partition link's
receiver writing its receive buffer, 0.228 ns at the fast corner, on both seeds (the check
counts it and does not fail it). Seed 2 gives the same count of 82,989 checked paths, none
failing.

## Clock crossings

The crossing check lists 1,087 crossings on seed 2 and fails 149 of them, so it does not pass.

| Kind | From -> to | Where | Failing | Reason the check gives |
|---|---|---|---|---|
| Dual-clock FIFO memory data | core -> SDRAM | SDRAM engine, from the command queue and write crossing | 92 | no Gray pointer synchronizer from the writer found near the memory |
| Dual-clock FIFO memory data | SDRAM -> core | acknowledge queue | 10 | the same |
| Not a listed kind | core -> link | gearing reset at the IOLOGIC of every lane and of the forwarded clock | 34 | flop-to-flop path between unrelated clocks with no synchronizer |
| Dual-clock block RAM | link -> core | receive buffers of both links | 8 | not bounded |
| Dual-clock block RAM | SDRAM -> core | read data queue | 2 | not bounded |
| Dual-clock block RAM | register -> bridge | bridge answer FIFO | 1 | write-to-read interval 20.48 ns against a limit of 40.00 ns |
| Two-flop synchronizer | core -> link | `ready_sync` of both links | 2 | synchronizer input is logic of 12 sources, which can glitch |

Only the last row is a fault found and fixed here: the links' core-ready input was the inverted
OR of the slices' sweep flags, which can glitch into the links' synchronizers. The top level now
registers it first (the commit that adds this record). The gearing reset is the crossing that the
specification lists as "Gearing reset and edge clock stop" (core flops changed while the edge
clock is stopped), which the check does not recognize at the IOLOGIC reset pins. Whether the
other rows are faults of the design or gaps of the check's pattern matching was not decided in
this run, so the crossing sign-off stays open.

## Not run

The crossing check was not repeated after the core-ready fix, and neither check was run on a
netlist of the committed RTL without `--timing-allow-fail`.
