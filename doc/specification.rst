=========================
Sora-BTAG specification
=========================

Sora-BTAG is the recurrent b-tagger of the Level-1 track trigger correlator.
For each event it reads the tracks of up to eight jets, runs a gated
recurrent network with ternary weights over each jet's tracks in rank order,
and returns three signed 8-bit flavor scores (b, c, light) per jet. It also
carries the track finder's 512-bit stream to the vertex finder through two
register stages.

The block is one flat ASAP7 macro, ``sora_btag``, closed at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C). It holds about 50,000 placed instances
(estimate) and four SRAM macros. The ports and visible registers are listed
in the Sora-BTAG interface. This document fixes the function bit for bit,
the cycle schedule, the resets, clocks, scan and the floorplan, and derives
the main sizes and margins.

RTL freeze. The RTL was frozen at commit ``6837891`` (the weight select
registers), with ``LANES = 4`` and the outline under Floorplan. From then
on an RTL change needs a reason from a report, a review finding or a
failing test, and its commit message gives that reason. Four such changes
followed. Three are for the stage-slack report (see Pipeline stages), the
re-cuts of the recurrence stages at commits ``71a2ce1``, ``d8f8536`` and
``f0c7650``. The fourth, at commit ``fa8f28d``, holds the memory
enables low in scan shift (Sora-BTAG design review, finding R13, see Scan).
Its functional mode is proven equivalent to ``f0c7650`` (runs record R26).
The RTL is frozen at ``fa8f28d``.

Normal operation
================

The trigger time-multiplexes eight chips, so this block sees one event every
200 core cycles (sixteen chips and 400 cycles at the 4 lanes that the block
is built with, see below). The track sorter sends one 80-bit word per cycle,
with no backpressure. A first-of-event word opens a window of one event
period. Every word in the window is written into one of two track buffers at
address {jet, rank}, and a valid map records which of the 96 slots (8 jets
by 12 ranks) received a word. When the window closes, the event passes to
the engine and the next window fills the other buffer.

The engine computes one step (jet j, rank k) per ``P`` cycles, with ``LANES``
hidden units per cycle. Jets are interleaved, so each jet returns every
``8P`` cycles, and one event's 96 steps take 192 of its 200 cycles at
``LANES`` = 8. At ``LANES`` = 4 they take 384 of its 400 cycles. The
hidden state of every jet lives in two register-file macros. After rank 11
the dense head reads each jet's final state and sends its score word. The
scores of an event leave at fixed cycles after its window closes.

.. list-table:: Sizing parameters
   :header-rows: 1
   :widths: 30 15 15 40

   * - Parameter
     - 8 lanes
     - 4 lanes
     - Meaning
   * - ``LANES``
     - 8
     - 4
     - hidden units computed per cycle (RTL parameter)
   * - ``P`` = 16 / ``LANES``
     - 2
     - 4
     - cycles per step
   * - ``EP`` = 100 ``P``
     - 200
     - 400
     - event period and window length, in core cycles
   * - Early-close age ``EP`` - 2 ``P``
     - 196
     - 392
     - youngest window that a first-of-event word may close
   * - ``D``
     - 196
     - 375
     - score delay after the window closes (Score timing)
   * - Event bound
     - 440
     - 840
     - first track in to last score out

``LANES`` = 8 was planned. The setting is chosen at the first placement as
whichever of the two counts of placed instances lies nearer 50,000. The
first placements gave 100,827 instances at 8 lanes and 65,865 at 4, so the
block is built with ``LANES`` = 4. For 4 lanes the requirements move the
system to 16-way multiplexing, so the block sees one event every 400
cycles and must sustain the event's 96 steps in each 400-cycle period,
which is 48 steps per 200 cycles. They set the event bound, first track in
to last score out, at 840 cycles. Everything below is written for both
settings, with figures for 8 lanes unless the 4-lane figure is given beside
it.

Function and number formats
===========================

All arithmetic is on integers. The formats only say how a value is read.
``sat_n(v)`` clamps ``v`` to [-2^(n-1), 2^(n-1) - 1]. ``>>>`` is an
arithmetic right shift, which rounds toward minus infinity. Every narrowing
saturates, and every product is exact before it is rounded.

Ternary weights use 2-bit codes: ``01`` is +1, ``11`` is -1, ``00`` and
``10`` are 0.

Gate rows
---------

Each of the 16 hidden units ``i`` has three gate rows ``g`` (z, r and n).
Each row has 8 input weights ``W``, 16 recurrent weights ``U``, a signed
8-bit bias ``b`` and an unsigned 4-bit right shift ``s`` (0 to 15). A step
takes the features ``x[0..7]`` (signed Q3.4) and the state ``h[0..15]``
(signed Q0.7).

.. list-table:: One step of unit i
   :header-rows: 1
   :widths: 22 48 30

   * - Quantity
     - Definition
     - Width and range
   * - Input sum ``X``
     - sum over k of ``W_k x_k``, plus ``b``
     - 12 bits, never saturates (at most 1,152 in magnitude)
   * - Recurrent sum ``R``
     - sum over j of ``U_j h_j``
     - 13 bits before saturation
   * - z and r pre-activation
     - ``p = sat12(X + R)``
     - 12 bits
   * - z and r gate input
     - ``q = sat8(p >>> s)``
     - 8 bits, read as Q3.4
   * - z and r gates
     - ``128 + T(q)`` (sigmoid)
     - unsigned 8 bits, 1 to 255, read as Q0.8
   * - n input part
     - ``a = sat8(sat12(X) >>> s)``
     - 8 bits
   * - n recurrent part
     - ``v = sat8(sat12(R) >>> s)``
     - 8 bits
   * - Reset product
     - ``rv = sat8((r * v + 128) >>> 8)``
     - 17-bit exact product, result -127 to 127
   * - Candidate input
     - ``c = sat8(a + rv)``
     - 8 bits, read as Q2.5
   * - Candidate
     - ``n = T(c)`` (tanh)
     - -127 to 127, Q0.7
   * - Difference
     - ``d = h_i - n``
     - 9 bits, -255 to 254, never saturated
   * - Update product
     - ``u = (z * d + 128) >>> 8``
     - 8-bit unsigned by 9-bit signed, 17-bit exact product, ``u`` from
       -254 to 253
   * - New state
     - ``h'_i = sat8(n + u)``
     - 8 bits, Q0.7

