===============================
Sora-BTAG integration notes
===============================

``sora_btag`` is the recurrent b-tagger of the Level-1 track trigger
correlator, delivered as one flat ASAP7 hard macro of 192.780 x 99.360 um.
Each correlator chip carries one. It takes one track word per cycle on its
west edge, sends one score word per jet from its east edge, passes the
512-bit track-finder stream from west to east in two core cycles, and loads
its weights over an 8-bit register ring on its own clock. The block is built
with ``LANES`` = 4, so it takes one event every 400 core cycles. What the
ports do cycle by cycle is in the Sora-BTAG interface, and this guide tells
you how to place, clock, power and time the block in a chip.

This guide describes the build of record, R37 (``make signoff`` from a
clean clone of commit ``8aae5eb``, RTL at ``fa8f28d``), which gave SIGNOFF
PASS. Its LEF and Liberty models equal the ones in ``views/``, which R35,
the ``make signoff`` of the same flow one commit earlier, wrote. The
figures below come from R35's build, which R37 repeats (the same routed
block and views). Every figure names the run that made it. Figures that
name R24 or R25 (``make signoff`` at ``ab9b6fe`` and ``3168f44``, with
equal results) come from earlier builds, of the RTL before the memory
enable gates, and can differ from R35's.

Hand-off views
==============

``make views`` writes the views of the routed block into
``build/sora_btag/views/``. ``make signoff`` rebuilds them from a clean
checkout along with everything else.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``sora_btag.gds``
     - final layout with the kit's standard cells merged. The two SRAM
       macros have no layout in the platform, so their cells
       (``fakeram7_128x64``, ``fakeregfile_64x64``) are empty.
   * - ``sora_btag.lef``
     - abstract with every signal pin, ``VDD`` and ``VSS`` on M9, and an
       obstruction on every layer from M1 to M9 over the whole block except
       a 2.731 um strip along the south edge (R35)
   * - ``sora_btag_ss.lib``, ``sora_btag_ff.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C), each written in a session with only its own corner
       loaded. The arcs start at the clock pins, so they include the
       block's clock insertion delay.
   * - ``sora_btag.v``
     - final netlist with the scan flops and chains
   * - ``sora_btag.spef``
     - extracted parasitics. ASAP7 has one set of RC rules, so one file
       serves both corners.
   * - ``sora_btag_func.sdc``, ``sora_btag_shift.sdc``
     - constraints of the functional and scan shift modes
   * - ``model/btag_model.py``
     - the NumPy reference model, bit-exact with the score words

You can time the chip against the Liberty views with the block as a black
box, or flat with the netlist and SPEF. The two SRAM types have a typical
Liberty only, so any arc that passes through them is an estimate (see SRAM
views below).

Pins
====

Every signal pin is 0.192 um deep at the die edge and as wide as one wire of
its layer (0.024 um on M4 and M5, 0.032 um on M6 and M7). Coordinates are
from the LEF of R35, with the origin at the south-west corner of the die.
No pin is on the south edge.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 30 20 40

   * - Edge
     - Pins
     - Position (um)
     - Layer and order
   * - West
     - ``bus_in[511:0]``
     - y 3.996 to 49.040
     - bit 0 southmost, about 0.088 um a bit; even bits on M4, odd bits on
       M6
   * - West
     - ``trk_valid``, then ``trk_data[79:0]``
     - y 51.372 to 95.916
     - ``trk_valid`` southmost on M4, then ``trk_data[0]`` upward;
       ``trk_data`` even bits on M6, odd bits on M4
   * - East
     - ``bus_out[511:0]``
     - y 3.996 to 49.040
     - ``bus_out[i]`` at the height and on the layer of ``bus_in[i]``
   * - East
     - ``score_valid``, ``score_data[31:0]``, ``score_err[2:0]``
     - y 51.708 to 95.568
     - in that order from the south, alternating M4 and M6 from
       ``score_valid`` on M4
   * - North
     - ``core_clk``, ``core_rst_n``, ``scan_en``
     - x 109.692, 111.708, 113.676
     - M5, over the channel between the two state memories
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``ring_shift``, ``ring_din[7:0]``,
       ``ring_dout[7:0]``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 136.812 to 187.884
     - in that order from the west, each bus bit 0 first, alternating M5
       and M7 from ``ring_clk`` on M5

Because ``bus_in[i]`` and ``bus_out[i]`` sit at one height, the chip's bus
can run straight through the block from the track finder to the vertex
finder. The LEF obstruction means that no chip wire can cross the block on
any layer.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Pin
     - Functional
     - Shift
     - Notes
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - pin capacitance 6.5 fF at SS (R35 Liberty)
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - asynchronous to ``core_clk`` in both modes; pin capacitance 16.8 fF
       at SS

