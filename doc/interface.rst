=====================
Sora-BTAG interface
=====================

``sora_btag`` takes one track word per cycle from the adjacent sorter,
returns one score word per jet to the global-trigger interface, passes the
512-bit track-finder stream through with two cycles of latency, and loads
its weights over an 8-bit register ring on its own clock. This document
gives everything that you can see at those ports, with the outcome wherever
two requests meet. The function behind the ports, the schedule and the
derivations are in the Sora-BTAG specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 18 10 38

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Notes
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - 1.0 ns; 10.0 ns in shift mode
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - 10.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - active low, synchronized to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - active low, synchronized to ``ring_clk``
   * - ``trk_valid``
     - in
     - 1
     - core
     - west
     - input delay 400 ps
   * - ``trk_data``
     - in
     - 80
     - core
     - west
     - input delay 400 ps
   * - ``bus_in``
     - in
     - 512
     - core
     - west
     - input delay 450 ps
   * - ``bus_out``
     - out
     - 512
     - core
     - east
     - output delay 450 ps
   * - ``score_valid``
     - out
     - 1
     - core
     - east
     - output delay 550 ps
   * - ``score_data``
     - out
     - 32
     - core
     - east
     - output delay 550 ps
   * - ``score_err``
     - out
     - 3
     - core
     - east
     - output delay 550 ps
   * - ``ring_shift``
     - in
     - 1
     - ring
     - north
     - input delay 4 ns
   * - ``ring_din``
     - in
     - 8
     - ring
     - north
     - input delay 4 ns
   * - ``ring_dout``
     - out
     - 8
     - ring
     - north
     - output delay 4 ns
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - north
     - chains 0 to 4 on ``core_clk``, 5 to 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - shift
     - north
     - low in the RTL until the chains are stitched

Every delay counts from the mean clock arrival at the block's registers.
In shift mode every port has 4 ns in and out. Pins are on M4 and M6 on the
west and east edges. On the north edge, ``core_clk``, ``core_rst_n`` and
``scan_en`` are on M5, and the ring pins, ``ring_rst_n`` and the scan pins
alternate between M5 and M7. The supply pins ``VDD`` and ``VSS`` are the
M9 straps.

Track input
===========

A word is a cycle with ``trk_valid`` high. There is no backpressure, and
every word is either taken or dropped.

.. list-table:: Track word ``trk_data``
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Format
   * - [8i+7:8i]
     - feature ``f_i``, i = 0 to 7
     - signed Q3.4
   * - [66:64]
     - jet slot
     - 0 to 7
   * - [70:67]
     - rank
     - 0 to 11, sorted by impact-parameter significance
   * - [71]
     - first-of-event
     - 1 on the first word of an event
   * - [79:72]
     -
     - sent as zero, not read

The block is built with ``LANES`` = 4, so a step takes ``P`` = 4 cycles
and the event period ``EP`` is 400 cycles (200 at 8 lanes). The first word
of an event must carry the first-of-event bit. If it is in cycle ``s``,
every other word of the event must follow it in cycles ``s + 1`` to
``s + EP - 1``. A word in cycle ``s + EP`` is outside the window. A window,
its early close at ``EP - 2P`` to ``EP - 1`` cycles (392 to 399), and the
three errors are defined in the Sora-BTAG specification, Event framing and
errors.

Scores
======

Each event that closes yields exactly 8 score words, jet 0 first, one every
``P`` cycles. With the window closing in cycle ``c``, jet ``j``'s word has
``score_valid`` high in cycle ``c + D + P j``, where ``D`` is 375 at 4 lanes
(``c + 375 + 4j``) and 196 at 8 lanes.
``score_data`` is zero in every cycle in which ``score_valid`` is low.

.. list-table:: Score word ``score_data``
   :header-rows: 1
   :widths: 18 32 50

   * - Bits
     - Field
     - Format
   * - [7:0]
     - b score
     - signed 8-bit
   * - [15:8]
     - c score
     - signed 8-bit
   * - [23:16]
     - light score
     - signed 8-bit
   * - [26:24]
     - jet slot
     - 0 to 7
   * - [27]
     - first jet of the event
     - 1 for jet 0
   * - [31:28]
     - track count of the jet
     - 0 to 12, valid slots received

.. list-table:: ``score_err`` (sticky, cleared only by core reset)
   :header-rows: 1
   :widths: 10 35 55

   * - Bit
     - Name
     - Set by
   * - 0
     - stray word
     - a word outside any window, or with rank above 11. Words that are
       dropped after an error or a core reset set no bit 0, and neither
       does a first-of-event word that error 1 or 2 drops.
   * - 1
     - early event
     - a first-of-event word less than ``EP - 2P`` cycles (392) after the
       open window opened
   * - 2
     - ring conflict
     - a first-of-event word while the ring is loading or within its guard,
       or a ring load while an event is in flight

A bit shows on ``score_err`` two cycles after the word that sets it. A
ring conflict of the second kind shows within 6 core cycles of the first
shifting edge. Every bit stays set until a core reset.

Bus
===

``bus_out`` in cycle ``n`` equals ``bus_in`` of cycle ``n - 2``. It is not
gated, checked or reset other than by core reset.

Configuration ring
==================

The ring is 465 byte registers on ``ring_clk``. ``ring_shift`` and
``ring_din`` are sampled on the rising edge of ``ring_clk``. On each edge
with ``ring_shift`` high, every byte moves one position toward
``ring_dout``, and ``ring_din`` enters position 0. ``ring_dout`` always
shows position 464, so it changes just after each shifting edge.