In each row, ``s`` is that row's own shift. The z and r rows use their own
bias inside ``X``. The n row's bias is in its input part ``a`` only.

The difference ``h - n`` is kept at 9 bits, so the update product is 8-bit
unsigned by 9-bit signed (Sora-BTAG design review, R9). With ``h`` = 127,
``n`` = -127 and ``z`` = 255 the result is 126. A difference saturated to
8 bits would give 0.

Null steps and rank 0
---------------------

A slot (jet, rank) that received no word in the event is a null step, and
its result is the carried state, ``h' = h``. At rank 0 the carried state is
zero, so a valid rank-0 track computes with ``h`` = 0 and a null rank-0 step
gives ``h'`` = 0. A jet with no tracks therefore ends with a zero state, and
its scores are the head's response to zero.

Curve T
-------

Sigmoid and tanh share one odd curve ``T`` with 8 segments and power-of-two
slopes, so it needs shifts and adds only. The magnitude is taken on 9 bits,
so an input of -128 gives ``m`` = 128 and does not wrap.

::

   m = |v|                       (9 bits, 0 to 128)
   k = min(m >> 4, 7)            (segment)
   e = m - 16k                   (0 to 16)
   Tpos(m) = 128 - (128 >> k) + ((4e) >> k)
   T(v) = Tpos(m) if v >= 0, else -Tpos(m)

.. list-table:: Segments of Tpos
   :header-rows: 1
   :widths: 15 25 30 30

   * - k
     - m
     - Tpos(m)
     - Output range
   * - 0
     - 0 to 15
     - 4e
     - 0 to 60
   * - 1
     - 16 to 31
     - 64 + 2e
     - 64 to 94
   * - 2
     - 32 to 47
     - 96 + e
     - 96 to 111
   * - 3
     - 48 to 63
     - 112 + (e >> 1)
     - 112 to 119
   * - 4
     - 64 to 79
     - 120 + (e >> 2)
     - 120 to 123
   * - 5
     - 80 to 95
     - 124 + (e >> 3)
     - 124 to 125
   * - 6
     - 96 to 111
     - 126
     - 126
   * - 7
     - 112 to 128
     - 127
     - 127

The sigmoid is ``128 + T(q)`` (1 to 255) and the tanh is ``T(c)`` (-127 to
127). ``T`` is odd, so ``T(-v) = -T(v)`` exactly.

Dense head
----------

After rank 11 the head takes the final state ``h`` of a jet.

- ReLU rows ``j`` = 0 to 15: ``p = sat12(sum over i of U_ji h_i + b_j)``,
  ``y_j = max(0, sat8(p >>> s_j))``, so ``y_j`` is 0 to 127.
- Score rows ``t`` (0 = b, 1 = c, 2 = light):
  ``p = sat12(sum over j of V_tj y_j + b_t)``, ``score_t = sat8(p >>> s_t)``.

The NumPy model (``model/btag_model.py``) follows these rules bit for bit,
and the bench compares every score word with it.

Configuration ring
==================

The weights, biases and shifts are 465 bytes in a chain of byte registers
on ``ring_clk``. On each rising edge of ``ring_clk`` with ``ring_shift``
high, and the ring's synchronized reset not asserted, every byte moves one
place: position 0 takes ``ring_din`` and position ``i`` takes position
``i - 1``. ``ring_dout`` shows position 464 at all times. After 465 shifts
the first byte sent sits at position 464, so a loader sends byte 464 first
and byte 0 last. The same 465 shifts bring the old contents out on
``ring_dout``, byte 464 first. The ring bytes have no reset.

.. list-table:: Byte map
   :header-rows: 1
   :widths: 18 82

   * - Positions
     - Contents
   * - 0 to 287
     - Gate rows. Row ``R = 3 unit + g`` (z = 0, r = 1, n = 2) takes bytes
       ``6R`` to ``6R + 5``. Byte ``6R`` holds W0 to W3 and ``6R + 1``
       holds W4 to W7, with ``W_k`` in bits [2k+1:2k] of its byte. Bytes
       ``6R + 2`` to ``6R + 5`` hold U0 to U15, with ``U_j`` in byte
       ``6R + 2 + j/4``, bits [2(j%4)+1 : 2(j%4)].
   * - 288 to 351
     - ReLU rows. Row ``j`` takes ``288 + 4j`` to ``291 + 4j``, with
       ``U_j0`` to ``U_j15`` packed as the U bytes above.
   * - 352 to 363
     - Score rows. Row ``t`` takes ``352 + 4t`` to ``355 + 4t``, with
       ``V_t0`` to ``V_t15`` packed likewise.
   * - 364 to 430
     - Biases, signed 8-bit. Gate row ``R`` at ``364 + R``, ReLU row ``j``
       at ``412 + j``, score row ``t`` at ``428 + t``.
   * - 431 to 464
     - Shifts, 4 bits. Row index ``Q`` (gate rows 0 to 47, ReLU rows
       ``48 + j``, score rows ``64 + t``) at byte ``431 + Q/2``, bits [3:0]
       for even ``Q`` and [7:4] for odd ``Q``. Bits [7:4] of byte 464 are
       not read.

In all, 1,456 ternary weights take 2,912 bits, and 67 biases and 67 shifts
take the rest. Inside the RTL, position ``i`` is ``cfg[8i+7:8i]``.