The block's constraints take 30 ps of setup uncertainty on ``core_clk``,
300 ps on ``ring_clk`` and 8 ps of hold uncertainty on both, with 5% early
and late derates on cells and wires. Sign-off drove each clock pin with
``BUFx4_ASAP7_75t_L``.

Each clock has its own tree inside the block. Your chip's tree must deliver
the clock edge to the block pin early by the block's insertion delay, so
that the block's registers and the chip registers that talk to them see the
edge together. The table gives the insertion delay from the pin to the
register clock pins in R35 (final database with its SPEF).

.. list-table:: Insertion delay, pin to registers (R35 targets and clock reports)
   :header-rows: 1
   :widths: 16 10 12 14 14 14 20

   * - Clock
     - Corner
     - Registers
     - Mean (ps)
     - Least (ps)
     - Most (ps)
     - Spread (ps)
   * - ``core_clk``
     - SS
     - 4,920
     - 286.6
     - 272.4
     - 297.9
     - 25.5
   * - ``core_clk``
     - FF
     - 4,920
     - 148.8
     - 140.3
     - 157.7
     - 17.4
   * - ``ring_clk``
     - SS
     - 3,746
     - 356.9
     - 344.5
     - 370.5
     - 25.9
   * - ``ring_clk``
     - FF
     - 3,746
     - 185.5
     - 178.1
     - 203.7
     - 25.6

The port budgets below count from the mean clock arrival at the registers
on port paths. In R35's sign-off that mean is 267.5 ps (SS), 199.0 ps (TT)
and 159.7 ps (FF) on ``core_clk``, over 1,135 port registers, and 333.8,
247.6 and 198.7 ps on ``ring_clk``. Every port register lies within
11.0 ps of its clock's mean at SS (R35 sign-off clock check). Balance your
tree to the port-register mean, because that is where the budgets start.

Port budgets and loads
======================

The block meets its side of each budget at sign-off (R35). Your side is the
outside delay, counted from the mean clock arrival at the block's port
registers. Every minimum outside delay is 0, so an input may change no
earlier than that arrival, and the block holds every output until at least
that arrival (R35: +39.2 ps of output hold at FF, on ``bus_out[319]``).
Sign-off drove every input with ``BUFx4_ASAP7_75t_L`` and loaded every
output with 10 fF. The Liberty views are written without the input driver,
so your own drivers are counted when you time the chip.

.. list-table:: Functional mode (``scan_en`` low)
   :header-rows: 1
   :widths: 36 16 12 36

   * - Ports
     - Outside delay
     - Clock
     - Notes
   * - ``trk_valid``, ``trk_data``
     - 400 ps
     - core
     - adjacent track sorter
   * - ``bus_in``
     - 450 ps
     - core
     -
   * - ``bus_out``
     - 450 ps
     - core
     -
   * - ``score_valid``, ``score_data``, ``score_err``
     - 550 ps
     - core
     - distant global-trigger interface
   * - ``ring_shift``, ``ring_din``, ``ring_dout``
     - 4 ns
     - ring
     -
   * - ``scan_in[4:0]``
     - 400 ps
     - core
     - carry nothing that the core samples while ``scan_en`` is low
   * - ``scan_in[7:5]``
     - 4 ns
     - ring
     - as above
   * - ``scan_out``
     - not timed
     -
     - show the last flop of each chain, which nothing samples in this
       mode
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     -
     - see Resets
   * - ``scan_en``
     - static
     -
     - held low, see Scan

.. list-table:: Scan shift mode (``scan_en`` high)
   :header-rows: 1
   :widths: 50 16 34

   * - Ports
     - Outside delay
     - Clock
   * - ``trk_valid``, ``trk_data``, ``bus_in``, ``scan_in[4:0]``,
       ``bus_out``, ``score_*``, ``scan_out[4:0]``
     - 4 ns
     - ``core_clk`` at 100 MHz
   * - ``ring_shift``, ``ring_din``, ``scan_in[7:5]``, ``ring_dout``,
       ``scan_out[7:5]``
     - 4 ns
     - ``ring_clk`` at 100 MHz

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
pin, in both assertion and release. Each reaches only the first flop of a
two-flop synchronizer on its own clock, and the block bounds that wire to
one period of the clock (1 ns and 10 ns) with no hold check. The Liberty
views carry that bound as a setup arc on each reset pin and no hold arc, so
the chip can drive the resets from any clock or none. Both clocks must run
while their resets are low, because each reset acts only through its
synchronizer.

