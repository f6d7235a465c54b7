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
longest check is `flow-pack`, which synthesizes the whole design and packs it for the device.

The last local run of `.ci/run` on a clean clone of commit `12c59c9`, with an empty HOME,
ended with `24 passed, 0 failed` in 12 minutes 49 seconds. Later commits change only documents
and run records.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Units and budgets, formats, decision table, pipeline, link, SDRAM, clocks and crossings, resets, pins |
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
| `model/` | Murphi models of the protocol and the ordering pipeline |
| `refmodel/` | C++ reference model, its DPI layer and unit tests |
| `tb/` | Testbenches: top level, slice, link, units; the link partner; ECP5, SDRAM and FT601 models |
| `flow/`, `scripts/` | Synthesis, place and route, and the checks |
| `tests/cases/` | Test inputs written here, including the planted-fault table |

## Runs outside CI

| Target | What it runs |
|---|---|
| `make model` | Both Murphi models (three runs), five minutes at most each |
| `make model-planted` | The Murphi models with eight planted faults, each of which must be caught |
| `make slicever-regress` | Every slice-level test list against the reference model |
| `make linkver-regress` | Every pin-level link test |
| `make top-regress` | Every top-level test |
| `make top-faults` | The top-level smoke run with one injected fault at a time |
| `make slice-ooc`, `link-ooc`, `sdram-ooc`, `translator-ooc`, `trace-ooc` | Each unit alone, out of context |
| `make link-ooc-seeds` | The link alone on seeds 1 to 4 |
| `make top-coverage` | Line coverage of the RTL under the top-level regression, against 90% |
| `make top-coverage-test` | The coverage report failing on each damaged input |
| `make flow-netlist-smoke` | The top-level smoke list on the synthesized netlist, beside the RTL |
| `make flow-netlist-ramtest` | The block RAM model of the netlist run against a plain array |
| `make flow-pnr SEED=n` | Whole design through Yosys, nextpnr-ecp5, the timing summary and the placement picture |
| `make flow-seeds` | Four seeds side by side |
| `make flow-bit SEED=n` | Bitstream of a routed seed |
| `make release` | Every run above from the committed files, in order, stopping at the first failure |

## Status

Figures name the run record they come from, and the record names its commit.

### Met

| Item | Figure | Record |
|---|---|---|
| Protocol model-checked before the slice RTL | message model 944,584 states, with link loss 1,705,254, pipeline 53,884; all pass in about 1.5 minutes | `runs/2026-12-20-model-message.md`, `runs/2026-12-20-model-pipeline.md` |
| Reference model unit tests | 179 checks pass, including every case file and the Murphi counterexamples | `make refmodel-test` |
| Top-level smoke run on the real pins against the reference model | 351 commands, CRC errors both ways, a commanded link reset; final states, memory and lost-line counts agree | `runs/2026-12-20-top-sim.md` |
| Sustained rate through the slices | 3.47 to 4.03 M line transfers a second against 2.5 M | `runs/2026-12-20-top-sim.md`, test `random` |
| Castout-versus-read collisions at every offset, both directions | 804 trials each, all four races | `runs/2026-12-20-top-sim.md`, test `collide` |
| Directed tests of review findings R1 to R7, R11 and S1 to S6 at the top level | all pass on commits `3ac86cc` and `12c59c9` | `runs/2026-12-20-top-sim.md`, `runs/2026-12-20-trace.md` |
| Pulled cable, companion reset and each domain's reset in mid-traffic | top-level `linkloss` and `resets` pass; all 22 top-level tests pass on commits `3ac86cc` (also with two other simulator seeds) and `12c59c9` | `runs/2026-12-20-top-sim.md` |
| Hardware histograms equal to the model's counts at full rate (R5) | 1,381 trace entries, none lost, every histogram word equal | `runs/2026-12-20-trace.md` |
| Link at full rate | 30.0 M flits/s a direction with data packets, no message lost under CRC errors | `runs/2026-12-20-link-sim.md` |
| Link clock out of context | 161.2 / 169.5 / 180.3 / 179.1 MHz on seeds 1 to 4 against 160 MHz; core clock 101.5 MHz or more (commit `de688b0`) | `runs/2026-12-20-link-area.md` |
| SDRAM rate and timing | 3.1 to 3.6 M lines/s for every mix, no timing violation in the SDRAM model, refresh gap at most 914 of 976 cycles | `runs/2026-12-20-sdram-smoke.md` |
| SDRAM controller timing out of context | 177 to 184 MHz on the SDRAM clock and 106 to 116 MHz on the core clock, seeds 1 to 4 | `runs/2026-12-20-sdram-ooc.md` |
| Router and merge timing out of context | 126.33 MHz against 67 MHz | `runs/2026-12-20-translator-ooc.md` |
| Trace capture timing out of context | 69.65 MHz against 67 MHz, seed 1 | `runs/2026-12-20-trace.md` |
| Line coverage of the RTL under the top-level regression | 3,709 of 3,882 lines, 95.5%, against 90% (RTL of commit `3cda649`) | `runs/2026-12-20-coverage-netlist.md` |
| Pins | every port on its pin with its I/O standard; the pin check passes and each of its 21 bad cases fails | `make platform-pincheck-test` |
| Four-state run of the top level under Icarus | 24 of 24 control outputs known for 210 us after reset, with idle link pins | `runs/2026-12-20-signoff.md` |
| Planted faults in CI | six faults drawn (constraints, SDRAM engine, router, slice, link receiver, link package) are caught; one drawn router fault shown equivalent and replaced; two link faults were first missed and caught after the link smoke test gained its credit checks | `tests/cases/mutations.tsv`, `make mutation-test` |