Activity flag and guard
-----------------------

A ``ring_clk`` register ``ring_active`` takes ``ring_shift`` on every edge
(zero while ring reset is asserted inside). It rises on the edge of the
first shift, the same edge on which the bytes first move, and falls one
ring cycle after the last shift. The core synchronizes it with two flops,
and the constraints bound the path from ``ring_active`` to the first of
them to 2 ns (see Clocks and crossings). A 6-bit guard counter on the core
clock clears while the synchronized flag is high, else counts up and stops
once it reaches 32. The guard is open when the counter has reached 32. The
inside core reset sets the counter to 32, ahead of the flag, so that the
guard is known after reset. This is safe because an event first reads the
configuration about 200 cycles after its first word, far beyond the 10 ns
bound of the configuration crossing. The flag synchronizer is not reset.

After a load, the flag falls on the next ring edge, 10 ns after the last
shifting edge, and reaches the first synchronizer flop up to 2 ns later.
That flop samples it within one core cycle, the second flop one cycle
later, and the counter reaches 32 after 32 more cycles. A word is judged
against the guard of its own port cycle, so the first FOE word that the
core takes is in a cycle that starts 43 to 44 ns plus the path delay after
the last shifting edge, at most 46 ns. The 50 ns rule of the Sora-BTAG
interface (Configuration ring) leaves about 4 ns of margin.

The configuration reaches the datapath as a static crossing. It is allowed
to change only while no event is in flight, which the framing checks with
error bit 2.

Event framing and errors
========================

Cycle numbers below count core cycles at the ports. A word is a cycle with
``trk_valid`` high.

A window opens on an accepted first-of-event (FOE) word in cycle ``s``. It
closes in cycle ``c = s + EP``, or earlier, in the cycle ``s'`` of the next
FOE word if ``s + EP - 2P <= s' < s + EP`` (196 to 199 cycles after it
opened). Its other words are those in cycles ``s + 1`` to ``c - 1``, so a
word in cycle ``s + EP`` is outside the window. The FOE word that closes a
window opens the next one in the same cycle, unless error 2 drops it. This tolerates up to 4 cycles of early
arrival without losing an event (Sora-BTAG design review, R5). Late arrival
needs no tolerance, because the window then closes on its timer.

Words of the window, the FOE word included, are written at {jet, rank} of
the window's buffer. A later word for the same slot overwrites the earlier
one. Each window uses the other buffer than the previous window and clears
that buffer's valid map when it opens. At the close, each jet's track count
(valid slots of that jet, 0 to 12) is latched and travels with the event,
because the next-but-one window clears the valid map while the event is
still in the engine. Every event that closes yields exactly 8 score words.

A discard state drops every word that is not an FOE, silently. Core reset
sets it, and so do errors 1 and 2 on an FOE word. It clears when an FOE
word is accepted. So after a core reset, words are dropped without an
error until the first FOE (Sora-BTAG design review, R8).

.. list-table:: Error bits of ``score_err`` (sticky, cleared only by core reset)
   :header-rows: 1
   :widths: 8 52 40

   * - Bit
     - Case
     - Action
   * - 0
     - A word, not discarded, outside any window, or a window word with rank
       above 11. An FOE word with rank above 11 still opens its window. An
       FOE word that error 1 or 2 drops sets no other bit.
     - The word is dropped.
   * - 1
     - An FOE word less than ``EP - 2P`` (196) cycles after the open window
       opened.
     - The word is dropped and discard is set, so the rest of the open
       window's words are dropped too. The open window closes on its timer
       and yields its 8 scores from the words received before the error.
   * - 2
     - (a) An FOE word while the synchronized ring flag is high or the
       guard is not open. (b) The synchronized ring flag high in any cycle
       while an event is in flight.
     - (a) The new event is dropped and discard is set. A window that the
       word closes early still closes. (b) Every event in flight still
       leaves 8 words at their normal cycles. The scores (bits 23 to 0) are
       undefined. The jet, first-jet and track-count fields stay correct.

An FOE word that meets both error 1 and case (a) sets both bits. An event
is in flight from its FOE word until 16 cycles after its last score word.
The bytes move on the same ring edge that raises the flag, and the core
sees the flag up to 5 cycles later (the 2 ns crossing bound and up to three
synchronizer cycles). A load must therefore start no earlier than 16 cycles
after the last score word of the last event, so that no score can use a
moved byte without bit 2 (Sora-BTAG design review, R6).

A bit appears on ``score_err`` two cycles after the port cycle of the word
that sets it, because the word passes a capture register first.

Score timing
============

With the window closing in cycle ``c``, the score word of jet ``j`` has
``score_valid`` high in cycle

::

   S_j = c + D + P j        D = 196 (8 lanes), 375 (4 lanes)

The jets leave ``P`` cycles apart, jet 0 first. ``score_data`` is zero in
every cycle in which ``score_valid`` is low. The event latency,
``S_7 - s``, is 410 cycles for a window that runs its full 200 cycles and
406 for one closed early, against a bound of 440 (803 against 840 at 4
lanes).

