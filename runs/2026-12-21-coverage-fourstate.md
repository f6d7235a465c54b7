# Line coverage and the four-state run after the area work

The slices lost the asynchronous reset of their data fields, and the router, merge, device
adapter, SDRAM engine and link resets changed, so line coverage (`make top-coverage`) and the
four-state run (`make signoff-fourstate`) were repeated on the RTL of commit `5bf1c45`.

## Line coverage

The 22 tests of the top-level regression were run with Verilator's line coverage and merged.

```
line-coverage: PASS: 95.6% of 4031 RTL lines against 90%
top-coverage: finished in 730 s
```

| Run | RTL lines | Covered |
|---|---|---|
| `runs/2026-12-20-coverage-netlist.md` (commit `3cda649`) | 3,882 | 3,709, 95.5% |
| this run (commit `5bf1c45`) | 4,031 | 3,855, 95.6% |

The files with the lowest figures are the link control (85.1%), the bridge's packet engine
(85.8%) and the register block (88.2%). The uncovered ranges are listed in the run's
`coverage/uncovered.txt`.

## Four-state run

```
power-up state: 1981 flops with an asynchronous reset start at their reset value
fourstate: 24 passed, 0 failed
```

Every control output is known for the 210 us after reset, with idle link pins, as before the
resets were removed from the slices' data fields.

## Not run

The netlist smoke run was not repeated in this run.
