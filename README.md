# chagres-proto

Pre-silicon prototype of the accelerator chip's coherence translator on one ECP5 LFE5U-85F
(speed grade 7, CABGA554). The translator is silicon RTL with four address-hashed coherence
slices, free of FPGA primitives. The prototype shell around it carries two 480 Mb/s LVDS
inter-board links, 32-bit SDR SDRAM at 125 MHz and a 32-bit USB FIFO bridge.

## Test

```
make test
```

This is what CI runs (`.ci/run`, which first installs what the checks use). It runs every check
listed in `scripts/checks.txt`, six at a time, prints each as it finishes, and ends with
`N passed, N failed`. Each check is a make target and leaves its log in `build/checks/`. The
longest checks are `mutation-test` and `flow-pack`, which synthesizes the whole design and packs
it for the device.

The last local run of `.ci/run` on a clean clone of commit `409c50d`, with an empty HOME, ended
with `27 passed, 0 failed` in 511 s on a machine of 15 cores. On
another machine of the same kind it took 1,196 s (commit `725f0df`).

## Documents

| Document | Contents |
|---|---|
| `doc/user_guide.rst` | Bring-up, registers, trace and histograms, link loss, resets and known limits, for the driver and verification teams |
| `doc/specification.rst` | Units and budgets, formats, decision table, pipeline, link, SDRAM, clocks and crossings, resets, pins, I/O timing, floorplan |
| `doc/interface.rst` | Messages at the ports, bridge protocol, registers, trace, where requests meet |
| `doc/design_review.rst` | The review findings with their fixes and the tests that cover them |
| `runs/` | A short record of each run that decided something |

## Repository

| Folder | Contents |
|---|---|
| `rtl/translator/` | Translator: slices, router, merge, device adapter, registers, trace |
| `rtl/fpga/` | FPGA bodies of the translator's memory and clock-divider wrappers |
| `rtl/shell/` | Links, SDRAM controller, USB bridge, clocks and resets, top level |
| `rtl/common/` | Synchronizers and the dual-clock FIFO |
| `constraints/` | Pin and clock constraints |
| `model/` | Murphi models of the protocol, the ordering pipeline and the link restart rules |
| `refmodel/` | C++ reference model, its DPI layer and unit tests |
| `tb/` | Testbenches: top level, slice, link, units; the link partner; ECP5, SDRAM and FT601 models |
| `flow/`, `scripts/` | Synthesis, floorplan, place and route, sign-off checks and the host script |
| `tests/cases/` | Test inputs written here, including the planted-fault table and the list of known misses |

## Runs outside CI

| Target | What it runs |
|---|---|
| `make release` | CI's checks, then three chains side by side (simulations, units out of context, whole-device flow with sign-off and netlist runs), from an emptied build folder; fails if any step fails |
| `make model`, `make model-planted` | The Murphi models, and the models with planted faults, each of which must be caught |
| `make slicever-regress`, `make slicever-seeds` | Every slice-level test list against the reference model, once or on simulator seeds 1 to 3 |
| `make linkver-regress`, `make linkver-seeds` | Every pin-level link test on both links, once or on simulator seeds 1 to 3 |
| `make top-regress` | Every top-level test, the link restart list (`make top-link`) and the bring-up list (`make top-bringup`, full power-on hold) |
| `make top-rate` | Sustained rate at the pins for the worst mixes, and the answer time after every kind of link loss |
| `make top-seeds` | `top-regress` and `top-rate` on simulator seeds 1 to 3 |
| `make top-faults` | Top-level runs with one injected fault each, every one of which must be caught |
| `make top-coverage` | Line coverage of the RTL under the top-level regression, against 90% |
| `make slice-ooc`, `link-ooc-seeds`, `sdram-ooc`, `translator-ooc`, `trace-ooc` | Each unit alone, out of context, a third above its clock |
| `make flow-pnr SEED=n` | Whole design through Yosys, nextpnr-ecp5, the timing summary and the placement picture (the floorplan is on; `FLOORPLAN=0` leaves the units free) |
| `make flow-seeds` | Four seeds side by side, judged: the committed seed and one other must meet every clock |
| `make signoff SEED=n` | Clock-crossing and hold checks on the routed netlist of a seed |
| `make signoff-fourstate` | The top level under Icarus after reset, with every control output checked for unknowns |
| `make flow-bit SEED=n` | Bitstream of a routed seed |
| `make flow-netlist-smoke`, `flow-netlist-fault`, `flow-netlist-ramtest` | The top-level smoke list on the synthesized netlist beside the RTL, the same with a fault that must be caught, and the block RAM model against a plain array |