``D`` follows from the engine schedule below:
``D = 3 + 88P + (6 + P + G) + (P + 6)``, where ``G`` is 1 when ``P``
divides 6 and 0 otherwise (the head's gap cycle).

Engine schedule
===============

The track input raises ``evt_start`` in cycle ``c + 1``. Step (jet ``j``,
rank ``k``) issues at

::

   T = T0 + 8P k + P j          T0 = c + 3

and its phases occupy ``T`` to ``T + P - 1``. Phase ``p`` computes hidden
units ``LANES p`` to ``LANES p + LANES - 1``. Every step issues and writes
back, null or not, so the latency is fixed. Write enables are never gated by
the null bit. The update stage selects the carried state instead
(Sora-BTAG design review, R4).

Memory enables
--------------

.. list-table:: Memory accesses of step (j, k), 8 lanes
   :header-rows: 1
   :widths: 28 14 58

   * - Access
     - Cycle
     - Detail
   * - Track buffer read and valid-map read
     - ``T - 1``
     - once a step, buffer of the event, address {j, k}. The null bit is
       read with the features and carried down the pipeline (Sora-BTAG
       design review, R3).
   * - State read, both memories
     - ``T``
     - address {parity, j}, ranks 1 to 11 only. No read at rank 0.
   * - State write, ``u_state_lo`` (units 0 to 7)
     - ``T + 6``
     - address {parity, j}
   * - State write, ``u_state_hi`` (units 8 to 15)
     - ``T + 7``
     - address {parity, j}
   * - Head read, both memories
     - ``T0 + 185 + 2j``
     - address {parity, j}, two cycles after jet ``j``'s rank-11 hi write

At 4 lanes the phases 0 and 2 are held in a register, the lo write is at
``T + 7`` (phase 1) and the hi write at ``T + 9`` (phase 3), and the head
reads jet ``j`` at ``T0 + 362 + 4j``.

The parity bit toggles with each event, and the state address is
{parity, jet}. The remaining 48 words of each memory are not used. The
track buffer address is {jet[2:0], rank[3:0]}. Every memory enable is held
low while the synchronized core reset is asserted, and while ``scan_en`` is
high (see Scan).

No two requests meet on one port. The head reads at odd offsets from
``T0`` and the engine at even ones, and the next event's first state read
(``T0' + 16``, with ``T0' >= T0 + 196``) comes after the head's last read
at ``T0 + 199``. An assertion in ``btag_state_mem`` holds that the two never
share the read port (Sora-BTAG design review, R2). Each state memory
writes at most every other cycle, and a read and a write of one address
never fall in one cycle. The window writes one track buffer while the
engine reads the other, and an assertion in ``btag_trk_buf`` holds that.

Pipeline stages
---------------

The table gives the stage boundaries of the RTL as written, for phase 0 of
a step at 8 lanes. Phase 1 follows one cycle behind through every stage.
Each row names the registers that load at the end of the cycle.

.. list-table:: Engine stages
   :header-rows: 1
   :widths: 10 12 46 32

   * - Cycle
     - Stage
     - Work
     - Registers loaded
   * - ``T - 1``
     - fetch
     - track buffer read, valid-map bit
     - macro input latch, null bit
   * - ``T``
     - load
     - buffer data out, pair sums and differences of the features; state
       memory read issued
     - feature and pair registers (held for all phases)
   * - ``T + 1``
     - state
     - state read data or zero (rank 0), pair sums and differences of
       ``h``; input sums ``X`` of z, r and n, each four selected pair terms
       plus the row constant in one carry-save sum; recurrent weight rows
       of the next phase selected and decoded, and each row's eight pair
       values (0, ``a``, ``b``, ``a + b`` or ``a - b``) selected from the
       state that the state register holds after the edge (a load at
       rank 0 clears the value selects instead of zeroing the read data)
     - state register (held for all phases), input sums, recurrent pair
       values, negate bits and negated counts
   * - ``T + 2``
     - sum
     - pair values signed, 8-term sums of ``R`` plus ``X`` on 13 bits,
       which hold every sum exactly; n input part narrowed
     - z, r and v sums, lane state, ``a``
   * - ``T + 3``
     - curve
     - ``sat12``, shift and ``sat8``; sign and curve magnitude of z and
       r; narrow v
     - z and r halves, v, lane state
   * - ``T + 4``
     - product
     - sigmoid of z and r completed (128 minus or plus the magnitude);
       reset product, add ``a``, round
     - candidate ``c`` on 10 bits, before ``sat8``, and its in-range
       flag (bits 9 to 7 all equal); z
   * - ``T + 5``
     - tanh
     - ``sat8`` of ``c`` by its flag, ``T(c)``, 9-bit difference ``h - n``; z recoded
       into five radix-4 digits
     - ``n``, ``d``, digits of z
   * - ``T + 6``
     - update
     - update product as five partial products, add ``n``, round, null
       select (the result lies between ``n`` and ``h``, so it is not
       saturated)
     - ``u_state_lo`` write (phase 1: ``u_state_hi`` at ``T + 7``)

Weight select registers. The recurrent unit, the input unit and the head
each select their weight rows by phase. The input unit and the head
register the decoded term selects of their rows (5 bits per pair: first,
second, sum, difference, negate) and the row's constant one cycle ahead,
from the next phase (``phase_next`` of the sequencer, or the head's own
next phase). The constant is the offset bias plus the negate bits plus the
operand offsets. The recurrent unit goes one step further: it registers
each row's selected pair values (9 bits each), the negate bits and the
count of negated pairs, decoded from ``phase_next`` and selected from the
state register's next contents (the new read at a load, otherwise the
held state). The gate unit registers each lane's row shifts from
``phase_next`` in the same way. These registers load on every edge, as
the phase registers do, so they always hold the rows of the current phase,
and the phase fan-out, the 4:1 row select and the decode lie in the cycle
before the stage that uses them. The configuration reaches them as the
static crossing, one cycle later than it reached the sums before, which
the guard of 32 cycles covers.

