# Whole-device flow and sign-off on the fixed RTL, commit cb39661

The RTL of commit `91978eb` (the faults found at the pins, `runs/2026-12-22-pin-faults.md`) is
unchanged up to commit `cb39661`, on which every run below was made, in a build folder that
started empty, on a new machine of 15 cores. Six seeds of the whole design ran side by side
(`make flow-seed-1` to `flow-seed-6`, floorplan on, `--placer static`, router1, no
`--timing-allow-fail`, limit 7,200 s). `make flow-seeds` runs seeds 1 to 4; seeds 5 and 6 ran
beside them because the cores were free, and the judge was given all six.

## Synthesis

`make flow-synth`, 322 s:

```
LUT4             52671
TRELLIS_FF       32703
DP16KD           142
CCU2C            1891
TRELLIS_DPR16X4  551
LUT4 + 2 x CCU2C 56453 against 51500
DP16KD 142 against 134
```

## Seeds

| Seed | Refinement (s) | Placed wire length | Routing | Wall time | core 50 | host link 120 | partition link 120 | SDRAM 125 | bridge 100 | register 25 |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 230 | 478,713 | 1,256 s, 548,829 iterations | 1,640 s | 54.74 | 152.42 | 112.56 missed | 118.93 missed | 141.92 | 61.66 |
| 2 | 249 | 493,895 | 1,230 s, 642,668 iterations | 1,629 s | 57.18 | 151.22 | 153.02 | 140.29 | 142.84 | 58.21 |
| 3 | 214 | 484,360 | 1,411 s, 587,628 iterations | 1,778 s | 54.58 | 164.85 | 117.76 missed | 111.56 missed | 140.33 | 54.53 |
| 4 | 211 | 485,869 | 895 s, 512,931 iterations | 1,258 s | 55.22 | 160.95 | 140.35 | 133.32 | 124.47 | 51.95 |
| 5 | 191 | 498,973 | 2,089 s, 693,444 iterations | 2,437 s | 58.76 | 164.83 | 133.21 | 127.91 | 131.32 | 56.00 |
| 6 | 281 | 490,676 | 1,086 s, 554,380 iterations | 1,516 s | 52.54 | 157.58 | 124.33 | 143.16 | 138.87 | 59.68 |

```
seeds: 4 of 6 meet every clock (2, 4, 5, 6); committed seed 2
seeds: the committed seed and at least one other meet every clock
TRELLIS_COMB 61177 of 83640 (LUT budget 51500)
DP16KD 142 of 208 (EBR budget 134)
```

Every seed routed, the slowest in 41 minutes. Of seeds 1 to 4, the set that `make flow-seeds`
judges, two meet every clock (2 and 4), which is the rule. Seeds 1 and 3 miss the partition link
and SDRAM clocks on routing, the same two paths as seed 4 of the release run
(`runs/2026-12-21-release-run.md`):

```
seed 1: part_link.link_clk 8.88 ns (0.21 ns logic, 5 steps) part_link.layer.receiver.stage1_crc_good_... -> ...
seed 3: sdram_fabric_clk 8.96 ns (0.62 ns logic, 9 steps) sdram.core.engine.move_TRELLIS_FF_DI -> sdram.core.engine.read_flag_...
```

The core clock's critical path on seed 2 runs from the partition link's receive buffer write
into its head pointers, and on seeds 1 and 3 from a slice's event engine into its answer wait
flags. On seed 1 that path passes through a LUT of the live flag that the recall answer fix
added (`event_middle_live_...`); 2.08 ns of its 18.27 ns are logic and the rest routing:

```
seed 2: core_clk 17.49 ns (2.91 ns logic, 31 steps) part_link.layer.rx_wb_last_... -> part_link.layer.rx_buffer.head[0]_TRELLIS_FF_Q_121
seed 1: core_clk 18.27 ns (2.08 ns logic, 23 steps) translator.g_slice[0].slice_unit.event_now_TRELLIS_FF_Q_8 -> translator.g_slice[0].slice_unit.answer_wait_TRELLIS_FF_Q_25
```