## Status

Figures name the run record they come from, and the record names its commit.

`make release` passed on commit `cb39661` from a clean clone with an empty HOME, every chain and
step of it, in 66 minutes (`runs/2026-12-22-release-run-cb39661.md`); release 1.0 has not been
declared. The commit holds the RTL fixes of the faults found at the pins
(`runs/2026-12-22-pin-faults.md`). The whole-device flow on it, with two seeds more than the
release runs, is in `runs/2026-12-22-seeds-cb39661.md`: every one of six seeds routed, and the
committed seed 2 and seeds 4, 5 and 6 meet every clock. One target is open (below): the size
against its budget. The release run before, on commit
`075a32a` (`runs/2026-12-21-release-run.md`), failed on a missing tool, the link's
out-of-context target and the number of seeds meeting every clock.

### Met

| Target | Figure | Record |
|---|---|---|
| Core clock 50 MHz, links 120 MHz, SDRAM 125 MHz, bridge 100 MHz, register 25 MHz on a routed seed, without `--timing-allow-fail` | committed seed 2 of commit `cb39661` meets every clock (core 57.18 MHz, host link 151.22, partition link 153.02, SDRAM 140.29, bridge 142.84, register 58.21) | `runs/2026-12-22-seeds-cb39661.md` |
| The committed seed and one other meeting every clock | seeds 2, 4, 5 and 6 of six on commit `cb39661`, each routed in 21 to 41 minutes; of seeds 1 to 4, which `make flow-seeds` judges, 2 and 4; seeds 1 and 3 miss the partition link (112.56 and 117.76 MHz) and SDRAM (118.93 and 111.56 MHz) clocks on paths that are more than nine tenths routing | `runs/2026-12-22-seeds-cb39661.md` |
| Hold on a routed seed | seed 2 of commit `cb39661`: 84,409 paths, none failing, worst slack 0.237 ns, with the clock trees modelled at an assumed 10 ps per tile (the first path fails at 19.1 ps per tile); seed 4 none failing, 0.218 ns | `runs/2026-12-22-seeds-cb39661.md` |
| Every clock crossing listed, synchronized and bounded in the routed delays | seeds 2 and 4 of commit `cb39661`: 1,093 crossings listed, 0 failing; each kind that failed on the first routed netlist was judged, and the check fails on its planted cases (`make signoff-test`) | `runs/2026-12-22-seeds-cb39661.md`, `runs/2026-12-21-crossings-judged.md` |
| Each external interface with a timing budget, assumed figures marked | link receive 249 ps each side of the sampling point, link transmit 497 ps, SDRAM at least 0.633 ns, FT601 at least 0.403 ns (specification, *I/O timing*) | `runs/2026-12-21-io-timing.md` |
| 2.5 M line transfers a second at the pins | worst 20 us window at full rate on simulator seeds 1 to 3 of commit `cb39661`: random 3.36, all lines in one slice 3.35, same-line collisions 3.55, castout floods 2.92, around long input holds 3.35 M line transfers a second | `runs/2026-12-22-seeds-cb39661.md` |
| Error answers within 1 ms of a link loss | every timed loss of the regression and rate lists answered in time (29 on each of simulator seeds 1 to 3 of commit `cb39661`); worst 53.2 us (a short cable pull); with every tracker entry of all four slices waiting on the lost side and the sweep under full-rate traffic, at most 47.1 us | `runs/2026-12-22-seeds-cb39661.md`, `runs/2026-12-21-loss-timing.md` |
| A NAK replay started within 11 flit times of the nak (specification, *Link error limit*) | at most 5.63 flit times on the host link and 5.75 on the partition link, on simulator seeds 1 to 3 of commits `cb39661` and `20f801a` (`nak_replay_time`) | `runs/2026-12-22-seeds-cb39661.md`, `runs/2026-12-22-nak-send-limit.md` |
| The card's own nak within 13 flit times of the end of a corrupted unit (specification, *Link error limit*) | at most 12.63 flit times on the host link and 12.75 on the partition link, on simulator seeds 1 to 3 of commit `20f801a` (`nak_send_time`) | `runs/2026-12-22-nak-send-limit.md` |
| Histograms equal to the model's counts | top-level test `r5_histograms` passes on simulator seeds 1 to 3 of commit `cb39661` (every histogram word equal) | `runs/2026-12-22-seeds-cb39661.md` |
| Every response, the final ownership and the memory agreeing with the model | on each of simulator seeds 1 to 3, all 48 top-level tests pass: 46 in `make top-seeds` on commit `6426976`, `nak_send_time`, judged against 13 flit times, on commit `20f801a`, and `core_reset_read_cut` on commit `5e1fba8`; `make slicever-seeds` 23 of 23 and `make linkver-seeds` 53 of 54, `skew_symmetric` a listed miss, commit `cb39661` | `runs/2026-12-22-pin-faults.md`, `runs/2026-12-22-nak-send-limit.md`, `runs/2026-12-23-read-cut-reset.md`, `runs/2026-12-22-seeds-cb39661.md` |
| Protocol, pipeline and link restart rules model-checked | commit `cb39661`: 6 models pass (message 944,584 states, with link loss 1,705,254, pipeline 53,884, restart 915, link restart 2,284,836 and 15,781,660 with three disturbances) and all 17 planted faults are caught | `runs/2026-12-22-release-run-cb39661.md` |
| Line coverage of at least 90% under the top-level regression | 96.0% of 4,228 RTL lines under the 31 tests of the regression list, commit `cb39661` | `runs/2026-12-22-seeds-cb39661.md` |
| Smoke list on the synthesized netlist, and a fault in the netlist caught | commit `cb39661`: 28 of 28 checks, 0 samples of the outputs differ from the RTL, 209 data responses compared at the pins; the inverted light of `flow-netlist-fault` is caught | `runs/2026-12-22-seeds-cb39661.md` |
| No unknown control output after reset (Icarus) | 24 of 24 control outputs known after reset, commit `cb39661` | `runs/2026-12-22-seeds-cb39661.md` |
| Every port on its pin with its I/O standard; pin and bank plan and clock table checked against the constraints | 146 ports; each of the pin check's 21 bad cases fails | `make platform-pincheck-test`, `make docs-check-test` |
| The bitstream packs | seed 2 of commit `cb39661`, 1,613,331 bytes | `runs/2026-12-22-seeds-cb39661.md` |
| Each unit out of context at a third above its clock | commit `cb39661`: slice 67.50 MHz against 67 (seed 1; 67.16 to 76.22 on seeds 1 to 4 of the same RTL); link 164.2 to 178.6 MHz against 160 on seeds 1 to 4, core side 87.7 or more against 67; SDRAM controller 173.16 against 166.67 and 104.10 against 66.67; router and merge 144.78 against 67; trace 73.37 against 67 | `runs/2026-12-22-release-run-cb39661.md`, `runs/2026-12-22-pin-faults.md` |
| Every check seen to fail | commit `cb39661`: `make mutation-test` catches 7 planted faults (row 8 judged equivalent); `make top-faults` 16 of 16; `make model-planted` 17 of 17; each sign-off, pin, document and coverage check fails on its bad cases in CI. Commit `5e1fba8`: a copy of the SDRAM engine whose queue reset leaves the read capture running fails `make sdram-smoke` and `core_reset_read_cut` | `runs/2026-12-22-release-run-cb39661.md`, `runs/2026-12-23-read-cut-reset.md` |