The stage boundaries were first set from the slack of the synthesized,
unplaced netlist, and then moved three times after RTL freeze for the
stage-slack report (commits ``71a2ce1``, ``d8f8536`` and ``f0c7650``; runs
records R18 to R20, R21 and R22). The third move registers the sequencer's
state load enable and takes the candidate's range test into the product
stage. The slacks must lie within 80 ps of one another at the slow corner.
A cut in the RTL cannot hold them there alone, because the clock trees and
the repairs after placement move a stage by 30 to 90 ps (R22's write stage
went from 143.2 ps at placement to 55.9 ps at sign-off, behind a hold
buffer before the state memory). The ECO stage therefore swaps the cells
on the worst paths into any stage end more than 70 ps below the best stage
to SLVT, which changes no wire. On the R37 final database the spread is
65.6 ps over all 1,880 stage ends (read 137.2, sum 161.3, curve 113.0,
product 138.9, tanh 177.0, write 111.4 ps). The product stage ends at the
candidate, its range flag, z and the state. The update stage ends at the
state memory's data pins and, at 4 lanes, at the word hold register. The
stage-slack report and the ECO stage stop on a register of the recurrent or
gate unit that ends no listed stage. Only the phase, negate, negated-count
and row-shift registers end none, since they load from the configuration
and ``phase_next`` alone.
Up to 8 stages can be added before the recurrence bound is reached.

The head takes a jet's state in cycle ``R + 1``, where ``R`` is the cycle
of its read, and presents the score word in cycle ``R + P + 6``. Each ReLU
row sums eight pair terms, one for each pair of hidden units ``a = h_2k``
and ``b = h_2k+1``. The term is 0, ``a``, ``b``, ``a + b`` or ``a - b``,
inverted for a negative weight, so a row is one carry-save sum of nine
operands. The table gives the stages at 8 lanes (``P = 2``). At 4 lanes
each stage that works by phase takes four cycles, and the later stages
move by two cycles.

.. list-table:: Head stages
   :header-rows: 1
   :widths: 14 46 40

   * - Cycle
     - Work
     - Registers loaded
   * - ``R + 1``
     - state read data, sum and difference of each pair
     - ``a``, ``b``, ``a + b``, ``a - b`` of the 8 pairs, jet and count
   * - ``R + 1``, ``R + 2``
     - row select, decode and constant of the next phase's ReLU rows
     - term selects and row constants
   * - ``R + 2``, ``R + 3``
     - term select and row sums of ReLU rows 0 to 7, then 8 to 15
     - 8 row sums
   * - ``R + 3``, ``R + 4``
     - ``max(0, ·)``, ``sat12``, shift, ``sat8`` of each row
     - 8 ReLU outputs
   * - ``R + 4``, ``R + 5``
     - score rows: bias (first phase) or running sum, plus 8 terms
     - 3 running sums
   * - ``R + 6``
     - ``sat12`` and shift of the score rows
     - 3 shifted scores
   * - ``R + 7``
     - ``sat8``, score word, zero when not valid
     - ``score_valid``, ``score_data``

Register cloning
----------------

The clone stage runs on the placed database, before the clock tree. It
looks at registers that match ``u_recur/state_q*``, ``*phase_q*`` and
``u_seq/stage_valid*``, the state bits and the phase and stage-valid
selects that fan out across the datapath. A register is cloned only if it
drives at least 8 sinks and its worst placed slack at SS is under 100 ps.
Its loads are then split by place among copies of at most 8 loads (16
copies at most), and a copy is kept only if the worst slack through the
register gains at least 2 ps.

In runs R29 and R37, 141 registers match and none is cloned. The phase selects of
the input and recurrent units drive 32 to 128 sinks but have 167 to 484 ps
of placed slack, above the 100 ps threshold. Each state bit and
stage-valid bit drives 2 or 3 sinks. The clone report
(``runs/r29_clone.rpt``, equal line for line in R37) lists every register
with its fan-out and slack.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
pin. Each passes a two-flop synchronizer (``btag_rst_sync``) in its own
domain and then resets control registers synchronously. The inside reset
is asserted from the second edge after the pin is sampled low and released
at the second edge after it is sampled high. Datapath registers and the
ring bytes have no reset.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 20 45 35

   * - Reset
     - Clears
     - Leaves
   * - Core alone
     - framing (window closed, discard set), valid-map use, sequencer,
       head, score output, error bits, both bus stages, in-flight timer.
       Events in flight are lost, and no score word leaves after the cycle
       in which the inside reset first acts.
     - ring bytes, ring flag, the flag synchronizer, the state and buffer
       contents. The guard counter is set open.
   * - Ring alone
     - ``ring_active``. Shifting is blocked while the inside reset is
       asserted.
     - ring bytes as they stand, every core register
   * - Both
     - all of the above
     - ring bytes

A ring reset that interrupts a load leaves the ring partly shifted. The
flag then falls, and the guard opens 32 cycles later, so you must load the
ring again before the next event.

Minimum lengths
---------------

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 16 64

   * - Reset
     - Minimum
     - Derivation
   * - ``ring_rst_n`` alone
     - 4 ring cycles (40 ns)
     - 2 synchronizer cycles, 1 cycle that clears ``ring_active``, and 1
       cycle for a metastable first stage.
   * - ``core_rst_n``, alone or with ``ring_rst_n``
     - 48 core cycles
     - The inside reset asserts within 3 edges of the pin and clears every
       control register and both bus stages in 1 cycle, and the memory
       models arm after 4 low cycles of their enables. The longest case is
       a ring load cut by a ring reset that falls together with the core
       reset. The flag falls once the ring reset has acted, up to 40 ns
       after ``ring_rst_n`` falls, reaches the synchronizer up to 2 ns
       later, and the synchronizer takes up to 3 more cycles. The inside
       core reset releases 2 cycles after its pin, so 43 cycles let an FOE
       word in the first cycle after release find the flag low. 48 leaves
       5 cycles of margin.

With these lengths an FOE word in the first cycle after the inside core
reset releases is accepted, as long as ``ring_shift`` stays low after the
ring reset.

Clocks and crossings
====================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - Functional
     - Shift
     - Registers
   * - ``core_clk``
     - 1.0 ns
     - 10.0 ns
     - everything except the ring
   * - ``ring_clk``
     - 10.0 ns
     - 10.0 ns
     - ring bytes, ``ring_active``, ring reset synchronizer

