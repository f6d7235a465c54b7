Coherence translator prototype: specification
=============================================

The prototype carries the accelerator's coherence translator on one LFE5U-85F (speed grade 7,
CABGA554). The translator keeps a two-bit ownership state for each 128-byte line of 64 MB of
device memory and serializes every host and device command on a line against every other
command on the same line. The host reaches the card over the host link on the left edge, and the
compute partition reaches it over the partition link on the right edge. Device memory is 32-bit
SDR SDRAM at 125 MHz, and a 32-bit USB FIFO bridge at 100 MHz carries register access and trace
readout.

The design has two parts. The translator is the silicon RTL: four address-hashed coherence
slices, the slice router and response merge, the device-fabric adapter, trace capture and the
register block. Its source contains no FPGA primitive and reaches its memories and the register
clock divider only through wrappers whose FPGA bodies are kept apart, and it uses no clock gate.
The prototype shell holds what exists only on the board: the two links, the SDRAM controller,
the USB bridge, the PLL, the resets, the I/O cells and the top level ``chagres_top``.

The memory wrapper ``ct_ram_sdp`` has one write port and one read port on one clock, with read
data one cycle after the read enable (two with its output register) and held until the next
read. A read of the word that is written in the same cycle returns undefined data, and no user
relies on it. The FPGA body tells Yosys so (``no_rw_check``), which saves a write register and a
bypass multiplexer on every block RAM, and in simulation such a read returns the complement of
the stored word, so that a user that relied on it would fail its tests.

A host command arrives on the host link, passes its CRC check and the speed bridge into the core
clock, and reaches the router, which hashes the line address to one slice. The slice checks the
address, serializes the command against every other command for the line, reads or writes
device memory through the SDRAM controller and sends the response back through the merge.
Device commands take the same path from the partition link through the device-fabric adapter.
A slice that must take a line back from its owner sends a touch to the host or a snoop to the
device through the merge.

What you see at the links, the bridge and the registers, with the outcome wherever requests
meet, is given in the *Coherence translator prototype: interface* document. The findings of the
design review and the tests that cover them are in the *Design review* document.

Units and budget
----------------

======================================== ===== ========= ======== ================ ==========
Unit                                     Count LUTs each EBR each Clock domains    Part
======================================== ===== ========= ======== ================ ==========
Coherence slice                          4     7,000     22       core             translator
Inter-board link                         2     4,500     8        link, core       shell
Slice router and response merge          1     3,500     0        core             translator
Device-fabric adapter                    1     3,000     0        core             translator
SDRAM controller with queues             1     2,000     4        SDRAM, core      shell
Trace capture with histograms            1     3,500     24       core, register   translator
Register bus, USB bridge, clocks, resets 1     2,500     2        register, bridge both
======================================== ===== ========= ======== ================ ==========

The budget totals 51,500 LUTs of 83,640 (61.6%) and 134 EBR of 208 (64.4%), with no multiplier.
The figures are estimates. The design is neither padded nor cut to meet them, and the run
records give the achieved figures.

Main sizes
~~~~~~~~~~

Every block RAM below is a DP16KD of 18 kbit, used as 8K x 2, 1K x 18 or 512 x 36.

================================= ========================================================= ===
Store                             Derivation                                                EBR
================================= ========================================================= ===
Ownership SRAM, per slice         131,072 lines x 2 bits = 256 kbit, 16 blocks of 8K x 2    16
Line buffer, per slice            64 slots x 128 bytes = 8 KB = 512 x 128 bits with 16      4
                                  byte lanes, as 4 blocks of 512 x 36 (32 data bits used)
Command context, per slice        64 entries x 29 bits                                      1
Castout tags, per slice           64 entries x 10 bits                                      1
Link replay buffer                512 flits x 128 bits, used as 51 slots of 10 flits        4
Link receive buffer               512 x 129 bits (flit and last flag), 464 flits used       4
SDRAM write data store            512 x 64 bits at the core side = 32 lines                 2
SDRAM read data queue             512 x 72 bits (two words, slice and tag) = 32 lines       2
Trace buffer                      4,096 entries x 72 bits, two banks of 2,048 (even and     16
                                  odd entries)
Occupancy histograms              4 slices x 128 x 32 bits (65 bins used)                   4
Latency histograms                2 sides x 1,024 x 32 bits (host 4 x 256, device 3 x 256   4
                                  bins used)
Latency start times               2 sides x 1,024 tags x 36 bits                            4
Bridge FIFOs                      512 x 32 bits, one each way                               2
================================= ========================================================= ===

The latency start times are not in the budget, so trace capture takes 28 EBR against 24 and the
design 138 EBR (66.3%). The four occupancy histograms take a block each although they use 65 of
its 512 words, because each needs its own read and write port in every cycle. The device
latency histogram uses 768 of its 1,024 words, and the start times need the full 32-bit time
because a latency has no upper bound. The smaller queues are distributed RAM: the trace's record
queue (16 records of 381 bits), the link's transmit speed buffer (16 x 129 bits), the SDRAM
command queue (16 commands), its write crossing (32 x 64 bits, two lines) and its acknowledge
queue (8 entries). Each slice also keeps the links of its waiter lists (64 entries x 6 bits) in
distributed RAM, and the device adapter its queue of error answers (4 x 48 bits).

The tracker has 64 entries per slice, 8 of which are reserved for the WB class. A REQ command is
accepted only while more than 8 entries are free, so the write-back reserve holds 8 castouts,
writebacks or releases per slice even when every other entry waits on a recall.

The receive buffer holds each class's credit limit of packets of the longest length in the class:
REQ 14 packets of 10 flits, WB 16 and RSP 20 packets of 9 flits, which is 464 of its 512 flits.
The replay buffer gives every packet a 10-flit slot, so at most 50 packets are unacknowledged,
because the registered room check keeps one slot spare. At 30 M flits/s those 50 packets cover
15 us of transmission, far more than an acknowledge takes.

At 2.5 M line transfers a second, with four trace events for each command (command, allocation,
response, retirement), the trace buffer covers about 0.4 ms.

Lines and addresses
-------------------

Device memory holds 524,288 lines of 128 bytes, and a device line address ``L`` has 19 bits.

Byte ``b`` of a line is carried in data beat ``b / 16`` at bits ``8*(b mod 16) + 7`` down to
``8*(b mod 16)``. A line is therefore eight beats of 128 bits, beat 0 first, and byte 0 is the
least significant byte of beat 0. Links, slices, line buffers and the SDRAM controller all use
this order.

Host address window
~~~~~~~~~~~~~~~~~~~

Host commands carry a 38-bit host line address ``H`` (a 45-bit byte address). The window is
64 MB aligned, and its base is set in the ``HOST_WINDOW_BASE`` register, which holds host byte
address bits 44 to 26. A host command is inside the window when ``H[37:19]`` equals that
register, and then ``L = H[18:0]``. A command outside the window is answered with an address
error and never reaches the ordering pipeline. Device commands carry ``L`` in the low 19 bits of
the same 38-bit field, and a device command with any of the upper 19 bits set is answered with
an address error. An opcode error is checked before the address.

Address hash
~~~~~~~~~~~~

The slice number is the XOR of the nine 2-bit fields ``L[17:16]``, ``L[15:14]`` ... ``L[1:0]``,
with ``L[18]`` XORed into bit 0. The index within the slice is ``L[18:2]``. Because ``L[1:0]``
follows from the slice number and the index, the mapping is a bijection. The ownership block is
``index[16:13]`` and the address within the block is ``index[12:0]``.

Ownership states
----------------

==== ===== ==========================================================
Code State Meaning
==== ===== ==========================================================
00   I     Memory holds the only copy
01   HS    The host holds a clean shared copy and memory is current
10   HE    The host holds the line exclusive, possibly modified
11   DO    The device owns the line, possibly modified
==== ===== ==========================================================

Memory is current in I and HS, and it may be stale only in HE and DO. Dirty data that comes back
to the card from a recall or a castout is always written to memory before the entry that took
it completes, unless that entry is a full-line write that replaces the whole line.

Messages
--------

Classes
~~~~~~~

===== =============================================================== =====================
Class Carries                                                         Flow control
===== =============================================================== =====================
REQ   New host and device commands, full-line writes included          Can be back-pressured
WB    Host castouts, device writebacks and device releases            Always sunk
RSP   Card responses and recalls, touch answers, snoop answers         Always sunk
===== =============================================================== =====================

The card sends only RSP messages. Responses and recalls to one destination leave a slice in the
order the slice issued them and keep that order through the merge and the link. Agents handle
them in arrival order, so a recall never reaches an agent ahead of the grant that it revokes.
Because WB and RSP are always sunk and a recall waits only on those classes, no cycle of waits
can form.

Opcodes
~~~~~~~

Both links use one opcode space. The link that a message arrives on gives its side.

====== ============= ===== ======= ==== ======================================================
Code   Name          Class From    Data Meaning
====== ============= ===== ======= ==== ======================================================
0x01   RD_SHARED     REQ   host    no   Read a line to keep a clean shared copy
0x02   RD_OWN        REQ   both    no   Read a line to own it (host exclusive read, device
                                        owning read)
0x03   RD_NC         REQ   both    no   Read a line without keeping a copy
0x04   WR_FULL       REQ   both    yes  Write a full line without keeping a copy
0x05   TOUCH         REQ   host    no   Upgrade a shared line to exclusive without data
0x06   WR_MASK       REQ   both    yes  Byte-masked write of the second release, with a mask
                                        flit after the header. The first release answers it
                                        with a protocol error
0x08   CO_DIRTY      WB    both    yes  Host dirty castout, device writeback of a modified
                                        line
0x09   CO_CLEAN      WB    both    no   Host clean castout, device release of a clean line
0x10   RECALL_RSP    RSP   both    DATA Answer to a touch (host) or a snoop (device), with the
                                        line only when its status is DATA
0x11   RSP_DATA      RSP   card    yes  Response with the line
0x12   RSP           RSP   card    no   Response without data
0x13   RECALL        RSP   card    no   Touch to the host or snoop to the device
====== ============= ===== ======= ==== ======================================================

A message with an opcode that its side may not send, an unlisted opcode or an opcode of the wrong
class is answered with a protocol error ahead of the ordering pipeline.

Status
~~~~~~

====== =========== ======================================== =================================
Code   Response    Meaning                                  Recall answer (RECALL_RSP)
====== =========== ======================================== =================================
0      DONE        Completed                                DATA: modified, the line follows
1      ADDR_ERROR  Outside the host window or memory        CLEAN: not held or held clean
2      LINK_ERROR  Waited on a side whose link went down    GONE: a castout or writeback of
                                                            the line is in flight
3      PROT_ERROR  Not legal in the line's state            (not used)
====== =========== ======================================== =================================

Every command gets exactly one response. Reads are answered with RSP_DATA and status DONE, or
with RSP and an error status. Writes, touches, castouts, writebacks and releases are answered
with RSP. The rules that the agents must keep, and how they answer a recall, are given in the
interface document, section *Agent rules*.

Tags
~~~~

