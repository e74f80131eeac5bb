R06: detailed route, ECO, GDS and the full sign-off run of the frozen RTL
=========================================================================

The global-route database of runs record R05 (RTL of commit ``6837891``,
global route of commit ``88e03af``, no overflow) was taken on in the clean
clone to GDS with the stages of commits ``8f71240`` to ``a996f3d``
(8 threads), then through ``signoff run signoff/sora_btag.toml --record``
and the project's own checks on the final database.

Detailed route
--------------

``DRT_END_ITERATION`` is now 16 (commit ``8f71240``): in R05 the router
reached 2 violations at its 16th iteration and made none of them go away
in the four iterations after it, over more than an hour. This run repeated
R05 exactly at the same thread count and ended after 11,523 s (peak
24.4 GB) with the same 2 violations::

  0th 25,231   1st 6,191   2nd 5,011   3rd 1,148   4th 586   5th 384
  6th 352      7th 327     8th 247     9th 143     10th 47
  11th (guides tiles) 6    12th 5      13th 5      14th (stubborn tiles) 15
  15th 2       16th 2

Both are M3 spacing between ``u_input/_00513_`` and a VSS rail, at
(45.71, 31.05) and (45.71, 31.59) um. Routed timing on the router's own
extraction: setup -27.6 ps, TNS -125.6 ps at SS (12 endpoints), hold
+18.8 ps (SS) and +4.8 ps (FF); 827,003 vias.

ECO stage
---------

Three versions of ``flow/scripts/6_eco.tcl`` were tried.

1. Rip-up of the router's violations (commit ``d5fe301``), tried first on
   the routed R04 database with an invented violation box and 4 threads:
   17 nets were taken off, and the router's first pass then went over the
   whole block (40 minutes, 2 h 37 min of CPU) and left 428 violations, 352
   after the second pass; the third stopped on a pin without an access
   point (DRT-1231), whose pin the stage could not find because the error
   text names only the code. The stage now reads the pin from its log, and
   the rip-up rounds are off by default (``ECO_ROUTER_ROUNDS = 0``, commit
   ``7d2bd10``).
2. The stock repair on this run's database: setup repair resized 8 cells
   (+0.1 ps), and hold repair added 58 buffers for the flow's 10 ps margin,
   though hold was already met. Routing their 130 nets again restarted the
   whole router, which stood at 362 violations halfway through its first
   pass when it was stopped.
3. Vt swap first (commits ``44fd7c3`` and ``a996f3d``): each LVT cell with
   negative setup slack at its output is swapped to its SLVT twin of the
   same outline, which changes no wire, and hold is repaired only where it
   fails. Two rounds swapped 72 and 12 cells; setup +2.6 ps at SS, hold
   +4.3 ps at FF, nothing routed again; the stage took 149 s.

Fill took 59 s, the final stage 175 s, and GDS, views and picture together
556 s with the stages before them.

Final database
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - flow timing on the final extraction
     - setup +23.5 ps (SS), TNS 0; hold +14.1 ps (SS), +4.3 ps (FF)
   * - utilization (``runs/r06_targets.rpt``)
     - 51.8% at the start, 60.1% of 18,796 um2 now
   * - SLVT share
     - 20.5% of 76,894 cells
   * - register clock skew at SS
     - core_clk 80.9 ps (mean insertion 257.2 ps), ring_clk 44.6 ps
       (337.4 ps); plan 30 ps, missed
   * - recurrence stage slack (``runs/r06_stage_slack.rpt``)
     - read 186.0, sum 61.1, curve 78.2, product 151.2, tanh 191.1, write
       98.5 ps: spread 130.0 ps against 80 ps, missed
   * - scan shift simulation
     - pass: 8 chains, 8,020 flops, 1,341 cycles
   * - four-state simulation
     - pass: no unknown on the control outputs over 6,578 cycles after reset

Sign-off run
------------

``runs/r06_signoff.txt`` (1,237 s): SIGNOFF FAIL, 23 checks passed;
failed rtl, routing and electrical; goals open (the two pending bench
goals). lock is N/A there because the clean clone has no locked copy
beside it; ``signoff lock`` in the working checkout gave LOCK PASS. The
run wrote ``runs/signoff.csv``.