The two clocks are asynchronous to each other in both modes. The setup
uncertainty is 30 ps on ``core_clk`` and 300 ps on ``ring_clk``, and the
hold uncertainty is 8 ps on both. The core tree targets 30 ps of register
skew. The SRAM clock pins are taken off the tree before clock tree
synthesis and hung on the register tree after it.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 30 40

   * - From, to
     - Scheme
     - Bound
   * - ``core_rst_n`` to core
     - reset synchronizer
     - ``set_max_delay`` 1.0 ns, hold false
   * - ``ring_rst_n`` to ring
     - reset synchronizer
     - ``set_max_delay`` 10.0 ns, hold false
   * - ``ring_active`` to core
     - two-flop synchronizer
     - ``set_max_delay`` 2.0 ns, hold false
   * - Ring bytes to core datapath
     - static
     - ``set_max_delay`` 10.0 ns, hold false

The flag's bound is tighter than a ring period because the 50 ns wait after
a load and the 48-cycle minimum core reset count it (see Activity flag and
guard, and Minimum lengths). The ring bytes are static while an event is in
flight. The last byte moves one ring cycle before the flag falls, and the
guard adds 32 ns after the core sees the flag low, which covers the 10 ns
bound of the bytes. No multicycle path is used.

Clock gating
------------

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``btag_clk_gate``, with
``SE`` tied to ``scan_en``. In shift mode every gate is therefore open.

.. list-table:: Gated register groups
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Enable
   * - Track input
     - capture register on ``trk_valid``, each valid map on its set or
       clear
   * - Input unit
     - feature, sum, narrow and delay registers, each on its stage's valid
       bit
   * - Recurrent unit
     - state register on its load, sum registers on their valid bit
   * - Gate unit
     - curve, product and update registers, and at 4 lanes the hold
       register
   * - Head
     - state capture, ReLU sums, ReLU outputs, score running sums, one
       gate per stage of the jet tag, score shift, and the output register
   * - Ring
     - 15 groups of 31 bytes on ``ring_shift`` and not ring reset

The bus registers, the control registers and a few small counters run on
the free clock.

Scan
====

Full scan with eight chains. Flops are swapped to ``SDFHx1`` and stitched in
placement order by the project's own script. A chain never mixes the two
clocks. Chains 0 to 4 hold the core flops and chains 5 to 7 the ring flops,
and chains on one clock differ in length by at most one flop.
``scan_in[i]`` starts chain ``i`` and ``scan_out[i]`` ends it. No chain ends
on the first stage of a synchronizer.

``SDFH`` has only an inverted output, so each flop inverts on its way down
the chain. A bit shifted into a chain of ``N`` flops leaves ``N`` cycles
later, inverted when ``N`` is odd. The shift simulation accounts for it.

In shift mode ``scan_en`` is 1, both clock ports carry a 10 ns shift clock,
and both reset pins are held high. Scan outputs are tied low in the RTL
until stitching.

Memories in shift
-----------------

The sequencer, input-stage and write-path flops that drive the memory
enables and addresses are on the chains, so in shift they carry shift data.
Each memory wrapper (``btag_trk_buf``, ``btag_state_mem``) therefore gates
its chip and write enables with ``scan_en``. While ``scan_en`` is high,
``ce_in`` and ``we_in`` of both track buffers and ``ren_in`` and ``wen_in``
of both state memories are low, so no SRAM word is read or written and no
macro access adds to the shift power. The gate was added after RTL freeze
for the Sora-BTAG design review, finding R13.

The memory contents after shift are those from before it. The memory
outputs are undefined during shift. The behavioural models in
``tb/macros`` hold the last word read, which is unknown after power-up. No
flop takes them while ``scan_en`` is high, because every scan flop then
takes its scan input. With ``scan_en`` low, in functional mode and in a
capture cycle, the enables follow the flops again, so a capture can read or
write any word that the shifted state selects.

The scan shift simulation fails if any of the eight enable pins is high or
unknown in any shift cycle.

Floorplan
=========

The outline is a 2:1 rectangle with the long side west to east, along the
bus. It is fixed at RTL freeze from the measured synthesis area.

::

   A_core = (A_cells + A_macros) / 0.52
   H = sqrt(A_core / 2), rounded up to whole rows of 0.270 um
   W = 2 H

``A_cells`` is the standard-cell area of the synthesized netlist, before
the scan swap. ``A_macros`` is 1,190.5 um2 (two 16.72 x 21.60 buffers and
two 8.36 x 28.00 register files).

Frozen outline. The outline was first fixed at commit ``6837891``
(69,674 cells of 8,543.6 um2; 359 rows of 3,591 sites, die 198.234 x
101.520 um). The first re-cut of the recurrence stages (commit
``71a2ce1``) synthesized to 8,027.0 um2 of cells, which that outline held
at 49.0%. ``A_core`` is then 17,725.9 um2, and the core is 349 rows of
3,490 sites, 188.460 x 94.230 um (17,758.6 um2, 51.9% at the start).
With margins of 2.970 um (south) and 2.160 um the die is 192.780 x
99.360 um, **19,154.6 um2**. The frozen RTL (commit ``d8f8536``, the
second re-cut) synthesizes to 64,567 cells of 8,143.8 um2, which fill
this outline to 52.6% at the start; the formula would give 351 rows of
3,511 sites, and the outline was not sized again.
The floorplan stage takes these rows and sites from ``FROZEN_CORE_ROWS``
and ``FROZEN_CORE_SITES`` in ``flow/flow.mk`` and no longer sizes the core
from the synthesis area.

Regions
-------

- The south half is the bus band. Stage 1 of the bus is placed within 10 um
  of the west edge and stage 2 within 10 um of the east edge, and the 512
  wires run straight between them on M4 and M6. Engine cells may be placed
  in the band, but M6 there is kept for the bus.
- The north-west holds the track pins, the capture registers and the two
  track buffers.
