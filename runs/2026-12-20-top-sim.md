# Top-level simulation, 2026-12-20

The top-level testbench (`tb/top/tb_top.sv`) ran the whole card, `chagres_top`, under
Verilator 5.046 with `--timing`, driven only at its pins: the 25 MHz oscillator and reset
button, a host and a device agent behind their own link partners (forwarded clocks +250 ppm
with a 50 ppm drift of 150 us period, and -180 ppm), the SDRAM model with 2.5 ns of board
delay each way, and the FT601 model. Every slice's ports were reported to the C++ reference
model through DPI as the tests ran, and each test ended by comparing the ownership SRAM, the
SDRAM contents and the lost-line registers with the model.

The RTL changed under the testbench all day. The last regression below ran against RTL
checksum daddaa42 (sha256 of the `TOP_RTL` sources in file order, first 16 digits), two tests
at a time. The SDRAM power-up wait was not shortened: `chagres_top` does not pass
`POWER_UP_CYCLES` on, and Verilator 5.046 rejects a `defparam` with more than one dot. It
overlaps link training, so the card is up after 218 us. The power-on reset was held for 256
core cycles (`POR_HOLD_LOG2` = 8).

## Results

| Test | Checks passed / failed | Result | Note |
|---|---|---|---|
| smoke | 27 / 0 | pass | 549 us simulated in 30 to 40 s; 2 min 21 s with the build |
| random | 21 / 0 | pass | 3.46 to 4.0 M line transfers a second through the slices, 3.5 to 3.6 M SDRAM lines |
| collide | 360 / 0 | pass | every offset of all four races, from -54 (-45 for one) to +60 cycles |
| crc | 36 / 0 | pass | 26 rounds; the card counted 30 and 38 CRC errors and replayed 20 times on each link |
| linkloss | 27 / 0 | pass | HOST_LOST_LINES 22 and PART_LOST_LINES 51, as the model counts |
| resets | 41 / 0 | pass | |
| training | 21 / 0 | pass | partners send exactly 4,096 training flits |
| lost_count | 27 / 0 | pass | |
| r1_recall_after_grant | 54 / 0 | pass | 16 touches and 15 snoops followed a held grant, none overtook it |
| r2_retire_window | 39 / 0 | pass | offsets -6 to 8 around a retirement for three pairs |
| r3_touch_race | 48 / 0 | pass | the touch won 86 times and lost 70 |
| r4_castout_race | 186 / 0 | pass | |
| r5_histograms | 24 / 3 | miss | the trace drops events at full rate |
| r6_write_vs_read | 49 / 0 | pass | |
| r7_castout_flood | 25 / 0 | pass | 56 recalls held while 24 castouts completed |
| r11_credit_leak | 36 / 0 | pass | 100 rounds, 97 and 105 CRC errors, no credit left outstanding |
| s1 to s6 | 25 to 68 / 0 | pass | s6: HOST_REPLAY_TIMEOUTS went from 0 to 1 |

```
5195040000 ps: collide device CO_DIRTY against host WR_FULL: outcomes: castout merged into the waiting command 129, command queued behind the castout 98, recall answered before the castout 577,
1025176000 ps: PASS HOST_LOST_LINES 22 matches the model
416096000 ps: card: host CRC errors 30, replays 20; partition CRC errors 38, replays 20
```

## Before and after

| Test | First full run, 16:25 | Last run, RTL daddaa42 |
|---|---|---|
| collide | 556 / 4, the far negative offsets never raced | 360 / 0 |
| r2_retire_window | 156 / 3, offsets measured against the wrong retirement | 39 / 0 |
| r3_touch_race | 121 / 1, offsets -1 to 1 unreachable at the slice input | 48 / 0 |
| r6_write_vs_read | 120 / 2, the same | 49 / 0 |
| linkloss | 24 / 3, stale responses after the retrain, lost lines 16 against 9 | 27 / 0 |
| resets | 36 / 5, a stale response, lost lines 21 against 11 | 41 / 0 |
| r5_histograms | 23 / 4, no answer to a histogram read | 24 / 3 |

## Testbench causes and fixes

The first reads returned 0xFF in 31 of 32 words. The capture register sampled 5.0 ns after the
SDRAM clock pin, inside the model's 2.7 to 5.4 ns window of inverted data, because the pins
had no delay. The specification's *Interface timing budget* asks a testbench to delay the pins
by 2.3 to 7.6 ns in all, so the SDRAM clock and inputs now reach the model 2.5 ns late and the
read data comes back 2.5 ns late.

Four sweep results were artefacts of the testbench. The offsets are now taken where the two
commands leave the links' core side, because two commands on one slice input can never be
less than two cycles apart. A castout race ends where the recall reaches the holder before it
gives the line back, and the sweep reports that edge instead of asking for offsets beyond it.
The retire sweep measures against the first command's own retirement, not the second's. The
CRC tests first corrupted every replay in turn, which takes a link down after eight by the
specification, and they now arm a direction only once it has recovered. Their first credit
check ran before the partners had returned their last credits and showed one RSP credit held
by the card; after a 5 us settle the card's count equals the partners' on every class.

The partner needed three changes that are now committed: one transmit queue per class, a
replay-from acknowledge that is forgotten once the acknowledge moves, and detection of training
at a new flit phase, because the card's transmitter restarts its gearing after a commanded link
reset. It also gained receive-side corruption for the CRC tests.