### Open

| Item | Best figure | Cause | Record |
|---|---|---|---|
| Size against the budget | 52,671 LUT4 and 1,891 CCU2C (56,453 LUTs against 51,500), 142 EBR against 134, commit `cb39661` | each slice took about 9,300 LUTs against 7,000 before the loss fixes, and one more EBR for the address store of its answers; the trace takes 28 EBR against 24 because the latency start times are not in the budget | `runs/2026-12-22-seeds-cb39661.md`, `runs/2026-12-22-pin-faults.md` |

### Known issues

1. The design is over its LUT budget (56,453 LUTs against 51,500, 142 EBR against 134) and fills
   73% of the device's logic cells. Each slice took about 9,300 LUTs against 7,000 before the
   loss fixes of design review rows G1 to G3 (`runs/2026-12-21-hazards.md`), and the
   trace takes 28 EBR against 24 because the latency start times are not in the budget.
   Routing decides closure: on commit `cb39661` every one of six seeds routed in 21 to 41
   minutes and four met every clock, while seeds 1 and 3 missed the partition link and SDRAM
   clocks on paths that are more than nine tenths routing (`runs/2026-12-22-seeds-cb39661.md`).
   On earlier RTL and another machine of the same kind, seeds stalled in router1 and were
   stopped after 42 to 80 minutes (`runs/2026-12-21-seeds-floorplan.md`,
   `runs/2026-12-21-release-run.md`), and router2 did not route the design at all
   (`runs/2026-12-21-full-pnr-3.md`). The placed wire
   length is in the same range in both; why every seed routed on `cb39661` was not found.
