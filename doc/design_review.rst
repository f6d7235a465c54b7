Design review
=============

The plan was broken by working concrete cases through it before design work began. Each row
below is one fault that could be shown with a failing case, the fix that the specification now
carries, and the test or run that covers it. A row whose test is not written yet says so. The
test names are make targets or test cases in this repository.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A host exclusive read retires and sends its nine-flit response, and a device owning read
       then touches the host. With separate class credits the one-flit touch leaves first, so
       the host answers for a line it has not yet received (two owners or a hang).
     - High
     - Recalls travel in RSP. Responses and recalls to one destination keep the slice's issue
       order through the merge and the link, and agents handle them in arrival order.
     - ``make slicever-regress`` test ``grant``; reference-model case ``ref-r1-recall-after-grant``; top-level test ``r1_recall_after_grant`` (``make top-regress``)
   * - R2
     - A command reaches D in the cycle its predecessor's entry writes the SRAM. It merges into
       the retiring entry and the write is lost, or it queues behind a retired entry and hangs.
     - High
     - A retire-held match supplies state only and is never a merge or queue target. A live
       match wins. An entry with waiters passes the line to the oldest one instead of retiring.
     - ``make slicever-regress`` test ``retire`` (every offset around a retirement); pipeline model (``make model``); case ``ref-r2-retire-window``; top-level test ``r2_retire_window``
   * - R3
     - The line is HS. A device owning read is granted DO before a queued host touch runs, and the
       touch then finds DO or I with no legal answer.
     - Medium
     - A touch that finds any state but HS is served as an exclusive read with data.
     - ``make slicever-regress`` test ``touch``; case ``ref-r3-touch-lost-race``; top-level test ``r3_touch_race``
   * - R4
     - A clean castout merged into an entry that waits for a memory acknowledge that never
       comes.
     - High
     - A clean castout lands when it merges, a dirty one on its memory acknowledge.
     - ``make slicever-regress`` tests ``castclean`` and ``collide``; case ``ref-r4-castout-race``; top-level tests ``r4_castout_race`` and ``collide``
   * - R5
     - The histograms counted from reset over a window that the trace could not cover, and a
       register read cost the read-modify-write a sample.
     - Medium
     - Allocations and retirements are traced, the histograms clear on arming, freeze with the
       trace and are read only while frozen.
     - ``make translator-smoke`` test ``trace_test``; top-level test ``r5_histograms``
   * - R6
     - A device full-line write merged into a host read waiting for memory, and the memory data
       then overwrote it.
     - High
     - Device full-line writes are REQ. WB merges only into an entry waiting for that owner's
       writeback.
     - ``make slicever-regress`` test ``wrread``; case ``ref-r6-write-vs-read``; top-level test ``r6_write_vs_read``
   * - R7
     - Eight device writes to host-owned lines filled the WB entries and waited for castouts that
       needed a WB entry.
     - High
     - WB carries only castouts, writebacks and releases, which wait on nothing but memory.
     - ``make slicever-regress`` test ``wbflood``; message model (``make model``); case ``ref-r7-castout-flood``; top-level test ``r7_castout_flood``
   * - R8
     - The link-loss sweep and retire writes raced in the ownership SRAM, storing a dead host's HE
       or overwriting a DO with I.
     - High
     - Every active entry converts the lost side's states at link-down, no write stores them, and
       the sweep drops a write to a word that a retire reached after the sweep read it.
     - ``make slicever-regress`` test ``linkloss``; message model run ``message-linkloss``; case ``ref-r8-link-loss``; top-level test ``linkloss`` (cable pull and companion reset on each link)
   * - R9
     - A register access into a lost link's clock domain never completed, and the frozen trace
       could not be read.
     - Medium
     - Status and counters are mirrored into the register domain. Other accesses are refused
       while the clock is absent or the domain is in reset, and time out after 64 register
       cycles.
     - ``make translator-smoke`` test ``registers_test`` (core access refused during a core reset); link and SDRAM registers are all mirrored, so no access enters those domains
   * - R10
     - A link reset alone cleared the write pointer of a dual-clock FIFO while the core read
       pointer stayed, so the core read 734 stale flits.
     - High
     - Each dual-clock FIFO resets as a unit, and its core port stays not ready until both halves
       are out of reset.
     - ``make linkver-regress`` tests ``companion_reset``, ``cable_pull`` and ``link_reset``; ``make sdram-smoke`` resets in mid-traffic and core resets at every offset of a line write and of a line read; top-level tests ``resets`` and ``core_reset_read_cut``
   * - R11
     - A corrupted idle flit that returned credits was never replayed, and the credits leaked
       until the link hung.
     - High
     - Every header and idle flit carries cumulative acknowledge and credit counts.
     - ``make link-smoke`` (CRC errors on header, data and idle flits, credits settled at the end); ``make linkver-smoke`` test ``crc``; top-level tests ``crc`` and ``r11_credit_leak``
   * - R12
     - A core reset from a register stopped the register clock that had to release it.
     - High
     - The divider resets only at power-on, and a commanded core reset is a stretched pulse.
     - ``make platform-smoke`` test ``tb_resets`` (commanded core reset, register clock keeps running, register access after it)
   * - R13
     - The bridge was put partly on the left edge although the top has room.
     - Low
     - The bridge takes bank 0 and 11 pins of bank 1, the SDRAM 29 pins of bank 1 and 28 of
       bank 2.
     - ``make platform-pincheck`` and ``make platform-pincheck-test``

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A device full-line write waits in its line buffer slot while the host's dirty castout
       merges into the same slot, so memory ends with the castout data and the write is lost.
     - High
     - Data from a castout or recall answer that meets a held full-line write is marked landed
       but never stored. For a masked write, only the bytes outside the mask are stored.
     - ``make slicever-regress`` test ``collide``; case ``ref-review1-castout-into-write``; top-level test ``s1_castout_into_write``
   * - S2
     - A host castout waits behind other castouts while the same host's next read of the line
       reaches the slice first, reads stale memory, and the castout then sets I under a host that
       holds the line exclusive.
     - High
     - Every castout, writeback and release is answered, and the agent sends no further command
       for the line until the answer arrives. A REQ from the side that owns the line is a
       protocol error.
     - cases ``ref-review2-every-command-answered`` (``make refmodel-test``) and its replay in ``make slicever-smoke``; top-level test ``s2_castout_then_read``
   * - S3
     - A clean castout queued behind a device non-caching read and an owning read. The owning read
       touches the host, is told "gone" and waits for the castout, which waits behind it.
     - High
     - A waiting WB command goes ahead of every waiting REQ command, and merges at once into an
       entry that sends a recall to its side.
     - case ``ref-review3-castout-behind-reads`` and its replay in ``make slicever-smoke``; case ``murphi-wb-at-hand-off``; top-level test ``s3_castout_behind_reads``
   * - S4
     - After a pulled cable, a host that kept its cache casts out a line the device has since
       written, and the old data overwrites the new.
     - High
     - Link initialization tells the agent that it owns nothing. A castout or release from a side
       that does not own the line is answered with a protocol error and its data is dropped.
     - case ``ref-review4-castout-after-loss`` and its replay in ``make slicever-smoke``; top-level test ``s4_castout_after_loss``
   * - S5
     - The host link goes down while a host read's snoop is bringing dirty data back from the
       device. The entry retires, the data is lost and the SRAM keeps DO.
     - High
     - A lost side's entry finishes its outstanding recall and memory operations, writes the
       returned data to memory, stores the resulting state and retires without a response.
     - case ``ref-review5-lost-side-snoop`` and its replay in ``make slicever-smoke``; message model run ``message-linkloss``; top-level test ``s5_lost_side_snoop``
   * - S6
     - The only touch and the NAK for it are both corrupted on a quiet link. Idle flits repeat the
       acknowledge, nothing is replayed and the device read waits forever.
     - High
     - Idle flits carry the next sequence number, and a replay timer of 2,048 link cycles replays
       from the oldest unacknowledged packet and counts as a failed replay.
     - ``make linkver-regress`` test ``quiet_nak``; top-level test ``s6_lost_touch_and_nak``