## Misses for the RTL

Trace drops at full rate. In `r5_histograms`, 25 us of full-rate traffic (150 commands, 188
responses at the slices) left 234 trace entries with `TRACE_STATUS` 0x00ea004a, whose bit 3
(dropped) is set. The entries are also not in time order, so the model refuses them and the
histograms cannot be compared:

```
ct_ref histogram mismatch: trace event 6 slice 2 entry 22 line 0x7dd opcode 3 time 212: time goes backwards
ct_ref histogram mismatch: tracker occupancy leaves 0 to 64
460516000 ps: FAIL r5: trace entries accepted by the model
```

Earlier in the day, before the merge and translator changes of about 18:00, the card sent
responses that had started before a pulled cable or a commanded link reset to the retrained
agent (in linkloss the host agent received RSP_DATA for tags 61, 62, 59 and 49 between 433.79
and 435.05 us, after the host link came back at 433.18 us), and `PART_LOST_LINES` read 18
where the model counted 17 after a partition link reset. Neither shows in the last run.

## Checks that fail

`make top-faults` runs the smoke test with one fault injected at a time, and each fault must
fail its named check. All nine were caught in the last run.

| Fault | Check that failed |
|---|---|
| response data byte flipped before the model | reference model: no mismatch in the run (1) |
| decide state changed | reference model: no mismatch in the run (1) |
| one response not reported | reference model: every command decided, no line busy, no prediction left |
| ownership word changed | final ownership state of 48 touched lines (1 differ) |
| memory byte changed | final memory of 48 touched lines (1 differ) |
| lost-line register off by one | HOST_LOST_LINES 1 matches the model |
| slice input data differs | slice inputs and outputs carry well-formed messages (1 failures) |
| response tag changed at the host agent | host: every command answered exactly once |
| partners send 128 training flits | host link trains and comes up |

## Not checked

R9 was only read once (`HOST_LINK_STATUS` while the host link was down, status 0). R10 and R12
have no test of their own: the resets test commands each domain's reset in mid-traffic and
checks the first access after it (a core register read 32 cycles after release, a memory
request taken in the first ready cycle, a bridge read waiting in the chip), but it cannot place
a link command in the first cycle after a core or link reset, because the link must retrain
first. The register domain is reset only at power-on. WR_MASK is checked only for its
PROT_ERROR answer, and histograms over a wrapped trace are not exercised. `make top-regress`
runs the tests one after another; the results above come from the same binary run two at a
time.

## Second session: regressions after the slice, link and trace changes

`make top-regress` on commit `a013102` (slice work queues, smaller link, new trace) passed 20 of
22 tests. Two failed and were traced:

- `resets`: after a partition link reset one host command was never answered. A host link reset
  earlier in the test had cut a response off mid-message. The link dropped the rest of such a
  message until its last beat, which the merge never sends toward a down side, so the link
  swallowed the first message after retraining. The link rework of `3cda649` only shifted the
  timing onto it; `c9d8e10` fails seeds 1 and 2 the same way. Fixed in `de688b0`: a cut-off
  message also ends when the link is up again.
- `r2_retire_window`: the third pair reached 2 of 15 offsets in 408 trials. When the second
  command won its race, the test took the line's setup retirement as the end of the first,
  which drew its aim away from the window for good. The slice was correct. Fixed in `0120fa6`:
  only a retirement after the first command's decision counts.

With the reset synchronizer of `6bc31e0`, `linkloss` then deadlocked on its default seed: the
device stream of the merge was held by slice 1, which had sent a header and waited for its line
buffer's read engine; that engine was busy with a memory write that waited on the SDRAM
controller's grant order for slice 3's write data; slice 3's read engine was busy with a device
message that waited on the merge. Fixed in `3ac86cc`: a slice sends a header with data only once
its read engine serves that message.

The regression on the binary of `3ac86cc` (every test of `tests/cases/top-regress.txt`, five at
a time):

| Test | Checks | Result |
|---|---|---|
| smoke | 27 / 0 | pass |
| random | 21 / 0 | pass |
| collide | 362 / 0 | pass |
| crc | 36 / 0 | pass |
| linkloss | 27 / 0 | pass |
| resets | 41 / 0 | pass |
| training | 21 / 0 | pass |
| r1 to r7, r11 | 54, 40, 48, 188, 28, 49, 25, 36 / 0 | pass |
| s1 to s6 | 40, 53, 68, 26, 27, 25 / 0 | pass |
| lost_count | 27 / 0 | pass |

`make slicever-regress` on the same RTL: 15 of 17 lists pass; linkloss-1 and linkloss-2 differ
from the model by one lost line in 5 of their 92 runs (3 to 5 over this session's RTL versions).

`make top-faults` on the same binary: all 10 injected faults are caught, including the new row
`r5_histograms +r5_force_drop`, which fails "r5: no trace event lost (status 0x0508004a)".

The same binary with `+verilator+seed+2` and `+verilator+seed+3` on every test of the list:
all 44 runs pass (for example `collide` 356 and 380 checks, `r4_castout_race` 190 and 192,
`resets` 41 and 41), with no failed check.

After the last changes (lost-line counting at the loss edge in `47a421a`, registered queue
pushes in `12c59c9`), the binary of `12c59c9` passes all 22 tests of the list again, five at a
time, and `make slicever-regress` passes all 17 lists, including all 92 link-loss runs.