- The north centre holds the recurrent and gate units around the two state
  memories.
- The north-east holds the head and the score register beside the score
  pins.

Macros
------

Every macro is flush with the north edge, has a 2 um halo, and is placed by
a script that finds it by query, computes its place from the outline and
snaps it to the site grid.
Any row left between a macro's halo and a core edge or another halo is
either absent or at least 15 um long, because shorter rows get no tap. The
19 um channels below give room for the hold buffers that the macro pins
need (about 50 ps at every corner).

.. list-table:: Macro places (x of the lower-left corner; y = H - height)
   :header-rows: 1
   :widths: 18 14 30 38

   * - Instance
     - Orient
     - x (um)
     - Pins face
   * - ``u_trk_buf0``
     - MY
     - 17.00
     - east, into a 19 um channel
   * - ``u_trk_buf1``
     - MY
     - 17.00 + 16.72 + 19.00 = 52.72
     - east, toward the engine
   * - ``u_state_lo``
     - MY
     - 52.72 + 16.72 + 19.00 = 88.44
     - east, toward the state register
   * - ``u_state_hi``
     - R0
     - 88.44 + 8.36 + 19.00 = 115.80
     - west, toward the state register

Side by side, the buffers leave the west edge clear for the track pins.
Stacked, they would be 45.2 um tall with their halo and overrun the north
half (Sora-BTAG design review, R11). The state register and the recurrent
sums sit in the channel between the two state memories.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Pins
     - Layer and order
   * - West
     - ``trk_valid``, ``trk_data[79:0]`` in the north half; ``bus_in[511:0]``
       in the south half
     - M4 and M6 alternating, bit order from south to north
   * - East
     - ``score_valid``, ``score_data[31:0]``, ``score_err[2:0]`` in the north
       half; ``bus_out[511:0]`` in the south half
     - M4 and M6 alternating; ``bus_out[i]`` at the height of ``bus_in[i]``
   * - North
     - ``core_clk``, ``core_rst_n`` and ``scan_en`` over the channel
       between the state memories; the other 35 pins (``ring_clk``,
       ``ring_rst_n``, ring, scan) east of ``u_state_hi``'s halo
     - M5 for the three channel pins; M5 and M7 alternating for the other
       35, from ``ring_clk`` on M5
   * - South
     - none
     -

Bus bit ``i`` goes on M4 when ``i`` is even and on M6 when it is odd, at
``y = (i + 0.5) H / 1024`` snapped to the nearest track of its layer. That
is 0.169 um between bits of one layer, more than two tracks on either.

Layers and keep-outs
--------------------

Signals use M1 to M7 and clock wires M5 and above. M8 and M9 carry power
only. The keep-outs are the 2 um halo round each macro, the macros' own M1
to M4 obstruction, and M6 over the bus band for the bus.

Power grid
----------

.. list-table:: Power grid
   :header-rows: 1
   :widths: 12 14 20 54

   * - Layer
     - Direction
     - Width, pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018, 0.54
     - rails on the rows
   * - M5
     - vertical
     - 0.12, 5.4
     - straps; over each macro, a macro grid to its M4 supply pins
   * - M6
     - horizontal
     - 0.288, 5.4
     - straps, every 21.6 over the bus band
   * - M7
     - vertical
     - 0.544, 10.8
     - straps
   * - M8
     - horizontal
     - 1.6, 10.8
     - mesh
   * - M9
     - vertical
     - 1.6, 10.8
     - mesh and the block's ``VDD`` and ``VSS`` pins

The static drop limit is 3% of the supply per rail at the typical corner,
counting 2 mW for each SRAM macro. The macro power rests on the SRAMs'
typical-only Liberty and is an estimate.

Sizes and margins
=================

Area
----

The planned unit sizes added up to about 53,000 instances before the clock
tree and repair. Synthesis gave 87,908 cells at 8 lanes and 59,795 at 4,
and the first placement 100,827 and 65,865 instances (without taps and
macros), so ``LANES`` is 4. The engine's carry-save row sums, the 8 by 9
products and the inverters that the kit's QN-only flops need make up most
of the difference from the plan. The weight select registers (see Pipeline
stages) added about 1,100 flops and their selects, and synthesis gave
69,674 cells at the first freeze; the re-cuts of the recurrence stages
brought the frozen RTL to 64,567 cells. The outline follows the formula under
Floorplan and is frozen there.

Timing budget per stage
-----------------------

.. list-table:: Budget of one core stage at the slow corner
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Flop to flop (ps)
     - SRAM stage (ps)
   * - Period
     - 1,000
     - 1,000
   * - Setup uncertainty
     - -30
     - -30
   * - Late derate, 5% of about 900 ps
     - -45
     - -45
   * - ``SDFHx1`` clock to output and setup
     - -90
     -
   * - SRAM clock to output (218 ps, +10%) and flop setup (read stage)
     -
     - -265
   * - Left for logic and wire
     - about 830
     - about 660

The write stage (``T + 6``) pays the SRAM setup (50 ps, +10%) in place of a
flop's, which leaves about 800 ps. The SRAM figures rest on a typical-only
Liberty and are estimates. The RTL aims at 750 ps of logic in a flop stage
so that placed slack lands within 5% of the period.

.. list-table:: Port budgets (from the mean clock arrival at the registers)
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Outside delay
     - Left inside, less 30 ps uncertainty
   * - ``trk_valid``, ``trk_data``
     - 400 ps
     - 570 ps to the capture register
   * - ``score_*``
     - 550 ps
     - 420 ps from the score register
   * - ``bus_in``, ``bus_out``
     - 450 ps each
     - 520 ps each
   * - ring ports
     - 4 ns
     - 5.7 ns
   * - every port in shift mode
     - 4 ns
     - 5.7 ns (ring chains) to 5.97 ns (core chains)

Recurrence bound
----------------