To load, you hold ``ring_shift`` high for 465 consecutive edges and drive
the bytes in the order 464, 463 and so on down to 0. The byte map is in the
Sora-BTAG specification, Configuration ring. During those 465 shifts the
old contents come out on ``ring_dout`` in the same order, 464 first, sampled
before each edge. To read the ring without changing it, feed ``ring_dout``
back into ``ring_din`` for 465 shifts. A read-back counts as a load.

The core accepts a first-of-event word only when the ring has been idle for
a guard time. The flag falls one ring cycle after the last shift, and the
guard opens up to 36 core cycles later, so you must leave at least 50 ns
between the last shifting edge and the next first-of-event word. A gap in
``ring_shift`` during a load lets the flag fall, and an event that the core
accepts after such a gap runs with a partial configuration.

The flag falls only on a rising edge of ``ring_clk`` with ``ring_shift``
low. ``ring_clk`` may stop between loads, but only after such an edge has
followed the last shift. If the clock stops right after the last shifting
edge, the flag stays high, and every first-of-event word is dropped with
bit 2 until the clock runs again.

Resets at the ports
===================

Cycle numbers count edges of the reset's own clock. If a reset pin is
sampled low in cycles ``a`` to ``b - 1``, its inside reset is asserted in
cycles ``a + 2`` to ``b + 1``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - What you see
   * - Core
     - Track words from cycle ``a + 1`` up to the first first-of-event word
       from cycle ``b + 2`` on are dropped without an error. A word in cycle
       ``a`` is still classified, and an error bit that it sets shows in
       cycle ``a + 2`` only. No score word
       leaves after cycle ``a + 2`` for the events that were in flight.
       ``score_err`` reads zero from cycle ``a + 3``. ``bus_out`` is zero in
       cycles ``a + 3`` to ``b + 3``, so ``bus_in`` of cycles ``a + 1`` to
       ``b + 1`` is lost. The ring is not affected.
   * - Ring
     - Shifts in cycles ``a + 2`` to ``b + 1`` are ignored and the bytes
       keep their values. The flag is low from cycle ``a + 3``. A shift in
       cycle ``b + 2`` is taken. The core is not affected, except that a
       load in progress stops.

The minimum lengths are 48 core cycles for ``core_rst_n``, alone or
together with the ring reset, and 4 ring cycles for ``ring_rst_n``. With these
lengths, a first-of-event word in cycle ``b + 2`` of the core reset is
accepted, as long as no load is under way.

Scan
====

In shift mode you hold ``scan_en`` high and both reset pins high, and run
both clock ports at 10 ns. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 4 shift on ``core_clk`` and chains 5 to 7 on
``ring_clk``. The chains' balance and inversions are in the Sora-BTAG
specification, Scan.

Once ``scan_en`` has been high with the clocks running, even briefly, every
flop, the ring bytes included, holds shift data. You must then reset both
domains at their minimum lengths and load the ring before the next event.

The four SRAM macros are neither read nor written while ``scan_en`` is high
(Sora-BTAG design review, finding R13).

.. list-table:: SRAM macros by mode
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``scan_en`` high (shift)
     - ``scan_en`` low (functional or capture)
   * - Chip and write enables (``ce_in``, ``we_in``, ``ren_in``,
       ``wen_in``)
     - held low
     - from the flops of the track input, the engine and the head
   * - Contents
     - kept
     - written as the flops select, so a capture cycle can overwrite any
       word
   * - Outputs
     - undefined (the behavioural models hold the last word read)
     - undefined until the first read after shift, then the last word read

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Two words for one slot (jet, rank) in one window
     - The later word wins. No error.
   * - A first-of-event word inside an open window, 392 to 399 cycles after
       it opened
     - The open window closes early, and the word opens the next window in
       the same cycle.
   * - A first-of-event word less than 392 cycles after the open window
       opened
     - Error 1. The word and every later word up to the next accepted
       first-of-event are dropped. The open window closes on its timer and
       yields its 8 scores.
   * - A first-of-event word while the ring flag is high or the guard is
       closed
     - Error 2. The new event is dropped. If the word closes a window
       early, that window still closes. If it also meets error 1, both bits
       are set.
   * - A ring load against an event in flight, with its first shift
       between the event's first word and the cycle before its last score
       word
     - Error 2. Every event in flight still leaves 8 words at their normal
       cycles. The scores (bits 23 to 0) are undefined. The jet, first-jet
       and track-count fields stay correct.
   * - A load whose first shift comes in cycles ``S_7`` to ``S_7 + 16`` of
       the last event, where ``S_7`` is the cycle of its last score word
     - The scores are correct. Whether bit 2 is set is free.
   * - The head and the engine on the state-memory read port
     - Never in one cycle, by schedule. An assertion holds it.
   * - A window write and an engine read on one track buffer
     - Never in one cycle, because the buffers alternate and the engine
       finishes its reads 4 cycles before the next-but-one window writes.
       An assertion holds it.
   * - A write and a read of one state-memory address in one cycle
     - Never, by schedule. The memory model flags it.
   * - A core reset (``core_rst_n`` sampled low from cycle ``a``) against a
       track word
     - A word from cycle ``a + 1`` on is dropped without an error. A word in
       cycle ``a`` is still classified, and an error bit that it sets shows
       in cycle ``a + 2`` only.
   * - A core reset against a bus word or a score word
     - The transfer is dropped. No error.
   * - A ring reset against a shift
     - The shift is ignored. No error.
   * - Track words after a core reset, before the first first-of-event word
     - Dropped silently.
   * - A core reset while the ring loads
     - The load goes on. A first-of-event word before the guard opens is
       error 2.
   * - An error and a core reset in one cycle
     - An error bit that a word in cycle ``a`` sets shows in cycle ``a + 2``
       only. From cycle ``a + 1`` on the reset wins and no bit is set.
   * - Scan shift (``scan_en`` high) against a memory access that the
       shifted flops would request
     - No access is made, and every memory word keeps its value.