An agent's command carries a 10-bit tag of the agent's choosing, which the response returns. A
recall carries the recall tag ``{2'b00, slice[1:0], entry[5:0]}``, and the recall answer must
return it unchanged.

Message format inside the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the core a message is a sequence of 128-bit beats: a header beat followed by the packet's
mask and data flits as beats, in link order. The header beat uses the header flit layout (see
*Flits*) with the link fields (sequence, acknowledge, NAK, credits, CRC) ignored on input and
zero on output. Header bit 32 gives the side a message came from or goes to (0 host, 1 device),
and bit 33 is zero. Every core stream has ``valid``, ``ready``, ``data[127:0]`` and ``last``. A
beat moves when ``valid`` and ``ready`` are both high, and ``last`` marks the final beat of a
message. The beats of one message can have idle cycles between them, so a receiver must not
assume that they arrive back to back, and a sender never interleaves two messages on one
stream.

Decision table
--------------

The slice decides a command in stage D from the line's state, which comes from the live entry of
the line if there is one, or else from a retire-held entry, or else from the ownership SRAM.
States of a side whose link is down are read as I. The tables give the action and the state that
the line has when the command completes. "Recall" means a touch to the host or a snoop to the
device, which makes the agent drop the line.

Host commands (REQ)
~~~~~~~~~~~~~~~~~~~

========= ============================ ============================ ====================== ======================
Command   I                            HS                           HE                     DO
========= ============================ ============================ ====================== ======================
RD_SHARED read memory, data, HS        read memory, data, HS        PROT_ERROR, HE         snoop, then data, HS
RD_OWN    read memory, data, HE        read memory, data, HE        PROT_ERROR, HE         snoop, then data, HE
RD_NC     read memory, data, I         read memory, data, HS        PROT_ERROR, HE         snoop, then data, I
WR_FULL   write memory, DONE, I        write memory, DONE, I        PROT_ERROR, HE         snoop, write, DONE, I
TOUCH     as RD_OWN (lost race)        DONE, HE                     PROT_ERROR, HE         as RD_OWN (lost race)
========= ============================ ============================ ====================== ======================

Device commands (REQ)
~~~~~~~~~~~~~~~~~~~~~

========= ============================ ============================ ====================== ======================
Command   I                            HS                           HE                     DO
========= ============================ ============================ ====================== ======================
RD_OWN    read memory, data, DO        touch, then data, DO         touch, then data, DO   PROT_ERROR, DO
RD_NC     read memory, data, I         read memory, data, HS        touch, then data, I    PROT_ERROR, DO
WR_FULL   write memory, DONE, I        touch, write, DONE, I        touch, write, DONE, I  PROT_ERROR, DO
========= ============================ ============================ ====================== ======================

Castouts, writebacks and releases (WB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================== ================== ================== ================== ==================
Command                I                  HS                 HE                 DO
====================== ================== ================== ================== ==================
host CO_DIRTY          PROT_ERROR, I      PROT_ERROR, HS     write, DONE, I     PROT_ERROR, DO
host CO_CLEAN          PROT_ERROR, I      DONE, I            DONE, I            PROT_ERROR, DO
device CO_DIRTY        PROT_ERROR, I      PROT_ERROR, HS     PROT_ERROR, HE     write, DONE, I
device CO_CLEAN        PROT_ERROR, I      PROT_ERROR, HS     PROT_ERROR, HE     DONE, I
====================== ================== ================== ================== ==================

A WB command that is answered with a protocol error has its data dropped. This covers a castout
from a host that kept lines across a link loss (see *Link loss*). The reference model's decision
function (``plan()`` in ``refmodel/src/ct_refmodel.cpp``) gives the same action and final state
in every cell of the three tables.

Recall answers
~~~~~~~~~~~~~~

An entry that has sent a recall waits for the answer. DATA puts the line in the entry's line
buffer slot and writes it to memory. CLEAN lets the entry go on at once. GONE makes the entry
wait until the agent's castout or writeback has landed. A dirty castout lands when its memory
write is acknowledged, and a clean one lands when it merges. The entry then continues as in the
tables, reading memory where its data is not yet in the slot.

A castout that merges into a waiting entry is answered DONE when it lands, not when the waiting
command completes. The recall that made it merge always leaves the card ahead of that DONE, so
the agent answers the recall with GONE.

Where the waiting command is a full-line write, data from a recall answer or a merged castout is
marked landed but never stored and never written to memory, because the write replaces the whole
line. The write takes effect when its recall has been answered and any merged castout has
landed. For the masked write of the second release, only the bytes outside the mask are stored.

An entry sends its response only after every memory write it started has been acknowledged.

Same-line rules
~~~~~~~~~~~~~~~

#. One entry per line is live. Every further command for the line takes its own entry and
   waits behind the live one in arrival order, so one source's commands on one line are served
   in the order they arrived.
#. A WB command from side S that meets a live entry which has a recall outstanding to S, or
   which was answered GONE by S and has not yet seen a castout land, merges into that entry. The
   castout then lands in the entry's line buffer slot, from which the waiting command is served.
#. A WB command that cannot merge waits behind the live entry, ahead of every waiting REQ
   command.
#. When a live entry sends a recall to S while a WB command from S waits behind it, that WB
   command merges into the entry at once.
#. An entry with waiting commands never retires. When it completes, it passes the line and its
   state to the oldest waiting WB command, or else to the oldest waiting REQ command.
#. The last entry for a line writes the line's state to the ownership SRAM when it completes.

Legal traffic never has a WB command and a REQ command from the same side in flight on one
line, so rule 3 never reorders one source's commands.

Ordering pipeline
-----------------

The pipeline accepts one command per cycle and is the loop that sets the core clock.

===== ==============================================================================================
Stage Work
===== ==============================================================================================
Q     The head of the input queue issues the ownership read to all 16 blocks (registered address)
R     The blocks read (registered output)
C     The line index is compared with every active entry, waiting entries included, and every
      retire-held entry into a registered match vector, and the 16-to-1 block mux is registered
D     The matches are reduced, the state is selected, the decision table runs, and the command is
      allocated, merged or queued. The tracker is written at the end of the cycle
===== ==============================================================================================

In D a live or waiting match means that the line is busy, and the command is merged into the live
entry or queued. Waiting entries must be compared because the live entry can pass the line to its
waiter and free itself between C and D.

Q takes, in order of priority, the completion of an entry, a WB command and a REQ command. A
completion carries no new command. In D it either wakes the oldest waiter of the entry's line,
which then runs the decision table with the state that the completing entry hands over, or it
retires the entry and writes the ownership SRAM.

Bypass
  The command in C is also compared with the command in D, so a same-line command one cycle
  behind sees the entry that D allocates.

Retire hold
  A retiring entry keeps matching for four cycles after its SRAM write, so any command whose SRAM
  read could predate the write still finds it. With the read data one cycle after the address,
  two cycles are the least that is correct, and four leave room for a second read register. A
  held match supplies the line's state only. It is never a merge or queue target, and a live or
  waiting match wins over it. When D allocates a live entry with the state of a held match, that
  held entry stops matching at the end of the cycle, so at most one held entry of a line matches
  at a time.

Hand to waiter
  See same-line rule 5.

Completion events
  Memory acknowledges, read data, recall answers and sent responses update entry flags in the
  same cycle as D without losing either write. At most one entry completes, by retiring or by
  passing its line, in a cycle. An entry that completes in the cycle in which D queues a command
  behind it passes the line to that command. An entry that passes its line is freed at once and
  is not held, because it writes no SRAM.

Claim write
  When D makes a command the live entry of a line whose state came from the ownership SRAM, it
  writes I to that SRAM word. While the line is tracked the SRAM therefore holds I, so a sweep
  never meets a stale owner state of a tracked line. D retires or allocates, never both in one
  cycle, so the claim write and the retire write share the write port.

The pipeline has no other stall or bypass. Q issues a REQ command only while more than 8 entries
will remain free after the commands already in R, C and D, and a WB command only while one will,
also when the command will merge.

Observation ports
~~~~~~~~~~~~~~~~~

Each slice reports every decision of stage D on its decide port and every ownership SRAM write
of a retiring entry on its retire port, both two cycles after D. The testbench feeds both to the
reference model.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Output
     - Width
     - Meaning
   * - ``decide_valid``
     - 1
     - A decision of stage D
   * - ``decide_kind``
     - 2
     - 0 live, 1 queued, 2 merged, 3 wake
   * - ``decide_entry``
     - 6
     - Tracker entry
   * - ``decide_line``
     - 19
     - Device line address
   * - ``decide_side``
     - 1
     - Side of the command (0 host, 1 device)
   * - ``decide_opcode``
     - 5
     - Opcode of the command
   * - ``decide_tag``
     - 10
     - Tag of the command
   * - ``decide_state``
     - 2
     - State that the decision used
   * - ``retire_valid``
     - 1
     - A retiring entry writes the ownership SRAM
   * - ``retire_line``
     - 19
     - Device line address
   * - ``retire_state``
     - 2
     - State written
   * - ``occupancy``
     - 7
     - Active and waiting entries
   * - ``count_prot_error``
     - 1
     - One pulse for each command answered with PROT_ERROR, and for each
       recall answer dropped for an unknown tag
   * - ``count_addr_error``
     - 1
     - One pulse for each command answered with ADDR_ERROR
   * - ``count_link_error``
     - 1
     - One pulse for each command answered with LINK_ERROR
   * - ``count_lost_host_line``
     - 1
     - One pulse for each HE line counted as lost
   * - ``count_lost_device_line``
     - 1
     - One pulse for each DO line counted as lost
   * - ``sweep_busy``
     - 1
     - The slice clears or sweeps its ownership SRAM

========== ============================================================================
Kind       Reported when
========== ============================================================================
0 live     A command becomes the live entry of its line
1 queued   A command takes its own entry and waits behind the live one
2 merged   A WB command merges into the live entry (same-line rule 2). A merge by rule 4
           may be reported once for the castout, or not at all
3 wake     An entry that was passed the line runs the decision table. The wake of a lost
           side's waiting command is reported like any other
========== ============================================================================

Commands answered ahead of the pipeline (an address error, an opcode that the side may not send
or an opcode of the wrong class) never reach D and are not reported. The slice answers these
input errors, and a message other than a recall answer on the RSP input, one at a time for both
sides, in the order REQ, WB, RSP, each once the output toward its side has an empty header
register. The entry that is passed a
line is chosen when the previous entry completes, so a WB command decided in D up to 6 cycles
before the wake can still wait behind the woken REQ command. A WB command that waited longer is
always passed the line first.

Inter-board link
----------------

The link unit ``ct_link`` joins one side's pins to the core. It is built in two layers, so that
everything above the gearing can be simulated without primitive models: ``ct_link_phy`` holds
the ECP5 primitives, and ``ct_link_layer`` holds training, framing, CRC, replay, credits, the
dual-clock buffers and the core-clock control. The layer sees the gearing as one 32-bit word per
link clock cycle in each direction.

Physical layer
~~~~~~~~~~~~~~

Each link has nine LVDS pairs each way, eight data lanes and a forwarded clock, at 480 Mb/s a
lane (a unit interval of 2,083 ps). The forwarded clock runs at 240 MHz and carries one bit on
each edge.

The forwarded clock enters on the bank's PCLKT pin and drives ECLKSYNCB directly. CLKDIVF
(``DIV "2.0"``) makes the 120 MHz link clock from the 240 MHz edge clock, and the same edge and
link clocks drive every IDDRX2F and ODDRX2F of the link, which gear each lane 4:1. The card
therefore transmits on the received clock (loop timing), each link has one fabric clock domain,
and a lost forwarded clock stops both directions. The forwarded clock leaves through an ODDRX2F
that sends 1, 0, 1, 0 in every link cycle, so its edges fall on the bit boundaries of the data.

A flit is 128 bits, sent in four link cycles. Cycle ``k`` (0 to 3) carries flit bits
``127-32k`` down to ``96-32k`` as a 32-bit word. Lane ``j`` (0 to 7) carries bits ``4j+3`` to
``4j`` of that word, bit ``4j+3`` first on the wire.

Receive clocking and centring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The received clock is edge-aligned with the data, so each data lane passes through its own
DELAYF of 128 taps before its IDDRX2F, and training moves each lane's delay to the middle of the
widest eye it finds (see *Training*). The search removes every static offset at once: the edge
clock insertion delay, the transmitter's clock-to-data skew and the skew of each pair on the
board and cable. The clock path is not delayed, because nextpnr-ecp5 rejects DLLDELD ("cell type
'DLLDELD' is unsupported"), which rules out the DDRDLLA quarter-period shift.

The core side of each link holds the link domain in reset until the forwarded clock is present,
the receive buffer's core half has flushed and at least 32 core cycles have passed. It then starts
the gearing in phase: it raises the CLKDIVF reset and the ECLKSYNCB stop, releases the divider 8
core cycles later, the edge clock 8 core cycles after that, and the link domain after 8 more.
Every gearing cell therefore starts on the same edge clock phase.

Link timing budget
~~~~~~~~~~~~~~~~~~

The receiver samples each lane at the middle of the eye that training finds, so only what moves or
varies after training, and the capture window itself, are charged against half a unit interval.
Figures marked (D) are from the *ECP5 and ECP5-5G High-Speed I/O Interface* technical note, the
timing preference examples in its sections on receive centred and transmit aligned interfaces. It
gives them for the GDDRX2 interfaces at their top speed and takes them from the *ECP5 and ECP5-5G
Family Data Sheet*, section *External Switching Characteristics*. Figures marked (T) are from the
speed-grade 7 cell timing of the Project Trellis database. Figures marked (A) are assumed and must
be checked on the board. The partner's transmitter is taken to be an ECP5 ODDRX2F transmitter like
the card's own, because the link is identical at both ends.

====================================================== ======== ====
Receive, each side of the sampling point at 480 Mb/s   ps       Note
====================================================== ======== ====
Half the unit interval of 2,083 ps                     1,042
IDDRX2F setup and hold at the pins, centred interface  320      (D)
Transmitter data to clock skew, tDIA and tDIB          160      (D)
Crosstalk and intersymbol interference                 100      (A)
Drift of delay line and clock tree after training      150      (A)
Centring error of the search                           50       (A)
Half a delay tap of 25 ps                              13       (A)
Sum                                                    793
Margin                                                 249
====================================================== ======== ====

The IDDRX2F alone needs 365 ps of setup and 55 ps of hold at its D input (T), 420 ps in all.
The technical note's 320 ps each side, 640 ps in all, is taken instead, because it is given at
the pins and so covers the edge clock's skew across the bank. The static skews are not in the sum, because training removes them within
these limits:

================================ ============================== =================== ================
Static skew                      Limit                          Assumed on the      Margin
                                                                board and cable
================================ ============================== =================== ================
Lane to clock                    none of its own: the search
                                 finds an eye anywhere in the
                                 delay line's range, word
                                 alignment takes whole bits,
                                 and what differs between lanes
                                 counts as lane-to-lane skew
Lane to lane                     4 bit times (8.3 ns) ahead of  0.2 ns (A)          8.1 ns ahead,
                                 lane 0 and 8 bit times                             16.5 ns behind
                                 (16.7 ns) behind it (see
                                 *Training*)
================================ ============================== =================== ================

Each DELAYF runs in ``USER_DEFINED`` mode from ``DEL_VALUE`` 0, and training moves it over taps
0 to 127. With taps of 25 ps (A) the line spans 127 x 25 = 3,175 ps. The search sees as unstable
the capture window, the transmitter skew and the crosstalk, 2 x (320 + 160 + 100) = 1,160 ps of
each unit interval, so the eye that it sees is 2,083 - 1,160 = 923 ps wide. One whole eye then
always lies inside the line's range if the range is at least 2,083 + 923 = 3,006 ps, which holds
for taps of 3,006 / 127 = 23.7 ps or more. With smaller taps the longest run can be an eye that
the end of the range cuts. Its middle is then at least (127 x tap - 1,160) / 4 from the edge
of the unstable region, which must cover the drift, the centring error and half a tap (150 + 50
+ tap / 2). That holds for taps of 15.7 ps or more, so the budget stands for any tap from 15.7
ps up, with the half-tap row growing as the tap does.

The card transmits on its own gearing: eight data lanes and the forwarded clock each leave
through an ODDRX2F on the same edge and link clocks and an LVDS output buffer. Its skew is what
the receive budget above charges to the partner's transmitter.

====================================================== ============ ====
Transmit, at the card's pins                           ps           Note
====================================================== ============ ====
Unit interval                                          2,083
Data to forwarded clock skew, tDIA and tDIB            160 each way (D)
ODDRX2F edge clock to output, fast to slow             1,131, 1,141 (T)
LVDS output buffer, fast to slow                       1,011, 1,013 (T)
Data valid window at the pins, 2,083 - 2 x 160         1,763
Window the receiver needs, 2 x 633                     1,266
Margin, both sides together                            497
====================================================== ============ ====

The receiver needs 633 ps each side, the receive budget's sum without the transmitter's skew (320 +
100 + 150 + 50 + 13). The two cell delays are the same for every lane within 12 ps and are already
inside tDIA and tDIB. The skew of the pairs on the board and cable is static and is taken out by the
partner's training, within the lane-to-lane limit above.

Training
~~~~~~~~

A training flit has every lane send the 16-bit word 0xF0E2, most significant bit first, so its
128 bits are 0xFFFFFFFF_00000000_EEEEEEEE_22222222. The 16 rotations of 0xF0E2 are all different,
so one flit time of one lane shows both the bit slip and the cycle phase.

A side brings its link up in five phases. It starts at the break at power-on and after every
restart (see *Restarts*). The table after the receiver's steps gives the length of each phase
and limit.

========= =========================================== ==========================================
Phase     The side sends                              The phase ends when
========= =========================================== ==========================================
Break     Zero words on every lane, with its          The break has been sent
          forwarded clock running
Search    Training flits                              Its receive side is trained
Minimum   Training flits                              It has sent the minimum of training flits
                                                      since its receive side was trained and, on
                                                      the card, its core side is ready
INIT      INIT flits                                  Its partner has received its INIT, and it
                                                      has sent 16 INIT flits since it had INIT
Up        Packets and idle flits
========= =========================================== ==========================================

The break tells a partner that waits in INIT, or that is up, that this side has restarted. A
partner still in its minimum also sends training, so training alone cannot tell a waiting side
that its partner started again. A receiver sees a break in any alignment and at any delay tap,
because a lane that sends zeros has no edges: every lane reads zero for 64 link cycles in a row.
Traffic never does this. A packet's data and mask flits give at most 36 zero words, the header
ahead of them at most 3 more and an idle flit with every field zero 3 more, since its CRC
(0x4552F92B) is not zero. The longest run of zero words in traffic is therefore 42 link cycles.

A side starts its search when its own break has been sent. From the moment it sees a break from
its partner until that break ends, a side past its own break sends training, and its search and
its time limit stand still. When the break ends it starts a new search from tap 0, with a new time limit. It sends
training until its receive side is trained and for the minimum after that, and the count of the
minimum starts again whenever the search starts again. The partner's receive side can train only
on the training that follows this side's break, so all of the partner's minimum comes after this
side's search has begun, whenever either side powered up. A count from the start of training
would let a partner that starts long before the card's receiver runs spend its minimum before
that receiver can use it. The card's receiver needs about 3,040 training flits to centre and
align every lane, which leaves about 1,050 flits of the partner's minimum in hand.

The card sends training until its receive side is trained, its minimum is sent and its core side
is ready, which is when the core is out of reset and no slice clears or sweeps its ownership SRAM.
The core side gates only the step from the minimum to INIT. A card already in INIT goes on
sending INIT and may go up, because the slices take a side back only once every sweep has ended
(see *Sweep and retraining*). The links are not held by the power-on count (see *Resets*), so
after power-on the card's receive sides train while the core is still held. In the bring-up run
the link domains start about 1.4 us after the PLL locks and both receive sides are trained about
103 us after that, break included (``runs/2026-12-21-link-restarts.md``). The card then sends
training until the core is ready, about 1.47 ms after the PLL locks, and it counts the partner's
INIT flits as good flits while it waits. The receiver trains in four steps, which
``HOST_LINK_STATUS`` shows as training states 1 to 4 (see the interface document, section
*Registers*). The status shows state 1 during the break too.

#. Centring. Every lane starts at tap 0 and steps through taps 0 to 127. At each tap it waits 8
   link cycles, then checks for 32 cycles that the lane repeats the same 16 bits every flit. The
   taps at which a lane is stable and shows the same 16-bit pattern form runs, and the lane is
   set to the middle of its longest run. A run shorter than 8 taps on any lane restarts the
   search.
#. Word alignment. Each lane is slipped with ALIGNWD, one bit per pulse with 16 link cycles
   between pulses, until its four nibbles are those of 0xF0E2 in order. After 8 pulses without
   success the search restarts.
#. Deskew. Each lane is delayed by 0 to 3 whole link cycles so that all lanes show 0xF in the
   same cycle, which is cycle 0 of a flit. Lane 0 is delayed by 2 cycles, so after word
   alignment a lane may be up to 1 whole cycle ahead of lane 0 or 2 behind it. Word alignment
   rounds a lane's offset to whole cycles either way, so the board and cable must keep every
   lane, delay taps included, within 4 bit times ahead of lane 0 and 8 bit times behind it.
   A lane outside that range is deskewed one flit off, which no training or INIT flit shows,
   because they repeat every flit. Eight good flits confirm the result, or the search restarts.
#. Count. The receive side is trained after 64 good training flits in a row. A good INIT flit
   also counts, because it shows that the lanes are aligned. Sixteen bad flits in a row restart
   the search.

A search that restarts inside these steps keeps its time limit. A side whose receive side is not
trained when the limit runs out restarts the link, so that a partner that has meanwhile moved on
to INIT sees a break and trains again. The limit equals the minimum, because the partner's
training is guaranteed for that long after the search began and not longer. A search that
restarts inside its steps late in that window therefore ends in a restart, which costs about one
search time.

======================= ============================= ============== ===============
Phase, step or limit    Length                        Link cycles    Time at 120 MHz
======================= ============================= ============== ===============
Break                   64 flit times                 256            2.1 us
Centring                                              about 11,780   98 us
Word alignment                                        at most 160
Deskew                                                about 40
Count                   64 flits                      256
Minimum                 4,096 training flits          16,384         137 us
Search time limit       4,096 flit times              16,384         137 us
Break seen              zero on every lane            64             0.5 us
Bad flits before INIT   32 flits in a row             128            1.1 us
======================= ============================= ============== ===============

A trained side that has sent its minimum, and on the card whose core side is ready, sends INIT
flits. Each INIT flit says whether the side has had INIT (bit 107, see *Flits*). A side goes up
once it has received a good INIT flit with that bit set, or a good idle or header flit, and has
sent at least 16 INIT flits with the bit set. While up it ignores INIT flits. The bit keeps a
side from going up while its partner still waits in INIT, for example after a burst that spoils
all 16 INIT flits toward the partner, which would then count the side's idle flits as bad flits
and restart. A partner that never sets the bit still brings the card up, because it sends idle
flits once it is up. A side that has received a good INIT flit already accepts
packets, so packets that its partner sends as soon as it is up are not lost, but it hands them
to the core only once it is up itself.

Restarts
~~~~~~~~

A restart sends a side back to its break. The card restarts by holding its link domain in reset,
restarting the gearing (see *Receive clocking and centring*) and sending its break, so the
receive side, the count and every link register except the statistics counts start again. A side
that sees its partner's break searches again when the break ends and sends no break of its own.
The table gives every event that restarts a side in each phase. A side counts as having had INIT
once it has received a good INIT flit since it last began its search, and until it receives a
training flit while it still sends training itself. A partner sends training after INIT only
once it has restarted or searched again, and a cable pull of 2 to 20.5 us can hide its break.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Event
     - Search
     - Minimum, or INIT without a good INIT received
     - INIT after a good INIT received, or up
   * - Forwarded clock lost (see *Link loss*)
     - Restart once the clock returns
     - Restart once the clock returns
     - Restart once the clock returns. Cause 0
   * - Break seen
     - Search again when the break ends
     - Search again when the break ends
     - Restart. Cause 2
   * - A training flit where a header or idle flit belongs, or 64 link cycles in which every
       lane repeats a 16-bit pattern with eight ones
     - Expected
     - Expected
     - Restart. Cause 2
   * - Bad flits before INIT: flits in a row that are neither a good training flit nor a good
       INIT flit
     - Not counted
     - Restart
     - Not counted
   * - Link error limit (see *Link error limit*)
     - Not counted
     - Not counted
     - Restart. Cause 1
   * - Eight failed replays in a row (see *Replay and credits*)
     - Not counted
     - Not counted
     - Restart. Cause 1
   * - Search time limit runs out
     - Restart
     - Not counted
     - Not counted
   * - Link reset from a register, or a core reset
     - Restart
     - Restart
     - Restart. Cause 3
   * - Core side not ready (the card only)
     - No effect
     - Stays in its minimum. A card in INIT goes on
     - No effect

The causes are those of *Link loss* and are reported only for a side that was up. A side that is
up and sees a training flit or a break knows that its partner has restarted. The second form of
training is needed because a partner that restarts its gearing can shift its words by whole edge
clock cycles, so its training flits no longer line up with the receiver's flits. No 64-cycle
stretch can consist of data flits alone, since at most ten non-header flits follow one another,
and a repeated idle or INIT flit never has eight ones on every lane.

Before a good INIT has been received, training is what the partner is expected to send, so a
side in INIT learns that its partner restarted only from the break, from bad flits before INIT
(its partner's words now arrive in another alignment) or from the lost clock. The bad-flit limit
is twice the time that a break needs to be seen, so a break alone never makes a side restart
with a break of its own. Bad flits just before a break can still do so, but the side that sent
the break has by then restarted, and a side that has just restarted never answers a break. Only
a side that has had INIT answers a break with a restart, and after any restart neither side has
had INIT, so two sides never keep restarting each other.

A side must take the forwarded clock as lost after no less than 1 us and no more than 20.5 us
without it. Every restart of the card stops the card's forwarded clock for 16 core cycles
(320 ns) while its gearing starts again, which a partner must ride through.

Link error limit
~~~~~~~~~~~~~~~~

A side that is up, or in INIT after a good INIT received, counts the link cycles since it last
received a good flit: an idle, INIT or header-only flit with a good CRC, or a whole packet with a
good CRC, whether or not it is accepted. At 4,096 link cycles (1,024 flit times, 34.1 us) the
side restarts, and a link that is up goes down with cause 1. A good flit that ends in the 4,096th cycle is in
time, so 1,023 bad flits in a row between two good ones keep the link up and 1,024 take it down. The count includes the flits that a
receiver ignores while it waits for a replay. A partner that sends garbage on a running clock
therefore takes the link down at the limit, even on an idle link with nothing unacknowledged,
where the replay timer never runs.

The limit is set above the longest run that a replay can make with one or two errors. In error-free
traffic a good unit ends at least every 10 flit times (WR_MASK). After a bad unit the receiver
ignores flits until the idle flit that starts the partner's replay. Every side must start that
idle flit within 12 flit times of the end of the good unit that carries the ``nak``, and the card
needs at most 11. The card's own ``nak`` waits for the packet that it is sending, because a
partner that took the packet's header reads the flits after it as data. The run is then bounded
as follows.

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Part of the run after one error
     - Flit times
   * - The corrupted unit, up to its last flit (WR_MASK)
     - 10
   * - The card's next header or idle flit, which carries ``nak``, after the rest of the 9-flit
       packet that it is sending and the card's receive and transmit pipelines
     - 13
   * - Wire and gearing toward the partner
     - 2
   * - The partner's check of that unit, at the end of its packet
     - 10
   * - The partner's start of the replay
     - 12
   * - Wire, gearing and the card's receive pipeline
     - 3
   * - Longest run after one error
     - 50

Two errors can stretch the run to the replay timer, 512 flit times. In the first case the
replay's idle flit or its first packet is corrupted too, and the partner does not answer the
same ``nak`` a second time. In the second case a unit that carries this side's ``nak`` is
corrupted within 50 flit times of the first error, in either order. The partner then ignores
every header, and on a busy link both sides send only headers, so neither sees the other's
``nak`` until a replay timer runs out and its replay's idle flit ends the other side's ignoring.
Either run ends within 50 + 10 + 512 + 15 = 587 flit times. A false trip therefore needs a third
error, in one of two windows of at most 11 flits: the idle flit and first packet of each replay
that ends the run.

The link's bit error rate is assumed to be 1e-12 (A), so a flit of 128 bits is corrupted with a
probability of 1.28e-10. One direction carries 30 M flits/s, 9.5e14 flits a year, and so about
121,000 corrupted flits a year. The chance of a false trip in a year for each direction is then
at most

* 121,000 x (11 x 1.28e-10)^2 = 2.4e-13 for a spoiled replay,
* 121,000 x (2 x 50 x 1.28e-10) x (22 x 1.28e-10) = 4.4e-12 for a pair of errors in opposite
  directions,

about 4.6e-12 in all. At a rate a thousand times worse (1e-9) it is 4.6e-3.

The limit and the eight-replay rule watch opposite directions and both report cause 1. The
replay rule sees that the partner does not acknowledge this side's packets, and it never fires on
a link with nothing unacknowledged. The error limit sees that this side receives no good flit. A
replay starts with an idle flit, which ends the run, so neither rule changes the other's count.
On a busy link that receives garbage the error limit fires first, and the replay rule after up to
eight replay timer periods.

Bring-up and restart sequences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partner that trains faster moves through its own phases sooner, but it cannot leave its
minimum before the card's receive side has had the minimum of training after its search began.
From a restart of the card with its core ready, the link is up after the hold of the link domain
(32 + 24 core cycles, 1.1 us), the break, about 102 us of search, the minimum and 16 INIT flits,
about 243 us in all. In each case below the partner follows the same rules.

#. The partner powers up first. It sends its break and training, but with no clock from the card
   it cannot train. The card's link domain starts about 1.4 us after the card's PLL locks and
   sends its break. The partner takes it as a break and searches again once it ends, while the
   card searches on the partner's training. Both receive sides train about 103 us after the
   card's link domain started, and each then sends its minimum. The card sends INIT once its
   core is ready, 1.47 ms after its PLL locks, and the link is up 0.5 us later.
#. The card powers up first. Its PLL locks, but its link domain waits for the partner's clock.
   Once the partner runs, both send a break, each sees the other's and searches again when it
   ends, and the sequence is that of the first case.
#. The cable is pulled during the search or the minimum. The card transmits on the received
   clock, so its link domain stops with the clock. If the clock is away for 20.5 us, the card
   restarts when it returns. After a shorter pull the link domain resumes where it stopped. A
   search then either still finds its flits or ends at its time limit with a restart, and a side
   in its minimum whose words have moved restarts after the bad flits before INIT. Every restart
   sends a break, so the partner searches again and counts a new minimum.
#. The cable is pulled while the partner waits in INIT and the card is still in its minimum or
   waits for its core. When the cable returns, the side whose words have moved counts bad flits
   before INIT and restarts, or a side whose clock monitor fired restarts. Its break reaches the
   other side, which searches again. If neither side's words moved, both go on as before. No
   side can be left in INIT while its partner searches, because a search that the partner's INIT
   flits cannot satisfy ends at its time limit with a break.
#. The link is reset from a register, or the cable is pulled, during the sweep after a loss. The
   card restarts and sends its break, the partner in INIT searches again, and both are trained
   and have sent their minimum about 243 us after the restart. The sweep takes 170 us from the
   loss at the full rate, so it has ended by then, and the link is up about 243 us after the
   restart.
#. The cable is pulled in normal traffic. The card's clock monitor declares the loss (cause 0).
   A pull that ends sooner either passes with replays, or takes the link down through the error
   limit (cause 1) or the replay rule, or through the break of a partner that restarted
   (cause 2). The card is up again about 243 us after the clock returns, or when its sweep ends.
#. The partner is reset (companion reset). The partner sends its break, which the card sees
   within 0.5 us (cause 2). The card restarts, and its own break arrives while the partner
   searches, which costs the partner one restart of its search. The link is up when the card's
   sweep has ended and both minimums are sent, about 243 us after the reset.
#. The partner sends garbage on a running clock. An up card goes down at the error limit
   (cause 1), and a card in INIT after a good INIT restarts then. A card in its minimum, or in
   INIT before a good INIT, restarts after the bad flits before INIT, and a searching card
   restarts at its time limit. While the garbage lasts the card restarts about every 140 us, and
   the loss is counted once.
#. The partner holds its link in reset with its clock running, sending zero words. The card sees
   one long break. It sends training, and its search and time limit wait until the zeros end.

Flits
~~~~~

The two top bits of every flit that is not a data flit give its kind: 00 idle, 01 header,
10 INIT, 11 training. Data flits follow their header and have no kind field.

======= ====== =========================================================================
Bits    Field  Header and idle flits
======= ====== =========================================================================
127:126 kind   00 idle, 01 header
125     nak    Set while the receiver asks for a replay from ``ack + 1``
124:123 class  0 REQ, 1 WB, 2 RSP (header only). A header of class 3 is never accepted
               or acknowledged, so the sender's repeats of it count as failed replays and
               take the link down after eight, as for a packet whose ring is full
122:118 opcode See *Opcodes* (header only)
117:116 status See *Status* (header only)
115:106 tag    Agent tag or recall tag (header only)
105:68  addr   Host line address, or the device line address in bits 86:68 (header only)
67:60   seq    Packet sequence number. An idle flit carries the number of the next packet
               that the sender will send, which during a replay is the packet being replayed
59:52   ack    Cumulative acknowledge: sequence number of the last packet accepted
51:46   crdreq Cumulative REQ credits returned, modulo 64
45:40   crdwb  Cumulative WB credits returned, modulo 64
39:34   crdrsp Cumulative RSP credits returned, modulo 64
33:32   -      Zero
31:0    crc    CRC-32 over bits 127:32 of this flit and the flits of the packet that follow
======= ====== =========================================================================

======= ====== =========================================================================
Bits    Field  INIT flit
======= ====== =========================================================================
127:126 kind   10
125:120 req    REQ credit limit of the sender's receive buffer, in packets
119:114 wb     WB credit limit
113:108 rsp    RSP credit limit
107     had    Set once the sender has had INIT (see *Restarts*)
106:32  -      Zero
31:0    crc    CRC-32 over bits 127:32
======= ====== =========================================================================

Packets and CRC
~~~~~~~~~~~~~~~

A packet is a header flit followed by eight data flits when its opcode carries data, or by none.
RECALL_RSP carries data only with status DATA. A WR_MASK packet has a mask flit (bit ``b`` set
for each byte ``b`` of the line to be written) between the header and the data flits, so it is
ten flits long. The first release receives it whole and answers it with a protocol error. A
message from the core whose beat count disagrees with its opcode is sent with the length that
the opcode gives: missing flits are sent as zero, and extra beats are dropped.

The sender holds the whole packet before sending it, so the header can carry the CRC. The CRC is
CRC-32C (polynomial 0x1EDC6F41) with initial value 0xFFFFFFFF, bits taken most significant first,
no reflection and no final inversion. For a packet it runs over header bits 127 to 32 and then
over every following flit of the packet, mask flit included, bits 127 to 0 each. For the 1,248
covered bits of the longest packet this polynomial has a Hamming distance of 6 (Koopman, *32-Bit
Cyclic Redundancy Codes for Internet Applications*, table 1).

The card's transmitter computes the CRC of the flits after the header from a zero state when it
stores the packet. When the header goes out, it completes the CRC from the header as sent,
advancing the header's CRC over the 1,024 or 1,152 bits that follow and adding the stored part.
A replayed header therefore carries the current ``ack``, credits and ``nak`` under a correct CRC.

Replay and credits
~~~~~~~~~~~~~~~~~~

Packets carry an 8-bit sequence number, starting at 0 after INIT. Until the first packet is
accepted, ``ack`` carries 255, the number before sequence 0, and the acknowledge rule below
counts from it. The sender keeps every packet in its replay buffer until it is acknowledged, and
sends a new packet only while it has a credit of the packet's class from the partner and a free
slot in the replay buffer. The receiver accepts a packet whose CRC is good and whose sequence
number is the next one expected. On a bad CRC or a sequence gap it drops the packet, sets ``nak``
on its outgoing flits until a packet with the expected number arrives, and drops every packet up
to then. An idle flit whose ``seq`` is ahead of the expected number also reveals a gap. A flit
with a bad CRC changes nothing else.

After it sets ``nak`` on a bad CRC or on a packet with a sequence gap, the receiver also ignores
every flit until it has seen an idle flit with a good CRC, because a corrupted header leaves the
packet length unknown. A good idle flit that reveals a gap sets ``nak`` but starts no ignoring,
because it shows where flits start. A sender therefore starts
every replay with at least one idle flit. An ``ack`` is accepted only when it is ahead of the last
one by 1 to 127, and a credit count only when it is ahead by 1 to 31, so a stale or repeated value
is ignored. A sender may replay a packet with its ``ack``, credit and ``nak`` fields refreshed and
its CRC recomputed, or unchanged, and the card refreshes them.

The sender replays from ``ack + 1`` when it receives a good flit with ``nak`` set whose ``ack`` it
has not already replayed from, so a ``nak`` replays once for each acknowledge value, and when the
acknowledge has not advanced for 2,048 link cycles while packets are unacknowledged (replay
timer). A replay that is itself lost is repeated by the replay timer. Each NAK replay and each
timer expiry without progress since the previous replay counts as a failed replay. Eight in a
row take the link down, and the count clears whenever ``ack`` advances.

A NAK replay that starts while the card is sending a packet cuts that packet. The card sends an
idle flit in place of each of its remaining data flits and then the replay's own idle flit. A
receiver that ignores flits after a bad unit ends its wait at the first of these idle flits. A
receiver that took the packet's header counts them as its data, finds the CRC bad, and ignores
flits until the replay's idle flit, which comes where it next looks for a flit kind. A replay on
the timer waits for the end of the packet.

Credits are counted in packets of any length. The card's receive buffer is one block of 512 flits
with a ring per class, and the card advertises each ring's slot count as the class's credit
limit.

===== ===== ============= ============ ========
Class Slots Flits a slot  First flit   Flits
===== ===== ============= ============ ========
REQ   14    10            0            140
WB    16    9             140          144
RSP   20    9             284          180
===== ===== ============= ============ ========

A packet is written into its slot as it arrives and becomes visible to the core only when its CRC
and sequence number are found good. A packet whose class ring is full is dropped with neither
acknowledge nor ``nak``, and its data flits are not written. The flit that follows it carries the
next sequence number, so it reveals a gap and sets ``nak`` under the gap rule above. The sender's
first repeat is therefore a NAK replay, and the replay timer repeats the packet after that until
the ring has room. Each repeat counts as a failed replay, so a partner that sends beyond its
credits while the core takes nothing from that class loses the link after eight repeats (about
137 us). A credit returns when the core side has read a packet's last flit out of its slot. Every header and idle flit carries the
cumulative acknowledge and the cumulative credits returned, so the next good flit restores
whatever a corrupted one carried.

Speed bridge
~~~~~~~~~~~~

The receive buffer uses one EBR port on each clock. A packet is published to the core side by
its class's packet count (6 bits), which crosses as a Gray code once the whole packet is in the
buffer. The transmit buffer ahead of the replay buffer is a dual-clock FIFO of 16 flits in
distributed RAM. Both reset as a unit with the link domain: the link half is reset at once, and
the core half flushes as soon as no message is half delivered to the core. A message whose first
beat has left ``ct_link`` is always completed from the buffer. A message being accepted on ``tx``
when the link goes down has its remaining beats accepted and dropped until its last beat, or
until the link is up again if that comes first. The core may therefore stop offering the rest of
such a message, as the merge does, and it must not offer any of it once the link is up again,
because the first beat that the link takes after that starts a new message. While the link is not up,
``tx_ready`` is low at message boundaries and no new message starts on the ``rx`` streams.

Each class of the receive buffer holds one flit for the core, and the EBR's read register can
keep one more flit of one class, because it holds its data until the next read. The read
address and enable come from registers alone and never from the core's ready in the same cycle.
A class reads unless the core left its held flit in place in the previous cycle, and while a
body flit waits to land in the held flit, the next body flit is read ahead of it. A flit lands
only after the one before it, so a read that another class's read replaces, or that was read
ahead of a flit that the core did not take, is dropped and read again later. A class delivers
one flit a core cycle while the core takes one every cycle, with one idle cycle after a header
and one after a packet's last flit, and at most two idle cycles when the core resumes after a
stall.

Each direction carries 30 M flits/s (120 MHz x 32 bits / 128 bits). The worst load puts all
2.5 M line transfers a second on one direction of one link, 22.5 M flits/s (75%).

Link loss
~~~~~~~~~

================= ==== ================================================ ===================
Cause             Code Detected                                         Time to detect
================= ==== ================================================ ===================
Clock lost        0    No toggle of the link clock divided by eight     20.5 us
                       seen for 1,024 core cycles (activity monitor)
Link errors       1    Eight failed replays in a row (see *Replay and   up to 8 replay timer
                       credits*), or the link error limit (see *Link    periods, 137 us, or
                       error limit*)                                    34.1 us
Partner restart   2    A break, a training flit or 64 cycles of         0.5 us, 1 flit or 64
                       training (see *Restarts*)                        cycles
Reset             3    The link's domain reset commanded from a         1 core cycle
                       register
================= ==== ================================================ ===================

A loss is reported only when the link was up in the core, and it counts in ``HOST_LINK_DOWNS``
or ``PART_LINK_DOWNS``. After a loss the link restarts (see *Restarts*): its domain is held in
reset, the gearing is restarted, and it sends its break and trains again. A core reset resets the
link domain too, so the partner sees the card's break and takes its side down.

In the cycle a side S goes down, every active entry converts S's states to I and counts each HE
or DO line it converts as lost. Then

* every command from the other side that waits on S is answered with LINK_ERROR within 1 ms, and
  its line is left in I. A command waits on S while its recall to S is unanswered, or while S
  answered GONE and S's castout has not landed. A command whose castout from S has already landed
  no longer waits on S and continues as though S had answered GONE,
* every entry of a command from S, and every castout from S merged into another entry, is marked
  lost. A lost entry finishes its outstanding recall and memory operations, writes any returned
  dirty data to memory, and retires without a response. A read that it has not yet issued is
  skipped, so no SDRAM read follows for it. A lost entry or castout never sends a
  response to S and stores S's states as I, also after S has retrained,
* every waiting command from S retires without a response when it is passed the line, and every
  message from S still in the receive buffer is dropped,
* the trace freezes.

A command answered with LINK_ERROR leaves memory as it was: a full-line write that waited on the
lost side is not written, while a castout that had already merged into its entry lands. A
castout counts as landed for these rules when it merges, clean or dirty, so a command into which
S's dirty castout has merged continues as though S had answered GONE, and its response still
waits for the castout's memory acknowledge. A recall answer that a slice accepted before the
cycle in which the link goes down counts as received. A recall answer whose tag names no entry
that waits for it is dropped and counted as a protocol error, and no response is sent for it.

At a slice's ports, a side goes down in the first core cycle in which ``host_down`` or
``device_down`` is high. A recall answer or command from that side that the slice accepted in an
earlier cycle counts as received, and one accepted in that cycle or later is dropped. The side
comes back in the first cycle in which its down input is low and ``sweep_busy`` is low, and a
command accepted in that cycle is served.

The lost-line count of a side (``HOST_LOST_LINES``, ``PART_LOST_LINES``) is the number of lines
that the side owned (HE for the host, DO for the device) and had not given back in the cycle the
link goes down. For a line with a decided live entry, the side owned the line if the entry
decided on the side's owning state, and it has given the line back once its recall answer has
arrived (DATA or CLEAN), once its castout has merged, or when the entry is that side's own
castout. A live entry of the lost side's own command counts once its decision is complete, that
is, once it has decided on the side's owning state and waits for no recall answer, whether or
not the grant has left the card, because the entry's state is what the loss converts. A castout
of the recalled side that has merged into the entry stands for that side's answer, and an entry
answered with LINK_ERROR (both links lost) owns nothing. A DATA or CLEAN answer counts from the
cycle in which the slice takes it. A merge counts from its stage D cycle, and stage D reads the
side as down from the cycle after the down input rises, so a merge in that cycle or later comes
after the loss. For any other line the ownership SRAM gives the state.

An entry of S that was live but not yet decided when S went down is treated as a waiting
command: it retires without a response, and a castout's data is dropped with the line, which was
counted as lost. A decided full-line write of S still performs its write. Responses and recalls
to S that the card had not yet sent are dropped.

The 1 ms limit holds with a wide margin. Detection takes at most 137 us (see the table above).
The answers are one-flit RSP packets, at most 256 for the four slices, and they may queue behind
at most 256 responses with data, 2,560 flits in all, which take 85 us at 30 M flits/s. This
assumes that the surviving agent keeps taking RSP packets, as it must.

Sweep and retraining
~~~~~~~~~~~~~~~~~~~~

While S is down, every decision reads S's states as I and no write stores them. A sweep converts
S's states left in the ownership SRAM (HS and HE for the host, DO for the device). It uses only
free port slots of the pipeline: it reads all 16 blocks in a cycle with no Q read and writes in a
cycle in which stage D holds no command, so that the write port's address and data follow D's
valid rather than its decision. It drops its write of a word that a retire write reached
after the sweep read it, and it waits while a command that read the word is still ahead of D,
whose decision then claims the word. A sweep takes 8,192 read slots, about 8,400 cycles (170 us)
at the full rate. A side stays down in the slices until its sweep has finished.

The link retrains when its clock and training return, and it sends INIT only once it has sent
its minimum and no slice is clearing or sweeping. A restart during the sweep, from a register or
a pulled cable, sends the card's break, so a partner already waiting in INIT trains again (see
*Bring-up and restart sequences*). Each link initialization tells the agent that it owns nothing. An agent
must drop every line it held before the loss, and a castout or release of such a line is
answered with a protocol error and its data is dropped.

Link status and ports
~~~~~~~~~~~~~~~~~~~~~

The CRC error, replay and replay time-out counts count in the link domain, saturate and clear
only on a core reset, so they keep their values across a link loss. A handshake copies them and
the training state into the core domain about every 20 core cycles while the link clock runs.
The core copies keep their last values while it does not, and the core's training state reads 0
while the link domain is held in reset. The register map gives the training state codes.

.. list-table::
   :header-rows: 1
   :widths: 27 6 7 7 53

   * - Port of ``ct_link``
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx_clk_pad``, ``rx_data_pad``
     - in
     - 1, 8
     - pad
     - Forwarded clock and lanes in (LVDS true pins)
   * - ``tx_clk_pad``, ``tx_data_pad``
     - out
     - 1, 8
     - pad
     - Forwarded clock and lanes out
   * - ``core_clk``, ``core_reset``
     - in
     - 1
     - core
     - Core clock, and the reset of the link's core-clock logic and of its link domain,
       asserted asynchronously. The top level drives it with ``link_reset`` (see *Resets*)
   * - ``link_reset_request``
     - in
     - 1
     - core
     - Pulse: register-commanded link reset
   * - ``core_ready``
     - in
     - 1
     - core
     - Level: no slice clears or sweeps, so INIT may be sent
   * - ``rx_req``, ``rx_wb``, ``rx_rsp``
     - out
     -
     - core
     - Received messages, one stream per class, header bit 32 set to the link's side
   * - ``tx``
     - in
     -
     - core
     - Messages to send, class from the header
   * - ``link_up``
     - out
     - 1
     - core
     - Link up
   * - ``link_down_event``
     - out
     - 1
     - core
     - One-cycle pulse on a loss while up
   * - ``down_cause``
     - out
     - 2
     - core
     - Cause of the last loss (see *Link loss*), kept until the next loss
   * - ``clock_present``
     - out
     - 1
     - core
     - Activity monitor
   * - ``link_downs``
     - out
     - 32
     - core
     - Losses since the core reset
   * - ``link_clk``
     - out
     - 1
     - link
     - 120 MHz link clock
   * - ``crc_errors``, ``replays``, ``replay_timeouts``
     - out
     - 32
     - link
     - Counts in the link domain
   * - ``train_state``
     - out
     - 3
     - link
     - Training state
   * - ``crc_errors_core`` ... ``train_state_core``
     - out
     -
     - core
     - Core copies of the four above

SDRAM
-----

Two 256 Mbit x16 parts share address and command and form a 32-bit bus with 13 row bits, 9
column bits and 4 banks, at 125 MHz, CAS latency 3 and a burst length of 8. The timing figures
are those of the -7 grade of the *AS4C16M16SA 256M SDRAM* data sheet, table *Electrical
Characteristics and Recommended A.C. Operating Conditions*, and the testbench's SDRAM model checks
them. A faster grade meets them too.

========= ========= ==========================
Parameter Figure    Cycles at 8 ns
========= ========= ==========================
tRCD      21 ns     3
tRP       21 ns     3
tRAS      42 ns     6 (minimum)
tRC       63 ns     8
tRRD      14 ns     2
tWR       14 ns     2
tRFC      63 ns     8
tMRD      2 cycles  2
tREFI     7.81 us   976 (8,192 rows in 64 ms)
========= ========= ==========================

Mapping
~~~~~~~

A line is 32 words of one row: bank ``L[1:0]``, row ``L[18:6]`` and column ``{L[5:2], w}`` for
word ``w`` (0 to 31). Word ``w`` holds line bytes ``4w+3`` to ``4w``. A line is read or written
as four back-to-back bursts of eight, the last with auto-precharge (A10), and consecutive lines
fall in different banks, so the next line's activate hides under the current line's bursts.

Controller structure
~~~~~~~~~~~~~~~~~~~~

The controller (``ct_sdram_controller``) has a core side on the core clock, an engine on the
SDRAM clock and the I/O cells of the 57 pins. The two sides meet only through these queues (see
*Main sizes* for their storage), and every queue is reset as a unit.

=================== ====================== ================================================
Queue               Clocks                 Contents
=================== ====================== ================================================
Commands            core to SDRAM          Write flag, line address, slice and tag, in grant
                                           order
Write data store    core                   Two words an entry
Write data crossing core to SDRAM          Two lines of write data
Read data           SDRAM to core          Two words, slice and tag an entry
Acknowledges        SDRAM to core          Slice and tag of each written line
=================== ====================== ================================================

The write data is held in block RAM on the core clock and crosses to the SDRAM clock through the
two-line distributed RAM queue, because a block RAM read without its output register is too slow
for the SDRAM clock. The read data queue carries the slice and tag of each word pair in its eight
spare bits, so read data of all four slices share one queue and one order.

The core side grants one command a cycle, round-robin over the slices that ask. A write is
granted only while the write order list (16 entries) has room. The write data beats of the
accepted writes are taken in grant order, two 64-bit entries a beat, so a beat takes two core
cycles. Read data leaves the same way, one 128-bit beat every two core cycles at most.

Scheduling
~~~~~~~~~~

The engine executes the lines in exactly the order in which the core side granted them. It takes a line from the command queue only when all 16 entries
of its write data are in the crossing queue, or when 16 entries of room are free in the read
data queue, so a burst never waits for data and read data never overflows. Two line slots hold
the current line, whose bursts are being issued, and the next line, which is activated as soon
as its bank is free, normally under the current line's bursts.

The engine never issues two commands closer than these gaps, in 8 ns cycles. The decisions for
activates and refreshes are registered once more, so in practice those gaps are one cycle longer.

================================================ ====== ==================================
Gap                                              Cycles Reason
================================================ ====== ==================================
ACTIVE to first READ or WRITE                    4      tRCD, one cycle of margin
Between column commands                          8      Burst of eight
READ to WRITE                                    12     One idle bus cycle after the burst
ACTIVE to ACTIVE, other bank                     3      tRRD, one cycle of margin
READ with auto precharge to ACTIVE, same bank    11     Burst, then tRP
WRITE with auto precharge to ACTIVE, same bank   13     Last word, tWR, tRP, one of margin
REFRESH to any command                           9      tRFC, one cycle of margin
================================================ ====== ==================================

A command reaches the pins three cycles after the engine decides it. A write is acknowledged 13
cycles after the decision for its last burst, which is at least tWR after the part has taken the
last word, and the acknowledge then crosses to the core clock.

A refresh is requested 840 cycles after the previous one. From then on no line is activated, the
open lines finish, and the refresh is issued as soon as every bank is idle, so refresh is never
starved. The longest gap between refreshes is then two lines and a precharge above 840 cycles,
below the 976 cycles of tREFI. ``SDRAM_STATUS`` bit 1 is set when more than 976 cycles pass
without a refresh, and it stays set until the SDRAM domain is reset.

Efficiency
~~~~~~~~~~

The core must sustain 2.5 M line transfers a second, host and device combined, which is
320 MB/s. The SDRAM's peak is 500 MB/s (125 MHz x 4 bytes), and 70% of it is 350 MB/s. Each line
may take 400 ns (50 cycles), and its data takes 32 cycles (256 ns), which is 64% of the data bus.

When consecutive lines fall in different banks, a line costs its 32 data cycles, plus 4 when a
write follows a read. When every line falls in one bank, the precharge and the next activate are
not hidden. The registered activate decision adds a cycle to the table's gaps, so the tightest
same-bank gaps are 14 cycles after a write and 12 after a read, which puts a line in one bank at
38 to 42 cycles. A refresh takes 9 cycles, and
the wait for the banks to close up to two lines more, once in every 840 cycles, which adds less
than 5 cycles a line. Even the worst case therefore fits the 50-cycle budget.

The controller's smoke test measures completed line transfers a second over 200 us at full load
from all four slices.

The smoke test also cuts line writes with a core reset at each of 48 SDRAM-cycle offsets from
a line's first burst, which covers the four bursts, the acknowledge delay and the line waiting
in the second slot. It then reads back every line written in the run. Each word must equal the
same word of one of the line's images, which are its data before its writes in flight at a
reset and the data of each of them. Before the first core reset no write word may be masked.
It cuts line reads in the same way, at each of 48 offsets from a line's first read burst, which
covers the read data delay and the four bursts of capture. A read beat after a reset must
belong to a read that the port accepted after it, with that read's tag, beat order and data,
and at least one reset must arrive while read data is being captured.

======================= ============ ==============================================
Traffic                 Lines/s      Limit
======================= ============ ==============================================
Reads only              3.12 M       Core side, one 64-bit entry a core cycle
Writes only             3.12 M       Core side, one 64-bit entry a core cycle
Half reads, half writes 3.56 M       SDRAM, both core directions in parallel
All lines in one bank   3.17 M       SDRAM, precharge and activate not hidden
======================= ============ ==============================================

Every mix stays above the required 2.5 M lines a second.

Power-up and resets
~~~~~~~~~~~~~~~~~~~

After configuration the engine holds NOP for 25,000 cycles (200 us), then precharges all banks,
issues eight refreshes and loads the mode register with 0x033 (burst of eight, sequential, CAS
latency 3). CKE is held high throughout and is never lowered. DQM is high while the engine is in
reset or initializing, and low otherwise.

A later reset of the SDRAM domain runs the same sequence, but the parts have kept their power, so
the engine first precharges all banks after 8 cycles and then keeps refreshing them through the
200 us wait, first at once and then every 840 cycles. Memory contents therefore survive a reset
of the SDRAM domain. A reset that arrives in the middle of a burst masks the rest of a write
burst with DQM.

=================================== =========================================================
Event                               Effect
=================================== =========================================================
SDRAM domain reset                  Queues reset, undelivered reads and acknowledges are lost,
                                    port not ready until the parts are initialized again
                                    (about 201 us)
Commanded reset (RESET bit 3)       Port stops taking commands, every accepted command
                                    completes (reads delivered, writes acknowledged), then the
                                    SDRAM domain reset above
Core reset                          Queues reset. The lines that the engine already holds
                                    finish their bursts, but every word that had not left the
                                    write data crossing before the reset is written with DQM
                                    high. No acknowledge and no read data of these lines is
                                    delivered, and the parts are not initialized again
=================================== =========================================================

A line write that a core reset or an SDRAM domain reset cuts off may have reached memory in
whole, in part or not at all, but never with data of another line. The engine writes a word
only when its entry came from the write data crossing before the queues reset. Once they have
reset, the head of the crossing is an old entry of some other line, so every later word of the
cut line is masked. The written words are therefore a prefix of the line in word order, made of
whole entries (two words), and every other word keeps its old value. A line whose first burst
had not started is not written at all. ``SDRAM_READS`` and ``SDRAM_WRITES`` count lines
executed on the SDRAM, those cut off by a core reset included.

A checker of memory after a core reset must accept, for a line whose write was cut off, any
line in which every 32-bit word equals the same word of the line before the write or of the
write itself. The prefix rule is stricter, and a checker may use it.

Slice memory port
~~~~~~~~~~~~~~~~~

Each slice has its own memory port on the core clock.

============== === ======= ===========================================================
Signal         Dir Width   Meaning (seen from the slice)
============== === ======= ===========================================================
mem_req_valid  out 1       Command valid
mem_req_ready  in  1       Command accepted, may depend on ``mem_req_valid``
mem_req_write  out 1       1 write line, 0 read line
mem_req_line   out 19      Device line address
mem_req_tag    out 6       Tracker entry
mem_wr_valid   out 1       Write data beat, eight per write, in command order
mem_wr_ready   in  1
mem_wr_data    out 128
mem_wr_last    out 1
mem_rd_valid   in  1       Read data beat, eight per read, in command order
mem_rd_ready   out 1
mem_rd_data    in  128
mem_rd_tag     in  6
mem_rd_last    in  1
mem_ack_valid  in  1       Write acknowledged (data is in the SDRAM), a one-cycle pulse
                           with no ready
mem_ack_tag    in  6
============== === ======= ===========================================================

Write data beats are taken only for writes that have been accepted, so a slice must not hold a
write command back until its data has been taken. A slice never issues a read of a line while a
write of that line that it issued is not yet acknowledged, so the order of reads and writes of
different lines is free for the controller. A slice that holds ``mem_rd_ready`` low stalls
the reads of every slice once the read data queue is full. After any reset the port accepts a
command in the first cycle in which the controller is ready.

Interface timing budget
~~~~~~~~~~~~~~~~~~~~~~~

Every SDRAM pin is driven or sampled by a register in its I/O cell (OFS1P3BX, OFS1P3DX,
IFS1P3DX), the data pins' output enables too, and the clock pin leaves through an ODDRX1F on the
PLL output CLKOS2, which lags the SDRAM clock CLKOS by ``phi``. Both clocks reach the I/O cells
through global trees of the same PLL, so their insertion delay cancels and only the skew
between the trees is charged. Times below are taken from a CLKOS edge. Figures marked (D) are
from the *AS4C16M16SA 256M SDRAM* data sheet, table *Electrical Characteristics and Recommended
A.C. Operating Conditions*, grade -7, and those marked (T) are the slow and fast figures of the
speed-grade 7 cell timing in the Project Trellis database, which nextpnr-ecp5 and the hold check
use. Figures marked (A) are assumed and must be checked on the board.

================================================ =============== ====
Figure                                           Value           Note
================================================ =============== ====
Clock period T                                   8.0 ns
Output register, clock to cell output            1.109 ns        (T)
Output enable register, clock to cell output     0.898 ns        (T)
ODDRX1F of the clock pin, clock to cell output   0.861, 0.865 ns (T)
LVCMOS33 output buffer, fast and slow            1.903, 2.433 ns (T)
LVCMOS33 output enable to pad, fast and slow     2.158, 2.783 ns (T)
LVCMOS33 input buffer, fast and slow             0.956, 1.055 ns (T)
Input register setup and hold                    0.378, 0.285 ns (T)
Skew between the CLKOS and CLKOS2 trees          0.3 ns          (A)
Board flight each way, shortest and longest      0.1, 0.5 ns     (A)
Part input setup tIS and hold tIH                1.5, 0.8 ns     (D)
Part access time tAC, CAS latency 3              5.4 ns          (D)
Part output hold tOH                             2.5 ns          (D)
Part output turn-off tHZ                         5.4 ns          (D)
================================================ =============== ====

Clock edge ``k`` reaches the parts at ``kT + phi`` plus the ODDRX1F, the output buffer and the
flight. A command, address or mask bit and every write data word but the first leave through the
output register. Write data word 0 leaves with the WRITE command in the cycle in which the data
pins' output enable turns on, so it takes the enable path. Each margin takes the slow figure
where a late arrival hurts and the fast one where an early one does.

* command setup = (``phi`` + 0.861 + 1.903 + 0.1) - (1.109 + 2.433 + 0.5) - 0.3 - 1.5
  = ``phi`` - 2.978 ns,
* write data setup = (``phi`` + 0.861 + 1.903 + 0.1) - (0.898 + 2.783 + 0.5) - 0.3 - 1.5
  = ``phi`` - 3.117 ns,
* command and write data hold = (T + 1.109 + 1.903 + 0.1) - (``phi`` + 0.865 + 2.433 + 0.5)
  - 0.3 - 0.8 = 6.214 - ``phi`` ns.

A READ leaves its output register at edge 0. The parts launch word 0 tAC after their clock edge
2 and hold it until tOH after edge 3, and the controller captures it at edge 4
(``READ_CAPTURE_CYCLES`` = 4):

* read setup = (4T - 1.055 - 0.378) - (2T + ``phi`` + 0.865 + 2.433 + 0.5 + 5.4 + 0.5) - 0.3
  = 4.569 - ``phi`` ns,
* read hold = (3T + ``phi`` + 0.861 + 1.903 + 0.1 + 2.5 + 0.1) - (4T + 0.285 - 0.956) - 0.3
  = ``phi`` - 2.165 ns.

A WRITE follows a READ by at least 12 cycles (see *Scheduling*). The parts let go of the bus tHZ
after their edge 10, and the card drives it from its edge 12:

* bus turnaround = (12T + 0.898 + 2.158) - (10T + ``phi`` + 0.865 + 2.433 + 0.5 + 5.4 + 0.5)
  - 0.3 = 9.058 - ``phi`` ns.

========================== ========= ========== ========= ========== ========= ==========
Clock pin lag ``phi``      Cmd setup Data setup Hold      Read setup Read hold Turnaround
========================== ========= ========== ========= ========== ========= ==========
3.0 ns                     0.022 ns  -0.117 ns  3.214 ns  1.569 ns   0.835 ns  6.058 ns
3.75 ns (the PLL setting)  0.772 ns  0.633 ns   2.464 ns  0.819 ns   1.585 ns  5.308 ns
========================== ========= ========== ========= ========== ========= ==========

The write data setup and the read setup balance at ``phi`` = 3.843 ns, and the PLL is set to the
nearest step, 3.75 ns (see *Clocks*). The lag of 3.0 ns that the design had before failed write data
setup by 0.117 ns. The read hold rests on the database's fast figures. If the clock pin's ODDRX1F
and output buffer and a data pin's input buffer are together faster than those figures by some
amount, the read hold falls by that amount, so it stays positive up to 1.585 ns. If the board shows
another window, you can move the capture by whole cycles with ``READ_CAPTURE_CYCLES`` and by 0.25 ns
steps with the phase. A testbench that runs the PLL's phase must delay the pins by 1.55 to 6.65 ns
in total (out and back) for the SDRAM model (tAC 5.4 ns, tOH 2.5 ns) to put word 0 at edge 4. The
SDRAM unit test instead lags its pin clock by 2.5 ns, leaves the pins without delay and sets
``READ_CAPTURE_CYCLES`` to 3.

Clocks
------

================= ========= ==========================================================
Clock             Frequency Source
================= ========= ==========================================================
core              50 MHz    PLL CLKOP from the 25 MHz board oscillator
register          25 MHz    Core clock divided by two in the divider wrapper
host link         120 MHz   CLKDIVF of the host link's 240 MHz edge clock
partition link    120 MHz   CLKDIVF of the partition link's 240 MHz edge clock
SDRAM             125 MHz   PLL CLKOS, which clocks every SDRAM register
SDRAM pin         125 MHz   PLL CLKOS2, 3.75 ns behind CLKOS, for the ``sdram_clk`` pin only
bridge            100 MHz   Bridge chip clock on a top-bank PCLK pin
================= ========= ==========================================================

One PLL (EHXPLLL at the upper-right corner) takes the oscillator on its dedicated input pin and
runs its VCO at 500 MHz. The feedback path is CLKOP, so the core clock is phase-aligned with the
oscillator.

====== ======= ================ ========= ==============================================
Output Divider Phase            Frequency Use
====== ======= ================ ========= ==============================================
CLKI   1                        25 MHz    Phase detector at 25 MHz
CLKFB  2                                  VCO = 25 MHz x 2 x 10 = 500 MHz
CLKOP  10      CPHASE 9         50 MHz    Core clock (``core_clk``)
CLKOS  4       CPHASE 3         125 MHz   SDRAM clock (``sdram_fabric_clk``)
CLKOS2 4       CPHASE 4,        125 MHz   SDRAM pin clock (``sdram_pin_clk``)
               FPHASE 7
====== ======= ================ ========= ==============================================

A CPHASE of the divider less one is no shift. Each further CPHASE step is one VCO period (2 ns)
and each FPHASE step an eighth of it (0.25 ns), so CLKOS2 lags CLKOS by 3.75 ns, the lag that the
SDRAM timing budget asks for (see *Interface timing budget*).

The register clock's FPGA body is a toggle flop driving a DCCA global buffer. The toggle flop and
the flop that gives the clock's phase are reset only at power-on, so a core reset never stops the
register clock. Because power-on reset is released on a core edge, the toggle and the phase come
out of reset in the same cycle. The core side receives the register clock's phase
(``register_phase``, high in the core cycle that ends on a rising register clock edge). A
register-to-core transfer is sampled on the core edge one cycle after the register edge, and a
core-to-register transfer is launched on the core edge midway between register edges, so the
divider's delay costs neither setup nor hold.

The constraint file gives every clock a frequency. nextpnr derives each 120 MHz link clock
through CLKDIVF from the 240 MHz ``FREQUENCY PORT`` of its forwarded clock. The register clock is
a flop output, so it has its own ``FREQUENCY NET`` and is not derived.

==================== ========= ==============================================
Clock net            Frequency Constraint
==================== ========= ==============================================
``clk_osc``          25 MHz    ``FREQUENCY PORT``
``core_clk``         50 MHz    ``FREQUENCY NET``
``register_clk``     25 MHz    ``FREQUENCY NET``
``sdram_fabric_clk`` 125 MHz   ``FREQUENCY NET``
``sdram_pin_clk``    125 MHz   ``FREQUENCY NET``
``usb_clk``          100 MHz   ``FREQUENCY PORT``
``host_rx_clk``      240 MHz   ``FREQUENCY PORT``, 120 MHz link clock derived
``part_rx_clk``      240 MHz   ``FREQUENCY PORT``, 120 MHz link clock derived
==================== ========= ==============================================

Clock crossings
~~~~~~~~~~~~~~~

The core and SDRAM clocks come from one PLL, but every crossing between them is built as if they
were unrelated. The table lists every signal that crosses between clock domains. Synchronizers
(``ct_sync``) have two flops and reset synchronizers (``ct_reset_sync``) three. Every path into a
synchronizer or out of a crossing RAM must have a routed delay below one period of the faster of
its two clocks, so that a Gray-coded pointer arrives with its bits within one destination cycle
and the data behind a pointer is stable before the pointer is seen.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Signal
     - From
     - To
     - Mechanism
   * - Received lanes, each link
     - edge
     - link
     - IDDRX2F gearing on the edge clock and its CLKDIVF-divided link clock, started in phase
       (see *Receive clocking and centring*)
   * - Transmitted lanes and forwarded clock, each link
     - link
     - edge
     - ODDRX2F gearing
   * - Received flits
     - link
     - core
     - Dual-clock block RAM (receive buffer). The core reads only packets that the class's
       packet count has published
   * - Committed packet count of each class (6 bits)
     - link
     - core
     - Gray code through a synchronizer
   * - Consumed packet count of each class (6 bits, the credits)
     - core
     - link
     - Gray code through a synchronizer
   * - Link half of the receive buffer out of reset
     - link
     - core
     - Synchronizer. The core readers start only after it
   * - Messages to send (129 bits)
     - core
     - link
     - ``ct_cdc_fifo``, 16 entries of distributed RAM, Gray pointers
   * - Link clock divided by eight
     - link
     - core
     - Synchronizer into the activity monitor (1,024 core cycles)
   * - Link up, failed, failed by a partner restart
     - link
     - core
     - Synchronizer per bit. The cause is set one link cycle before the failure, so the core
       reads a settled cause
   * - Core ready (core out of reset, no slice clears or sweeps)
     - core
     - link
     - Synchronizer
   * - CRC errors, replays, replay time-outs, training state (99 bits)
     - link
     - core
     - Snapshot held stable under a toggle request and acknowledge, each through a
       synchronizer, refreshed about every 20 core cycles
   * - Link domain reset (link reset or link hold)
     - core
     - link
     - ``ct_reset_sync``. The link counters have their own, from the link reset only
   * - Link reset (PLL lock, reset button, commanded core reset)
     - PLL, pad, core
     - core
     - ``ct_reset_sync``
   * - Gearing reset and edge clock stop
     - core
     - CLKDIVF, ECLKSYNCB, gearing
     - Core flops, changed 8 core cycles apart while the edge clock is stopped
   * - Register bus request (access id, write, address, data)
     - register
     - core
     - Sampled on the core edge one cycle after the register edge
   * - Register access result (id, data, status), sweep busy, trace frozen
     - core
     - register
     - Launched on the core edge midway between register edges
   * - ``HOST_WINDOW_BASE`` and the RESET bits
     - register
     - core
     - Sampled on the core edge one cycle after the register edge. Each RESET bit becomes a
       single core-cycle event
   * - Link status and counters (101 bits each link)
     - core
     - register
     - Holding flops launched on the core edge midway between register edges (``ct_status_mirror``)
   * - Core reset
     - core
     - register
     - Synchronizer in the register block
   * - PLL lock
     - PLL
     - register
     - Synchronizer
   * - Bridge requests (32 bits)
     - bridge
     - register
     - ``ct_usb_fifo``, 512 entries in one EBR, Gray pointers
   * - Bridge answers (32 bits)
     - register
     - bridge
     - ``ct_usb_fifo`` as above. A read answer's header is held back and filled in place
   * - SDRAM commands (28 bits)
     - core
     - SDRAM
     - ``ct_cdc_fifo``, 16 entries, Gray pointers
   * - SDRAM write data (64 bits)
     - core
     - SDRAM
     - ``ct_sdram_crossing``, 32 entries of distributed RAM, Gray pointers
   * - SDRAM read data (72 bits)
     - SDRAM
     - core
     - ``ct_sdram_queue``, 512 entries in EBR, Gray pointers
   * - SDRAM write acknowledges (8 bits)
     - SDRAM
     - core
     - ``ct_cdc_fifo``, 8 entries, Gray pointers
   * - SDRAM initialized, queue alive, engine running
     - SDRAM
     - core
     - Synchronizer per bit
   * - Commanded SDRAM reset
     - core
     - SDRAM
     - A core register into ``ct_reset_sync`` on the SDRAM clock
   * - SDRAM queue reset (core reset or SDRAM engine reset)
     - core, SDRAM
     - core, SDRAM
     - ``ct_reset_sync`` on each side, so the queues reset as a unit
   * - SDRAM initialized, refresh late
     - SDRAM
     - register
     - Synchronizer per bit
   * - SDRAM line read and write counts (64 bits)
     - SDRAM
     - register
     - Snapshot held stable under a toggle request and acknowledge
   * - Every dual-clock FIFO's halves out of reset
     - each side
     - the other side
     - Synchronizer. A side's port stays not ready until both halves are out of reset
   * - Power-on reset
     - core
     - register, SDRAM, bridge
     - ``ct_reset_sync`` on each clock
   * - Bridge hold
     - core
     - bridge
     - ``ct_reset_sync`` on the bridge clock, released once the chip's clock runs

Sign-off of the crossings
^^^^^^^^^^^^^^^^^^^^^^^^^

nextpnr times none of the crossings above, and it times the register clock apart from the core
clock because the divider is a flop. ``make signoff SEED=n`` runs the crossing check on the
routed netlist of one seed. The check finds every path that crosses between clocks, accepts it
only as one of the kinds below, and bounds it in the routed delays of the seed's SDF. It
recognizes each kind by the structure of the netlist, so it serves any seed of the flow. The one
name it relies on is ``gray`` on the source flops of a Gray pointer. A path of no kind, or one
beyond its bound, fails the target.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Kind
     - Recognized by
     - Bound
   * - Synchronizer
     - A flop marked ``async_reg`` whose input comes from exactly one flop of the other clock,
       followed by a second stage that takes its output alone
     - Routed path below one period of the faster clock
   * - Gray pointer
     - Synchronizers of one instance whose source flops carry ``gray`` in their names
     - Skew between the bits below one destination period
   * - Reset synchronizer
     - Asynchronous reset of a ``ct_reset_sync`` stage
     - None, since the release is synchronized
   * - Distributed RAM data
     - The flop that takes a word of the RAM is enabled, through logic and flops of its own
       clock, by a Gray pointer synchronized from the writer
     - The word settles at that flop before the first edge at which the flop can take it
   * - Block RAM read
     - The read port's enable (CE, CS) depends, through logic and flops of the reader's clock,
       on a Gray pointer synchronized from the writer
     - The read edge comes at least 5.05 ns after the write edge
   * - Register transfer
     - A path between the core and register clocks whose core flop keeps its value (launch) or
       does not take the transfer (capture) on every core edge that ends a cycle with
       ``register_phase`` high. The check sets ``register_phase`` high and carries the constant
       through the LUTs to the flop's enable and data inputs
     - See below
   * - Gearing reset
     - The reset of an IOLOGIC comes straight from the flop that also holds the CLKDIVF of the
       cell's clock in reset, and a flop of the same clock drives the STOP input of the
       ECLKSYNCB ahead of the cell's edge clock
     - None. The sequencer releases the reset 8 core cycles before the edge clock restarts,
       which the check cannot see
   * - Clock control
     - CLKDIVF reset, ECLKSYNCB stop and DCCA enable driven straight from a flop
     - None
   * - Handshake snapshot
     - A holding flop whose enable comes from a synchronized request, launched by flops that
       a synchronizer on their own clock controls
     - The data settles within two destination cycles after the request's first stage takes
       the request

A writer publishes its pointer on the edge of the word's write or later. For a memory, the check
counts the reader cycles between the edge at which the pointer's first stage takes a new value
and the first edge at which the word can be read or taken. The count is the stages of the
synchronizer after the first, plus the reader flops on the shortest path from the synchronizer
to the read enable (or to the taking flop), plus the read edge itself. The shortest path is the
earliest the reader can act. That no other term of the enable reads an unpublished word is the
reader's own rule and is not checked. The table gives the counts that the check finds on the
routed netlists. Those of the four block RAMs were also read from the RTL.

======================== ============================================= ===========================
Memory                   Writer publishes                              Word first read or taken
======================== ============================================= ===========================
Link receive buffer      Packet count, one link cycle after the        2 core cycles
                         packet's last write
SDRAM read queue         Write pointer, on the edge of the write       3 core cycles
Bridge request FIFO      Write pointer, one bridge cycle after the     2 register cycles
                         write
Bridge answer FIFO       Write pointer, one register cycle after the   2 bridge cycles
                         write. Held words and the filled-in header,
                         two register cycles after the header's write
SDRAM command queue      Write pointer, on the edge of the write       3 SDRAM cycles
SDRAM write data         Write pointer, on the edge of the write       4 SDRAM cycles
SDRAM acknowledges       Write pointer, on the edge of the write       2 core cycles
Link transmit FIFO       Write pointer, on the edge of the write       3 link cycles
======================== ============================================= ===========================

A block RAM writes its word at the write edge, and the data sheet gives no time after which the
other port reads that word. The check takes the block's slowest clock-to-output time without
output register from the Trellis timing database (5.05 ns at speed 7) as that time, an assumed
figure. The limit does not grow with the writer's period, because the block's timing model ties
the write to the write edge alone. The bridge answer FIFO is the one memory whose reader is
faster than its writer. Its writer publishes each word a register cycle after the word's write,
so the read comes at least one register period (40 ns) after the write edge even if the block
wrote at any time within its clock's high phase. Before that change its interval was two bridge
cycles plus the routed pointer path, 20.26 ns on seed 3 (``runs/2026-12-21-crossings-judged.md``).

For a register transfer the check uses the absolute clock arrivals of both ends, with the
divider's own delay (toggle flop, its route to the DCCA and the register clock's global network)
in the register clock's arrival. A core-to-register transfer is launched one core period before
the register edge that takes it, and its launching flop changes again only one core period after
that edge. A register-to-core transfer is taken one core period after its register edge. Both
therefore have one core period for setup, with the latest arrival against the earliest capture
edge, and one core period of hold margin, with the earliest arrival against the latest capture
edge.

Hold
^^^^

nextpnr checks no hold, and it gives every pin of a global clock network zero delay. The hold
check computes the slack of every same-clock path from the SDF, at the fast and slow corners,
and fails on any negative slack. It adds to each clock pin fed from a DCCA a delay in proportion
to the pin's distance along the global network, so that the skew of two pins is the delay of
the part of the network that they do not share. The Trellis device database gives the structure.
The centre feeds one row in each quadrant (rows 22 and 70), the row feeds a spine at each of six
tap columns, each spine feeds one branch per row, and each branch serves a fixed span of
columns. A pin's distance in tiles is the sum of four legs: from the centre of the device to its
quadrant row, along that row to its spine, along the spine to the pin's row, and along the
branch from the tap to the pin's column. Distances run from 33 to 117 tiles.

The delay is 10 ps per tile, an assumed figure, since no figure for the global wires of the ECP5
was at hand. It spreads one clock over 0.84 ns across the device. Variation between two branches
of one tree and between the DCC paths of two trees is not modelled. The check also reports, from the
earliest path to each endpoint, the delay per tile at which the first path would fail, so that
you can compare a measured figure with it.

Resets
------

Every reset is active high, asserted asynchronously and released by a ``ct_reset_sync`` on its
own clock. Power-on reset (``reset_por``) is asserted at once while the PLL is unlocked or the
reset button is pressed, and it is released 2^16 + 3 core cycles (1.31 ms) after both have
cleared, because the count itself starts from a ``ct_reset_sync``. A bouncing button restarts
the count, so the count also debounces the button. Each domain then
has its own reset, which a register write can command, and a link also resets itself when it is
lost.

The links are the exception to the power-on count. Their reset (``link_reset``) is asserted
while the PLL is unlocked or the button is pressed and while a commanded core reset is under way,
and it is released 3 core cycles after these clear. The commanded reset is taken from the core
reset outside power-on reset, through a flop, because the core reset and the synchronized
power-on reset are released on the same edge. A link can therefore train during the 1.31 ms
power-on count, but it cannot come up before the core, because it sends INIT only once the core
is out of reset. While the core is in reset the link's receive streams start no message and
``tx_ready`` is low, because the link is not up.

========== ================================ ====================================================
Reset      Asserted by                      Released
========== ================================ ====================================================
core       Power-on, RESET bit 0            3 core cycles after its source clears. A commanded
                                            core reset is stretched to 16 core cycles, about 19
                                            in all
register   Power-on only                    3 register cycles after power-on reset
link       Power failure (PLL unlocked or   When the clock is present and the receive buffer is
           button), a commanded core reset, flushed (see *Receive clocking and centring*). The
           its own loss, RESET bit 1 (host) power-on count does not hold it
           or 2 (partition)
SDRAM      Power-on, RESET bit 3            3 SDRAM cycles after power-on reset. RESET bit 3
                                            drains the controller first (see below)
bridge     Power-on, RESET bit 4            The chip is held in reset (``usb_reset_n`` low) for
                                            1,024 core cycles (20.5 us). The bridge domain is
                                            then released 3 bridge cycles after the chip's clock
                                            runs
========== ================================ ====================================================

The RESET register bits are register-domain pulses. The reset controller samples them one core
cycle after the register edge and turns each into a single core-cycle event. ``usb_reset_n`` is
driven from a core-domain flop, because the bridge chip stops its clock while it is in reset.

No port accepts a transfer while the logic behind it is in reset. Each dual-clock FIFO resets as
a unit: either side's reset resets both halves, and a side's port is not ready or valid until
both halves report out of reset. The table says what a reset of each domain alone does.

.. list-table::
   :header-rows: 1
   :widths: 10 32 33 25

   * - Domain
     - Clears
     - Seen by the other domains
     - Accepts again
   * - core
     - Slices, router, merge, adapter, trace and histograms, the core registers, the core sides
       of both links and the SDRAM queues. The slices clear the ownership SRAM to I in 8,192
       cycles (164 us). Lines that the SDRAM had already started finish their bursts, with
       every word that had not left the write data crossing masked
     - Both links go down and retrain, so both partners see the card's break and lose their links.
       Core register accesses are refused with status 2. ``SCRATCH``, ``HOST_WINDOW_BASE``, the
       SDRAM contents and the register clock are kept
     - Core registers once the register block sees the reset end (two register cycles). The
       links once they have trained and sent INIT, which waits for the SRAM clear
   * - register
     - Register block, bridge packet engine, ``SCRATCH``, ``HOST_WINDOW_BASE``
     - Occurs only with power-on reset
     - First register cycle after release
   * - link
     - Its link layer, replay buffer, receive buffer and transmit FIFO. A message cut off in the
       transmit FIFO has its remaining beats dropped
     - The core declares the link down (see *Link loss*). Its counters and mirrored status are
       kept
     - After training and INIT, once no slice clears or sweeps
   * - SDRAM
     - The controller's engine and its queues. A commanded reset first stops accepting commands
       and completes every accepted command (reads delivered, writes acknowledged). The memory
       contents are kept
     - The memory ports are not ready, so the slices hold their memory commands.
       ``SDRAM_READS`` and ``SDRAM_WRITES`` restart from zero
     - Once the parts are initialized again (see *Power-up and resets*)
   * - bridge
     - Bridge FIFOs (both halves), the FT601 port. The packet engine drops a request that was
       partly received, once its open register access has completed
     - The register block sees no accesses. The bridge chip restarts
     - First bridge cycle after release

Pins and banks
--------------

Only banks 2, 3, 6 and 7 have LVDS. True LVDS outputs exist only on A/B pairs, and C/D pairs take
LVDS inputs. Banks 2 and 7 have 8 A/B pairs each, fewer than the nine outputs of a link, so each
link sits in one lower side bank with 12 A/B and 12 C/D pairs. The board puts both links at
2.5 V and the SDRAM and the bridge at 3.3 V.

=============== ====== ===================================================== ===== ====
Bank            VCCIO  Use                                                   Pins  Used
=============== ====== ===================================================== ===== ====
0 (top)         3.3 V  USB bridge, clock on PCLKT0_0 (A12)                   32    32
1 (top)         3.3 V  USB bridge 11, SDRAM 29                               40    40
2 (right upper) 3.3 V  SDRAM 28, oscillator on URC_GPLL0T_IN (C25)           32    29
3 (right lower) 2.5 V  Partition link, 18 pairs, RX clock on PCLKT3_0 (H25)  48    36
4 (bottom)      3.3 V  Reset button 1, status lights 8                       14    9
6 (left lower)  2.5 V  Host link, 18 pairs, RX clock on PCLKT6_0 (H2)        48    36
7 (left upper)  3.3 V  Spare                                                 32    0
8 (bottom)      3.3 V  Configuration flash                                   13    0
=============== ====== ===================================================== ===== ====

The bridge needs 43 pins (32 data, 4 byte enables, 6 controls and the clock): all 32 of bank 0
and 11 of bank 1. The SDRAM needs 57 (32 data, 4 masks, 13 address, 2 bank, the clock and 5
command): the other 29 of bank 1 and 28 of bank 2. Each link needs 9 LVDS outputs on A/B pairs
and 9 LVDS inputs on C/D pairs. Banks 3 and 6 have 12 groups of four pins, so 9 groups carry one
lane each (transmit on the A/B pair, receive on the C/D pair) and 3 groups are left free. The
received forwarded clocks sit on the PCLKT pins, which are C pins. Only the true pin of a pair
is constrained, and the complement pin is taken with it.

The SDRAM belongs on the bottom edge, but the CABGA554 package brings out only 14
general-purpose pins (bank 4) and 13 configuration pins (bank 8) there, 27 in all, against the
SDRAM's 57 signals. Even all 27 would carry fewer than half of them. The package is the fixed
figure, so the edge gives way, and the SDRAM takes the nearest free 3.3 V banks, 1 and 2. The
free pins are C26, N21 and N22 in bank 2, the three unused groups of banks 3 and 6, five pins of
bank 4 and all of bank 7.

Top-level ports
~~~~~~~~~~~~~~~

LVDS ports are named by their true pin, and the complement pin is implied by the pair.

====================== === ===== ========= ===============================================
Port                   Dir Width Standard  Use
====================== === ===== ========= ===============================================
clk_osc                in  1     LVCMOS33  25 MHz board oscillator
reset_button_n         in  1     LVCMOS33  Power-on and board reset, active low, pull-up
led                    out 8     LVCMOS33  Status: 0 PLL locked, 1 host link up, 2 partition
                                           link up, 3 SDRAM ready, 4 trace frozen, 5 core
                                           in reset, 6 register access in the last 80 ms,
                                           7 heartbeat (core clock / 2^26)
host_rx_clk            in  1     LVDS      Host link forwarded clock in
host_rx_data           in  8     LVDS      Host link lanes in, 100 ohm on-chip termination
host_tx_clk            out 1     LVDS      Host link forwarded clock out
host_tx_data           out 8     LVDS      Host link lanes out
part_rx_clk            in  1     LVDS      Partition link forwarded clock in
part_rx_data           in  8     LVDS      Partition link lanes in, 100 ohm termination
part_tx_clk            out 1     LVDS      Partition link forwarded clock out
part_tx_data           out 8     LVDS      Partition link lanes out
sdram_clk              out 1     LVCMOS33  SDRAM clock, from the shifted PLL output
sdram_cke              out 1     LVCMOS33
sdram_cs_n             out 1     LVCMOS33
sdram_ras_n            out 1     LVCMOS33
sdram_cas_n            out 1     LVCMOS33
sdram_we_n             out 1     LVCMOS33
sdram_ba               out 2     LVCMOS33
sdram_a                out 13    LVCMOS33
sdram_dqm              out 4     LVCMOS33
sdram_dq               io  32    LVCMOS33
usb_clk                in  1     LVCMOS33  Bridge chip clock, 100 MHz
usb_data               io  32    LVCMOS33
usb_be                 io  4     LVCMOS33  Driven to 0xF with the data, ignored on reads
usb_txe_n              in  1     LVCMOS33
usb_rxf_n              in  1     LVCMOS33
usb_wr_n               out 1     LVCMOS33
usb_rd_n               out 1     LVCMOS33
usb_oe_n               out 1     LVCMOS33
usb_reset_n            out 1     LVCMOS33  Held low while the bridge chip is reset
====================== === ===== ========= ===============================================

The LVDS receive pairs use the on-chip 100 ohm termination (``DIFFRESISTOR=100``). The bridge
and SDRAM outputs use fast slew. The constraint file states each bank's supply with ``BANK n
VCCIO v V``. nextpnr ignores these statements and takes the supply from the I/O standards in the
bank, so the pin check (see *Pin check*) is what enforces them. A place and route of the whole
design with this constraint file packed every I/O register, gearing cell and delay into the I/O
cells of these pins, promoted both link edge clocks to ECLK0 of banks 6 and 3, placed the PLL at
``EHXPLL_UR`` and found every ``FREQUENCY NET``.

Pin table
~~~~~~~~~

The table lists every pin of ``constraints/chagres.lpf`` with its bank and pin function from the
Trellis database of the LFE5U-85F in the CABGA554 package.

.. pin-table-start

.. Generated by scripts/pin_table.py from constraints/chagres.lpf. Do not edit by hand.

.. list-table::
   :header-rows: 1
   :widths: 20 26 8 46

   * - Port
     - I/O type
     - Bank
     - Pins, bit 0 first (LVDS as true/complement), and pin function
   * - ``clk_osc``
     - LVCMOS33
     - 2
     - C25 (URC_GPLL0T_IN)
   * - ``reset_button_n``
     - LVCMOS33 PULLMODE=UP
     - 4
     - AA22
   * - ``led[7:0]``
     - LVCMOS33
     - 4
     - AB24 AA24 AB25 AA25 AE25 AD25 AF25 AE26
   * - ``host_rx_clk``
     - LVDS DIFFRESISTOR=100
     - 6
     - H2/H1 (PCLKT6_0)
   * - ``host_rx_data[7:0]``
     - LVDS DIFFRESISTOR=100
     - 6
     - K3/L3 (GR_PCLK6_1) K1/L1 N3/M3 P6/N4 R6/T4 U6/U4 W5/W6 R3/P3
   * - ``host_tx_clk``
     - LVDS
     - 6
     - H3/J3 (PCLKT6_1)
   * - ``host_tx_data[7:0]``
     - LVDS
     - 6
     - K2/J1 (GR_PCLK6_0) L2/M1 N1/N2 P4/P5 R4/T5 V4/U5 W4/V6 T3/U3
   * - ``part_rx_clk``
     - LVDS DIFFRESISTOR=100
     - 3
     - H25/H26 (PCLKT3_0)
   * - ``part_rx_data[7:0]``
     - LVDS DIFFRESISTOR=100
     - 3
     - K24/L24 (GR_PCLK3_1) K26/L26 N24/M24 P21/N23 R21/T23 U21/U23 W22/W21 R24/P24
   * - ``part_tx_clk``
     - LVDS
     - 3
     - H24/J24 (PCLKT3_1)
   * - ``part_tx_data[7:0]``
     - LVDS
     - 3
     - K25/J26 (GR_PCLK3_0) L25/M26 N26/N25 P23/P22 R23/T22 V23/U22 W23/V21 T24/U24
   * - ``usb_clk``
     - LVCMOS33
     - 0
     - A12 (PCLKT0_0)
   * - ``usb_data[31:0]``
     - LVCMOS33 SLEWRATE=FAST
     - 0, 1
     - A2 (ULC_GPLL1T_IN) A3 (ULC_GPLL1C_IN) B4 A4 D5 C5 E6 D6 C6 B6 A5 A6 A8 A9 B8 C8 E8 D8 D9 C9 E10 D10 C10 B10 A10 A11 C14 (GR_PCLK1_1) B13 B14 A14 A15 D16
   * - ``usb_be[3:0]``
     - LVCMOS33 SLEWRATE=FAST
     - 1
     - E14 (PCLKC1_1) D13 (PCLKT1_0) D14 (PCLKC1_0) C13 (GR_PCLK1_0)
   * - ``usb_txe_n``
     - LVCMOS33
     - 0
     - C11 (GR_PCLK0_1)
   * - ``usb_rxf_n``
     - LVCMOS33
     - 0
     - B11 (GR_PCLK0_0)
   * - ``usb_wr_n``
     - LVCMOS33 SLEWRATE=FAST
     - 0
     - E11 (PCLKT0_1)
   * - ``usb_rd_n``
     - LVCMOS33 SLEWRATE=FAST
     - 0
     - D11 (PCLKC0_1)
   * - ``usb_oe_n``
     - LVCMOS33 SLEWRATE=FAST
     - 0
     - A13 (PCLKC0_0)
   * - ``usb_reset_n``
     - LVCMOS33
     - 1
     - E13 (PCLKT1_1)
   * - ``sdram_dq[31:0]``
     - LVCMOS33 SLEWRATE=FAST
     - 1, 2
     - E16 B16 C16 A16 A17 B17 C17 D17 E17 C18 D18 E19 D19 C19 B19 A18 E23 F24 F22 F23 H22 (VREF1_2) H21 J21 K21 H23 L22 K22 (GR_PCLK2_1) J23 M21 (GR_PCLK2_0) M23 K23 (PCLKT2_1) L23 (PCLKC2_1)
   * - ``sdram_dqm[3:0]``
     - LVCMOS33 SLEWRATE=FAST
     - 1, 2
     - A19 A21 F25 F26
   * - ``sdram_a[12:0]``
     - LVCMOS33 SLEWRATE=FAST
     - 1, 2
     - A22 B21 C21 D21 E21 C22 D22 A23 B23 A24 (URC_GPLL1T_IN) A25 (URC_GPLL1C_IN) C23 C24
   * - ``sdram_ba[1:0]``
     - LVCMOS33 SLEWRATE=FAST
     - 2
     - D23 D24
   * - ``sdram_clk``
     - LVCMOS33 SLEWRATE=FAST
     - 2
     - B26
   * - ``sdram_cke``
     - LVCMOS33 SLEWRATE=FAST
     - 2
     - B24
   * - ``sdram_cs_n``
     - LVCMOS33 SLEWRATE=FAST
     - 2
     - D25
   * - ``sdram_ras_n``
     - LVCMOS33 SLEWRATE=FAST
     - 2
     - E26
   * - ``sdram_cas_n``
     - LVCMOS33 SLEWRATE=FAST
     - 2
     - E24
   * - ``sdram_we_n``
     - LVCMOS33 SLEWRATE=FAST
     - 2
     - D26

.. pin-table-end

Pin check
~~~~~~~~~

``scripts/check_pins.py`` reads the top-level ports from a Yosys JSON of ``chagres_top`` and the
pins from the Trellis database, and fails with one message per fault when any of these rules is
broken:

* every port bit has exactly one LOCATE and an IOBUF with an IO_TYPE, and every constraint names
  a port,
* every pin exists in CABGA554 and is used once, counting the complement pin of each LVDS pair,
* every used bank has one BANK VCCIO statement, and each IO_TYPE matches it (LVCMOS33 at 3.3 V,
  LVDS at 2.5 V),
* LVDS sits only in banks 2, 3, 6 and 7, on the true pin of a pair, outputs on the A pin of an
  A/B pair, and input termination only on inputs,
* each port group sits in the bank of the plan above, and each clock sits on its named pin with
  a FREQUENCY PORT,
* every statement parses.

``make platform-pincheck`` runs it on the design, and ``make platform-pincheck-test`` shows it
failing on each bad case in ``tests/cases/pins-bad-*.lpf`` with exactly the faults that the case
names, and passing on a small good plan and on ``constraints/chagres.lpf``.

``scripts/pin_table.py --check`` (part of ``make docs-check``) also holds the bank plan of *Pins and
banks* and the clock-net table of *Clocks* against the constraint file: each bank's supply, its
pins in the package and the pins used, and each clock net's FREQUENCY statement, both ways. ``make docs-check-test`` shows it failing on four damaged copies of this document.

Floorplan
---------

The floorplan fixes the block RAMs of five units before placement, and the static placer then
gathers each unit's logic around its blocks. ``flow/floorplan.py`` does this through nextpnr's
``--pre-place`` hook in every ``make flow-pnr``, and ``FLOORPLAN=0`` leaves it out, writing to a
``seedN-free`` folder of its own. Rows and columns are tile coordinates, x from the left edge and y
from the top, and the blocks of a unit take the free sites of its row nearest to the column
given.

================= === === ====== ===================================================================
Unit              EBR Row Column Reason
================= === === ====== ===================================================================
Trace buffer      28  22  60     Trace capture, the register block and the bridge stay upper left,
                                 clear of the SDRAM controller and the router
Bridge FIFOs      2   22  24     Next to the bridge pins of bank 0
SDRAM controller  4   22  108    Upper right, next to banks 1 and 2
Host link         8   70  20     Framing and replay lower left, near the gearing in bank 6
Partition link    8   70  106    Framing and replay lower right, near the gearing in bank 3
================= === === ====== ===================================================================

The slices, the router, the merge and the adapter are not fixed. Without the floorplan, some
seeds give the upper left to one slice and put trace capture, the register block and the bridge
on top of the SDRAM controller and the router, and those seeds do not route. No unit is held in
a region: the static placer spreads cells without regard to regions, and its legaliser does not
finish once a region has filled with other logic.

The floorplan is on by default, and the committed seed is 2. On the RTL of commit ``a898b8c``,
seeds 2 and 4 route with it and meet every clock within 55 minutes, while seeds 1 and 3 stall in
routing. Without it, seed 3 routes after 102 minutes and seeds 1, 2 and 4 stall (run record
``runs/2026-12-21-seeds-floorplan.md``). On the RTL of commit ``075a32a`` only seed 2 meets every
clock (``runs/2026-12-21-release-run.md``).

USB bridge
----------

The bridge's packet protocol is given in the interface document, section *USB bridge protocol*.
This section gives the bus and the buffers behind it.

Bus operation
~~~~~~~~~~~~~

The card is the bus master of the FT601 in 245 synchronous FIFO mode, with a 32-bit bus, four
byte enables and the 100 MHz clock driven by the chip. Every strobe and every data pin goes
through a flop in its I/O cell, and every sampled input goes through a DELAYG in
``SCLK_ZEROHOLD`` mode before its I/O cell flop. A word moves at a rising edge of ``usb_clk`` at
which the strobe (``RD_N`` or ``WR_N``) and the chip's flag (``RXF_N`` or ``TXE_N``) were both
low. The chip's flags reach the card's logic one cycle after that edge.

Read
  When ``RXF_N`` is low and the request buffer has room for at least four words, the card drives
  ``OE_N`` low for one cycle with ``RD_N`` high, so that the chip turns the bus round, and then
  holds ``RD_N`` low. It records a word at every edge with ``RD_N`` and ``RXF_N`` low. It raises
  ``RD_N`` when ``RXF_N`` goes high, when the buffer's room falls below four words (three words
  can still be in flight) or after 256 cycles, raises ``OE_N`` one cycle later and leaves one
  more idle cycle before it drives the bus.

Write
  When ``TXE_N`` is low and an answer word is ready, the card drives the bus and presents the
  word with ``WR_N`` low for one cycle, then holds ``WR_N`` high for one cycle while it checks
  the ``TXE_N`` that the chip showed at the strobe. A word that the chip did not take is
  presented again. The card therefore writes at most one word every two cycles (200 MB/s), and a
  word is never written twice or out of order. The register domain cannot produce more than
  25 M words a second, so this costs no throughput.

Reads and writes alternate when both are waiting, in bursts of up to 256 words. ``BE`` is driven
to 0xF with the data, and the byte enables that the chip drives on a read are ignored.

Timing budget
~~~~~~~~~~~~~

The clock edge is taken at the chip's CLK pin. Figures marked (T) are the fast and slow figures
of the speed-grade 7 cell timing in the Project Trellis database. Figures marked (A) are
assumed. The FT601 figures are assumed because the timing table of the *FT600Q-FT601Q IC
Datasheet* was not at hand, and the ECP5 figures for the clock tree and the zero-hold input
delay are assumed because the *ECP5 and ECP5-5G Family Data Sheet* table that gives them was
not at hand either.

=================================================== ========= =========== ====
Item                                                Min       Max         Note
=================================================== ========= =========== ====
Clock period                                        10.0 ns
FT601 clock to RXF_N, TXE_N, DATA                   1.0 ns    7.0 ns      (A)
FT601 setup of DATA, BE, WR_N, RD_N, OE_N           1.0 ns                (A)
FT601 hold of the same                              0 ns                  (A)
FT601 bus release after OE_N high                             7.0 ns      (A)
Board flight, each way                              0.1 ns    0.5 ns      (A)
ECP5 clock input buffer, LVCMOS33                   0.956 ns  1.055 ns    (T)
ECP5 primary clock tree, PCLK pin to top I/O cells  1.5 ns    3.0 ns      (A)
ECP5 output register, clock to cell output          1.109 ns  1.109 ns    (T)
ECP5 output buffer, LVCMOS33                        1.903 ns  2.433 ns    (T)
ECP5 clock to pad, I/O cell flop (sum of the four)  5.468 ns  7.597 ns
ECP5 clock to pad enable, fabric flop               3.0 ns    9.0 ns      (A)
ECP5 setup at the pad, input flop with zero hold    2.0 ns                (A)
ECP5 hold at the pad, input flop with zero hold     0 ns                  (A)
=================================================== ========= =========== ====

=================================================== ====================================== ========
Path                                                Arithmetic                             Margin
=================================================== ====================================== ========
Card to chip, setup                                 10.0 - (0.5 + 7.597 + 0.5) - 1.0       0.403 ns
Card to chip, hold                                  (0.1 + 5.468 + 0.1) - 0                5.668 ns
Chip to card, setup                                 10.0 + 0.1 - (7.0 + 0.5) - 2.0         0.6 ns
Chip to card, hold                                  (1.0 + 0.1) - 0.5 - 0                  0.6 ns
Bus released by the chip before the card drives     (20.0 + 0.1 + 3.0 + 0.1)
                                                    - (0.5 + 7.597 + 0.5 + 7.0)            7.603 ns
Bus released by the card before the chip drives     (10.0 + 0.1 + 5.468 + 0.1)
                                                    - (0.5 + 9.0 + 0.5)                    5.668 ns
=================================================== ====================================== ========

Without the zero-hold delay the input flop would see ``usb_clk`` after the clock input buffer
and the tree, 2.5 to 4 ns, which is longer than the chip's shortest clock-to-out, and input hold
would fail by up to 3 ns. The card-to-chip setup margin of 0.403 ns and the chip-to-card margins
of 0.6 ns are the tightest figures and rest on assumed values, so they must be checked against
the FT601 and ECP5 data sheets before a board is built. The last two rows take the chip's
turn-on and the card's turn-off after ``OE_N`` and the drive flop as no faster than their clock
to pad. The card lowers the drive flop one cycle before ``OE_N``, and raises it two cycles after
``OE_N`` rises.

Buffers
~~~~~~~

Each direction has a dual-clock buffer of 512 words of 32 bits in one EBR, with Gray pointers
and first-word fall-through from the EBR output register. Its space flags are registered from
the count before the current write, so a buffer never overflows and always takes at least 511
words. Each buffer is reset as a unit: a bridge or register reset holds both halves, and neither
side moves a word until both halves are out of reset.

The packet engine runs on the register clock and issues one register access at a time on the
register bus. It keeps ``reg_valid``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` steady until
``reg_ready``. A read starts only when the answer buffer's free count, registered in the
register domain, shows room for the header and all N data words, which is why a read is limited
to 510 words. The header then goes into the buffer first and is held there, unsent, while the
data words follow it, and it is filled in with the final status and released once the last word
is in. A bad REG_WRITE's data words are counted off by its N and dropped.

Internal interfaces
-------------------

The units meet at core-clock streams of the message format above.

================================= ==========================================================
Interface                         Streams
================================= ==========================================================
Link core side (``ct_link``)      ``rx_req``, ``rx_wb``, ``rx_rsp`` out (received messages per
                                  class), ``tx`` in (messages to send, class from the header)
Router (``ct_router``)            From the host link and the device adapter, three classes
                                  each. To each slice ``req``, ``wb`` and ``rsp``
Slice (``ct_slice``)              ``req``, ``wb``, ``rsp`` in. ``host_out`` and ``device_out``
                                  out. The slice memory port and the observation ports
Merge (``ct_merge``)              ``host_out`` and ``device_out`` of four slices in, one stream
                                  to each link out
Device adapter                    Between the partition link's core side and the router and
(``ct_device_adapter``)           merge
================================= ==========================================================

The router has one two-entry register for each class, shared by the two sides and the four
slices. The register's data goes to the four slice inputs of its class, and only the slice that
the message is for sees it valid. A REQ beat first enters a one-entry register of its side, so
that both sides can hand over a REQ header in the same cycle. WB and RSP beats go straight from
the link or the device adapter into their class register. The router picks the slice from the
header beat. It hashes the low 19 bits of the address field of REQ and WB messages and takes the
slice from recall tag bits 7 and 6 of RSP messages. It sets header bit 32 to the side and moves
every message whole, so the beats of two messages never mix in a class register or on a slice
input. When both sides have a message of the same class, the side that did not start the
previous message of that class goes first. The side that a class register takes from is held in
a flop, so a message from the other side waits one cycle when the register was idle.

REQ, WB and RSP have their own register, so a REQ that a slice holds back never delays WB or
RSP. A message that a slice holds back does delay every later message of its class, from both
sides and to every slice, until the slice takes it. Each link already delivers a class as one
stream, so this adds only the other side's messages to a wait that existed before. The required
2.5 M line transfers a second give one message of a class every 20 core cycles on average, and a
message with data holds the register for its nine beats and the few cycles that the slice needs
to decide the command and route its data. The shared register adds no cycle of waits, because a
slice holds back a WB or RSP message only until its own tracker, memory port or output streams
move on, and none of these waits on a message that another slice has not yet taken.

The router takes at most one REQ or WB header from one side in a cycle and alternates between
the two classes when both arrive together, so the trace sees at most one command a side in each
cycle. It reports each command and recall answer header to the trace in the cycle in which it
takes it, with the opcode, status, tag, line and side. The slice itself checks the opcode, the
host window and the unused device address bits.

The merge joins the four slices' ``host_out`` streams into the host link's transmit stream and
their ``device_out`` streams into the device stream. It reads the slices' outputs (a header
register or the line buffer's RAM output) directly and has one two-entry register for each
destination. It moves whole messages and serves
the slices round-robin, starting after the slice it served last. Messages of one slice keep
their order. The slice that the merge takes from is held in a flop and chosen one cycle ahead,
so a message whose slice was not chosen in the cycle before waits one cycle. While a side is
down, the merge takes and drops every beat toward it, including the rest of a message whose
first beats the link had already taken.

A slice sends the header of a message with data only once its line buffer's read engine serves
that message, so the data beats follow the header without waiting on anything else. The merge
holds its destination from a message's header to its last beat, and the read engine also serves
the slice's memory writes, which wait on the SDRAM controller's grant order across the slices.
A header sent ahead of its engine could hold the merge while the engine waits on a memory write
that waits on another slice whose message waits on the merge.

The line buffer's read data stays at the block RAM output until the next read, so the slice
streams a message's data from that output without a beat register. A read is issued only when
the output is empty or its beat is taken in the same cycle, and the read engine stays with one
output or with the memory write stream until that client has taken the last beat. Each output
has one header register, which is loaded only while it is empty. The memory write data
(``mem_wr_data``) is the read output itself. The RAM wrapper must therefore hold its read data
while no read is enabled, in silicon as on the FPGA.

The device adapter checks the header of every message from the partition link as the message
passes from the link's receive streams to the router, without a register of its own. It passes
RD_OWN, RD_NC and WR_FULL on REQ, CO_DIRTY and CO_CLEAN on WB and RECALL_RSP on RSP, unchanged.
It answers any other header itself with RSP and status PROT_ERROR, with the message's tag and
address and header bit 32 set, and drops the rest of that message. The answers wait in a queue
of four in distributed RAM and join the merge's device stream between whole messages. While the
partition link is down, every device message whose header arrives is dropped without an answer,
and an answer still in the queue is dropped too.

Register bus
~~~~~~~~~~~~

The register bus runs on the register clock with a 20-bit word address. The bridge's packet
engine is its only master. Addresses 0x00000 to 0x0FFFF hold the registers, 0x10000 to 0x12FFF
the trace window and 0x18000 to 0x18803 the histogram window. The register map and the windows
are given in the interface document, section *Registers*.

============ === ===== ====================================================================
Signal       Dir Width Meaning (seen from the register block)
============ === ===== ====================================================================
reg_valid    in  1     Access request, held until ``reg_ready``
reg_write    in  1
reg_addr     in  20
reg_wdata    in  32
reg_ready    out 1     Access complete, for one register cycle
reg_rdata    out 32
reg_status   out 3     0 OK, 1 time-out, 2 refused, 4 trace or histograms not frozen
============ === ===== ====================================================================

The register block holds ID, VERSION, SCRATCH, RESET, STATUS and HOST_WINDOW_BASE and reads the
mirrored link and SDRAM registers, all in the register domain, and answers them in the next
register cycle. Every other register and both windows are served by the core domain. The request
is sampled one core cycle after a register edge and answered on the core edge midway between
register edges, so such an access takes a few register cycles. Each access carries an id bit,
so that a late answer of an abandoned access cannot complete the next one. The register block
sees the core reset through a synchronizer, so a core reset must last at least three register
cycles (six core cycles) to be seen, which the stretched commanded reset does.

No register reaches into the link or SDRAM clock domains directly, so the bridge never waits on
those clocks. The link status and counters are copied into holding flops on the core edge midway
between register edges and keep their value while the link clock is absent. The SDRAM controller
delivers its own status and counters in the register domain, and the PLL lock is synchronized to
the register clock. Status 1 and status 2 therefore come only from accesses to the core domain.

Trace capture
-------------

The trace entry format, the events and the histograms are given in the interface document,
sections *Trace* and *Histograms*. This section gives how they are captured.

Arming clears the trace index, the histograms and the latency start times, and capture starts
after the clear. The trace has 13 event sources, listed in the interface document with their
order. Each slice has one source for its decide and retire ports, because a slice reports one
stage D operation a cycle. The events of one core cycle are registered together with the time
and pushed as one record into a queue of 16 records. The queue is held in distributed RAM with
one column for each source, so a record takes room only in the columns of the sources that
fired. The drain takes the oldest record and writes its events in source order, two a cycle.
The trace buffer is two banks of 2,048 x 72 bits, even entries in one and odd entries in the
other, so the two events of a cycle go to consecutive entries in different banks. A record with
``n`` events holds the drain for ``ceil(n / 2)`` cycles, and a cycle with no event pushes no
record.

An event is lost only when its cycle's record finds the queue full, and then every event of
that cycle is lost and TRACE_STATUS bit 3 is set. A decision and a retirement of one slice in
the same cycle would share one source. The retirement is then lost and bit 3 is set too, which
a correct slice never causes. In the cycle of a trigger the trace stops capturing and the
histograms stop counting. The events of that cycle are still recorded. The queue drains, the
trigger entry is written after the last event, and then the trace is frozen. The freeze comes at
least four cycles after the trigger, so the latency update of a response in the trigger cycle is
written before any histogram read. The trigger cause is the lowest-numbered one present in the
trigger cycle.

Capture rate
~~~~~~~~~~~~

The trace writes two events a cycle, so it keeps up with any traffic that puts at most two
events in each core cycle, for any length of time. A cycle with more events holds the drain for
longer than it takes to arrive, and the 16 records absorb the difference. Run on the trace alone,
bursts of 30 cycles with 3 or 4 events each, 23 cycles with 6 events and 18 cycles with 11 events
are taken whole, and one cycle more loses events. The sources can give at most 13 events in a
cycle (two response streams, four slices, two recall answers, two command streams, two links and
the resets).

At the required 2.5 M line transfers a second, a command arrives every 20 core cycles on
average. A command gives at most six events (command, decision, recall, recall answer, response,
retirement), so full-rate traffic gives at most 0.3 events a cycle, and its events fall into
different cycles of the command's lifetime. In the top-level histogram test at full rate the
trace took 0.34 events a cycle on average, at most 4 in one cycle and 12 in any 10 cycles, and
at most 2 records waited. The trace unit test runs random traffic of 1.2 events a cycle over
every source for 1,500 cycles, two events in every cycle for 1,800 cycles and bursts of 11
events a cycle for 18 cycles without a loss, and it checks that a burst of 40 such cycles is
reported as lost.

Trace histograms
~~~~~~~~~~~~~~~~

Command latency is measured where trace events 1 and 2 are taken: from the cycle in which the
router takes a command header to the cycle in which its response header leaves the merge. The
start time and the class are kept per side in a table of 1,024 entries indexed by the tag, and
arming clears the table. A response is counted when its tag's entry is valid and its class is
known. This relies on an agent never reusing a tag before the command's response has arrived. A
command that the device adapter answers never reaches the table. The latency update takes five
cycles: the start time is read, the latency is registered, the bin is read, the count read is
registered and the new count is written.

A slice changes its occupancy one cycle after stage D and reports the decision or retirement two
cycles after it. The trace therefore samples each slice's occupancy two cycles late, so the
sample of cycle ``t`` holds exactly the allocations, wakes and retirements traced before
``t``. No sample is taken in the trigger cycle.

Each histogram update is a read-modify-write of a 32-bit count that saturates. The count read
from the block RAM is registered before the adder, so a bin is read two cycles before its
write. An update therefore takes its count from an update of the same bin one or two cycles
ahead of it instead of from the block RAM. The first has not written the bin at the read, and
the second writes it in the cycle of the read, where the block RAM returns undefined data. The
clear at the arm writes zero through the same adder. The trace unit test updates one bin of
every histogram in consecutive cycles, in every second cycle and in runs of both, and checks
every bin.

Verification
------------

Model checking
~~~~~~~~~~~~~~

Murphi models (``make model``, outside CI) check the rules above. The message model has one
line, a host and a device agent with their caches, the REQ, WB and RSP classes as separate
channels and a three-entry tracker with one WB entry, shared with commands of other lines. It
checks one owner, that every copy holds the latest write and no write is lost, the per-source
order of responses, that legal traffic never meets a protocol error, and that the line can
always become quiet. A second run adds one link loss and retrain of either side. The pipeline
model runs Q, R, C and D cycle by cycle for two lines and three entries (one for WB) and checks
one live entry per line, that every decision uses the line's current state, that no command
waits behind a retired entry, that the SRAM holds the state of every idle line, and that the
tracker can always drain.

``make model-planted`` plants one fault at a time and fails unless each one is caught. The faults
are no WB reserve, a retire hold of 1, no bypass, a compare of live entries only, two held
entries of one line, a completion blind to D, and the two link-loss rules (a merged castout no
longer waits on S, a lost entry stores S's states as I). Neither model shows a need for the
WB-first hand-off (same-line rule 3), because both pass with WB commands queued in arrival order.
The rule is kept because it bounds how long a castout holds a WB entry. The pipeline model has no
claim write and no sweep.

A third model checks the link's training and restart rules (see *Restarts*). Two sides go
through the break, search, minimum, INIT and up, with the lengths of the phases replaced by
their guarantees: a break lasts until a running receiver has seen it, and a search that sees
only training ends before a minimum that began after the search did. Between two moments at which
both sides are up, the environment may twice move a receiver's words, reset a side, pull the
cable, make the card's core side not ready or make a search slow. The model checks that from
every state both sides can still come up, and that each fault makes at most one side answer a
break with a restart. Four planted variants must fail: restarts without a break, a search
without a time limit, that together with a minimum counted from the start of training, and a
side that answers every break. The model leaves out the error limit, which it cannot tell from
a moved receiver, and the times themselves, which the simulation probes of the run record
``runs/2026-12-21-link-restarts.md`` cover.

Link restart model
^^^^^^^^^^^^^^^^^^

A fourth model (``model/link_restart.m``) checks the same rules with their times and with the
INIT exchange. Each side moves through the hold, the break, the search, the minimum, INIT and up.
Each direction carries what its sender sends: zero words, training, INIT, packets and idle
flits, or nothing while the clock is stopped or the cable is pulled. The card stops with the
partner's clock, because it transmits on it, while the partner runs on its own clock.

Time runs in ticks of 16 flit times, the time that a break needs to be seen, and what a side
sends in one tick reaches its partner in the next. The hold, the bad flits before INIT, the 16
INIT flits and the break keep their lengths (2, 2, 1 and 4 ticks). The long timers are shortened
but keep their order: the card's clock loss takes 6 ticks, the error limit 8, the card's search
12, and the minimum and the search time limit 16 each. A partner trains in 8 to 12 ticks and
takes its clock as lost after 2 to 6.

Between ticks the environment can pull and restore the cable, reset the partner, reset the
card's link or core, take the card's core side out of ready, corrupt one direction for a tick,
restart a search inside its steps and slip a receiver's words. Each of these is a disturbance,
and a run allows two, or three in a longer run. The core side becomes ready again, and each side
powers on, at any time. The model checks that

* no side goes up on an INIT that its partner sent before it last restarted or searched again,
* no packet is accepted outside an INIT exchange that is current on both sides, and no packet of
  a current exchange reaches a side that does not accept it,
* an up side whose partner has restarted or has an untrained receive side leaves up within the
  error limit and two ticks,
* a break sent in answer to a break is never answered,
* once the environment stops disturbing the link, both sides are up within 51 ticks and stay up.

The 51 ticks are the worst case: a partner's search that the card's INIT cannot satisfy runs to
its time limit, and the partner's break, the tick in which the card sees it and a whole bring-up
follow. The search can begin a tick after the last disturbance, when garbage hid the end of the
partner's previous break. With the real timers this is about 380 us. With two disturbances 49
ticks are too few, with three 50, and a search that keeps its time limit when a partner's break
ends misses the bound.

=============================== ============ ========== ====== ====================================
Run of ``make model``           Disturbances States     Time   Result
=============================== ============ ========== ====== ====================================
``link-restart``                2            2,284,836  68 s   Passes, with rumur's liveness check
``link-restart-3``              3            15,781,660 127 s  Passes, with the bounded liveness
                                                               check only
=============================== ============ ========== ====== ====================================

The figures are those of ``runs/2026-12-21-model-link.md``.

The rules as first written failed in two ways. A side went up once it has received a good INIT and sent
16 INIT flits, even when none of its own INIT flits arrived. Its partner, still in INIT without a
good INIT, counted the idle flits as bad, restarted, and its break took the up side down with
cause 2 (``tests/cases/murphi-link-init-lost.link``). And a side in its minimum kept a good INIT
when a cable pull shorter than its clock-loss time hid the whole break of a partner restart. It
then went up on that INIT while the partner searched again
(``tests/cases/murphi-link-break-in-pull.link``). The rules of *Training* and *Restarts* now
settle both: INIT carries the bit that says whether its sender has had INIT, and training
received while a side still sends training clears the INIT it had. ``make model-planted`` takes
each change out in turn, and each run must fail.

A side that has seen a break must send training until the break ends and must not move on to
INIT before then. Otherwise a good INIT received just before the break brings it up during the
break (``tests/cases/murphi-link-init-before-break.link``). ``make model-planted`` answers every
break with a break, removes the search time limit, and lets a new search keep the good INIT of
the one before, and each of the three must fail.

The model leaves out the replay rule, packets, credits and sequence numbers, the lanes with
their skew and deskew, the error rate behind the error limit, the length of a sweep and the
power-on count. It also leaves out the 320 ns stop of the card's clock at each restart, which is
shorter than any partner's clock-loss time. Events inside one tick happen together, and a
disturbance of the wire spoils a whole tick.

Reference model
~~~~~~~~~~~~~~~

The C++ reference model in ``refmodel/`` owns the coherence rules. It keeps each line's state,
memory contents, waiting commands and the recall each entry waits for. It takes the order of
decisions from the slices' observation ports and predicts every response and recall with its
status and data. Messages to one side on one line must leave in the model's order, and across
lines the order is free. It also checks that each source's commands on one line are decided in
arrival order, that the tracker never accepts a REQ command with 8 or fewer free entries, the
final state and memory of every line, the lost-line counts and the histograms. The testbench
calls it through the DPI functions of ``refmodel/dpi/ct_refmodel_dpi.svh``. Without RTL the
model orders the commands of a case file itself (``refmodel/CASE_FORMAT.md``), which keeps the
Murphi counterexamples and the review findings as unit tests.

The decide and retire ports report stage D two cycles late, while the slice takes commands and
recall answers at its inputs. A testbench therefore reports to the model each command and recall
answer three cycles after the slice accepted it, after that cycle's decisions, and each link loss
four cycles after the cycle in which it drives ``host_down`` or ``device_down`` high, ahead of
that cycle's decisions. The model then sees a loss between the last decision that read the side
as up and the first that read it as down, and an answer accepted in the cycle of the loss after
it. Commands that the slice answers ahead of the pipeline, and a link's return, are reported at
once, because their answers can leave before a delayed report would arrive and no decision
depends on them. A ``HOST_WINDOW_BASE`` value that a test writes in mid-traffic is given to the
model three cycles after the slices' inputs first show it, so the model checks each host command
against the base that its slice met.

======================================= =========================================================
Check                                   Fails when
======================================= =========================================================
Response, recall                        Opcode, status, tag, address or data differ from the
                                        prediction, or nothing is predicted for the side and line
Decision                                Two live entries on a line, a queue or merge target that
                                        is not live, a REQ merged, a WB queued where rule 2 merges
                                        it, a wrong state used or handed over, a hand-over against
                                        rule 5, a source's commands out of arrival order
Retirement                              The entry has not completed, commands wait on the line,
                                        or the state written differs
Recall answer                           No recall to the side waits on the line, unless the test
                                        has told the model to expect answers that the card drops
End of run                              A command never decided, a busy line, or a predicted
                                        message that never appeared
Histogram                               A word read over the bridge differs from the count that
                                        the model computes from the frozen trace
======================================= =========================================================

Line coverage
~~~~~~~~~~~~~

``make top-coverage`` builds the top-level testbench with Verilator line coverage (toggle
coverage off), runs every test of ``tests/cases/top-regress.txt`` with its own coverage file,
merges the files with ``verilator_coverage`` and reports the lines of ``rtl/`` only, per file and
in total. A release needs 90%. ``scripts/line_coverage.py`` reads the merged file. A line counts
when it is listed by a statement or branch point of Verilator (the ``S`` field) and is covered
when any such point ran at least once, in any instance. Files without procedural code (port
wiring, packages, primitive wrappers) have no lines. The script fails on a missing, empty or
damaged coverage file, on a point of another coverage kind, and on a source that it cannot find,
and ``make top-coverage-test`` shows each of these failures. A test that fails still contributes
its coverage, and the report lists it.

Verilator 5.046 never counts a branch of a function that ends in ``return``, although the
function runs. The lines of ``visible``, ``opcode_of`` and ``classify`` in ``ct_slice``,
``latency_class`` in ``ct_trace``, ``legal`` in ``ct_device_adapter`` and the register decode
functions in ``ct_registers`` (33 lines) therefore always read as uncovered.

===================================== ======= ======= =========================================
File                                  Lines   Covered Main uncovered blocks and their reason
===================================== ======= ======= =========================================
``ct_slice.sv``                       951     918     Functions ending in ``return`` (13,
                                                      artefact). Error paths: a recall answer
                                                      with data for no waiting entry, a WB
                                                      command refused ahead of the pipeline.
                                                      Races not reached: a merged castout still
                                                      in flight when its recall settles, a
                                                      castout being sent at a link loss.
                                                      Unreachable ``default`` arms
``ct_registers.sv``                   238     210     Registers never accessed by a test:
                                                      ``SCRATCH``, ``PART_LINK_STATUS``,
                                                      ``SDRAM_STATUS``, ``SDRAM_READS``,
                                                      ``SDRAM_WRITES``, ``HOST_LINK_DOWNS``,
                                                      ``PART_LINK_DOWNS``, ``PROTOCOL_ERRORS``,
                                                      ``ADDRESS_ERRORS``, ``LINK_ERRORS``. Error
                                                      paths: time-out and refusal of a core
                                                      access, a window access while not frozen,
                                                      an abandoned access
``ct_link_tx.sv``                     385     361     A core message shorter or longer than its
                                                      opcode (padding and draining), which the
                                                      translator never sends. Eight failed
                                                      replays in a row (link down, cause 1)
``ct_trace.sv``                       247     230     ``latency_class`` (13, artefact); the
                                                      trace never wrapped and never dropped an
                                                      event
``ct_link_train.sv``                  317     302     Error paths: a narrow eye, no alignment
                                                      within the slip limit, a failed
                                                      verification, a restart of training
``ct_usb_packet.sv``                  120     107     A malformed bridge request; register
                                                      writes of more than one word
``ct_link_control.sv``                67      57      A clock loss or link reset while the link
                                                      is starting or training
``ct_ft601_port.sv``                  89      81      A word that the chip refuses (TXE_N high at
                                                      the strobe); RXF_N rising during the bus
                                                      turnaround
``ct_link_layer.sv``                  96      89      Sixteen bad flits while counting training
``ct_sdram_engine.sv``                291     285     A deferred activate; refresh late
``ct_device_adapter.sv``              66      61      ``legal`` (3, artefact); an error answer
                                                      meeting merge traffic
``ct_link_rx.sv``                     230     226     REQ and WB credit returns, dead because the
                                                      card sends only RSP
``ct_slice_ownership.sv``             80      78      A sweep read meeting a retire write to the
                                                      same word in flight
``ct_sdram_port.sv``                  108     107     Unreachable ``default`` arm
Every other file                      597     597
Total                                 3,882   3,709   95.5%
===================================== ======= ======= =========================================

The figure is that of commit ``3cda649``. The tests that would close most of the gap are short:
read and write every register once, including ``SCRATCH`` and the counters; send a burst
register write; make the bridge chip refuse words with ``set_stalls``; fail eight replays in a
row; corrupt training flits; send a castout outside the host window and a recall answer with data
for an unknown tag; and run the trace until it wraps.

Netlist simulation
~~~~~~~~~~~~~~~~~~

``make flow-netlist-smoke`` runs the top-level smoke list on the synthesized netlist
(``build/flow/chagres.json``). Yosys writes the netlist as Verilog with its remaining modules
flattened and the top renamed ``chagres_netlist``. The wires that flattening leaves between two
levels are merged (``opt_clean``) before writing. Otherwise ``write_verilog`` writes each as an
``assign``, which carries an inout pin one way only, and every SDRAM read in the netlist returns
zero. ``scripts/check_netlist_inouts.py`` fails the netlist if any inout port is the target of an
``assign``, and ``make flow-netlist-inout-test`` shows it failing on such a netlist. The logic cells take their models from the
installed Yosys library at run time (``ecp5/cells_sim.v`` and ``simcells.v`` for the tristate
buffers on the bridge pins), read as libraries so that the project's models of the I/O, clock,
gearing and PLL primitives take precedence. The Yosys library holds ``DP16KD`` only as a black
box, so the block RAMs use the testbench's own model (``tb/top/DP16KD.sv``). It covers the
shapes that synthesis uses (36, 18, 9 and 2 bits, with and without output registers) and returns
the old word when the other port writes it at the same edge. ``make flow-netlist-ramtest`` checks
it against a plain array.

Synthesis flattens the design and removes the slices' observation ports, which feed the
reference model. The netlist therefore drives the pins, and the RTL of ``chagres_top`` runs
beside it on the same inputs as ``dut``, where the monitor and the backdoors read it. Every output
pin of the netlist must equal the RTL's. The two are compared every 250 ps, and a difference
counts when it lasts two samples. Both keep the synthesized power-on hold of 2^16 core cycles, so
the netlist run waits 1.31 ms for the core reset.

Two simulations of one design agree only if every input that the design samples changes away
from the clock edges that sample it. An input that a model changes in the same time step as such
an edge is a race, which Verilator can resolve one way in the netlist and the other way in the
RTL, and the two then run a cycle apart from there on. The PLL model moves LOCK off its output
edges for this reason (see *Simulation models*). The link partners, the SDRAM model and the bridge
chip model change their outputs from timed processes, which Verilator runs before the logic of
that time step.

``make flow-netlist-fault`` runs the first test of the list with the netlist's heartbeat light
(``led[7]``) inverted from the end of bring-up on (``+inject=netlist_pins``). It passes only when
the pin comparison is the one check of the run that fails.

The following checks therefore read the RTL and reach the netlist only through the equality of
the pins: the slice monitor and every prediction of the reference model at the slice ports, the
final ownership state (backdoor into the ownership blocks), the card's credit counts of the
credit test and the PLL model's operating ranges. The final memory contents, the lost-line
registers, the agents' own checks, the register reads and the SDRAM and bridge chip models see
the netlist.

The netlist keeps the power-on hold of 2^16 core cycles (1.31 ms), far longer than the 256
cycles of the RTL runs. The partners send the minimum of 4,096 training flits from time zero,
which is enough because the card's links train during the hold (see *Training*).
``make top-bringup`` runs the same case on the RTL.

Host script
~~~~~~~~~~~

``scripts/host/chagres_usb.py`` is the host computer's side of the bridge. It reads and writes
registers, dumps and decodes every register, arms and triggers the trace, and reads the trace and
the histograms into text or CSV, with the trace oldest entry first. Its ``check`` command
recomputes every histogram word from an unwrapped trace by the rules of the interface document
and compares. It never sends a read of more than 510 words and splits longer ranges. In
simulation it talks to the testbench through two named pipes (``--sim``). Its back end for an
FT60x device node (``--device``) has not been run, because no FT601 was at hand.

``make host-script-test`` runs the script against ``tb/host/tb_host_bridge.sv``: the FT601 model,
the bridge, the register block and the trace capture, with the register inputs and the trace
events given in ``tests/cases/host-*.txt``. The test compares each register, each trace entry
and each histogram word with what those files imply, also for a wrapped trace and a core reset
in the middle of a read, and then runs once more with one answer word flipped on the way, which
it must report. ``make bridge-rules-test`` checks the bridge's answer to every length class of
every operation, to failures at the first, middle and last word of a read, to rejected writes
whose data carry the request mark, and to bursts and stalls of the host. It uses a register
stand-in that refuses or times out a chosen access, and runs each test of
``tests/cases/bridge-rules.txt`` in its own simulation. Both targets take the bridge's RTL folder
from ``HOST_USB_RTL``.

Simulation models
~~~~~~~~~~~~~~~~~

The top-level testbench drives the real pins, so it needs models of everything outside the FPGA
and of every ECP5 primitive that Yosys leaves as a black box in simulation. The models are in
``tb/ecp5`` (one file per primitive, named after it, so that ``verilator -y tb/ecp5`` finds them)
and ``tb/models``. They use ``timescale 1ps/1ps`` and run under Verilator ``--timing``, and the
ECP5 models also compile under Icarus. They are written from the vendor's documented behaviour,
and where a figure is not documented the model's choice is given below as assumed. ``make
tbmodels-test`` runs their unit tests and ``make tbmodels-lint`` lints them.

Every checker reports a violation with ``$error``, the simulation time and the name of the
check, and counts it. Verilator stops at the first ``$error`` unless you raise the limit with
``+verilator+error+limit+N``. You read the counts with ``errors()`` (all checks) and
``errors_of("name")`` (one check) on the model instance, and ``report()`` prints a summary.

.. list-table:: ECP5 primitive models
   :header-rows: 1
   :widths: 18 82

   * - Primitive
     - Modelled behaviour
   * - EHXPLLL
     - The VCO period is the measured CLKI period times CLKI_DIV / (CLKFB_DIV x the divider of
       the FEEDBK_PATH output). Output ``x`` has the VCO period times ``x_DIV``, 50% duty, and
       rises ``8 (x_CPHASE - (x_DIV - 1)) + x_FPHASE`` eighths of a VCO period after the
       feedback output, which rises with CLKI. Outputs start after 4 steady CLKI periods. LOCK
       rises after 256 steady CLKI periods (``+ecp5_pll_lock_cycles=N`` changes this) and falls
       on RST, on a period change of more than 0.5% or when CLKI stops for 4 periods. It
       changes a sixteenth of a VCO period after the model decides it, which is never on an
       output edge, so every flop on the outputs takes it in a defined cycle. RST stops
       the outputs low, and a disabled output stays low. The model checks a phase detector of
       3.125 to 400 MHz, a VCO of 400 to 800 MHz and outputs of 3.125 to 400 MHz. With an
       external FEEDBK_PATH, CLKFB must toggle or LOCK never rises
   * - DCCA
     - CLKO = CLKI and CE, with CE taken only while CLKI is low (no glitch). An unconnected CE
       reads as high
   * - ECLKSYNCB
     - STOP is taken on falling edges of ECLKI and acts on the second one, so the output stops
       and starts low with whole pulses
   * - CLKDIVF
     - DIV "2.0" and "4.0": CDIVX rises with a CLKI rise, 50% duty. DIV "3.5": period 3.5 CLKI
       periods, high for 4 half periods. The first rise follows the first CLKI rise after RST.
       Each ALIGNWD rise stretches CDIVX by one CLKI period
   * - ODDRX2F
     - D0 to D3 are taken at an SCLK rise and sent in the next SCLK period, D0 on the ECLK rise
       that coincides with the next SCLK rise, then D1, D2 and D3 on the following ECLK edges
       (one SCLK cycle of latency)
   * - IDDRX2F
     - D is sampled on both ECLK edges. The 4 bits that arrive in SCLK period ``j`` appear on Q
       at the SCLK rise that starts period ``j + 2``, Q0 the earliest. Each SCLK rise with
       ALIGNWD high moves the word boundary one bit later, and the fourth slip restores the
       first alignment
   * - ODDRX1F
     - D0 and D1 are taken at an SCLK rise, D0 is sent in the next high phase and D1 in the low
       phase after it
   * - IDDRX1F
     - D is sampled on both SCLK edges. The pair appears at the next SCLK rise, Q0 from the
       rising edge
   * - DELAYG, DELAYF
     - DEL_VALUE taps of 25 ps (assumed) in DEL_MODE "USER_DEFINED". The factory modes give no
       delay, because the models have no clock injection delay to cancel. DELAYF: LOADN low
       reloads DEL_VALUE, each MOVE rise adds a tap (DIRECTION 0) or removes one (DIRECTION 1)
       within 0 to 127, and CFLAG is high at the limit in the present direction
   * - DDRDLLA, DLLDELD
     - The DLL measures its CLK period and, while UDDCNTLN and FREEZE are low, sends the code
       (a quarter period in 25 ps steps) to its slave delays. DDRDEL carries the code as a pulse
       of ``code + 1`` steps, which DLLDELD measures. The slave delays its input by the code plus
       its own LOADN, MOVE and DIRECTION adjustment. LOCK rises after 128 steady periods
       (``+ecp5_dll_lock_cycles=N``). Before the first code the slave delay is zero
   * - IB, OB, OBZ, BB, TRELLIS_IO, ILVDS, OLVDS
     - Buffers without delay. T high turns the driver off. ILVDS and OLVDS model only the true
       pin (OLVDS drives the complement as the inverse). ``TRELLIS_IO.sv`` must not be read
       together with Yosys's own simulation library, which also defines it

Clock outputs change in the same time step as their source, so flops on a divided or gated clock
sample the same values as flops on the source clock.

``sdram_model`` is the pair of 256 Mbit x16 parts as one 32-bit part (4 banks, 13 row bits, 9
column bits, CAS latency 3, burst length 8) with a sparse backing store. Read data for the edge
``READ + 3 + k`` is driven from ``tAC`` after the previous edge to ``tOH`` after its own edge,
and the model drives the inverse of the word between ``tOH`` and ``tAC``, so a sample in the
invalid window returns wrong data. DQM masks read data two edges later and write data at the
same edge. The access time (5.4 ns) and output hold (2.5 ns) are those of the data sheet's -7
grade.

.. list-table:: SDRAM model checks
   :header-rows: 1
   :widths: 18 62 20

   * - Check
     - Rule
     - Figure
   * - tRCD
     - ACTIVE to READ or WRITE of the bank
     - 21 ns
   * - tRP
     - PRECHARGE (or auto-precharge start) to ACTIVE or REFRESH
     - 21 ns
   * - tRAS
     - ACTIVE to precharge start, minimum
     - 42 ns
   * - tRAS max
     - ACTIVE to precharge, maximum
     - 120 us
   * - tRC
     - ACTIVE to ACTIVE of the bank
     - 63 ns
   * - tRRD
     - ACTIVE to ACTIVE of another bank
     - 14 ns
   * - tWR
     - Last write data to precharge start
     - 14 ns
   * - tRFC
     - REFRESH to any command
     - 63 ns
   * - tMRD
     - Mode register load to any command
     - 2 cycles
   * - refresh
     - At most 8 refreshes owed at any time, counted from the mode register load every
       7.8125 us, and at most 8 credited in advance
     -
   * - power-up
     - 200 us of NOP with CKE high, PRECHARGE of all banks, at least 8 REFRESH, then the mode
       register load, in this order
     -
   * - mode register
     - Burst length 8, sequential, CAS latency 3, burst write
     -
   * - bank state
     - ACTIVE to an active bank, READ or WRITE to an idle or auto-precharging bank, REFRESH or
       mode load with a bank not idle
     -
   * - burst interrupted
     - A READ or WRITE before the previous burst's 8 words, PRECHARGE during a burst of the
       bank, BURST TERMINATE
     -
   * - bus contention
     - DQ does not read back what the model drives, or write data falls in a cycle that
       carries unmasked read data
     -
   * - setup, hold
     - Inputs in use at the edge, relative to the clock pin
     - 1.5 ns, 0.8 ns
   * - clock
     - Period, high and low time
     - 7 ns, 2.5 ns
   * - CKE
     - CKE low after it first went high (power-down is not used)
     -

Burst interruption, BURST TERMINATE and a low CKE are legal for the parts but not used by this
design, so the model reports them. Unknown (X or Z) control inputs and write data are reported
too, which only a four-state simulator can show.

======================== ====================================================================
Access                   Use
======================== ====================================================================
``read_line(line)``      Returns the 128-byte line at device line address ``line``, word
                         ``w`` in bits ``32w+31`` to ``32w``, with the mapping of *Mapping*
``write_line(line, d)``  Writes a line the same way, for preloading memory
``check_now()``          Runs the refresh and tRAS maximum checks at the present time, for
                         the end of a test
``INPUT_SKEW_PS``        Delays every input but the clock, for board and I/O delays
``ADDRESS_FILL``         Unwritten words read as their own word address instead of zero
``POWERUP_PS``           Power-up wait, 200 us
======================== ====================================================================

``ft601_model`` is the chip side of the FT601 245 synchronous FIFO mode with a 32-bit bus. It
drives the 100 MHz clock, RXF_N while it holds words for the FPGA and TXE_N while it can take
words. Its outputs change 7 ns after the clock rises (assumed, 1 ns minimum), and it drives the
inverse of the next word between 1 and 7 ns. It drives DATA and BE (all set) from 1 ns after an
edge at which OE_N is low. A word is read at an edge with RD_N, OE_N and RXF_N low, and written
at an edge with WR_N and TXE_N low. A write while TXE_N is high is ignored and counted, and RD_N
while RXF_N is high reads nothing. While RESET_N is low the model holds RXF_N and TXE_N high and
keeps the clock running.

================ ==========================================================================
Check            Rule
================ ==========================================================================
OE_N before RD_N RD_N low requires OE_N low at this edge and the one before
WR_N with OE_N   WR_N low while OE_N is low
bus contention   DATA and BE do not read back what the chip drives
setup            WR_N, RD_N, OE_N, and DATA and BE of a write, 1 ns before the edge
                 (assumed). Hold is assumed to be zero, so a change at the edge is legal
byte enables     A write with BE other than 0xF
write data       X or Z on DATA or BE in a write (four-state simulators only)
receive timeout  ``receive_words`` did not get its words in time
================ ==========================================================================

The testbench calls ``send_words(words)`` to queue words for the FPGA,
``receive_words(count, words, timeout_ps)`` to wait for words from it, and
``set_stalls(rx_percent, tx_percent)`` to raise RXF_N and TXE_N at random in that share of
cycles.