The refinement column is the time of the placer's annealing refinement alone, which is what
this nextpnr prints; the placed wire length is the half-perimeter sum after the final
legalisation (`HPWL after legalise`), as in the earlier records, and lies in the same range as
the release run's (476,809 to 505,026). The wall times are not comparable with the release
run's, which ran on another machine of the same kind with four seeds and other runs beside them.
Why every seed routed here, where seeds stalled on earlier RTL, was not found.

The placement picture of seed 2 is `runs/2026-12-22-seeds-cb39661.png`.

## Sign-off and bitstream

| Run | Seed 2 (committed) | Seed 4 |
|---|---|---|
| `make signoff-crossings` | 1,093 crossings listed, 0 failing | 1,093 listed, 0 failing |
| `make signoff-hold` | 84,409 endpoint and clock pairs, none failing, worst slack 0.237 ns at 10 ps per tile; the first path fails at 19.1 ps per tile | 84,409, none failing, worst slack 0.218 ns |
| `make flow-bit` | 1,613,331 bytes | 1,609,900 bytes |

```
first path to fail as the tree delay grows: translator.g_slice[1].slice_unit.ownership.sweep_address_TRELLIS_FF_Q_11.CLK -> translator.g_slice[1].slice_unit.ownership.flight_TRELLIS_FF_Q_13.M, capture pin 26.0 tiles farther, slack 0.237 ns, fails at 19.1 ps per tile
```

## Netlist and four-state runs

| Run | Result |
|---|---|
| `make flow-netlist-ramtest` | passes, and its injected fault is caught (`FAIL x36 reads 0x705ef5a9a, expected 0x705ef5a9b`) |
| `make flow-netlist-smoke` | 28 passed, 0 failed; 0 samples of the netlist's outputs differ from the RTL's; 119 host and 90 device data responses compared at the pins, 0 differ; built in 577 s, ran in 275 s |
| `make flow-netlist-fault` | 27 passed, 1 failed: the pin comparison catches the inverted light (1,612,063 samples differ on `led`) |
| `make signoff-fourstate` | 24 passed, 0 failed |

## Units out of context

`make link-ooc-seeds` on the link's final RTL (NAK replay cut and class 3 header): link clock
173.0, 178.6, 164.2 and 174.4 MHz against 160 on seeds 1 to 4, core clock 95.4, 87.7, 106.9 and
101.0 MHz against 67. The slice's figures on this RTL are in `runs/2026-12-22-pin-faults.md`
(67.16 to 76.22 MHz against 67 on seeds 1 to 4). The SDRAM controller, the router and merge and
the trace did not change and were not run again.

## Simulation

| Run | Result |
|---|---|
| `make top-seeds`, each of seeds 1, 2 and 3 | regression 30 passed and `nak_send_time` a listed miss, link restarts 3 of 3, bring-up 2 of 2, rate and loss 10 of 10 |
| `make slicever-seeds` | 23 passed, 0 failed on each of seeds 1, 2 and 3 |
| `make linkver-seeds` | 53 passed on each of seeds 1, 2 and 3 on both links, `skew_symmetric` the one listed miss |
| `make top-faults` | 16 passed, 0 failed: every injected fault is caught by the check it names |
| `make top-coverage` | 96.0% of 4,228 RTL lines against 90%, over the 31 tests of the regression list (30 pass, `nak_send_time` fails as listed), in 602 s |

On every seed `nak_replay_time` gives 5.63 flit times on the host link and 5.75 on the
partition link against 11, `nak_send_time` 12.63 and 12.75 against 11, `stray_recall_answer`
69 checks and `window_base_answers` 34 checks pass.

The rate and loss figures equal those of the release run to the last digit on every seed, the
worst 20 us windows being 3.36 (random), 3.35 (one slice), 3.55 (collisions), 2.92 (castout
floods) and 3.35 (around input holds) M line transfers a second, and the worst answer after a
loss 53.2 us (`loss_short_pull`, seed 1), 47.1 us with every tracker entry waiting on the lost
side (seed 3), for the 29 timed losses of each seed.
