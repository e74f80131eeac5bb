R13: ``make signoff`` with R12's placement, to GDS and a full sign-off run
=========================================================================

``make signoff THREADS=12`` ran in a fresh clone of commit ``e5b40ae``
(R12's placement settings) with an empty build folder and an empty HOME,
under ``/usr/bin/time``, from 19:15:33 UTC. Beside it ran only 3-thread
trials of the ECO and clock-tree stages (below).

The ECO stage changed twice while the run was under way, each time from
what a trial or the run itself showed on this block:

1. A trial of the ECO stage on R12 trial e's routed database stopped on
   GRT-0116 in the incremental global route of the nets that its hold
   repair changed (commit ``34bebfe`` adds ``-allow_congestion``, below).
   The clone took that commit at 19:27, two hours before its ECO stage
   began; the commit changes ``6_eco.tcl`` alone, so every stage before
   the ECO ran as at ``e5b40ae``.
2. The run's own ECO stage (unguarded Vt swap, then a hold repair and a
   reroute) did not converge and was stopped after 78 min. Commit
   ``469a89b`` guards the swap; the clone took it and the build went on
   from the ECO stage (``make gds views``, then ``make signoff-run``),
   with the 5_drt database of this run. Commit ``d2cd13f`` (the
   ``--record`` flag of ``make signoff-run``) came in before the sign-off
   run started.