Lane skew
---------

A lane skew test at the pins, on both links, found these.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A lane 6 bit times ahead of lane 0, or lane 0 6 bit times behind the others, inside the
       1.5 link cycles that the deskew step claimed, is deskewed one flit off for some bit
       phases. Word alignment rounds the lane's offset to 2 whole cycles ahead, which needs a
       delay of 4, and the 2-bit delay wraps to 0. Training and INIT flits repeat every flit,
       so the link comes up, and every packet from the partner then fails its CRC.
     - High
     - The range is stated as 4 bit times ahead of lane 0 and 8 behind, delay taps included, a
       limit on the board and cable.
     - ``make linkver-regress`` test ``skew`` (both ends of the range, every lane, both signs,
       both links); test ``skew_symmetric`` keeps the 1.5-cycle range and fails
   * - D2
     - A lane one bit time or more outside the range trains and comes up. Nothing finds it
       before packets fail, and then only as CRC errors and a loss through the replay rule,
       after which the link comes up and fails again.
     - Medium
     - None in this release. No wrong data reaches either side, because every packet fails its
       CRC.
     - ``make linkver-regress`` test ``skew`` (one bit time beyond each end, at each common
       delay, with every delivered message compared)

Found by model checking
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A device full-line write drops a merged host castout and answers it DONE. The host link then
       goes down before the touch answer, the write is answered LINK_ERROR, and both writes are
       lost.
     - High
     - A command into which the lost side's castout has merged no longer waits on that side.
     - Message model run ``message-linkloss``; case ``murphi-wrfull-castout-linkdown``
   * - F2
     - A merged writeback lands after the partition link has retrained, and its DONE reaches a
       device that sent no writeback in its new session.
     - Medium
     - Work accepted from the lost side before the loss never answers that side.
     - Case ``murphi-merged-castout-retrain``
   * - F3
     - A lost device read finishes after the retrain and hands DO to the retrained device, whose
       next owning read then gets PROT_ERROR.
     - High
     - Work of the lost session stores the lost side's states as I, also after the retrain.
     - Case ``murphi-orphan-state-retrain``
   * - F4
     - Two retire-held entries of one line match one command with different states.
     - High
     - A held entry stops matching when D allocates a live entry from it.
     - Pipeline model; case ``murphi-two-held-entries``; a simulation assertion in the slice stops on two held matches
   * - F5
     - A WB command compared in C misses the waiter that became live between C and D, so two live
       entries exist for one line.
     - High
     - Stage C compares waiting entries too.
     - Pipeline model; case ``murphi-wb-at-hand-off``

