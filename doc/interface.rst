Coherence translator prototype: interface
=========================================

The card is seen through three ports. The host and the compute partition each exchange packets
with it over their own inter-board link, and a host computer reads and writes its registers and
reads its trace over the USB bridge. This document gives what you see at those ports, fully
enough to check the card from outside. The codes of every opcode, class and status, the packet
and flit formats and the rules behind each outcome are in the *Coherence translator prototype:
specification*, which this document calls the specification.

Host link messages
------------------

The host sends REQ, WB and RSP packets and receives RSP packets only. Every command gets exactly
one response, which carries the command's tag and address field.

============ ===== ================================ =========================================
Host sends   Class Card answers                     Status of the answer
============ ===== ================================ =========================================
RD_SHARED    REQ   RSP_DATA, or RSP on an error     DONE with data. ADDR_ERROR, LINK_ERROR or
                                                    PROT_ERROR without data
RD_OWN       REQ   RSP_DATA, or RSP on an error     As RD_SHARED
RD_NC        REQ   RSP_DATA, or RSP on an error     As RD_SHARED
WR_FULL      REQ   RSP                              DONE, ADDR_ERROR, LINK_ERROR, PROT_ERROR
TOUCH        REQ   RSP when the line was HS,        DONE, ADDR_ERROR, LINK_ERROR, PROT_ERROR
                   RSP_DATA when the touch lost its
                   race (see *Where requests meet*)
WR_MASK      REQ   RSP                              PROT_ERROR in the first release
CO_DIRTY     WB    RSP                              DONE, ADDR_ERROR, PROT_ERROR
CO_CLEAN     WB    RSP                              DONE, ADDR_ERROR, PROT_ERROR
RECALL_RSP   RSP   Nothing                          The host's answer to a touch
============ ===== ================================ =========================================

A castout is never answered with LINK_ERROR, because it waits only for the card's memory. The
card checks the opcode before the address, so an opcode that the host may not send on a class is
answered with PROT_ERROR even when its address is outside the window. An RSP-class message with
any opcode but RECALL_RSP is answered with PROT_ERROR. A RECALL_RSP whose tag names no entry that
waits for it is dropped without an answer and counted in ``PROTOCOL_ERRORS``.

The card touches the host with RECALL, which carries a recall tag (see the specification,
*Messages*, *Tags*) and the host line address, with ``HOST_WINDOW_BASE`` in its upper 19 bits as
the register holds it when the slice sends the recall. The host answers with RECALL_RSP carrying
the same tag and the line address, from its cache state when the touch arrives:

========================================== ==============================================
Host cache state of the line               Answer
========================================== ==============================================
Modified                                   DATA with the line, and the host drops the line
Exclusive clean or shared                  CLEAN, and the host drops the line
Not held, no castout in flight             CLEAN
Castout sent and its response not yet back GONE
========================================== ==============================================

Partition link messages
-----------------------

The compute partition uses the same packets. It may send RD_OWN, RD_NC and WR_FULL on REQ,
CO_DIRTY for the writeback of a modified owned line and CO_CLEAN for the release of a clean one
on WB, and RECALL_RSP on RSP as the answer to a snoop. The card snoops the device with RECALL,
which carries the device line address in the low 19 bits of the address field, and the device
answers as the host does.

========== ===== ============================ =========================================
Device     Class Card answers                 Status of the answer
sends
========== ===== ============================ =========================================
RD_OWN     REQ   RSP_DATA, or RSP on an error DONE with data. ADDR_ERROR, LINK_ERROR or
                                              PROT_ERROR without data
RD_NC      REQ   RSP_DATA, or RSP on an error As RD_OWN
WR_FULL    REQ   RSP                          DONE, ADDR_ERROR, LINK_ERROR, PROT_ERROR
CO_DIRTY   WB    RSP                          DONE, ADDR_ERROR, PROT_ERROR
CO_CLEAN   WB    RSP                          DONE, ADDR_ERROR, PROT_ERROR
RECALL_RSP RSP   Nothing                      The device's answer to a snoop
Any other  any   RSP                          PROT_ERROR
========== ===== ============================ =========================================

