R11: clock balancing after the tree (trial)
==========================================

The register clock skew misses the plan's 30 ps on every layout so far.
R08 showed that the spread lies between branches of the tree, not within
the leaves. This trial walked R08's tree node by node with the register
arrivals below each node, found the cause, and tried a balancing step
after ``clock_tree_synthesis``. The step is committed as
``flow/scripts/cts_balance.tcl`` and is off by default
(``CTS_BALANCE = 0``).

Cause
-----

The tree builder balances the inputs of the 22 clock gates and the ungated
register tree as separate sinks, but not the subtrees behind each gate,
which differ in depth. Whole gated groups therefore arrive up to 40 ps
apart. ring_clk behaves the same way across its 15 group gates.

.. list-table:: Subtrees of core_clk after the tree (R08 cloning database, SS)
   :header-rows: 1

   * - Subtree
     - Registers
     - Earliest (ps)
     - Latest (ps)
   * - ``u_trk_in/u_capture_gate`` clock gate
     - 72
     - 260.6
     - 265.7
   * - ``clkbuf_2_2_0_core_clk_regs`` (ungated)
     - 659
     - 264.1
     - 278.7
   * - ``u_recur/u_state_gate`` clock gate
     - 272
     - 274.6
     - 278.9
   * - ``u_input/u_sum_gate`` clock gate
     - 144
     - 293.5
     - 301.7
   * - ``delaybuf_4_core_clk`` (gated, 9 levels)
     - 81
     - 278.3
     - 305.6

Step
----

For each clock the step fixes a window of 20 ps below the latest register
arrival at SS. It walks the tree from the root and picks the highest nodes
(a buffer input, a clock gate's CLK pin, or the registers that share a net
with clock cells) whose registers all fit the window after one shift. For
each node it times in place the three one- or two-cell delay chains whose
estimated delay is nearest the shift needed, and the other tree buffer
sizes for the node's own buffer, and keeps the best. A node that nothing
fits is split into its children in the next pass. A trial chain is taken
out by reconnecting the loads by hand, because ``remove_buffers`` given an
unmatched instance removed all 5,386 buffers of a scratch database.
Each pass starts from a fresh placement estimate, at most four passes.

Runs
----

All ran on R08's cloning database at 2 threads: the committed clock-tree
stage unchanged (base), and the stage with the step sourced after the SRAM
clock pins are hung on the register tree (balanced; the file now committed,
which differs from the run's copy in its settings' source and comments).
The base reproduced R08's stage exactly (skew 45.0 and 52.6 ps, setup
+36.1 ps, hold +15.7 and +7.7 ps, 3,612 hold buffers).

.. list-table:: Clock-tree stage, base against balanced (skew is the spread of register clock arrival)
   :header-rows: 1

   * - Figure
     - Base, after repair
     - Balanced, before repair
     - Balanced, after repair
   * - core_clk skew SS / FF (ps)
     - 52.6 / 28.1
     - 19.7 / 14.5
     - 19.7 / 14.6
   * - ring_clk skew SS / FF (ps)
     - 35.8 / 26.4
     - 19.4 / 18.8
     - 21.8 / 18.5
   * - mean insertion delay SS, core / ring (ps)
     - 278.3 / 346.9
     - 295.9 / 361.0
     - 294.4 / 358.9
   * - setup WNS SS (ps), TNS
     - +36.1, 0
     - +37.6, 0
     - +24.0, 0
   * - hold SS / FF (ps)
     - +15.7 / +7.7
     - \-
     - +14.7 / +8.1
   * - cells added
     - 3,612 hold buffers
     - 50 delay buffers, 6 tree buffers resized
     - 3,894 hold buffers
   * - stage time (2 threads)
     - 8 min 39 s
     - balancing 137 s
     - 11 min 18 s

A 15 ps window doubled the delay cells (96) and ended wider (23.0 ps core,
24.8 ps ring after repair), because more nodes overshot.

Setup lost 12 ps at the stage. The worst path is the same before and after
(``u_seq/stage_phase[1][0]`` to ``u_recur/negated_q[2][2]``): its launch
clock was early (265.9 ps) and now lies in the window (298.5 ps), while its
capture moved less, so the path lost useful skew that it had by chance.

A global route without the stage's repair (a probe, not the committed
stage) kept the balance: core_clk 21.6 ps and ring_clk 24.3 ps against
53.1 and 38.9 ps for the base. Setup on those unrepaired routes was
-131.1 ps (TNS -6,122 ps) against -73.9 ps (TNS -1,177 ps). The worst paths
of both run from the core reset synchronizer to the ``u_bus_pipe`` stage-2
registers, a net still unbuffered at that point, 80 ps longer in the
balanced run. The rest of the TNS was not broken down.

The committed global-route stage (``flow/scripts/5_grt.tcl`` with its
slew and timing repair, 3 threads) then ran on the balanced clock-tree
database:

.. list-table:: Global-route stage
   :header-rows: 1

   * - Figure
     - R10 (committed flow, 12 threads)
     - Balanced (3 threads)
   * - core_clk skew SS / FF (ps)
     - 50.8 / 36.7
     - 41.5 / 33.2
   * - ring_clk skew SS / FF (ps)
     - 39.3 / 27.1
     - 25.8 / 19.2
   * - setup before repair, WNS / TNS (ps)
     - -67.5 / -369.1
     - -61.8 / -535.5
   * - setup after repair, WNS / TNS (ps)
     - -37.4 / -154.6
     - -85.0 / -881.3
   * - hold after repair, SS / FF (ps)
     - +13.9 / +10.0
     - +14.6 / +8.8

The balance did not survive the routed wires on core_clk: its latest
register moved from 305.3 to 337.1 ps at SS and the spread opened from
19.7 to 41.5 ps, still 9 ps narrower than without the step. The stage's
timing repair then ended 48 ps worse. The worst path is again
``u_seq/stage_phase[1][0]`` to ``u_recur/negated_q[1][6]``, launched at
311.0 ps and captured at 291.0 ps. Why the probe's route kept 21.6 ps and
the stage's did not was not found. The global-route stage does not repeat
exactly (runs record R08), so part of the setup difference can be noise,
but not 48 ps on every path. The step stays off.

Not checked
-----------

Detailed routing of the balanced database, scan shift mode, and slew on the
balanced run (on an earlier version of the step the delay cells' worst
output slew was 14.4 ps and the data-pin slew misses were those of the
base).

Next
----

Balance on global-route parasitics, inside the global-route stage before
its repair, and leave the launch side of the ``u_seq`` to ``u_recur``
paths undelayed.

The committed file, run as the clock-tree stage with ``CTS_BALANCE=1`` on
the same database (2 threads), gave the balanced figures above exactly
(50 delay cells, 19.7 and 19.4 ps before repair, setup +24.0 ps, hold
+14.7 and +8.1 ps).