2. The lost-line counts of the slices and the model agree after six fixes at the loss edge
   (commits `a013102` and `47a421a`, and design review rows G1 to G3). Two of the six were in
   the model's rule, so the count is a definition that the specification now states, not an
   independent check of it. The slice test `lossmerge` sweeps a castout merge across the loss
   cycle in steps of one cycle, but only for one line at a time in calm traffic.
3. Commands from a side whose link is lost are answered by nobody, by design, so the agents'
   outstanding commands at a loss are counted as lost with the link, not answered.
4. The pipeline model leaves out the slice's claim write and the sweep's port sharing.
5. nextpnr does not time the I/O. The I/O budgets of the specification take the SDRAM figures
   from the AS4C16M16SA data sheet and the cell delays from the Trellis database, but the
   DELAYF tap (25 ps), every FT601 figure, board flight and the skew between clock trees are
   assumed and must be checked on the board.
6. The SDRAM and FT601 models do not run under Icarus, and the ECP5 gearing models crash it,
   which limits the four-state run to idle link pins.
7. Whole-design synthesis takes 5 to 16 minutes depending on the machine (322 s in
   `runs/2026-12-22-seeds-cb39661.md`), with `mutation-test` the longest check in CI.
8. The deskew step covers lanes up to 4 bit times ahead of lane 0 and 8 behind, which the
   specification gives as a limit on the board and cable. The test `skew_symmetric`, which
   puts 6 bit times on either side, stays in the link regression as a listed miss
   (`tests/cases/known-misses.txt`). Skews in fractions of a bit time near the ends of the range
   and skew on the card's transmit lanes are not tested.
9. nextpnr gives every pin of a global clock tree zero delay. The hold check adds an assumed
   10 ps per tile along the tree; the first path of the routed runs fails at about 20 ps per tile.
