# Release run, commit cb39661

`make release` ran from a clean clone of commit `cb39661` with an empty HOME, in a build folder
that the target emptied, on a machine of 15 cores, beside the runs of
`runs/2026-12-22-seeds-cb39661.md` in another build folder. It passed in 3,943 s:

```
release: the out-of-context chain passed
release: the flow chain passed
release: the checks chain passed
release: the top-level chain passed
release: every step passed on commit cb39661
```

| Step | Result |
|---|---|
| `make test` | 27 passed, 0 failed; the longest `mutation-test` (329 s, 7 caught, 0 missed, 1 equivalent) and `flow-pack` (316 s) |
| `make model` | 6 models pass: message 944,584 states, with link loss 1,705,254, pipeline 53,884, restart 915, link restart 2,284,836 and 15,781,660 with three disturbances |
| `make model-planted` | all 17 planted faults caught |
| `make slicever-seeds` | 23 passed, 0 failed on each of seeds 1, 2 and 3 |
| `make linkver-seeds` | every test passes on seeds 1, 2 and 3 on both links, `skew_symmetric` the one listed miss |
| `make top-faults` | 16 passed, 0 failed |
| `make signoff-fourstate` | 24 passed, 0 failed |
| `make top-seeds`, each of seeds 1, 2 and 3 | regression 30 passed and `nak_send_time` a listed miss, link restarts 3 of 3, bring-up 2 of 2, rate and loss 10 of 10 |
| `make top-coverage` | 96.0% of 4,228 RTL lines against 90%, in 584 s |
| `make slice-ooc` | 67.50 MHz against 67 (seed 1) |
| `make link-ooc-seeds` | link clock 173.0, 178.6, 164.2 and 174.4 MHz against 160, core clock 87.7 MHz or more against 67, on seeds 1 to 4 |
| `make sdram-ooc` | SDRAM clock 173.16 MHz against 166.67, core clock 104.10 against 66.67 |
| `make translator-ooc` | router and merge 144.78 MHz against 67 |
| `make trace-ooc` | 73.37 MHz against 67 |
| `make flow-seeds` (seeds 1 to 4) | seeds 2 and 4 meet every clock, with the figures of `runs/2026-12-22-seeds-cb39661.md` to the last digit; seeds 1 and 3 miss the partition link and SDRAM clocks |
| `make signoff` (seed 2) | 1,093 crossings listed, 0 failing; hold 84,409 checked, none failing, worst slack 0.237 ns |
| `make flow-bit` (seed 2) | 1,613,331 bytes |
| `make flow-netlist-ramtest`, `flow-netlist-smoke`, `flow-netlist-fault` | pass; 0 samples differ, 119 host and 90 device data responses compared, 0 differ; the inverted light is caught |

```
seeds: 2 of 4 meet every clock (2, 4); committed seed 2
seeds: the committed seed and at least one other meet every clock
crossings: 1093 listed, 0 failing
hold: 84409 checked, none failing, worst slack 0.237 ns
line-coverage: PASS: 96.0% of 4228 RTL lines against 90%
```

Placement and routing are deterministic for a seed here: each seed's iteration count and clock
figures equal those of the other build folder, and only the wall times differ (1,213 to 1,733 s).
The placement picture of seed 2 is byte for byte the one of `runs/2026-12-22-seeds-cb39661.png`.

Two targets stay open on this commit, so the run passes with them listed, not met: the size
(56,453 LUTs against 51,500, 142 EBR against 134) and the card's own nak (12.75 flit times
against 11, `nak_send_time`).