A jet's state is read at ``T`` and its next read is at ``T + 8P`` (16
cycles at 8 lanes). The hi half is written at ``T + 7``, so read to
write-back takes 7 cycles and the write is visible to a read from
``T + 8`` on. Up to 8 stages can be added before the write would land at
``T + 16``. At 4 lanes the hi write is at ``T + 9`` against a bound of 32.
An assertion in ``btag_state_mem`` checks every read against its two
write-backs within 16 cycles.

Event latency
-------------

.. list-table:: Event latency, first track word in cycle 0
   :header-rows: 1
   :widths: 55 20 25

   * - Point
     - 8 lanes
     - 4 lanes
   * - Window closes (``c``)
     - 200
     - 400
   * - ``evt_start``
     - 201
     - 401
   * - First feature read
     - 202
     - 402
   * - ``T0`` (jet 0, rank 0)
     - 203
     - 403
   * - First state read (jet 0, rank 1)
     - 219
     - 435
   * - Last issue (jet 7, rank 11)
     - 393
     - 783
   * - Its hi write
     - 400
     - 792
   * - Head read of jet 7
     - 402
     - 793
   * - First score word (``S_0``)
     - 396
     - 775
   * - Last score word (``S_7``)
     - 410
     - 803
   * - End of flight (``S_7 + 16``)
     - 426
     - 819
   * - Bound
     - 440
     - 840

The margin is 30 cycles (37 at 4 lanes). A window closed early shortens
the latency by up to 4 cycles (8 at 4 lanes).

Buffer reuse
------------

The last feature read of an event from its buffer ``X`` is at
``T0 + 95P - L``, where ``L`` is the lead of the buffer read over ``T``
(1 cycle). That is ``T0 + 189``, or ``c + 192``. The next window opens at
``c`` at the earliest and closes at ``c + 196`` at the earliest, so the
next-but-one window can write ``X`` from ``c + 196`` on. The reads must end
before that, which at 8 lanes gives

::

   T0 <= c + 5 + L

``T0`` must therefore stay at or below ``c + 6``. It is ``c + 3``, which
leaves 3 cycles. The capture register delays the first write by one more
cycle, which is not counted. The valid map of ``X`` is cleared at the same
point and is read with the features, so the same margin covers it.

Scan shift time
---------------

The ring holds 3,720 byte flops, ``ring_active`` and 2 reset synchronizer
flops, 3,723 in all, so its three chains have 1,241 flops each. The core
holds about 3,800 flops by count of the RTL (an estimate until synthesis),
so its five chains have about 760. The ring chains set the shift time: one
load takes 1,241 cycles at 100 MHz, 12.41 us. The core chains stay shorter
as long as the core holds fewer than 6,205 flops.

Ring load time
--------------

A full load is 465 shifts at 10 ns, 4.65 us. The flag falls one ring cycle
after the last shift, and the guard opens up to 36 core cycles after that,
so the next FOE word can be accepted about 4.69 us after the first shift.

Verification
============

The testbench checks every score word and its cycle against the NumPy
model, ``bus_out`` in every cycle, and ``score_err`` at checkpoints where
the error bits have settled. Where this document leaves an outcome free,
the bench does not check it.

The two workload runs (``test=workload`` with seeds 1 and 2) measure the
sustained rate and the worst event latency. Each sends four bursts of five
random events back to back, with a full configuration reload after each
burst, so the rate is held across reloads. On the RTL at ``fa8f28d`` they
give 48 steps per 200 cycles and 803 cycles, against the 4-lane figures of
at least 48 steps per 200 cycles and at most 840 cycles (see Normal
operation). The 16-cycle bound from a state read to its write-back is an
assertion in ``btag_state_mem``, checked on every engine read of every run.

Mutants that no test can reach
------------------------------

A mutant changes one bit of the RTL. The four below survived the mutant
run of the sign-off command on the RTL with the weight select registers.
None of them changes a port in any input sequence that this specification
allows, so you cannot catch them with a test.

- The product-stage valid bit of the sequencer reset to 1. After reset the
  pulse passes the product and update stages and reaches the write stage
  in phase 0. It loads the product, update and hold registers with data
  that no write uses. At 4 lanes the state memories are written only in
  phases 1 and 3, and the head starts only on a rank-11 step, whose bit
  resets to 0. Every valid step reloads those registers before its own
  write. At 8 lanes the pulse writes word {0, 0} of ``u_state_lo``, and the
  first event with parity 0 overwrites that word at rank 0 before any read.
- The in-flight timer decremented with bit 1 inverted. The timer is loaded
  only at a window close, always with the same value, and from it counts
  417 cycles instead of 419 at 4 lanes (222 instead of 226 at 8 lanes), so
  an event leaves flight 2 cycles early (4 at 8 lanes). In the RTL the
  core sees the flag 2 or 3 cycles after the shifting edge, so only a first
  shift between ``S_7 + 10`` and ``S_7 + 14`` meets those cycles, where
  bit 2 is free. A second event cannot move this, because its close
  reloads the timer, and a core reset clears it.
- Bit 1 of ``product + 128`` in the update stage stuck at 0. The update
  adds ``tanh << 8`` to that sum and keeps bits 15 to 8. The second
  operand is zero in bits 7 to 0, so nothing carries out of bit 7 of the
  first sum into the kept bits, and bits 0 to 7 of the first sum never
  reach a port.
- Bit 8 of the lane-state part-select index inverted
  (``state_q[8*(LANES*phase_q+l)+:8]`` in the recurrent unit). The index is
  at most 120, so bit 8 is a constant 0. Set, it points past the 128-bit
  register, where Verilog leaves the value undefined, and the bench's
  simulator reads the same bits as without the mutant. This was tried:
  the mutated line passes all nine bench runs in Verilator, and the lane
  state forced to zero fails all nine. The mutant is a difference only in
  how an out-of-range select is read, not in the design.
