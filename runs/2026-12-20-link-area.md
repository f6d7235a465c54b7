# Link area out of context

The link above its gearing (`ct_link_layer`) took 5,861 TRELLIS_COMB out of context, against
4,500 LUTs in the unit estimate, and the whole design no longer routed. The netlist of
`make link-ooc` was attributed by the registers that each LUT4 and CCU2C feeds, and each
submodule was also synthesized alone. The CRC matrices (about 1,100 LUTs in the transmitter),
the receive buffer's output queues and the lane search took most of it. The protocol, the
ports and the rates are unchanged, and the independent partner in `tb/partner` ran unchanged.

## Changes

- The receive buffer's core side held two flits per class in flip-flops, 774 flip-flops and
  a 128-bit multiplexer per class on the outputs. Each class now holds one flit. A read lands a
  cycle later if the held flit has left by then and is dropped otherwise. The slot is freed
  only when its last flit lands, so a dropped read is simply issued again. While a body flit
  lands, the next one is read ahead, so one class still moves a flit every core cycle.
- The transmitter's ring of two registers behind the dual-clock buffer is one register, which
  refills every other cycle, the rate at which the store takes body flits.
- The store fold kept a 128-bit shifting copy of each flit. Now the upper half is taken with
  the flit into a 64-bit register and the lower half from the RAM write data a cycle later.
- The header CRC steps apply one matrix to the state XOR the word, taken from the first word
  register, instead of a matrix on each.
- The receiver's first evaluation stage reads the header register, which always holds the same
  flit as the copy it kept.
- The training detector counts the ones of each lane over one flit time from the nibble that
  enters, and judges the sum once a flit, instead of two 8-bit counts every cycle.
- The lane search clears only the run fields that decide a run at tap 0.

Synthesized alone (ports kept), LUT4 / CCU2C / flip-flops:

| Module | Before | After |
|---|---|---|
| `ct_link_rx_buffer` | 733 / 47 / 992 | 342 / 62 / 635 |
| `ct_link_tx` | 1,963 / 102 / 1,457 | 1,794 / 102 / 1,229 |
| `ct_link_train` | 1,012 / 52 / 905 | 844 / 50 / 866 |
| `ct_link_rx` | 742 / 80 / 815 | 688 / 80 / 762 |

## Result

`make -j3 link-ooc-seeds` (synthesis once, seeds 1 to 4 side by side):

| Figure | Before | After |
|---|---|---|
| LUT4 | 4,467 | 3,656 |
| CCU2C | 375 | 390 |
| TRELLIS_COMB | 5,861 | 5,092 |
| TRELLIS_FF | 4,648 | 3,971 |
| DP16KD | 8 | 8 |
| TRELLIS_RAMW | 49 | 49 |
| link_clk seed 1 / 2 / 3 / 4 (MHz) | 163.6 / 180.7 / 172.2 / 163.9 | 165.8 / 179.5 / 165.4 / 178.4 |
| core_clk seed 1 / 2 / 3 / 4 (MHz) | 92.2 / 92.2 / 99.4 / 90.6 | 92.9 / 97.0 / 90.6 / 97.8 |

```
Info: 	          TRELLIS_FF:    3971/  83640     4%
Info: 	        TRELLIS_COMB:    5092/  83640     6%
Info: Max frequency for clock 'link_clk': 165.84 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'core_clk': 92.91 MHz (PASS at 67.00 MHz)
```

`make link-smoke` still measures packet flits in 100.0% of the flit slots of both
transmitters with back-to-back nine-flit packets, and `make linkver-regress` passes all eight
tests. A probe build of the smoke test counted 10,730 reads ahead and 1,354 dropped reads on one
side, so the drop path is exercised.

## Failed attempts

- The store fold with one matrix on the state XOR the word (212 LUTs less) gave 151.2, 168.2
  and 163.3 MHz on seeds 1 to 3. The loop through `data_crc` became six LUT levels and was the
  worst path on all three, so the fold keeps its terms.
- Taking the fold halves through a 64-bit multiplexer from the RAM write data, with no register,
  gave 156.3, 159.7 and 154.8 MHz on seeds 1 to 3. So did the one-flit ones count while it read
  `local_phase` directly, which loaded that counter with 40 more enables. The final form uses
  the 64-bit register and a flop of its own for the count restart.
- Building the flit a word a cycle instead of shifting a 128-bit register, and a case-written
  deskew multiplexer, both synthesized to more LUTs (+197 and +64) and were dropped.
- The receiver's CRC with one matrix on the state XOR the word grew by 75 LUTs and was dropped.

## Open

- The link was not timed in the whole design here.
- The read-ahead makes the held flit's enable depend on the core's `ready` through one LUT
  level, as the read enable already did. Out of context the core clock kept 90.6 MHz or more.
- The receive buffer's tests are the existing ones (random per-class back-pressure in
  `make link-smoke` and `make linkver-regress`); no test was added for the drop path.

## Drain fix

The top-level `resets` test later showed a link that swallowed the first message after
retraining (see `runs/2026-12-20-top-sim.md`). Commit `de688b0` ends a cut-off transmit message
when the link is up again. `make -j3 link-ooc-seeds` on that commit:

| Seed | link_clk (MHz) | core_clk (MHz) |
|---|---|---|
| 1 | 161.2 | 103.1 |
| 2 | 169.5 | 104.0 |
| 3 | 180.3 | 103.2 |
| 4 | 179.1 | 101.5 |

Synthesis gives 3,657 LUT4, 392 CCU2C, 3,971 FF and 5,101 TRELLIS_COMB. Seed 1 has 1.2 MHz of
margin. `make link-smoke`, `linkver-smoke` and `linkver-regress` pass.