- slack passes in both modes at all three corners. Setup at SS in ``func``
  +12.98 ps (``bus_in[147]`` to its first bus stage), TNS 0; in ``shift``
  +5,151.8 ps. Hold at FF +2.50 ps in both modes (``ring_din[5]`` to its
  first ring register), +8.65 ps at SS.
- drc (258 rules of the kit's deck), lvs, ir (2.20% on VDD, 1.82% on VSS,
  15.4 mV), power (45.41 mW on the workload at TT; estimates, since the
  SRAM views are typical-only), gatesim (18 of 18, on the synthesized and
  final netlists of the frozen RTL), equiv, crossings, clocks, coverage
  (100% of lines and branches), mutants (90% and 95%) pass.
- routing fails on the router's 2 M3 spacing markers. The deck passes
  them.
- electrical fails on slew: 173 pins over 0.32 ns at SS (worst
  ``place4120/A``, 0.426 ns), 94 at TT, 132 at FF. A probe on the final
  database swapped the drivers of the 29 nets concerned to SLVT, which
  cleared 26 of the 182 pins that the flow counts; the rest need buffers
  and so a routing ECO.
- rtl fails on 96 registers: ``selects_q[1][0..59]`` of the input unit
  (lane 1's 60 select bits, as the check names the RTL's array) and the
  36 lane-1 sum registers ``in_z_inv_q``, ``in_r_inv_q`` and
  ``sum_n_q[12..23]``, reported unmatched. The netlist names the 240
  flattened select bits ``selects_q[0][0..119]`` and
  ``selects_q[1][0..119]``, so one name stands for other bits on each
  side. equiv and gatesim pass on the same netlist. A probe
  (``runs/r06_rtl_probe.tcl``) renamed only those 240 flops, in a copy of
  the final database, to names that the RTL does not use; ``signoff run
  --only rtl`` on the copy then passed (7 of 7 items, 326 s; 299 of 25,067
  compare points rest on 20,000 random cycles). The failure is therefore a
  name collision between synthesis's flattened names and the RTL's array.
  The signed-off database itself still fails; the remedy is to keep the
  flops' names in synthesis, which needs a new synthesis and layout.

Second sign-off run
-------------------

The final stage now renames the flops that ``FLATTENED_FLOPS`` names
(``u_input/selects_q``, 240 flops) to ``selects_q_flat_H_K`` (commit
``ed63fc8``); with a name that matches nothing it stops, which was seen
once on purpose. The final stage, GDS and views were run again from the
fill database, then ``signoff run --record`` (1,174 s,
``runs/r06_signoff.txt``, ``runs/signoff.csv``). rtl then passed all
its items, and failed only because the pending row for its registers now
covered nothing; the row was removed (commit ``bb6d179``), and ``signoff run
--only rtl`` with the pending list of that commit then passed (7 of 7
items, 336 s). The verdict
line read SIGNOFF FAIL for that reason alone: routing, electrical and
goals stood open under their pending rows, and the other 23 checks passed
with the same figures as the first run. The scan shift and four-state
simulations passed again on the renamed database.

Third sign-off run
------------------

``signoff run --record`` on the same final database with the pending list
of commit ``1d20214`` (clean clone, 8 threads, 1,284 s wall,
``runs/r06_signoff.txt``): SIGNOFF OPEN, 24 checks passed, rtl among
them; open under their pending rows: routing (the 2 M3 spacing markers),
electrical (slew at SS, TT and FF in both modes) and goals (both bench
goals). The recorded figures equal those of the second run.

Each failing item stands in ``signoff/pending`` with its figure.

Not done in this run
--------------------

``make signoff`` was not run end to end. The stage times of the rebuild
are: synthesis through the clock tree and a failed global route 3,964 s
(R05), global route 1,659 s, detailed route 11,523 s, ECO, fill and final
383 s, GDS, views and picture about 170 s, sign-off run 1,237 s and own
checks 996 s beside it: about 5 h 15 min in sum, on a machine shared with
other runs.