.. list-table:: Minimum reset lengths (Sora-BTAG specification, Resets)
   :header-rows: 1
   :widths: 30 20 50

   * - Reset
     - Minimum
     - Reason
   * - ``core_rst_n``, alone or with ``ring_rst_n``
     - 48 core cycles
     - clears every control register and both bus stages, lets the SRAM
       models arm, and covers a ring load cut by a ring reset at the same
       time, which needs 43 cycles with the ring flag's 2 ns crossing
   * - ``ring_rst_n`` alone
     - 4 ring cycles (40 ns)
     - two synchronizer cycles, one cycle to clear the ring flag and one
       for a metastable first stage

At power-up, assert both resets together, hold ``core_rst_n`` low for at
least 48 core cycles and ``ring_rst_n`` for at least 4 ring cycles, and keep
``ring_shift`` low. If ``core_rst_n`` is sampled low in cycles ``a`` to
``b - 1``, a first-of-event word in cycle ``b + 2`` is accepted, as long as
no ring load is under way.

A core reset alone clears the framing, the engine, the score output, the
error bits and both bus stages, and leaves the configuration. Events in
flight are lost. A ring reset alone stops a load and leaves the bytes as
they are. Note that ``bus_out`` is zero in cycles ``a + 3`` to ``b + 3`` of a
core reset, so the vertex finder sees a gap in the stream whenever the
tagger is reset.

Loading the configuration
=========================

The configuration is 465 bytes of weights, biases and row shifts. The byte
map is in the Sora-BTAG specification, Configuration ring. Load it only
while no event is in flight, which counts from an event's first word until
16 core cycles after its last score word.

1. Hold back the track sorter, so that no first-of-event word arrives
   during the load.
2. Wait until at least 16 core cycles after the last score word of the last
   event. A load that starts earlier sets ``score_err`` bit 2. Every event
   in flight still leaves its 8 score words at their normal cycles, but the
   scores (bits 23 to 0) are undefined. The jet, first-jet and track-count
   fields stay correct.
3. Raise ``ring_shift`` and drive bytes 464, 463 and so on down to 0 on
   ``ring_din`` on 465 consecutive rising edges of ``ring_clk``, then lower
   ``ring_shift``. The old contents come out on ``ring_dout`` in the same
   order, 464 first.
4. Wait at least 50 ns after the last shifting edge before the next
   first-of-event word. In that time the ring flag falls, crosses to the
   core within 2 ns, and the core's 32-cycle guard runs out, which takes at
   most 46 ns. A first-of-event word earlier than that can be dropped, and
   then sets bit 2.

.. list-table:: Ring load timing
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - After the last score word, before the first shift
     - 16 ns at least
   * - 465 shifts at 10 ns
     - 4.65 us
   * - After the last shift, before the next event
     - 50 ns at least
   * - Whole reload, events stopped
     - about 4.72 us, 12 event periods of 400 ns

Never pause ``ring_shift`` inside a load. The flag falls at the pause, and an
event that the core accepts before the load resumes runs with a partial
configuration. If a ring reset interrupts a load, load the ring again from
the start. To check a load, shift the same 465 bytes in a second time and
compare what comes out on ``ring_dout``. That read-back counts as a load.

Power
=====

``VDD`` and ``VSS`` are 18 vertical M9 straps each, 1.6 um wide, from
y = 2.961 to 97.209 um. The ``VDD`` straps are centred at x = 6.76 +
10.8 k um and the ``VSS`` straps at x = 4.16 + 10.8 k um (k = 0 to 17).
Connect your grid to them by continuing the M9 straps on the same x or from
the Pad layer above through V9.

R35 draws 45.64 mW on the workload run at TT, of which 24.7 mW is the
four SRAM macros' typical views (an estimate, R35 sign-off). Its static drop at TT, with ideal supplies on the 18 M9
pin shapes of each net, was 1.84% on ``VDD`` (12.9 mV) and 2.36% on ``VSS``
(16.5 mV), worst at ``u_state_mem/u_state_lo``, against the block's limit of
3% per rail. These figures rest on the SRAM power estimate.

The block's drop adds to the drop of your grid up to its M9 pins. Share the
supply budget so that the chip's part leaves the block its full 3% per
rail, not only the figure of R35, because a rebuild can move it.

Hold margin for flat timing
===========================

R35's worst hold slack is +10.4 ps at FF in both modes, on a scan hop from
``u_seq/stage_phase[1][0]`` to the scan input of
``u_recur/g_lane[1].g_row[0].values_q[50]``. It is +20.0 ps at TT and
+31.0 ps at SS. The flow repairs hold 20 ps clear on the global routes so
that at least +5 ps is left at FF after routing (Sora-BTAG design review,
finding R15). Timed flat at the chip level, the block's hold paths can read
4 to 6 ps worse than in the block's own sign-off, which this margin covers.
The block's routes are fixed, so a hold miss inside the block must not be
repaired from the chip level.

The input hold constraints in the Liberty views are large (for example
132.9 ps on ``trk_valid`` at SS in R24) because they are measured from the
clock pin and the registers sit about 300 ps behind it. They are met by a
chip tree that is balanced to the insertion delay above.