Found after the design
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A corruption of response data after the slices (in the merge, the link transmitter or the
       link receive buffer) passed every top-level check, because only the slices' outputs were
       compared with the reference model. A netlist that returned wrong data at the pins could
       pass.
     - Medium
     - None needed in the design. Each agent compares every RSP_DATA that reaches it with the
       line that the model predicted for its tag, which the model keeps once a slice has sent
       the response. A recall answer's data goes the other way and is compared with what the
       agent sent where the slice takes it.
     - ``make top-faults`` rows ``merge_data``, ``link_tx_data`` and ``link_rx_data``; every top-level test
   * - V2
     - A core reset in mid-traffic while data packets run on both links, with register reads
       back to back through the reset, was not tested.
     - Medium
     - None needed.
     - Top-level test ``reset_full_links``
   * - V3
     - Thirteen registers of the map (VERSION, SCRATCH, STATUS, both link-down counts,
       PART_LINK_STATUS, PART_REPLAY_TIMEOUTS, the three SDRAM registers and the three error
       counts) were never accessed by a test, and no test checked reset values or the rules for
       writes to read-only and unlisted addresses.
     - Medium
     - None needed in the design. The reference model kept its lost-line counts through a core
       reset while the registers clear, and now clears them too.
     - Top-level test ``register_map``
   * - B1
     - A bridge read of more than 510 words, or a shorter one while earlier answers are still in
       the 511-word answer buffer, fills the buffer before its last word is read. The header
       leaves with status 0, and a later failed access zeroes the rest of the data.
     - Medium
     - Reads above 510 words are bad requests (status 3). A read starts only when the answer
       buffer has room for its header and all N words.
     - ``make bridge-rules-test``: ``read_length_511``, ``read_length_512``, ``read_length_4096``,
       ``trace_length_511``, ``trace_length_4096``, ``hist_length_511``, ``hist_length_2052``,
       ``stalled_host_failing_reads``, ``read_refused_at_word_*``, ``read_timeout_at_word_*``
   * - B2
     - A REG_WRITE is refused as a bad request, and its data words are searched for the request
       mark, so a data word that starts with 0xC7 is served as a request of its own.
     - Medium
     - A REG_WRITE is always N + 2 words long, and a bad one's N data words are dropped.
     - ``make bridge-rules-test``: ``rejected_write_*``, ``rejected_write_mark_at_each_word``,
       ``write_length_4097``, ``write_length_65535``, ``back_to_back_bad_requests``,
       ``random_stalls_mixed``
   * - I1
     - With the SDRAM pin clock 3.0 ns behind the SDRAM clock, write data word 0, whose output
       enable turns on at the same edge, reaches the parts 0.117 ns after their input setup time
       at the slow I/O cell figures, and command setup keeps 0.022 ns.
     - High
     - The pin clock lags by 3.75 ns (``CLKOS2_FPHASE`` 7), which leaves at least 0.633 ns on
       every SDRAM path.
     - The SDRAM interface timing budget in the specification; run record
       ``runs/2026-12-21-io-timing.md``. No simulation can show it, because the models have no
       I/O cell delays.
   * - P1
     - The 1 ms limit for answering the surviving side after a link loss was argued from the
       detection and queueing times, but no test measured it, and no test lost a link while every
       REQ entry of all four slices waited on it under full-rate traffic from the other side.
     - Medium
     - Every link-down of every top-level test opens a watch over the surviving agent's
       outstanding commands, times each answer from the stimulus that caused the loss and fails
       any answer later than 1 ms. On three simulator seeds the worst answer is 46 us after a
       cable pull with 224 commands waiting, and 141 us after garbage on the lanes, where
       detection alone takes 137 us (``runs/2026-12-21-loss-timing.md``).
     - Loss watch in every top-level test (``make top-regress``, ``make top-seeds``); tests
       ``loss_worst_host``, ``loss_worst_device``, ``loss_garbage``, ``loss_short_pull``
       (``make top-rate``); two rows of ``make top-faults``
   * - P2
     - The router shares one register per class, so a message that one slice holds back holds
       every other slice's messages of that class. A slice whose host output is held while it has
       a memory write granted also holds the SDRAM controller's write order, which stops the
       memory traffic of all four slices.
     - Medium
     - None in the RTL. A hold of 5,000 core cycles stops the held class, or the whole card, for
       the length of the hold and no longer. Nothing deadlocks, every command is answered, and
       every window after the release carries 3.45 M line transfers a second or more
       (``runs/2026-12-21-sustained-rate.md``).
     - Test ``rate_hold`` (``make top-rate``)
   * - P3
     - The sustained rate of 2.5 M line transfers a second was last measured through the slices,
       for one random mix, before the router rework.
     - Medium
     - Line transfers are counted at the pins (responses with data taken by the agents, line
       writes at the SDRAM pins) in 20 us windows, and every full-rate window must reach
       2.5 M/s, for random traffic, one slice, same-line collisions and castout floods. The
       worst windows are 3.45, 3.40, 3.66 and 2.92 M/s, the last limited by the SDRAM
       controller's 64-bit core side for writes alone (``runs/2026-12-21-sustained-rate.md``).
     - Tests ``rate_random``, ``rate_one_slice``, ``rate_collide``, ``rate_castout``
       (``make top-rate``)