10. The planted-fault table of CI has eight rows. Row 8 (a reset loop of the link's training) is
    judged equivalent by reading, not proved.
11. The held-match rule of model finding F4 is built, but retirements are at least five cycles
    apart, so two held entries never meet; its assertion was seen to fire only on a copy with a
    60-cycle hold.
12. The latency histograms count a response by its tag, so an agent that reuses a tag before its
    response has arrived would be counted wrongly.
13. Line coverage counts a line when a Verilator statement or branch point lists it. Verilator
    5.046 never counts a branch of a function that ends in `return`, so lines of such functions
    read as uncovered although they run.
14. In the netlist run the monitor and the reference model's slice-port checks read the RTL that
    runs beside the netlist, so they reach the netlist only through the equality of the pins.
15. The deadlock of design review row H2 showed once before its fix. The test that forces its
    pattern passes, but the deadlock was not reproduced on a copy without the fix.
16. `router_test` does not check which side goes first; a copy of the router in which one side
    kept the turn passed it. The top-level race tests cover both sides meeting in one cycle.
17. The ready paths that cross from a slice through the router or the merge, and from the
    partition link through the device adapter into the router, are timed only by the
    whole-design runs.
18. The router shares one register per class, so a message that one slice holds back holds the
    other slices' messages of its class. With one slice's host output held, the card carries
    0.17 to 0.31 M line transfers a second until the hold ends; nothing deadlocks
    (`runs/2026-12-21-sustained-rate.md`).
19. The crossing check recognizes Gray pointer groups by the name `gray` on their source flops,
    and a renamed pointer fails it. That no other term of a read enable reads a word before it is
    published is the RTL's rule, which the check does not see. The 5.05 ns block RAM write time
    is assumed.
20. The trace's drain path has 0.65 ns of margin on seed 3 out of context
    (`runs/2026-12-21-trace-timing.md`).
21. A commanded core reset lasts 16 core cycles, less than a bridge round trip, so only accesses
    queued behind the RESET write meet it (design review row C4).
22. The lower bound of the link's clock-loss time (1 us) has no test. The host script's FT60x
    device back end has run only against the simulation, not against a bridge chip.
23. The `+seed=1` argument on the `smoke` line of `tests/cases/top-regress.txt` is read by no
    test. Simulator seeds of the top level come from `make top-seeds` (`+verilator+seed+N`).
24. A recall answer acts only on an entry that is live when the answer reaches the slice's event
    engine, and is otherwise dropped and counted in `PROTOCOL_ERRORS`. An answer left over from
    before a link initialization whose tag names an entry that waits again for a recall from the
    same side cannot be told from the real answer, so the interface's agent rules forbid it. The
    top-level test `stray_recall_answer` covers answers held across a core reset and answers
    with every recall tag right after one. The top-level test `stray_power_up` covers the
    power-up case, in which the entry records start with whatever the block RAM holds. Its
    power-up contents are modelled by a testbench load that puts every record of the four slices
    in the recall phase before the first clock edge, and each recall tag then gets a DATA and a
    CLEAN answer from the side that its record waits for (`runs/2026-12-22-pin-faults.md`). The
    sequence of `stray_recall_answer` with a link loss (`RESET` bit 2) in place of the core reset
    was not run. The reference model accepts dropped answers only up to a count that the test
    gives, and judges each by its own record of the line rather than by the tag.
25. No test sends a header of class 3. Its packet is no longer written into the receive buffer
    (design review row P4), but the simulation never showed the out-of-range read that synthesis
    had built, so the fix was found and checked by reading the RTL alone.
26. The top-level test `core_reset_read_cut` cannot choose the SDRAM cycle that its core reset
    meets, because the reset goes over the bridge, and about half of its resets meet read data.
    It repeats until three have, in at most 16 attempts. At a hit rate of one half, fewer than
    three hits has a chance of 0.2%, and the test then fails its count
    (`runs/2026-12-23-read-cut-reset.md`). Line coverage was not measured again since the test
    joined the regression list.
