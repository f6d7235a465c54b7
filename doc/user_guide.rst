Coherence translator prototype: user guide
==========================================

The prototype carries the accelerator's coherence translator on one ECP5 LFE5U-85F. The host
emulation board connects through the host link on the left edge, the compute partition board
through the partition link on the right edge, and a host computer reaches the registers and the
trace over the USB bridge. This guide tells you how to bring the card up, how to read its state
and its trace, and what you see when a link is lost or a domain is reset. The port behaviour in
full is in the *Coherence translator prototype: interface* document, and the design in the
*Coherence translator prototype: specification*.

Building and programming
------------------------

The bitstream is built from the checkout with the installed open-source flow:

::

   make flow-pnr SEED=n     # synthesis, place and route of seed n
   make flow-bit SEED=n     # build/flow/seedn/chagres.bit

The README names the released seed and the clock figures that its routing met. Load
``chagres.bit`` into the FPGA's configuration memory with the board's JTAG programmer, or write
it into the configuration flash on bank 8 so that the card configures itself at power-up. No
other file is needed: the constraints, the PLL settings and the power-on values of every
register are in the bitstream.

Clocks the card needs
---------------------

=================================== ========= ======================================================
Clock                               Frequency Where it comes from
=================================== ========= ======================================================
Board oscillator (``clk_osc``)      25 MHz    The card's own oscillator, on the PLL's dedicated pin
Host link clock (``host_rx_clk``)   240 MHz   Forwarded by the host emulation board with its lanes
Partition link clock                240 MHz   Forwarded by the compute partition board
(``part_rx_clk``)
Bridge clock (``usb_clk``)          100 MHz   The FT601 bridge chip, once the card releases its reset
=================================== ========= ======================================================

The card derives the 50 MHz core clock, the 25 MHz register clock and the 125 MHz SDRAM clocks
from the oscillator through one PLL. Each link's 120 MHz fabric clock is divided from its
forwarded clock, and the card transmits on that clock, so a link whose partner stops its clock
stops in both directions.

Bring-up
--------

After configuration the card runs this sequence by itself. The status lights show its progress.

1. The PLL locks (light 0). Power-on reset holds the core, the register bus, the SDRAM and the
   bridge for 2^16 core cycles (1.31 ms) after the lock and after the reset button is released.
2. The bridge chip is held in reset for a further 20.5 us (``usb_reset_n`` low) and then starts
   its clock. From here on the registers answer over USB.
3. The core leaves reset and clears the ownership SRAM to I (164 us). Light 5 is lit while the
   core is in reset.
4. The SDRAM is initialized (200 us of NOP, precharge, refreshes and the mode register). Light 3
   then comes on.
5. Each link trains as soon as its partner sends training and its forwarded clock runs, also
   during the power-on hold. It sends INIT once the core is out of reset and the SRAM clear has
   finished, and comes up when both ends have exchanged INIT (light 1 for the host link, light 2
   for the partition link).

Light 7 blinks at about 0.4 Hz while the core clock runs, and light 6 shows a register access in
the last 80 ms.

Check the card with these reads:

============================ ============================ =============================================
Register                     Expected after bring-up      If not
============================ ============================ =============================================
``ID`` (0x00000)             0x43545052                   Wrong bitstream, or the bridge is not running
``VERSION`` (0x00001)        0x00010000                   Older bitstream
``STATUS`` (0x00005)         0xAF: bits 0 to 3, 5 and 7   See the bit that is clear below
``HOST_LINK_STATUS`` (0x20)  0x1F (up, state 7, clock)    Training state in bits 3 to 1 shows where
                                                          training stopped
``PART_LINK_STATUS`` (0x30)  0x1F                         As for the host link
``SDRAM_STATUS`` (0x40)      Bit 0 set, bit 1 clear       Bit 1 means a refresh came late
============================ ============================ =============================================

After a press of the reset button or a loss of PLL lock, ``SDRAM_STATUS`` bit 1 is set,
because the parts are not refreshed while power-on reset holds the SDRAM domain. A commanded
SDRAM reset (``RESET`` bit 3) clears it.

A link that stays in state 0 has no forwarded clock. One that stops in states 1 to 3 cannot
centre, align or deskew its lanes, which points at the cable or at lane skew beyond the range of
the specification's *Receive clocking and centring*. One that stays in state 5 or 6 is trained
but has not received INIT from its partner.

Write ``HOST_WINDOW_BASE`` (0x00008) before the host sends commands. It gives bits 44 to 26 of
the host byte address of the 64 MB window, and a host command outside the window is answered
with ADDR_ERROR. The base is cleared only at power-on, so it survives a core reset.

Register access
---------------

Every request over the bridge gets exactly one answer. The answer's status tells you whether the
access took place:

====== ============================================================================
Status What to do
====== ============================================================================
0      The access took place
1      A core register did not answer in time. Read ``STATUS`` and retry
2      The core was in reset. Wait until ``STATUS`` bit 8 clears and retry
3      The request was malformed or out of range, and nothing was accessed
4      A trace or histogram read while the trace is not frozen
====== ============================================================================

Registers in the register domain (``ID``, ``VERSION``, ``SCRATCH``, ``RESET``, ``STATUS``,
``HOST_WINDOW_BASE``) always answer. The link and SDRAM registers are mirrors, so they answer
also while their link is down or their domain is in reset, and keep their last values then. A
mirrored value can be about 30 core cycles old. The limits on the length of a request are in the
interface document, *USB bridge protocol*.