Link training rules
-------------------

These faults were found by probing the link bring-up and by reading the training rules. Each
row names the ``make linkver-regress`` test that covers it and the check in that test. Every
test named here runs on both links (``runs/2026-12-21-link-gaps.md``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A partner starts training long before the card's receiver runs. Its receive side trains on
       the card's first training flits, it has already sent 4,096, so it moves to INIT at once,
       and the card's receiver, which cannot align on INIT flits, never trains.
     - High
     - The minimum of 4,096 training flits counts from the moment a side's own receive side is
       trained, and a search that has not trained within the minimum restarts the link with a
       break.
     - Test ``bringup_early``: the partner runs 600 us before the card leaves reset, and its
       checks are the link up within 300 us of both ends running and the partner's 4,096
       minimum flits sent after its receive side trained. Every ``loss_*_early`` test starts the
       same way.
   * - L2
     - A side waits in INIT while its partner restarts (a cable pulled during the power-on hold,
       a link reset during the sweep). The partner's training looks like that of a partner still
       in its minimum, so the waiting side ignores it, and the restarted side cannot align on INIT
       flits. The link stays down.
     - High
     - Every restart sends a break of 64 zero flits. A side in INIT that has not had INIT
       searches again on a break and restarts on 32 bad flits in a row or a lost clock. Training
       after a good INIT restarts the side.
     - Test ``restart_in_init``: the card restarts while the partner waits in INIT, and the
       partner restarts while the card waits in INIT. Its checks are the partner's new search
       with no break of its own, and the link up within 300 us with one loss counted.
   * - L3
     - A partner with a running clock sends garbage to an idle link with nothing unacknowledged.
       No replay starts, no training is seen and the clock runs, so the link stays up.
     - Medium
     - An up side that receives no good flit for 4,096 link cycles (34.1 us) goes down with cause
       1. The limit is derived from an assumed bit error rate in the specification.
     - Test ``error_limit``: 1,024 bad idle flits on an idle link with nothing unacknowledged
       take it down with cause 1, within 35.2 us of the first, and 1,023 keep it up. The garbage
       case of ``loss_traffic_early`` and ``loss_traffic_late`` sends random flits on a running
       clock under traffic and checks cause 1 within the error limit.

Review of the link training rules
---------------------------------

The training and restart rules above were reviewed by working cases through them before they
were built (rows T1 to T10), and checked in a Murphi model of both ends of one link (rows M1 to
M3). Rows T6 and T7 were found after that by a Murphi model of both ends, and their cases
are the model's counterexamples. The ``make linkver-regress`` tests named here run on both
links unless a row says otherwise (``runs/2026-12-21-link-gaps.md``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A lane 6 bit times ahead of lane 0, inside the 1.5 cycles that the deskew step claimed, is
       deskewed one flit off. Training and INIT flits repeat every flit, so the link comes up,
       and every packet then fails its CRC.
     - High
     - The range is stated as 4 bit times ahead of lane 0 and 8 behind, delay taps included, as
       a limit on the board and cable. No check finds a lane outside it before packets fail.
     - Test ``skew``: every lane alone 4 bit times ahead of lane 0 and 8 behind, and lanes at
       both ends at once, must train and carry 24 messages each way with no CRC error. One bit
       time beyond either end must never deliver wrong data. Test ``skew_symmetric`` keeps the
       old range of 6 bit times either way as a listed miss.
   * - T2
     - The search time limit of 273 us was twice the partner's guaranteed training. A search that
       restarted inside its steps searched on INIT flits until the limit, and the link came up
       at about 520 us instead of 385 us.
     - Medium
     - The limit equals the minimum, 4,096 flit times.
     - Test ``search_restart``: garbage in the count step restarts the card's search about
       99 us in while the partner goes on to INIT. The checks are the card's break seen 136.5
       to 140 us after its search began and the link up within 437 us of that (137 us and the
       restart's 300 us).
   * - T3
     - Two errors in opposite directions make both sides ignore each other's ``nak`` until a
       replay timer runs out. The false-trip figure of the link error limit left this case out.
     - Medium
     - The derivation includes it. The limit stands and the figure is 4.6e-12 a year.
     - By reading
   * - T4
     - A card in INIT whose core becomes not ready had no rule.
     - Medium
     - The core side gates only the step from the minimum to INIT. A card in INIT goes on.
     - Test ``ready_in_init``: the core becomes not ready while the card waits in INIT. The
       checks are the card still in INIT 20 us later and the link up with the core not ready
       once the partner's minimum ends.
   * - T5
     - A search started again by a break, a long break (a partner held in reset with its clock
       running) and the partner's clock-loss time had no rule.
     - Medium
     - A search started by the end of a break is new and has a new limit. During a break a side
       sends training and its search and limit wait. A side takes the clock as lost after 1 to
       20.5 us.
     - Test ``long_break``: 3 ms of zero words at power-on and 4 ms from an up link. The checks
       are no break from the card and a search time limit that stands still during the zeros,
       and the link up within 300 us of their end. The new search after a break is checked in
       ``restart_in_init``, a loss of each kind during the partner's break in
       ``loss_break_early`` and ``loss_break_late``, and the upper clock-loss time in
       ``cable_pull`` (1,024 core cycles, partition link only). The lower bound of 1 us has no test.
   * - T6
     - The Training section gave the time from the link domains' start to trained receive sides
       as simulated, although the RTL did not yet send a break.
     - Medium
     - The figure is gone from the Training section. The bring-up run measures the card's
       receivers trained at 114.7 and 115.1 us (``runs/2026-12-21-link-restarts.md``).
     - ``make top-bringup``
   * - T7
     - The worked cases started the card's link domain from the partner's clock, kept the card's
       link running during a short pull although loop timing stops it, and compared a restart
       during the sweep with the sweep's end.
     - Low
     - The cases are reworded.
     - By reading
   * - T8
     - A restart was said to start every link register again, but the statistics counts keep
       their values across a loss.
     - Low
     - The statistics counts are excepted.
     - By reading
   * - T9
     - A partner whose words moved sends up to 31 bad flits before its break, so the card can
       reach 32 bad flits before it sees the break and restart too. The rules called this
       impossible, although no livelock follows.
     - Low
     - The claim now says that a side that has just restarted never answers a break.
     - Restart model ``model/restart.m``
   * - T10
     - The break, the search time limit, the minimum and the error limit were each given in three
       or four places.
     - Low
     - The break length, the search time limit and the error limit in link cycles are each given
       once, in the Training step table or in Link error limit, and other sections refer to them.
     - By reading
   * - M1
     - A side in its minimum has received its partner's INIT when the partner restarts. Its
       minimum ends during the partner's break, it enters INIT with the old INIT counted and goes
       up while the partner's receive side is untrained.
     - Medium
     - Covered by the rules as built: from the moment a side sees a break until it ends, it
       sends training and cannot step to INIT, and seeing a break clears the INIT it received.
     - Case ``murphi-link-init-before-break``; restart model ``model/link_restart.m``. Test
       ``init_before_break``: the partner restarts 100, 180 and 250 link cycles before the card's
       minimum ends, and once with the card's core becoming ready 1.2 us into the break. The
       checks are no break from the card, the link up within 300 us only with the partner's
       receive side trained and holding the card's INIT, and no loss counted.
   * - M2
     - Both sides enter INIT together and a burst spoils all 16 of one side's INIT flits. The
       other side has had INIT and has sent 16, so it goes up, and the waiting side takes its idle
       flits as bad flits and restarts after 32. Its break takes the up side down with cause 2, a
       loss counted on a link that never carried a packet.
     - Low
     - INIT carries a bit that says the sender has had INIT. A side goes up once it has received
       a good INIT with the bit set, or a good idle or header flit, and has sent 16 INIT flits
       with the bit set.
     - Case ``murphi-link-init-lost``. Test ``init_lost``: both sides enter INIT together, and a
       burst spoils one side's INIT flits up to the 16th with the had bit, first the card's and
       then those of a partner that follows the had bit. The checks are no restart of either
       side, the link up within 10 us and no loss counted.
   * - M3
     - The card in its minimum has had the partner's INIT. The partner restarts, and a cable
       pull of 2 to 20.5 us hides its whole break. The card keeps its stale INIT, goes up after
       its own 16 INIT flits while the partner searches, and goes down with cause 2 on the
       partner's training.
     - Low
     - A side that receives a training flit while it still sends training no longer counts as
       having had INIT.
     - Case ``murphi-link-break-in-pull``. Test ``break_in_pull``: pulls of 3, 9 and 15 us hide
       the partner's whole break while the card in its minimum holds its INIT. The checks are
       the old INIT dropped on the partner's training, no break from the card, the link up
       within 300 us of the clock's return and no loss counted.

Found by reading the RTL
------------------------

These cases were found by reading the RTL rather than by a failing run. Each now has a test that
forces the pattern or a simulation assertion that stops on it, and each assertion was seen to
stop on a copy of the design without its guard, under a force, or on an input outside the
design's limits.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A slice's message toward a side is still in the slice or the merge when the side's link
       returns. The merge dropped its front while the side was down, so the retrained link
       sends the tail as a new message, and a message whose header had not left reaches the
       retrained agent whole, with data that a new command may have written into its line
       buffer slot. Its sent report can also finish the next command of its entry, which the
       loss work has already finished. The device adapter and the trace keep a message cut by a
       loss open.
     - Medium
     - The merge keeps dropping toward a returned side until the message under way has ended.
       A message that is in a slice's output at the loss gives no sent report, and is dropped
       there if its header has not left. The device adapter and the trace close a message cut
       by a loss.
     - ``make translator-smoke`` tests ``merge_test`` (sides down for a few cycles, gaps inside
       messages), ``adapter_test`` and ``trace_test``; ``make slicever-regress`` test
       ``heldloss`` and a check in every slice test that no sent report reaches a later command;
       top-level tests ``hazard_cut_host`` and ``hazard_cut_device``; a simulation assertion in
       the merge stops on a beat after a dropped front
   * - H2
     - A header with data holds the merge while its slice's read engine serves a memory write
       that waits for another slice's write data, whose read engine serves a message that the
       merge blocks. Seen once as a deadlock of the top-level ``linkloss`` test.
     - High
     - A header with data is shown only once the read engine serves its output.
     - ``make slicever-regress`` test ``engine`` (memory write data held for 20 to 80 cycles);
       top-level test ``hazard_engine_wait`` (the host link's transmit side stopped for 3 us at a
       time in full-rate traffic); a simulation assertion in the slice output stops on a header
       with data shown before its burst is granted
   * - H3
     - A slice output pops a message while the engine has not taken its previous sent report,
       which is overwritten, so the entry never finishes.
     - High
     - None needed. The output leaves its idle state only while no report is waiting, and only
       its own next message can set one.
     - ``make slicever-regress`` test ``sentwait``; a simulation assertion in the slice output
       stops on an overwritten report
   * - H4
     - A slice reports a decision and a retirement in one cycle, and the trace loses the
       retirement and sets ``TRACE_STATUS`` bit 3.
     - Low
     - None needed. Stage D either decides a command or retires an entry in a cycle, and both
       reports are delayed together.
     - A simulation assertion in the slice stops on both reports in one cycle, in every slice
       and top-level test; ``make translator-smoke`` test ``trace_test`` shows the trace's
       handling of the case
   * - H5
     - The slice's acknowledge queue of 16 fills and an acknowledge is lost, so its entry never
       finishes.
     - High
     - None needed. The SDRAM acknowledges at most one line write every 12.8 core cycles,
       acknowledges come first among the engine's events in every cycle that stage D leaves
       free, and a stretch of stage D events is bounded by the entries it can allocate, merge
       into or wake.
     - ``make slicever-regress`` test ``ackrate`` (acknowledges 12 cycles apart while stage D is
       busy); a simulation assertion in the slice stops on a write to the full queue

Found by the seeded regressions
-------------------------------

These cases were found when the slice-level regression ran on further simulator seeds, or by the
directed test written for the first of them. Each is a disagreement between a slice's lost-line
count and the reference model's, with the traffic verdict passing.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The owner's castout merges into the other side's owning read in the first cycle after
       the reader's down input rises. The merge already reads the reader's side as down, yet
       the loss snapshot took the merge as done before the loss, so the read's owning state
       was counted lost. Seen as ``linkloss-1`` on simulator seed 1 (device 25, model 24).
     - Low
     - The snapshot keeps the entry waiting when the merge falls in the loss cycle.
     - ``make slicever-regress`` test ``lossedge`` (the loss cycle in all four pairs of
       ``lossmerge``), ``linkloss-1`` on simulator seed 1
   * - G2
     - An owning read of a line finishes in the loss cycle, and the next command on the line
       hits its held entry one cycle later. The finish counts the line, and the held entry
       still supplies the owner's state, so the decision counts it again.
     - Low
     - A held entry supplies the state that its retirement wrote.
     - ``make slicever-regress`` test ``lossmerge``, loss at offset 0
   * - G3
     - The owner's castout merges into an owning read before the loss while the event engine
       is still on the read's decision. The engine set the read's answer wait again after the
       merge had cleared it, so a loss in the next two cycles counted the owner's line.
     - Low
     - The engine leaves the wait cleared for an entry that a castout has merged into since
       its decision.
     - ``make slicever-regress`` test ``lossmerge``, loss at offsets 5 and 6

Found in the closure runs
-------------------------

These cases came up while the final RTL was run through the full regressions, the seeds and the
data sheets of the parts that the specification names.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The link error limit fired after 1,023 bad flits in a row, not 1,024: the good flit that
       ends in the limit's last cycle cleared the count in the same edge that raised the limit.
     - Low
     - A good flit in the last counted cycle keeps the link, and the specification states that
       1,023 bad flits keep it up and 1,024 take it down.
     - ``make linkver-regress`` test ``error_limit`` on both links
   * - C2
     - The receive buffer's read address depended on the core's ready in the same cycle, so a
       path ran from the link's state through the router and the buffer's issue logic into the
       block RAM address. It was the critical core path of every routed seed, with 1% to 4%
       margin, and seed 3 of one version missed 50 MHz on it.
     - Medium
     - Reads issue from flops alone. A class reads ahead of a flit that waits to land and drops
       a read that another class replaced or that was read ahead of a flit the core left.
     - ``make flow-seeds`` (core clock 56.8 MHz on the routed seeds of commit ``a898b8c``);
       ``make linkver-regress``, ``make top-regress``
   * - C3
     - The SDRAM gaps assumed 15 ns for tRCD and tRP, while the -7 grade of the part that the
       specification's I/O timing cites gives 21 ns. Only the registered activate decision's
       extra cycle kept the part in its limits.
     - Medium
     - ACTIVE to READ or WRITE takes 4 cycles, READ and WRITE with auto precharge to ACTIVE 11
       and 13, and the precharge waits 3. The SDRAM model checks the data sheet's figures.
     - ``make sdram-smoke`` and every top-level test, through the SDRAM model's tRCD, tRP and
       tRC checks; ``make tbmodels-test`` shows each check failing on a bad sequence
   * - C4
     - A commanded core reset lasts 16 core cycles, less than one bridge round trip, so the
       tests that read registers after the RESET write's answer stopped meeting the reset once
       the bridge FIFOs published a cycle later, and no access was seen refused.
     - Low
     - The tests queue their reads behind the RESET write in one stream and check that some are
       refused and every later one served.
     - Top-level tests ``resets``, ``reset_full_links`` and ``register_map``
   * - C5
     - A histogram's read-modify-write ran from the block RAM output through the adder back to
       its write data, and the trace missed its out-of-context target (62.2 MHz against 67).
     - Low
     - The block RAM output is registered before the adder, and an update one or two cycles
       ahead on the same bin passes its count on.
     - ``make trace-ooc``; ``make translator-smoke`` test ``trace_test`` (one bin updated on
       consecutive cycles); top-level test ``r5_histograms``
   * - C6
     - The retire decision of stage D drove the address, data and write enables of all sixteen
       ownership blocks through the port they share with the sweep. With the slice's area grown
       by the answer address store, the slice missed 67 MHz out of context on seed 1
       (57.48 MHz), on the path from the decision to a block's write enable.
     - Low
     - The sweep writes only in cycles where stage D holds no command, so the address and data
       follow stage D's valid and the decision reaches each write enable through one gate.
     - ``make slice-ooc`` on seeds 1 to 4; ``make slicever-regress``

Found at the pins of the top level
----------------------------------

Rows P1 to P3 were found by driving the card at its pins and reading the answers against the
interface, and each has a top-level test that failed before the fix. Row P4 was found by reading
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The slice matched a recall answer on its tag, its side and the recall phase read from the
       entry records, which are not reset. After a core reset, answers that the device held for
       snoops from before the reset wrote the device's old data over the host's later writes,
       or served reads that the reset had cleared, and were not counted as protocol errors.
       After power-up any tag could match an entry whose record powered up in the recall phase.
     - High
     - An answer acts only on an entry that was live when the answer entered the event engine,
       so every other answer is dropped and counted in ``PROTOCOL_ERRORS``.
     - Top-level tests ``stray_recall_answer`` and ``stray_power_up``
   * - P2
     - The host output filled bits 37 to 19 of every answer's address from the current
       ``HOST_WINDOW_BASE``, so a base written while commands were in flight changed the address
       fields of their answers.
     - Medium
     - Each slice keeps the upper address bits of the host message that an entry answers, its
       own command or a host castout merged into it, and the answer carries them.
     - Top-level test ``window_base_answers``
   * - P3
     - A NAK replay waited for the packet that the card was sending, so its idle flit came up to
       13.75 flit times after the end of the partner's nak, against the card's 11.
     - Medium
     - A NAK replay cuts the packet being sent: its remaining data flits go out as idle flits,
       followed by the replay's idle flit. The replay starts 5.63 to 5.75 flit times after the
       nak. The card's own nak waits for the packet being sent, because the partner reads the
       flits after a header as data, and comes up to 12.75 flit times after a bad unit against
       the 13 of the specification's *Link error limit*.
     - Top-level tests ``nak_replay_time`` and ``nak_send_time``
   * - P4
     - A header of class 3 read its ring's room past the end of the three-class vector, which
       synthesis folded onto the RSP ring, so its packet could be written over the start of the
       REQ ring while RSP had room. Found by reading the RTL.
     - Low
     - Class 3 reads no room, so its packet is never written.
     - Not covered by a test: simulation does not show the out-of-range read as synthesis
       builds it
