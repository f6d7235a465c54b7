# Line coverage and the netlist smoke run

Both ran on the RTL of commit `3cda649` (before the trace rework and the later fixes of this
session), with the targets that commit `d718a2d` adds.

## Line coverage

`make top-coverage` built the top-level testbench with Verilator line coverage only (202 s) and
ran the 22 tests of `tests/cases/top-regress.txt` two at a time (644 s). `r5_histograms` failed,
as it did on that RTL, and its coverage still counts.

```
total: 3709 of 3882 lines, 95.5%, PASS (target 90%)
```

| File | Lines | Covered | % |
|---|---|---|---|
| `ct_link_control.sv` | 67 | 57 | 85.1 |
| `ct_registers.sv` | 238 | 210 | 88.2 |
| `ct_usb_packet.sv` | 120 | 107 | 89.2 |
| `ct_ft601_port.sv` | 89 | 81 | 91.0 |
| `ct_device_adapter.sv` | 66 | 61 | 92.4 |
| `ct_link_layer.sv` | 96 | 89 | 92.7 |
| `ct_trace.sv` | 247 | 230 | 93.1 |
| `ct_link_tx.sv` | 385 | 361 | 93.8 |
| `ct_link_train.sv` | 317 | 302 | 95.3 |
| `ct_slice.sv` | 951 | 918 | 96.5 |
| every other file with procedural code | | | 97.5 to 100 |

Verilator's own `--write-info` gives 96.2% for the same data. Verilator 5.046 never counts a
branch of a function that ends in `return`, although the function runs (shown on a 10-line
test), which leaves 33 lines uncovered. The rest are registers that no test touches, error
paths and `default` arms; the specification's *Line coverage* section lists them by file.
`make top-coverage-test` feeds the report script eight damaged inputs, a missing data file and
two bad source lists, and each fails.

## Netlist smoke run

`make flow-netlist-smoke` synthesized the design (12 minutes), wrote it as Verilog (10 s,
103 MB), built it with Verilator beside the RTL (1,248 and 1,554 s with 3 jobs, 4.7 GB) and ran
the smoke list (685 s for 1.97 ms simulated). 26 of 28 checks passed.

The card came up on both links, answered all 194 host and 166 device commands exactly once, left
all 48 touched lines in memory as the model predicts and broke no SDRAM or bridge chip rule. The
pin equality check failed in 2,279,397 samples, first at the release of power-on reset, where
the core-reset light stays off on the netlist for the three cycles in which the RTL shows it on;
after that the link, SDRAM and bridge pins run a few cycles apart. The reset controller alone,
synthesized the same way and simulated beside its RTL, releases its resets in the same cycles,
so the cause is not found. The one reference-model mismatch of the run follows from it.

The run also found a bring-up stall: with the full power-on hold of 1.31 ms, partners that send
the minimum of 4,096 training flits from time zero finish before the card can receive, and
neither link trains. The RTL with the same hold stalls the same way; the RTL tests use a
256-cycle hold. The netlist target therefore has the partners send 49,152 training flits the
first time.

## Not run

Coverage and the netlist run on the RTL after commit `3cda649`; the injected-fault mode of the
pin equality check (`+inject=netlist_pins`).