The timing models carry no on-chip variation. OpenROAD's model writer drops
the constraints' 5% derates, and a derate at the chip level does not reach a
model's setup and hold arcs. Input hold in the models therefore reads better
than the block's own sign-off: on R25's database, ``bus_in`` had 32.0 ps of
hold slack at SS in sign-off and 68.6 ps through the SS model, and 7.9 ps
against 28.5 ps at FF. Output timing from the models lies within about 9 ps
of sign-off once the chip applies the same derates. When you time the chip
against the models, add at least 40 ps of hold margin on the block's inputs,
or time the block flat with its netlist and SPEF. The project's views check
(``make check-views``) compares each port group of the models with the final
database without derates, and fails on a difference over 15 ps.

SRAM views
==========

The block holds two ``fakeram7_128x64`` track buffers (``u_trk_buf0``,
``u_trk_buf1``) and two ``fakeregfile_64x64`` state memories
(``u_state_mem/u_state_lo``, ``u_state_mem/u_state_hi``). The platform gives
both types a typical Liberty only (218 ps clock to output, 50 ps setup and
hold), which the block's constraints derate by 10% at every corner. Every
figure that rests on them is an estimate: the block's Liberty arcs through
the SRAMs, the hold margin above, the power and the IR drop. The platform
has no layout for them either, so the block's DRC and LVS took them as black
boxes from their LEF (R35 sign-off), and your chip's layout checks must do
the same or merge real macros.

Scan
====

The block has eight scan chains of ``SDFHx1`` flops, stitched in placement
order. ``scan_in[i]`` starts chain ``i`` and ``scan_out[i]`` ends it. A chain
never mixes the two clocks.

.. list-table:: Scan chains (R35)
   :header-rows: 1
   :widths: 16 20 16 48

   * - Chains
     - Clock
     - Flops each
     - Shift-out
   * - 0, 1, 2
     - ``core_clk``
     - 973
     - inverted
   * - 3, 4
     - ``core_clk``
     - 972
     - not inverted
   * - 5, 6, 7
     - ``ring_clk``
     - 1,241
     - inverted

To shift, hold both reset pins high, drive ``scan_en`` high, and run both
clock pins with the same 100 MHz shift clock. Every clock gate is then
open. One load takes 1,241 shift cycles (12.41 us), set by the ring chains.
``SDFH`` has only an inverted output, so a bit shifted into a chain of
``N`` flops leaves ``N`` cycles later, inverted when ``N`` is odd. The
chains hold 8,586 flops in all (R35).

``scan_en`` is static in each mode, and the block's constraints hold it by
case analysis in both sign-off modes, so sign-off does not time it
(Sora-BTAG design review, finding R20). Its pin loads your driver with
20.4 fF at SS (R35 Liberty), and inside the block it reaches the scan
enable of every scan flop and every clock gate. Give it the budget of every
port in shift mode: it must reach the pin no later than 4 ns after the
shift clock edge that launches it, counted from the mean clock arrival at
the registers. The block's own tree then takes at most 1,314 ps at
SS to its farthest scan enable pin (targets report of R35, with the SRAM
enable gates of design review R13 on the tree), which must fit in the
6 ns that remain of the 10 ns shift period, less the flop's setup.

Each memory wrapper holds the chip and write enables of its SRAM low while
``scan_en`` is high, so the four SRAMs are neither read nor written during
shift, their contents are kept, and the shift power does not include them.

Reference model
===============

``model/btag_model.py`` is the NumPy model that the testbench checks every
score word against, and you can use it as the reference for chip-level
tests. ``make model-test`` runs its unit tests. The sketch below decodes a
configuration, computes the 8 score words of one event, and gives the cycle
of each score word at 4 lanes.

.. code-block:: python

   import sys
   sys.path.insert(0, "model")
   import btag_model as model

   # Configuration: 465 ring bytes, ring position = index
   config = model.decode_config(ring)
   send = model.ring_send_order(ring)    # bytes in ring_din order, 464 first

   # One event: (jet, rank) -> 8 signed features
   words = model.event_scores(config, slots)

   # Cycle-level framing and score timing at 4 lanes (P = 4)
   track = [(cycle, model.track_word(features, jet, rank, cycle == 0))
            for cycle, ((jet, rank), features) in enumerate(slots.items())]
   framing = model.Framing(track, config, phases=4, guard_init=model.GUARD_COUNT)
   for cycle, word in framing.scores:
       print(cycle, "%08x" % word)

For an event whose first word is in cycle 0 and whose window runs its full
400 cycles, the score words leave in cycles 775 to 803, one every 4
cycles. ``Framing`` also models the framing errors, resets and ring
conflicts, and documents its arguments.
