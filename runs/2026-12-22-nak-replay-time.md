# NAK replay time at the pins

The top-level test `nak_replay_time` was run on commit `2d04e29` with the RTL of commit
`b97614d`, on simulator seeds 1 to 3 (`make top-run TOP_ARGUMENTS=+verilator+seed+N`). It measures two
figures of the specification's *Link error limit* at the card's pins, on the host link and then
on the partition link, while the card answers a steady stream of reads with RSP_DATA. Each
figure was taken 72 times a link on every seed. A flit time is 33.33 ns.

| Figure | Link | Seed 1 min / mean / max | Seed 2 | Seed 3 | Limit |
|---|---|---|---|---|---|
| End of the partner's nak idle flit to the start of the card's replay idle flit | host | 5.63 / 8.42 / 13.63 | 5.63 / 8.66 / 13.63 | 5.63 / 8.75 / 13.63 | 11 |
| | partition | 5.75 / 9.04 / 13.75 | 5.75 / 8.89 / 13.75 | 5.75 / 8.90 / 13.75 | 11 |
| End of the partner's spoiled packet to the card's next header or idle flit with nak | host | 4.63 / 7.61 / 12.63 | 4.63 / 7.86 / 12.63 | 4.63 / 8.13 / 12.63 | 11 |
| | partition | 4.75 / 8.12 / 12.75 | 4.75 / 8.28 / 12.75 | 4.75 / 8.17 / 12.75 | 11 |

```
FAIL nak_replay_time: host link: partner's nak to the card's replay idle flit within 11 flit times every time (max 13.63)
FAIL nak_replay_time: host link: partner's spoiled packet to the card's nak within 11 flit times every time (max 12.63)
FAIL nak_replay_time: partition link: partner's nak to the card's replay idle flit within 11 flit times every time (max 13.75)
FAIL nak_replay_time: partition link: partner's spoiled packet to the card's nak within 11 flit times every time (max 12.75)
nak_replay_time: 32 passed, 4 failed
```

The figure depends on which flit of a 9-flit packet the card was sending at the start of the
measurement. On the host link, seed 1, the replay idle flit came 5.63 flit times after a nak that
ended during data flit 3, and 13.63 after one that ended during data flit 4. The step of 8 flit
times is the data of one packet: from data flit 4 on, the card had started its next packet
before it acted on the nak, and that packet went out whole before the replay. The card's own nak behaves the same way, with the step between data flits 4
and 5. Every other check of the test passed: every nak was answered by a replay and the missed
packet accepted, both links stayed up, and every response agreed with the reference model
(551 host and 523 device data responses at the pins on seed 1).

On seed 1 of the partition link, one replay idle flit (5.75 flit times) came after an ordinary
idle flit of the card (4.75). A partner that ignores flits stops ignoring at the earlier one.

## After the fix

The card now cuts the packet that it is sending when a NAK replay starts: the remaining data
flits go out as idle flits and the replay's idle flit follows (commit `eff1a20`). The test was
split in two, `nak_replay_time` for the replay and `nak_send_time` for the card's own nak, and
run on the RTL of commit `75a5471`, simulator seed 1.

| Figure | Link | Before min / mean / max | After min / mean / max | Limit |
|---|---|---|---|---|
| Partner's nak to the card's replay idle flit | host | 5.63 / 8.42 / 13.63 | 5.63 / 5.63 / 5.63 | 11 |
| | partition | 5.75 / 9.04 / 13.75 | 5.75 / 5.75 / 5.75 | 11 |
| Partner's spoiled packet to the card's nak | host | 4.63 / 7.61 / 12.63 | 4.63 / 7.45 / 12.63 | 11 |
| | partition | 4.75 / 8.12 / 12.75 | 4.75 / 8.44 / 12.75 | 11 |

```
PASS nak_replay_time: host link: partner's nak to the card's replay idle flit within 11 flit times every time (max 5.63)
PASS nak_replay_time: partition link: partner's nak to the card's replay idle flit within 11 flit times every time (max 5.75)
FAIL nak_send_time: host link: partner's spoiled packet to the card's nak within 11 flit times every time (max 12.63)
FAIL nak_send_time: partition link: partner's spoiled packet to the card's nak within 11 flit times every time (max 12.75)
```

The replay no longer depends on where the card was in its packet. The card's own nak does, and
it cannot be helped by cutting: the partner is not ignoring flits when the card's nak is due, so
it reads every flit after the card's header as data until the packet's length has passed, and a
nak on an idle flit in that stretch is never seen. The receive and transmit pipelines take 4.63
to 4.75 flit times, so the card's figure is at least 12.63 with a 9-flit packet under way.
With 12.75 in the run bound of *Link error limit* in place of 11, the longest run after one
error is 49.75 flit times, far inside the 1,024 of the error limit. `nak_send_time` stays in
the regression as a listed miss.

## Not measured

The stream kept the card's link full, so no measurement started while the card sent an idle
flit or a header-only packet. The partner's packets are all one flit, so a corrupted 10-flit
WR_MASK unit was not measured, and lane skew was zero. Before the fix, the case list
`top-smoke` and the top-level tests `crc`, `s6_lost_touch_and_nak` and `r11_credit_leak`
passed with the changed partner; after it, the whole `make top-regress` list ran (see the
record of the pin faults).