``scripts/host/chagres_usb.py`` speaks the bridge protocol from the host computer. Its help text
lists the commands.

Trace and histograms
--------------------

The trace records commands, responses, recalls, castout merges, tracker allocations and
retirements, link events and commanded resets, 4,096 entries deep. The histograms count tracker
occupancy per slice and command latency per class over exactly the traced window.

To take a trace:

1. Stop traffic, or keep the slices idle, and read ``SLICE_OCCUPANCY`` if you want to recompute
   the occupancy histograms yourself.
2. Write 1 to ``TRACE_CONTROL`` bit 0 (arm). The trace and the histograms clear in 1,024 core
   cycles (20.5 us) and then start capturing, with the time field counting from 0.
3. Run the traffic you want to see.
4. The trace freezes by itself on a link loss or on any event that ``PROTOCOL_ERRORS`` counts,
   or when you write 1 to ``TRACE_CONTROL`` bit 1 (trigger). ``TRACE_STATUS`` bit 1 tells you
   that it has frozen, and bits 7 to 4 why.
5. Read the trace with TRACE requests (12,288 words) and the histograms with HIST requests
   (2,052 words). Reads while the trace is not frozen answer status 4.

If ``TRACE_STATUS`` bit 2 (wrapped) is set, the oldest entry is at the next write index in bits
27 to 16. If bit 3 (events lost) is set, an event could not be written, and the histograms can
no longer be recomputed from the trace. The entry format, the event codes and the rules for
recomputing each histogram from the trace are in the interface document, *Trace* and
*Histograms*. A core reset clears the trace, so read it before you reset the core.

Link loss
---------

The card declares a link down when its forwarded clock stops for 20.5 us, when eight replays in a
row fail, when training arrives in place of flits (the partner was reset), or when you reset the
link from ``RESET``. The specification's *Link loss* gives every cause with its detection time.
When a link goes down you see:

* ``STATUS`` bit 0 or 1 clears, and ``HOST_LINK_DOWNS`` or ``PART_LINK_DOWNS`` counts once.
* The trace freezes with trigger cause 1 (host link) or 2 (partition link), if it was armed.
* ``HOST_LOST_LINES`` or ``PART_LOST_LINES`` adds the lines that the lost side owned (HE for the
  host, DO for the device). Memory keeps the last data written to it, so a lost side's modified
  data that never reached the card is gone.
* Every command of the surviving side that waits on the lost side is answered with LINK_ERROR
  within 1 ms of the loss, and ``LINK_ERRORS`` counts it. Every other command of the surviving
  side completes normally.
* Commands of the lost side are finished inside the card without a response.
* ``STATUS`` bit 4 (sweep busy) is set while the slices convert the lost side's states in the
  ownership SRAM to I, about 170 us. It is also set while they clear the SRAM after a core
  reset.

The link retrains as soon as the partner sends training again with its clock running, and comes
back up once the sweep has finished. After every link initialization the partner owns nothing
and must drop every line it held before the loss. A castout or release of such a line is
answered with PROT_ERROR.

Resets
------

Write a 1 to a bit of ``RESET`` (0x00004) to reset one domain alone. The others keep running.

===== ============== ==================================================================================
Bit   Domain         What you see
===== ============== ==================================================================================
0     Core           Both links go down and retrain, every command in flight is dropped without an
                     answer, the ownership SRAM is cleared to I, and the trace, the core counters
                     and the link counters clear. Core registers answer status 2 until the reset
                     ends. ``SCRATCH``, ``HOST_WINDOW_BASE`` and memory contents are kept
1     Host link      The host link goes down as on a loss (see above) and retrains
2     Partition link The partition link goes down as on a loss and retrains
3     SDRAM          The controller finishes every command it accepted, reinitializes the parts and
                     then serves the held commands. Memory contents are kept. ``SDRAM_READS`` and
                     ``SDRAM_WRITES`` restart from zero
4     Bridge         The bridge and the FT601 restart. The answer to this write never arrives, so
                     reopen the USB device
===== ============== ==================================================================================

The reset button on the board, or a loss of the PLL lock, resets everything and runs the whole
bring-up again. Power-on reset also clears ``SCRATCH`` and ``HOST_WINDOW_BASE``.

Known limits
------------

The README lists every open item with its cause. The ones that change how you use the card are:

* Byte-masked partial-line writes (WR_MASK) are answered with PROT_ERROR in this release.
* The figures for the I/O timing of the SDRAM, the bridge chip and the LVDS lanes that the data
  sheets do not give are assumed; the specification marks each one.
* The SDRAM controller is timed for the -7 grade of the AS4C16M16SA (tRCD and tRP of 21 ns, CAS
  latency 3 at 125 MHz). A slower part needs the gaps of the specification's SDRAM section
  changed.
* The cable and board must keep every lane of a link within 4 bit times ahead of lane 0 and 8
  behind, delay taps included. A lane outside that range trains but then fails every packet's
  CRC, and the link goes down after eight failed replays.
* A commanded core reset lasts 16 core cycles. Core register reads that reach the register bus
  during it are refused with status 2, so send the next access after the RESET write's answer,
  or retry a refused one.