The device-fabric adapter answers every message that the partition may not send (RD_SHARED,
TOUCH, WR_MASK, an unlisted opcode or an opcode on the wrong class) with RSP and PROT_ERROR,
with the message's tag and address, and drops the rest of the message. These answers are not
ordered against the slices' responses and are counted in ``PROTOCOL_ERRORS``. Neither the
message nor its answer is traced, so an answer that freezes the trace leaves only the trigger
entry. A device command with any of address bits 37 to 19 set is answered with ADDR_ERROR.

Agent rules
-----------

The card relies on these rules of the host and device agents. Traffic that breaks them can be
answered with PROT_ERROR, and the reference model reports it.

* An agent may drop a shared line without a message. It gives up an exclusive or owned line only
  with a castout, writeback or release, because the card keeps HE or DO for the line and answers
  the agent's next read of it with PROT_ERROR.
* An agent keeps at most one RD_SHARED, RD_OWN or TOUCH outstanding on a line, and sends it only
  while no other command of its own is outstanding there.
* An agent sends RD_NC and WR_FULL only for a line it does not hold. It keeps a shared line that
  it is upgrading with TOUCH until the touch is answered or recalled.
* An agent that has sent a castout, writeback or release of a line sends no further command for
  that line until its response arrives.
* An agent handles responses and recalls in the order they arrive, and never reuses a tag before
  the response to the command that carried it has arrived.
* After every link initialization the agent owns nothing, so it must drop every line that it
  held before. A castout or release of such a line is answered with PROT_ERROR and its data is
  dropped. The agent also answers no recall that arrived before the initialization, because the
  card takes an answer whose tag names an entry waiting for that side as the entry's answer.

Where requests meet
-------------------

