# Faults found at the pins: recall answers, answer addresses, NAK replay start

Three faults were reported against the RTL of commit `b97614d` from runs at the top level's pins,
and one more was found by reading the link receiver while the documents were brought up to date.
Each of the first three got a top-level test, written from the interface and the specification,
that failed on the old RTL. The fixes are commits `f3cddc1` (recall answers), `5ddf2ea`
(answer addresses), `eff1a20` (NAK replay cut) and `b7e6d34` (class 3 header). Commit
`91978eb` then moved the slice's ownership write path, because the new answer address store had
pushed the slice below its out-of-context target on seed 1.

## Recall answers after a core reset or power-up

The slice matched a recall answer on its tag, the answering side and the recall phase held in
the entry records, which no reset clears. The fix takes the entry's live flag as the answer
enters the event engine. Top-level test `stray_recall_answer`:

| RTL | Result | Typical line |
|---|---|---|
| `b97614d` | 53 passed, 40 failed | `FAIL ... held DATA answer for line 0x7f002 (recall tag 0x002, slice 0 entry 2) ... is dropped and counted (PROTOCOL_ERRORS +0 for 1 answers, SDRAM 0 read and 4 write bursts, 1 packets to the host ...)` |
| `6881223` | 69 passed, 0 failed | `PASS ... (PROTOCOL_ERRORS +1 for 1 answers, SDRAM 0 read and 0 write bursts, 0 packets to the host ...)` |

Right after a core reset, the old RTL took 2 of the 64 answers of slice 0 (`PROTOCOL_ERRORS +62
for 64 answers`, 8 SDRAM write bursts). The entries that took them were those that had waited
for a recall when the reset came. A link loss in place of the core reset was not run.

The power-up case has its own top-level test, `stray_power_up`. Before the first clock edge the
testbench loads every entry record of the four slices with a random record in the recall phase,
and the side field makes half of each slice's entries wait for the host and half for the
device. With no command sent after bring-up, each recall tag gets a DATA and a CLEAN answer from
the side that the record waits for. The old RTL took 57 to 64 of the first 64 answers of every
slice, wrote 88 to 132 SDRAM bursts a slice, sent 3 to 12 packets to each agent and overwrote
device line 0x00000 with the data of a stray DATA answer. The second answers were all counted,
because the first had moved the entries out of the recall phase. At the end `SLICE_OCCUPANCY`
read 116 to 124 for each slice's 64 entries, so the card never went quiet. Each run is
`make top-run TOP_CASES=<list>` with a list holding the line `stray_power_up`, on the
simulator's default seed and with `TOP_ARGUMENTS=+verilator+seed+N`:

| RTL | Seeds | Result | Typical line |
|---|---|---|---|
| `182a7f0` with `f3cddc1` reverted | default, 1, 2, 3 | 29 passed, 11 failed on each, 74 to 87 model mismatches | `FAIL stray_power_up: first answers for the 64 recall tags of slice 0 (32 from the host, 32 from the device), half DATA and half CLEAN, sent right after power-up, are dropped and counted (PROTOCOL_ERRORS +4 for 64 answers, SDRAM 0 read and 128 write bursts, 10 packets to the host and 6 to the device, SLICE_OCCUPANCY 0x00000000 before and 0x00000079 after)` |
| `182a7f0` | 1, 2, 3 | 39 passed, 0 failed on each | `PASS stray_power_up: first answers ... (PROTOCOL_ERRORS +64 for 64 answers, SDRAM 0 read and 0 write bursts, 0 packets to the host and 0 to the device, SLICE_OCCUPANCY 0x00000000 before and 0x00000000 after)` |

On `182a7f0`, `stray_recall_answer` (69 passed) and `smoke` (27 passed) also pass on the default
seed. On commit `6426976`, which holds the test, `make top-seeds` passes on each of simulator
seeds 1, 2 and 3: regression 31 passed and `nak_send_time` a listed miss, link restarts 3 of 3,
bring-up 2 of 2, rate and loss 10 of 10, with `stray_power_up` at 39 passed, 0 failed, and the
rate and loss figures of `runs/2026-12-22-seeds-cb39661.md` unchanged. The netlist testbench
builds with the test in it (551 s), and `make flow-netlist-smoke` passes again (28 checks, 0
samples differ). `make top-coverage` was not run again.

## Address field of answers across a window base write

The host output filled address bits 37 to 19 from the live `HOST_WINDOW_BASE`. Each slice now
keeps the upper bits of the host message that an entry answers in a 64-word store (one more block
RAM a slice). Top-level test `window_base_answers`:

| RTL | Result | Typical line |
|---|---|---|
| `b97614d` | 31 passed, 19 failed | `FAIL window_base_answers: RSP_DATA DONE to RD_NC tag 0 at the host pins carries address 0x001e47f002, the command carried 0x00152ff002` |
| `6881223` | 34 passed, 0 failed | |

## NAK replay start

See `runs/2026-12-22-nak-replay-time.md`: the replay now starts 5.63 to 5.75 flit times after the
nak (13.63 to 13.75 before), and the card's own nak still takes up to 12.75 flit times against
11, a listed miss.

## Class 3 header

The receiver read a header's ring room with the class as index into a three-entry vector.
Synthesis folded index 3 onto the RSP ring, so a class 3 packet could be written over the start
of the REQ ring while RSP had room. Class 3 now reads no room. No test sends class 3, and the
simulation never showed the folded read, so this rests on reading the RTL.

## Slice out of context

The answer address store and the three-stage copy of the upper address bits changed the slice's
placement. `make slice-ooc` at 67 MHz, seeds run side by side:

| Seed | `b97614d` (release run) | `5ddf2ea` | `91978eb` |
|---|---|---|---|
| 1 | 69.62 | 57.48 | 67.50 |
| 2 | | 71.90 | 67.16 |
| 3 | | not finished | 76.22 |
| 4 | | 72.26 | 71.27 |

On `5ddf2ea`, seed 1 ended on stage D's retire decision, through the port multiplexer shared
with the sweep, into an ownership block's write enable (17.40 ns, 14.72 ns of it routing).
Commit `91978eb` lets the sweep write only in cycles where stage D holds no command, so the
address and data multiplexers follow stage D's valid and the decision reaches each write enable
through one gate. Seeds 1 and 2 still end on the same decision path, with 0.7% and 0.2% to
spare.

## Size

Whole-design synthesis of the RTL of `91978eb`: 52,671 LUT4 and 1,891 CCU2C (56,453 LUTs against
51,500; 56,059 before), 32,703 flip-flops and 142 block RAMs (138 before, against 134).

## Regressions on the fixed RTL

| Run | Commit | Result |
|---|---|---|
| `make test` | `eff1a20` | 27 passed, 0 failed |
| `make top-regress` | `beae410` | 28 passed and `nak_send_time` a listed miss; link list 3 passed; bring-up 2 passed |
| `make linkver-regress` | `beae410` | 53 passed, `skew_symmetric` a listed miss |
| `make slicever-regress` | `beae410` | 23 passed, 0 failed |
| `make signoff-fourstate` | `75a5471` | 24 of 24 control outputs known after reset |
| `make refmodel-test` | `6881223` | 188 passed, 0 failed |
