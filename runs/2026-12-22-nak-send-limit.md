# The card's own nak against the corrected run bound

The top-level test `nak_send_time` had failed against 11 flit times on every run since it was
split from `nak_replay_time` (`runs/2026-12-22-nak-replay-time.md`), at 12.63 flit times on the
host link and 12.75 on the partition link. That record shows why the card cannot do better under
the flit rules: a nak rides only on a header or idle flit, and a partner that took a header reads
the flits after it as data until the packet's length has passed, so the card must finish the
9-flit packet that it is sending. The flit rules are shared by both ends of the link, so they
are the external figure, and the row of 11 for the card's own nak contradicted them. The flit
rules were kept and the row of *Link error limit* corrected to 13 (commit `15e8caf`): up to 8
data flits of the packet under way and the card's receive and transmit pipelines of 4.63 to
4.75 flit times, rounded up. The rule that binds every side, the replay's idle flit within 12
flit times of the nak, is unchanged, and the card meets it at 5.75.

| Part of the run after one error | Before | After |
|---|---|---|
| The card's nak after the packet it is sending | 11 | 13 |
| Longest run after one error | 48 | 50 |
| Second error that stretches the run, within | 48 | 50 |
| Two-error run ends within (run + 10 + 512 + 15) | 585 | 587 |
| Pair of errors in opposite directions, a year at 1e-12 (121,000 x 2 x run x 1.28e-10 x 22 x 1.28e-10) | 4.2e-12 | 4.4e-12 |
| False trip a year at 1e-12, with 2.4e-13 for a spoiled replay | 4.4e-12 | 4.6e-12 |
| False trip a year at 1e-9 | 4.4e-3 | 4.6e-3 |

The limit of 1,024 flit times stands. The measurement at the pins now keeps one limit per figure
(commit `20f801a`): 11 for the replay idle flit after the partner's nak, 13 for the card's own
nak. `nak_send_time` left the list of known misses.

## Run

`make top-build`, then `make top-run` with the case file `nak_send_time` and `nak_replay_time`
and `TOP_ARGUMENTS=+verilator+seed+N`, on commit `20f801a`, simulator seeds 1 to 3. The RTL is
that of commit `91978eb`, unchanged since. Each figure was taken 72 times a link on every seed.

| Figure | Link | Seed 1 min / mean / max | Seed 2 | Seed 3 | Limit |
|---|---|---|---|---|---|
| Partner's nak to the card's replay idle flit | host | 5.63 / 5.63 / 5.63 | 5.63 / 5.63 / 5.63 | 5.63 / 5.63 / 5.63 | 11 |
| | partition | 5.75 / 5.75 / 5.75 | 5.75 / 5.75 / 5.75 | 5.75 / 5.75 / 5.75 | 11 |
| Partner's spoiled packet to the card's nak | host | 4.63 / 7.96 / 12.63 | 4.63 / 8.27 / 12.63 | 4.63 / 7.79 / 12.63 | 13 |
| | partition | 4.75 / 8.28 / 12.75 | 4.75 / 8.35 / 12.75 | 4.75 / 7.92 / 12.75 | 13 |

```
PASS nak_send_time: host link: partner's spoiled packet to the card's nak within 13 flit times every time (max 12.63)
PASS nak_send_time: partition link: partner's spoiled packet to the card's nak within 13 flit times every time (max 12.75)
   nak_send_time passed in 25 s
PASS nak_replay_time: host link: partner's nak to the card's replay idle flit within 11 flit times every time (max 5.63)
PASS nak_replay_time: partition link: partner's nak to the card's replay idle flit within 11 flit times every time (max 5.75)
top: 2 passed, 0 failed, 0 known misses
```

The maxima are those of every earlier run of the same RTL. The limit check is the one that
failed at 11 on those runs, so it has been seen to fail. The rest of `make top-seeds` was not
run again on this commit, since only the two limits of this test changed. The measurement keeps
the gaps listed in the earlier record: no start during an idle flit or a header-only packet of
the card, no corrupted 10-flit WR_MASK unit, and no lane skew.