The card serializes the commands on one line in its slice. The table gives the outcome wherever
two requests can meet on one line or resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A host command and a device command on one line
     - Served one at a time in the order that the line's slice accepted them. Across the two
       links the order of acceptance is free. Each sees the state that the other left.
   * - Two commands from one agent on one line
     - Served in the order the agent sent them, and answered in that order.
   * - Commands on different lines
     - The order of their responses is free, also from one agent.
   * - Host castout against a device read or write of the line
     - The device command touches the host, which answers GONE. The device command waits until
       the castout has landed and is then served with the castout's data. The host gets DONE
       for the castout, and the touch always reaches the host before that DONE.
   * - Device writeback against a host read or write of the line
     - The same, with a snoop to the device.
   * - Clean castout or release against a read of the other side
     - The same. A clean castout lands when it meets the waiting command, so the read continues
       at once with the data from memory.
   * - Castout against a full-line write of the other side
     - The castout is answered DONE and its data is never stored. Memory ends with the write's
       data.
   * - Castout queued behind other commands on its line
     - The castout is served before every REQ command that waits for the line.
   * - Host touch against a device owning read of a shared line
     - If the device read is served first, the host's copy is recalled (answer CLEAN), and the
       touch is then served as an exclusive read with data (RSP_DATA). Otherwise the touch is
       answered RSP with DONE, and the device read touches the host.
   * - Recall against a grant to the same agent
     - The grant always arrives first, because responses and recalls to one agent keep the
       order in which the slice issued them.
   * - Command from the owner of the line (host in HE, device in DO)
     - PROT_ERROR. The line keeps its state.
   * - Castout or release from a side that does not own the line, also one sent before a link
       loss
     - PROT_ERROR. The data is dropped.
   * - A command from one side against a link loss of the other side
     - A command that waits on the lost side for a recall answer, or for a castout that has not
       yet merged, is answered LINK_ERROR within 1 ms and its line is left in I. Memory keeps
       what it held. Every other command completes normally.
   * - A command against a loss of its own link
     - No response. Its outstanding recall and memory work is finished and its line's state is
       stored, with the lost side's states stored as I.
   * - A command against a commanded link reset of its own link
     - As a loss of its own link.
   * - A command against a core reset
     - The core reset takes both links down and clears every entry, so no command in flight is
       answered. Both links retrain, and after it every line is I.
   * - A command against an SDRAM drain and reset
     - The command is held, not refused. The SDRAM completes every command that it accepted,
       reinitializes (see the specification, *Power-up and resets*) and then serves the held
       commands, with the memory contents kept.
   * - A register access against a core reset
     - A core register (see *Registers*) is refused with status 2 while the core is in reset,
       also when the reset starts during the access. Every other register is read and written
       normally.
   * - A register access against a link reset, a lost link or an SDRAM reset
     - Served normally. The link and SDRAM registers are mirrors, which keep their last value
       while the link clock is absent or the SDRAM domain is in reset.
   * - A register access against a bridge reset
     - A request that was partly received is dropped once its open register access has
       completed, and its answer is lost. The RESET write that resets the bridge is itself
       answered too late to arrive.
   * - A core register access that gets no answer
     - Status 1 (time-out).
   * - A HOST_WINDOW_BASE write against host commands in flight
     - A command is checked against the base when it reaches its slice. The new base reaches
       the slices within two core cycles of the write's register edge. Which base a command in
       flight at that moment meets is free. Its answer carries the command's own address
       field, whichever base it met.
   * - Arm and trigger written together to TRACE_CONTROL
     - The arm wins, and the trigger is ignored.
   * - Two trigger causes in one cycle
     - The trace records the lowest-numbered cause.
   * - A trace or histogram read while the trace is not frozen
     - Status 4, data zero.
   * - Two bridge requests
     - Served in order. A request is answered before the next one is read.

USB bridge protocol
-------------------

A request from the host computer is a header word, an address word and, for REG_WRITE, N data
words. Every request gets exactly one answer, a header word followed, for a read that is not a
bad request, by N data words. All words are 32 bits.

======== ============================================================================
Word     Request
======== ============================================================================
0        Bits 31 to 24 the request mark 0xC7, bits 23 to 16 the operation, bits 15 to 0
         the word count N
1        Start address, a register word address or a word offset into the trace or
         histograms
2 to N+1 The data words, for REG_WRITE only
======== ============================================================================

========= ==== ============================================ ========== ====================
Operation Code Meaning                                      N          Address space
========= ==== ============================================ ========== ====================
REG_WRITE 0x01 Write N registers from the start address up  1 to 4,096 2^20 register words
REG_READ  0x02 Read N registers from the start address up   1 to 510   2^20 register words
TRACE     0x03 Read N words of the frozen trace             1 to 510   12,288 words
HIST      0x04 Read N words of the frozen histograms        1 to 510   2,052 words
========= ==== ============================================ ========== ====================

The answer header holds the answer mark 0x7C in bits 31 to 24, the status in bits 18 to 16
(bits 23 to 19 are zero) and the request's N in bits 15 to 0.

====== ===================================================================================
Status Meaning
====== ===================================================================================
0      OK
1      Time-out: the core did not answer a register access in time (see *Registers*)
2      Refused: the core was in reset
3      Bad request: an unknown operation, an N outside the operation's range in the table
       above, or a range that leaves the operation's address space
4      TRACE, HIST or a window read while the trace is not frozen
====== ===================================================================================

The engine serves one request at a time and runs one register access at a time.

* A REG_WRITE request is N + 2 words long, with the N of its header, also when that N is out of
  range or the request is bad for another reason. Every other request is 2 words long. The
  answer to a request is sent after the request's last word has been read, and the next request
  is read after that answer.
