# Netlist smoke run: the PLL lock race

The netlist run of commit `3cda649` failed its pin comparison from the release of power-on reset
on (2,279,397 samples, see the line coverage and netlist record). This run traced the cause on
the RTL of commit `f9d9a4e`, with the netlist of a flat synthesis of the same sources (flat,
otherwise the script of `flow/synth.tcl`), and fixed it in the PLL model.

## Cause

A probe bound into the testbench printed the reset signals of both designs. Both PLL models
raise LOCK at 10.300 us, which is also a rising edge of both core clocks. The RTL's power-fail
synchronizer took the new LOCK at that edge and the netlist's took it at the next one:

```
10320000 probe edge: lock 1/1 pf_stage 110/111 por 1/1
10340000 probe edge: lock 1/1 pf_stage 100/110 por 1/1
1321060000 probe r_por = 0
1321080000 probe n_por = 0
1321120000 probe r_core = 0
1321140000 probe n_core = 0
```

The model set LOCK with a blocking assignment in the process that runs on the reference edge,
so each flop that samples it on that edge reads it before or after the change, as Verilator
happens to order the two processes. The RTL and the netlist were ordered differently, and the
netlist ran one core cycle behind from then on. The register clock, the link gearing start
(1,321.84 us against 1,321.86 us), the SDRAM engine and the bridge all followed. The lights
differed first because the core-reset light of the RTL came on a cycle before the netlist's.
The reference-model mismatch of the earlier run came from the same cycle: the RTL read SDRAM
data that the model drove for the netlist's commands, one cycle off.

In hardware LOCK is asynchronous and the three-stage synchronizer takes it in one cycle or the
next, so the RTL needs no change.

## Fix

`tb/ecp5/EHXPLLL.sv` now drives LOCK a sixteenth of a VCO period (125 ps) after the model's
decision. All outputs change on a grid of an eighth of a VCO period from the anchor, so LOCK
never changes on an output edge. A throwaway test of the model alone counted the LOCK changes
that fall on an edge of CLKOP, CLKOS or CLKOS2 (lock, RST, relock): 3 of 3 with the old model,
0 of 3 with the new one.

The injected fault of the pin comparison (`+inject=netlist_pins`) used to set a flag inside the
comparison. It now inverts the netlist's heartbeat light (`led[7]`) after bring-up, so it
reaches the check through a real pin, and `make flow-netlist-fault` runs it.

## Results

| Run | Before | After |
|---|---|---|
| `make flow-netlist-smoke` | 26 of 28 checks, 2,279,397 samples differ (`3cda649`) | 28 of 28, 0 samples differ |
| `make top-smoke` (RTL) | 27 of 27, core reset released at 15.54 us | 27 of 27, released at 15.56 us |

```
1971656000 ps: PASS netlist outputs equal the RTL's throughout (0 samples differ:)
smoke: 28 passed, 0 failed
flow-netlist: 1 passed, 0 failed
```

The netlist testbench built in 1,677 s with 3 jobs and the smoke test ran in 592 s for 1.97 ms.

The RTL run now leaves power-on reset one core cycle later, because its synchronizer no longer
takes LOCK on the edge where LOCK changed. Its random traffic therefore differs (155 host and
171 device commands against 163 and 175), and every check passes as before.

## Not checked

Only the smoke test ran on the netlist, on one simulator seed. The netlist is that of the flat
synthesis, not of `make flow-synth` (which keeps the hierarchy), though both come from the same
sources. Other models could set an input in the same time step as the clock edge that samples
it; the reading of the partner, SDRAM and bridge chip models found only delayed changes, and no
tool checks this.

The netlist run above is of commit `f9d9a4e`, before the area work and the link reset of
`5bf1c45`; the fix was not rerun on a netlist of the final RTL in this run, and the injected-fault
target (`make flow-netlist-fault`) was not run on it either.