### Open

| Item | Best figure | Cause | Record |
|---|---|---|---|
| Slice ordering loop out of context | 72.00 / 66.97 / 62.18 / 72.27 MHz on seeds 1 to 4 against 67 MHz for commit `12c59c9`; all four seeds met at commit `d21b97f` (70.74 to 74.65 MHz) | placement: the ordering loop on seed 2, a long route from stage D to an ownership block on seed 3 | `runs/2026-12-20-slice-ooc.md` |
| Size against the budget | 58,170 LUT4 + 1,847 CCU2C (61,864 LUTs against 51,500), 138 EBR against 134 (commit `21e7592`) | Each slice takes about 10,500 LUTs against 7,000; the trace takes 28 EBR against 24 because the latency start times are not in the budget | `runs/2026-12-20-full-pnr-2.md` |
| Whole-design place and route | not routed in six attempts at 78% logic fill: router2's overused wires fell to 30,708 and rose again; router1 stalled; a spread heap placement, a slice floorplan and a global core reset did no better | logic fill | `runs/2026-12-20-full-pnr-2.md` |
| Core clock, whole design | 43.35 MHz estimated after placement of commit `d21b97f`, against 50 MHz; SDRAM 117.04, links 109.13 and 114.13 against 125 and 120 | spread of the slices over the device | `runs/2026-12-20-full-pnr-2.md`, with its placement picture |
| Four seeds, hold, clock crossings bounded in routed delays, bitstream | not run on the whole design; the checks exist and fail on their bad inputs (`make signoff-test`) | no routed design yet | `runs/2026-12-20-signoff.md` |
| Netlist smoke run | 26 of 28 checks pass; the netlist's pins run a few cycles apart from the RTL's from the release of power-on reset on, cause not found | not traced yet | `runs/2026-12-20-coverage-netlist.md` |
| Link bring-up after the real power-on hold | neither link trains when the partners send the minimum of 4,096 training flits from time zero, because they finish before the card leaves its 1.31 ms power-on reset; the RTL runs hide it with a 256-cycle hold | a gap in the training rules of the specification | `runs/2026-12-20-coverage-netlist.md` |

### Known issues

1. The design is over its LUT budget and fills 78% of the device's logic cells. No attempt has
   routed it (see *Open*), so no clock is shown to meet its target on the full device.
2. The lost-line counts of the slices and the model now agree in all 92 slice-level link-loss
   runs, after three fixes at the loss edge (commits `a013102` and `47a421a`). Two of the three
   were in the model's rule, so the count is a definition that the specification now states,
   not an independent check of it.
3. Commands from a side whose link is lost are answered by nobody, by design, so the agents'
   outstanding commands at a loss are counted as lost with the link, not answered.
4. The pipeline model leaves out the slice's claim write and the sweep's port sharing.
5. The bridge answer header is exact only for reads of up to 510 words; for a longer read a
   later failure zeroes the data after a header that said OK.
6. After a rejected bridge request, the data words of a rejected write are scanned for the next
   request mark.
7. The link never goes down if the partner sends garbage without a clock loss or a reset on an
   idle link with nothing unacknowledged.
8. FT601, SDRAM and ECP5 I/O timing figures and the 25 ps DELAYF tap are assumed, not taken
   from data sheets, and nextpnr does not time the I/O.
9. The SDRAM and FT601 models do not run under Icarus, and the ECP5 gearing models crash it,
   which limits the four-state run.
10. Whole-design synthesis takes about 12 minutes, the longest check in CI.
11. Lane skews beyond 3 bit times, a core reset in mid-traffic at the link, and a device
    masked write are not tested.
12. nextpnr gives the global clock trees zero skew and checks no hold; the hold check assumes
    0.3 ns of skew inside one tree.
13. A planted-fault table of seven rows is small; later draws only add rows.
14. The held-match rule of model finding F4 is built, but in this RTL retirements are at least
    five cycles apart, so two held entries never meet; its assertion was seen to fire only on a
    copy with a 60-cycle hold.
15. The trace relies on a slice never reporting a decision and a retirement in the same cycle.
    If one did, the retirement would be lost and TRACE_STATUS bit 3 set.
16. The latency histograms count a response by its tag, so an agent that reuses a tag before its
    response has arrived would be counted wrongly.
17. Line coverage counts a line when a Verilator statement or branch point lists it. Verilator
    5.046 never counts a branch of a function that ends in `return`, so 33 lines of such
    functions read as uncovered although they run. Ten registers are never accessed by a test of
    the regression, and the figure is that of the RTL before this session's trace rework.
18. In the netlist run the monitor and the reference model's slice-port checks read the RTL that
    runs beside the netlist, so they reach the netlist only through the equality of the pins,
    which fails (see *Open*).
19. If a slice's message toward a side is under way at the moment that side's link comes back,
    the merge has dropped its front while the side was down, and the link would send its tail as
    a new message. Found by reading; no test produced it.
20. With the real power-on hold of 1.31 ms, partners that send only the minimum of 4,096
    training flits from time zero finish before the card can receive, and neither link trains
    (see *Open*). The training rules of the specification do not cover a card that comes out of
    reset after its partner has trained.
21. The deadlock fixed in `3ac86cc` (a header holding the merge while its slice's read engine
    waits on a memory write) showed only on one seed of one test; no test forces that pattern.