* A bad request (status 3) makes no register access, and its answer is the header alone. A
  bad REG_WRITE's N data words are read and dropped, so they are never taken for a request.
* REG_WRITE writes the words in order from the start address up. After a failed access it writes
  no more and drops the remaining data words, and its answer carries the failing access's
  status.
* A read accesses its words in order from the start address up and makes no access after the
  first one that fails. Its answer has N data words: the words before the failing one as read,
  and zero from the failing one on. The header carries the failing access's status, or 0 when
  none failed. This holds for every N from 1 to 510.
* The answer buffer holds 511 words, and a read starts only when it has room for the header and
  all N data words, so that the header can be held back until the last word is known. A read
  therefore waits while more than 510 - N words of earlier answers are still in the buffer,
  which happens only while the host computer does not collect them. You read a longer range
  (the whole trace, for example) in several requests.
* While it looks for a request, the engine drops every word without the request mark in its top
  byte, and such words get no answer.
* A RESET write with bit 4 set resets the bridge, so its answer does not arrive. The host
  computer must expect the USB device to restart.

Registers
---------

Registers are 32 bits at word addresses on the register bus. The *Domain* column says where a
register is held. Register-domain registers are always answered with status 0. Core registers
and both windows are refused with status 2 while the core is in reset and time out with status
1 after 64 register cycles. A read of an unlisted address returns zero with status 0, and a
write to a read-only or unlisted address is ignored with status 0. Counts clear on a core reset
unless the table says otherwise.

======= ==================== ==== ======== ====================================================
Address Name                 Type Domain   Contents
======= ==================== ==== ======== ====================================================
0x00000 ID                   RO   register 0x43545052
0x00001 VERSION              RO   register Release in bits 31 to 16, revision in bits 15 to 0,
                                           now 0x00010000
0x00002 SCRATCH              RW   register Free for software. Cleared only at power-on
0x00004 RESET                W    register Bit 0 core, 1 host link, 2 partition link, 3 SDRAM,
                                           4 bridge. Each bit written as 1 resets its domain
                                           once. Reads zero
0x00005 STATUS               RO   register Bit 0 host link up, 1 partition link up, 2 host
                                           clock present, 3 partition clock present, 4 sweep
                                           busy (also while the slices clear the ownership
                                           SRAM after a core reset), 5 SDRAM initialized, 6
                                           trace frozen, 7 PLL locked, 8 core in reset
0x00008 HOST_WINDOW_BASE     RW   register Host byte address bits 44 to 26 in bits 18 to 0.
                                           Cleared only at power-on, kept through a core reset
0x00010 TRACE_CONTROL        W    core     Bit 0 arm, bit 1 trigger. Reads zero
0x00011 TRACE_STATUS         RO   core     Bit 0 armed, 1 frozen, 2 wrapped, 3 events lost,
                                           bits 7 to 4 trigger cause (1 host link, 2 partition
                                           link, 3 protocol error, 4 register), bits 27 to 16
                                           next write index
0x00020 HOST_LINK_STATUS     RO   mirror   Bit 0 up, bits 3 to 1 training state, bit 4 clock
                                           present
0x00021 HOST_CRC_ERRORS      RO   mirror   Flits received with a bad CRC, saturating
0x00022 HOST_REPLAYS         RO   mirror   Replays started (NAK or timer), saturating
0x00023 HOST_REPLAY_TIMEOUTS RO   mirror   Replay timer expiries, saturating
0x00024 HOST_LINK_DOWNS      RO   core     Times the host link went down after being up. The
                                           loss that a core reset causes is not counted, so
                                           the count reads 0 after it
