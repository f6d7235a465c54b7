# Link bring-up after the full power-on hold

The top-level testbench was built with the synthesized power-on hold of 2^16 core cycles
(`make top-bringup`, `-GPOR_HOLD_LOG2=16`) and ran the new test `bringup`, in which both
partners send exactly the specification's 4,096 training flits from time zero. The test notes
each bring-up step as it happens and checks it at that moment, then runs directed and random
traffic on both links and the usual final checks against the reference model. It ran on the
RTL of commit `f9d9a4e` and on the RTL with the fix below, under Verilator 5.046.

## Cause

While the core is held, the old RTL holds both link domains in reset too, because `ct_link` takes
the core reset. The transmitter then sends zero words on a running forwarded clock, so the
partner's receiver finds no training pattern and the partner keeps sending training, as its rule
says. When the core leaves reset at 1,321 us, the card starts training, the partner's receiver
trains on 64 of its flits, and the partner, which has sent far more than 4,096, moves to INIT in
the same step. The card's receiver then sees only INIT flits. Its lane search passes on them,
because an INIT flit repeats, but word alignment never finds 0xF0E2, so it cycles between
training states 1 and 2 for good.

```
1320000000 ps: card host train 0 up 0 clock 0; partner TRAIN aligned 0 trained 0 init 0 | ...
1321200001 ps: bringup: core reset released
1324600001 ps: bringup: host partner sends INIT
1324600001 ps: FAIL bringup: the card's host receiver trained before the partner left training
1820000000 ps: card host train 2 up 0 clock 1; partner INIT aligned 1 trained 1 init 0 | ...
3021840000 ps: FAIL host link trains and comes up
```

Both sides keep the written rules. The rules count the 4,096 minimum from the moment a side
enters training, so a side that enters training long before its partner listens can spend it
before the partner's receiver runs.

## Fix

The links now have their own reset (`link_reset` in `chagres_top`). It is asserted while the PLL
is unlocked or the button is pressed and during a commanded core reset, and it is released 3 core
cycles later, without the power-on count. The commanded reset is the core reset outside power-on
reset, taken through a flop. The links send INIT only once the core is out of reset and no slice
clears or sweeps (`core_ready` is now also gated by `core_reset`), so no link comes up and no
link port takes a transfer while the core is held. `ct_reset_control` and the link RTL are
unchanged, because a new output of `ct_reset_control` fails the build of its unit testbench
(PINMISSING).

| Step, time from zero | Commit `f9d9a4e` | Fixed |
|---|---|---|
| PLL locked | 10.3 us | 10.3 us |
| Partner receivers trained | 1,324.6 us | 13.8 us |
| Card receivers trained | never | 112.6 and 112.9 us |
| Partners leave training | 1,324.6 us | 136.5 and 136.6 us |
| Core reset released | 1,321.2 us | 1,321.2 us |
| Both links up | never | 1,485.6 us |
| `bringup` checks | 5 passed, 5 failed | 25 passed, 0 failed |

The card's receivers start about 1.4 us after the PLL locks and need about 101 us, so they are
trained 24 us before a partner that starts at time zero leaves training. The traffic after
bring-up answered all 98 host and 101 device commands, and the final ownership and memory of the
77 touched lines equal the model's.

Each scenario check of `bringup` was seen to fail on a bad case: the full-hold check and the
check that the partners had sent their 4,096 flits before the core left reset fail on the
256-cycle build (5 us, 468 and 469 flits), the 4,096-flit check fails with
`+partner_first_training=49152`, and the two receiver checks fail on the old RTL.

## Regression on the fixed RTL

| Run | Result |
|---|---|
| `make top-regress`, 22 tests and `bringup` | all pass, 24 min on a loaded machine, one test at a time |
| `make top-faults` | 10 of 10 injected faults caught |
| `make linkver-regress` | 8 of 8 tests pass |
| `make link-smoke`, `make link-lint`, `make platform-lint` | pass |
| `make platform-smoke` (reset controller and bridge) | pass |
| `smoke` on the full-hold build | 27 passed, 0 failed, partition link back after its commanded reset |

`make flow-netlist-smoke` with `NETLIST_ARGS` empty, on a netlist of the fixed RTL (58,367 LUT4
and 43,267 flip-flops, against 58,327 and 43,260 for commit `f9d9a4e`), brought both links up
at core cycle 74,270 (1,485.6 us), as the RTL does, with 4,096-flit partners. For comparison the
netlist of commit `f9d9a4e` ran with `+partner_first_training=49152`, and its links came up at
cycles 81,905 and 81,940.

| Netlist smoke run | Commit `f9d9a4e`, 49,152 first training flits | Fixed, 4,096 |
|---|---|---|
| Checks | 24 passed, 4 failed | 23 passed, 5 failed |
| Host commands answered ADDR_ERROR | yes | yes |
| Touched lines whose memory differs | 27 of 48 | 38 of 47 |
| Pin samples that differ | 2.71 M in 2.05 ms | 11.03 M in 3.19 ms |
| Partition link back after its commanded reset | pass | fail |

Every failure but the last one is in both runs and belongs to the open difference between the
netlist and the RTL. The last one is judged on the RTL that runs beside the netlist. A rerun
with `+link_trace` shows the netlist's partition link back: its partner goes to INIT at 1,800 us
and is up at 1,820 us. The RTL beside it keeps its link domain held for about 75 us after the
reset, loses its host link to failed replays at 1,728 us (the partners acknowledge the netlist's
packets, not the RTL's), and starts training only after the partner has moved to INIT.

```
1720000000 ps: card host train 7 up 1 ...; partner UP ... | card part train 0 up 0 clock 1; partner TRAIN ...
1820000000 ps: card host train 1 up 0 ...; partner UP ... | card part train 1 up 0 clock 1; partner UP aligned 1 trained 1 init 1
```

The RTL with the same hold passes the whole smoke test, the partition link reset included.

## Probes that fail

Two probes, not part of the regression, show that a side can still wait in INIT for ever.

| Probe | Result |
|---|---|
| Host cable pulled for 10 us at 300 us, during the power-on hold, after the partner moved to INIT | host link never up; the partition link comes up |
| Companion reset of the host partner, then a host link reset commanded 2 us after the partner moved to INIT, during the card's sweep | host link not back within 1.5 ms |

In both, the card restarts its link while the partner waits in INIT, and the partner ignores the
new training. The power-on window in which this can happen is now about 1.35 ms long. Before
the fix, bring-up never completed, and the windows after a loss or a core reset (about 30 us)
were the same. The specification's training rules need two changes, listed in the README's known issues: count the
4,096 minimum from the moment a side's own receive side is trained, and send a side that is not
yet up back to training after 16 bad flits in a row or a lost clock.

## Not run

Line coverage was not rerun. The card does not implement either drafted rule. The cause of the
netlist's ADDR_ERROR answers and of the held link domain of the RTL beside the netlist was not
traced.