A ``make signoff`` in one piece at ``469a89b`` (R14, 10 threads) started
at 22:44 on the same machine (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis through detailed placement
     - 29.5 min
     - 73,552 instances, 56.3% of the core, setup +84.5 ps with ideal
       clocks; the same databases as R12 trial e (byte for byte through
       3_place)
   * - cloning
     - 235 s
     - nothing cloned (below)
   * - clock trees and repair
     - 433 s
     - setup +32.2 ps (SS), hold +18.4 ps (SS) and +4.6 ps (FF)
   * - global route
     - 895 s
     - no overflow after the extra iterations, 583,731 um of wire; setup
       +3.2 ps, TNS 0 (SS); hold +17.8 ps (SS), +10.0 ps (FF). Trial e:
       +3.4 ps, 583,758 um (global route does not repeat exactly)
   * - detailed route
     - 4,464 s (74 min)
     - 0 violations after 7 iterations (16,652, 2,039, 1,412, 59, 5, 5,
       0), no antenna net; routed setup -7.4 ps, TNS -13.0 ps (SS); hold
       +24.0 ps (SS), +2.4 ps (FF); no slew or capacitance miss on the
       extracted wires
   * - ECO, as at ``e5b40ae``
     - 78 min, stopped
     - Vt swap of 23 cells: setup +29.3 ps, hold at FF -5.0 ps; hold
       repair of 32 buffers, 202 nets to route again. The detailed route
       over the whole block: 578, then 336 violations, then DRT-1231 on
       ``u_cfg_ring/g_group[10].g_byte[21].group_q[7]`` SE in its third
       iteration; with that net's wires taken off too, 936 violations
       after the first iteration of the second attempt and 821 at 40% of
       the next, when it was stopped at 22:43:35
   * - ECO, at ``469a89b``
     - 295 s
     - Vt swap of 16 cells, 7 more kept LVT for their hold slack: setup
       +16.1 ps, TNS 0 (SS), hold +2.4 ps (FF); nothing to route again
   * - fill, final, GDS, hand-off views
     - 587 s
     - 6_fill 79 s, 6_final 258 s
   * - ``make signoff-run``
     - 2,644 s (44 min)
     - the sign-off run (about 21 min), the scan shift simulation
       (611 s of simulation), the four-state simulation (355 s), the
       stage slack and the targets (below)

The stages of one ``make signoff`` took 7,797 s to the routed database
(19:15:33 to the end of the detailed route), 882 s for the ECO at
``469a89b`` through the views, and 2,644 s for ``make signoff-run``:
11,323 s (3 h 9 min) in all, measured in pieces, with the 78 min of the
stopped ECO left out.

The ECO changes
---------------

*Incremental global route.* In the ECO session the global router holds
only the demand of the nets that the ECO took the wires off (trial e: 230
nets, 0.15% of the resources; R13: 2,281 of 1,960,867). Its one overflow
was 1 on M2, and without ``-allow_congestion`` the stage stopped on
GRT-0116. The detailed route and the routing checks judge the result.

*Guarded Vt swap.* The swap speeds every path through a swapped cell, the
hold paths too: on this run's routed database the unguarded swap took
hold at FF from +2.4 to -5.0 ps, and every buffer that the ECO adds
restarts the router over the whole block (R07, R10 and R13). The swap now keeps
LVT on a cell whose output has less than ``ECO_VT_SWAP_HOLD_GUARD``
(10 ps) of hold slack; the 16 cells left met setup with 16.1 ps to spare.
The same stage on a copy of the routed database at 3 threads (trial
``eco13``) gave the same figures in 357 s.

Cloning report
--------------

The cloning stage read 143 candidate registers (state register bits,
half-step selects and engine enables): 134 had more than 100 ps of setup
slack and 9 drive fewer than 8 sinks, so none was cloned. Setup at SS was
+80.2 ps before the stage and +78.4 ps after its repair.

Sign-off run
------------

First run (in ``make signoff-run``, commit ``d2cd13f``'s list):
SIGNOFF FAIL, 23 checks passed. routing and electrical failed only on
their pending rows, since nothing failed under them any more (the kit's
spacing rules and the slew limit at every corner pass); clocks failed
on the clock slew at TT, 92.61 ps against 60 ps on one of 8,020 register
clock pins (``u_cfg_ring/g_group[11].g_byte[0].group_q[4]``, in both
modes); goals stayed open.

The pending list then lost the routing and slew rows and took the clock
slew row, and the sign-off command ran again on the same database
(commit ``b5f755c``, 2,235 s beside R14's detailed route; log in
``runs/r13_signoff.txt``, figures in ``runs/signoff.csv``): SIGNOFF OPEN,
25 checks passed, clocks (the clock slew above) and goals (the two bench
rates, written for 8 lanes) open.

.. list-table:: Second sign-off run, R13 final database
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - setup WNS at SS (TNS)
     - +16.05 ps (0)
     - +5,127.5 ps (0)
   * - hold at FF
     - +2.38 ps
     - +2.38 ps
   * - hold at SS, at TT
     - +24.05 ps, +13.34 ps
     - +24.05 ps, +13.34 ps

- routing: 0 router violations, 0 opens and shorts, no signal net above
  M7, 470,893 um of wire; drc: the kit's deck (258 rules, on 44 of 220
  windows) passes, 0 violations;
- electrical: no slew or capacitance miss at any corner, worst slew
  0.3124 ns at SS against 0.32 ns;
- ir: 2.201% on VDD (15.4 mV), 1.825% on VSS, against 3%;
- power: 44.48 mW on the workload at TT, of which 24.68 mW in the SRAM
  macros (their power is an estimate, from typical-only views);
- coverage 100% of 409 lines and 128 branches; mutants 90% (27 of 30)
  and 95% of the control mutants (19 of 20).

The project's scripts on the final database:

- scan shift: PASS, 8 chains (5 of core_clk flops, 860 or 859 each, and
  3 of 1,241 ring_clk flops), 8,020 flops, 1,341 cycles;
- four-state: PASS, no unknown on the control outputs over 6,578 cycles
  after reset;
- stage balance: FAIL, spread 195.5 ps against 80 ps (read 211.5, sum
  16.1, curve 54.3, product 128.0, tanh 180.1, write 73.6 ps);
- targets: SLVT 20.4% of 77,123 cells (PASS), utilization 51.8% at the
  start (PASS) and 60.2% now; register skew core_clk 44.1 ps (SS) and
  32.0 ps (FF), ring_clk 63.4 ps (SS) and 30.5 ps (FF), all four against
  30 ps (FAIL); insertion delay core_clk 280.7 ps (SS), ring_clk
  331.5 ps (SS).

Clock slew
----------

A probe of the final database (``report_checks`` through the pin, and
the pins of its net) found the flop hung by the tree builder on the
branch net ``clknet_2_0__leaf_u_cfg_ring/group_clk[11]``, whose BUFx12
driver sits at (66.2, 30.2) um while the flop sits at (142.5, 16.2) um,
beside that tree's leaf buffers: 48.8 ps of slew at the driver, 100.7 ps
at the pin (SS). The flop did not move after placement. Of the 8,057
register and clock-gate clock pins on nets that tree buffers drive after
the tree, 7,624 lie within 10 um of their driver and 3 beyond 45 um: this flop, a second ring_clk
flop at 48.0 um, and the clock gate ``u_gate/u_curve_gate/u_icg`` at
101.8 um (100.4 ps at SS; the check counts register pins only).

Commit ``5de5488`` moves each register clock pin farther than
``CTS_SINK_REACH`` (45 um) from its driver onto the nearest net of its
own tree that clocks registers. In a trial of the clock-tree stage on
this run's cloning database (3 threads, trial ``cts13``) both ring_clk
flops moved, onto leaves 3.5 and 11.9 um away; ring_clk's register
spread went from 61.8 to 44.0 ps at SS (40.9 to 24.3 ps at FF), setup
stayed at +32.2 ps and hold came out at +18.3 ps (SS) and +4.9 ps (FF).
A first version that moved the clock gate too clocked its registers up
to 108 ps later (core_clk spread 158.1 ps) and left hold at -64.4 ps, so
clock gates stay where the builder put them. The same trial's global
route (3 threads, 2,528 s) had no overflow and 583,616 um of wire; setup
+0.6 ps, TNS 0 (SS), hold +21.4 ps (SS) and +9.9 ps (FF), against R13's
+3.2, +17.8 and +10.0 ps (global route does not repeat exactly); ring_clk's
register spread 44.8 ps at SS against R13's 73.5 ps, core_clk's 50.9 ps
against 50.8 ps. No detailed route has the move yet.

Pictures
--------

``runs/route_r13.png`` is the final database (with fill), drawn by
``flow/scripts/image.py`` from its DEF.

R14: ``make signoff`` in one piece
----------------------------------

``make signoff THREADS=10`` in a fresh clone of commit ``469a89b``, empty
build folder and HOME, under ``/usr/bin/time``, from 22:44:22 to
02:16:26 UTC: **12,724 s (3 h 32 min)** wall, exit status 2 (the
sign-off run and two of the project's scripts failed, as below). Beside
it ran R13's later stages and sign-off runs, the 3-thread trials and one
CI run at 3 threads, so the machine was shared for most of it.

- synthesis through detailed placement 26.9 min; cloning 181 s; clock
  trees 415 s; global route 929 s (setup +3.3 ps, hold +17.8 and
  +10.0 ps); detailed route 6,041 s, 0 violations, setup -8.7 ps, TNS
  -15.6 ps (SS), hold +2.4 ps (FF); ECO 290 s (16 cells to SLVT, 7 kept
  LVT, setup +9.8 ps, no reroute); fill 81 s; final 293 s; through the
  views 10,103 s; ``make signoff-run`` 2,621 s.
- Sign-off run (the pending list of ``469a89b``, and without
  ``--record``, which ``make signoff-run`` took later): SIGNOFF FAIL,
  23 passed. routing and electrical failed only on their pending rows,
  which nothing failed under any more; clocks failed on the same flop as
  R13 (92.25 ps at TT against 60 ps); record failed on the figures then
  committed from R06 (power 44.48 against 45.41 mW, wire length
  470,730 against 553,220 um); goals open. Setup +9.76 ps (SS), hold
  +2.39 ps (FF).
- Scan shift and four-state pass; stage balance 203.3 ps (FAIL);
  register skew core_clk 45.8 ps, ring_clk 61.5 ps at SS (FAIL); SLVT
  20.4%.