0x00025 HOST_LOST_LINES      RO   core     HE lines converted to I by a host link loss
0x00030 PART_LINK_STATUS     RO   mirror   As HOST_LINK_STATUS, for the partition link
0x00031 PART_CRC_ERRORS      RO   mirror   As HOST_CRC_ERRORS
0x00032 PART_REPLAYS         RO   mirror   As HOST_REPLAYS
0x00033 PART_REPLAY_TIMEOUTS RO   mirror   As HOST_REPLAY_TIMEOUTS
0x00034 PART_LINK_DOWNS      RO   core     As HOST_LINK_DOWNS
0x00035 PART_LOST_LINES      RO   core     DO lines converted to I by a partition link loss
0x00040 SDRAM_STATUS         RO   mirror   Bit 0 initialized, bit 1 refresh late (kept until
                                           the SDRAM domain resets). Bit 1 is set after the
                                           reset button or a loss of PLL lock, because the
                                           parts are not refreshed while power-on reset holds
                                           the SDRAM domain
0x00041 SDRAM_READS          RO   mirror   Line reads done on the SDRAM, wrapping, cleared
                                           when the SDRAM domain resets
0x00042 SDRAM_WRITES         RO   mirror   Line writes done on the SDRAM, as SDRAM_READS
0x00050 PROTOCOL_ERRORS      RO   core     Commands answered with PROT_ERROR, including the
                                           adapter's answers, and recall answers dropped for an
                                           unknown tag
0x00051 ADDRESS_ERRORS       RO   core     Commands answered with ADDR_ERROR
0x00052 LINK_ERRORS          RO   core     Commands answered with LINK_ERROR
0x00060 SLICE_OCCUPANCY      RO   core     Active and waiting entries, 0 to 64, of slice 0 in
                                           bits 7 to 0 up to slice 3 in bits 31 to 24
======= ==================== ==== ======== ====================================================

Every count of the core domain saturates at 0xFFFFFFFF. The link counters (CRC errors, replays,
replay time-outs) clear on a core reset and keep counting across link losses. The training
state codes are 0 in reset or without a clock, 1 break or delay search, 2 word alignment, 3 lane
deskew, 4 counting good training flits, 5 trained and still sending training, 6 sending INIT and
7 up. A mirrored value can be up to about 30 core cycles old.

======================= ============================================================================
Address                 Window contents (core domain, read only, status 4 while not frozen)
======================= ============================================================================
0x10000 + w             Trace word ``w`` (0 to 12,287) of entry ``w / 3``. Word ``w mod 3`` holds
                        bits 31 to 0, bits 63 to 32, then bits 71 to 64 in its low byte
0x18000 + w             Histogram word ``w`` (0 to 2,051, see *Histograms*), up to 0x18803.
                        Addresses 0x18804 to 0x18FFF read zero
======================= ============================================================================

Trace
-----

The trace buffer holds 4,096 entries of 72 bits in buffer order. A write of TRACE_CONTROL bit 0
arms it, which clears the trace and the histograms. The clear takes 1,024 core cycles, after
which capture starts and the time field counts from 0. Every trigger during the clear is
ignored, a write of TRACE_CONTROL bit 1 included. The trace freezes on the first trigger: a host
link loss, a partition link loss, a protocol error or a write of TRACE_CONTROL bit 1. Every
event that ``PROTOCOL_ERRORS`` counts is a protocol error trigger (cause 3), the adapter's
answers and dropped recall answers included. The events already waiting are written, then the
trigger entry, and then the trace is frozen. Once TRACE_STATUS bit 2 (wrapped) is set, the
oldest entry is at the next write index. An event that could not be written is lost and sets
TRACE_STATUS bit 3. A core reset clears the trace.

======= ======== =====================================================================
Bits    Field    Meaning
======= ======== =====================================================================
71:68   event    Event code, in the table below
67:66   slice    Slice of the event
65:60   entry    Tracker entry, or the value that the event table gives
59:41   line     Device line address
40:36   opcode   Opcode of the message
35:34   status   Status, or the value that the event table gives
33      side     Side the message came from or goes to (0 host, 1 device)
32      wrapped  Set in every entry written after entry 4,095, each of which replaced an older one
31:0    time     Core cycles since capture started
======= ======== =====================================================================

===== ============================================ ================== =======================
Event Recorded when                                Slice, entry       Status field
===== ============================================ ================== =======================
1     The router takes a REQ or WB command header  Hash of the line,  Header status
                                                   0
2     A response header (RSP, RSP_DATA) leaves the Slice it came      Response status
      merge                                        from, 0
3     A recall leaves the merge                    From the recall    0
                                                   tag
4     The router takes a recall answer             From the recall    DATA 0, CLEAN 1,
                                                   tag                GONE 2
5     A WB command merges into an entry            Slice, entry       2
6     An entry is allocated or woken               Slice, entry       Decision kind (0 live,
                                                                      1 queued, 3 wake)
7     A retiring entry writes the ownership SRAM   Slice, 0           Stored state
8, 9  A link goes down, a link comes up            0, 0               0, side gives the link
10    A commanded reset of a domain other than     0, RESET bits      0
      the core
11    Trigger                                      0, cause           0
===== ============================================ ================== =======================

Entries are in time order. Entries with the same time are in the order of their sources in the
table below, and a source gives at most one entry a cycle. The trigger entry is the last entry
of the trace.

===== ============================================ ====================
Order Source                                       Events
===== ============================================ ====================
0, 1  Response or recall leaving the merge, toward 2, 3
      the host, toward the device
2..5  Slice 0 to slice 3                           5, 6, 7
6, 7  Recall answer from the host, from the device 4
8, 9  Command from the host, from the device       1
10,11 Host link, partition link                    8, 9
12    Commanded resets                             10
===== ============================================ ====================

Because responses come ahead of commands, a response is never paired with a command taken in
its own cycle.

Histograms
----------

The histograms count while the trace captures and freeze with it, so their counts cover exactly
the traced events. Each bin is a 32-bit count that saturates. Read them with HIST or the window
while the trace is frozen.

========== ======================== ==================================================
Words      Histogram                Bin ``b``
========== ======================== ==================================================
0 to 259   Occupancy of slice ``s`` Word ``65 s + b``. Cycles in which the slice had
           (4 x 65 bins)            ``b`` active and waiting entries (0 to 64)
260 to     Latency of class ``c``   Word ``260 + 256 c + b``. Commands whose response
2,051      (7 x 256 bins)           left ``8 b`` to ``8 b + 7`` core cycles after the
                                    command was taken. Bin 255 also collects every
                                    longer latency
========== ======================== ==================================================

===== ================================================
Class Commands
===== ================================================
0     Host RD_SHARED, RD_OWN and RD_NC
1     Host WR_FULL and WR_MASK
2     Host TOUCH
3     Host CO_DIRTY and CO_CLEAN
4     Device RD_OWN and RD_NC
5     Device WR_FULL
6     Device CO_DIRTY and CO_CLEAN
===== ================================================

These rules let you recompute every count from the frozen trace:

* The occupancy sample of cycle ``t`` starts from the SLICE_OCCUPANCY value at the arm and adds
  the allocations (event 6 with kind 0 or 1) and subtracts the retirements (event 7) and the
  wakes (event 6 with kind 3, because the entry that passed the line frees in that cycle) traced
  before cycle ``t``. A sample is taken for every cycle from time 0 up to, but not including, the
  time of the trigger entry. The SLICE_OCCUPANCY value at the arm holds for the start of capture
  only when no command is decided between the read and the end of the 1,024-cycle clear, so arm
  the trace while the slices are idle and start traffic after the clear.
* A latency runs from a command's event 1 to the event 2 of its response. Responses to one side
  on one line are paired with that side's commands on the line in order. A response is counted
  only when its command was taken after capture started and its opcode is in one of the seven
  classes.
* A trace that wrapped, or that lost an event, no longer holds every counted event, so its
  histograms cannot be checked against the model.
