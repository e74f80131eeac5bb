R08: ``make signoff`` from a clean checkout (stopped in the ECO stage)
=====================================================================

``make signoff THREADS=8`` ran in a fresh clone with an empty build
folder and an empty HOME, on a machine with no other build of the
project. It started at commit ``d3fa93b``. During register cloning the
clone was moved to commit ``d888b37``, which changes only how the stages
measure register clock arrivals (see below); no stage that reads the
changed file had run before the move.

The run stopped in the ECO stage after 16,497 s (4 h 35 min wall, peak
25.5 GB), so the final database, the GDS, the hand-off views, the
sign-off run and the project's own checks were not reached. The wall time
of a complete ``make signoff`` is therefore still not measured.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis through detailed placement
     - 25 min
     - 73,617 instances, 56.3% of the core, setup +76.6 ps with ideal
       clocks, as in R05
   * - cloning
     - 188 s
     - nothing cloned, setup +72.4 ps, as in R05
   * - clock trees and repair
     - 453 s
     - setup +36.1 ps (SS), hold +15.7 ps (SS) and +7.7 ps (FF), as in
       R05
   * - global route
     - 1,829 s
     - no overflow after 15 extra iterations; setup -34.1 ps, TNS
       -102.7 ps (SS); hold +14.7 ps (SS), +9.5 ps (FF)
   * - detailed route
     - 12,316 s
     - 12 violations after 16 iterations (R06: 2); routed setup
       -122.4 ps, TNS -1,044 ps (SS); hold +17.5 ps (SS), +3.7 ps (FF)
   * - ECO
     - 4 min, stopped
     - Vt swap of 195 cells: setup +3.3 ps (SS), hold -8.5 ps; the hold
       repair that followed stopped the stage with EST-0104

Router violations::

  Lef58SpacingEndOfLine, Lef58EolKeepOut (3)   M2   (46.75, 18.23)
  Metal Spacing                                M3   (45.90, 31.34)
  Metal Spacing                                M3   (40.31, 4.03), (40.50, 4.30)
  Metal Spacing                                M4   (45.61, 25.66), (45.61, 26.20)
  Short                                        M2   (45.97, 22.72)
  Short                                        M3   (45.81, 25.36)
  Short                                        M6   (45.49, 24.77)

``runs/route_r08.png`` is the routed database, drawn by
``flow/scripts/image.py`` from its DEF. Nine of the twelve lie between x = 45.5 and 46.8 um, near R06's two
markers at (45.71, 31.05) and (45.71, 31.59), so this strip of the
floorplan is where the router runs short of room on either route.

Why the rebuild differs from R06
--------------------------------

Every stage up to the clock trees gave R05's figures exactly. The global
route did not: R05's route, from clock-tree figures equal to these, gave
setup +7.7 ps and hold +14.3 ps (SS) and +9.9 ps (FF) after 14 extra
iterations, with M2, M4 and M6 44.0%, 34.8% and 33.3% used, and R06 was
routed in detail from it. This run's route used M2, M4 and M6 to 44.1%,
35.3% and 32.6% after 15 extra iterations. R05's route was run with
``GRT_ALLOW_OVERFLOW=1``, which the committed flow leaves off, but that is
not the cause: the stage run again on this clock-tree database with it
(8 threads) gave exactly this run's first route (same usage on every
layer). Its repair did not come out the same, though. After the first
slew repair and its incremental route, setup before timing repair was
-28.2 ps there and in R09 (6 threads), against -54.8 ps here, from the same
134 buffers in 73 nets; at the stage's end it was -20.6 ps, TNS -185.7 ps
(SS) and hold +9.7 ps (FF). The incremental route and legalization after
the first repair therefore vary from run to run, and the stage does not
repeat exactly even at a fixed thread count. Which step varies was not
found. The detailed route then made 12 violations in place of 2, and
routed setup 95 ps worse. R06's database is thus not what the committed
flow makes.

The ECO stage had never met a hold miss after its Vt swap: in R06 the swap
left hold at +4.3 ps. The hold repair that follows the swap uses
``replace_cell``'s results, and the incremental global route after it then
stops with EST-0104 (inconsistent parasitics state), the same fault that
R07 met for a design repair after the swap. It is fixed since (below).

Register clock arrivals
-----------------------

The stages' clock-arrival report called procedures that no committed
file defines, so on this machine the clock-tree stage would have stopped
at its first report. Commit ``d888b37`` measures the arrivals in the flow's
own Tcl, with the procedure that the target report uses (late arrivals at
SS, early ones at FF, at each register's clock pin). Its figures are
therefore not those of the earlier stage reports: after the tree, before
repair, core_clk spreads 45.0 ps at SS (R05's report: 42.6 ps).

.. list-table:: Register clock spread at SS (ps), this run
   :header-rows: 1

   * - Point
     - core_clk
     - ring_clk
   * - tree built, before repair
     - 45.0
     - 35.0
   * - clock-tree stage end
     - 52.6
     - 35.8
   * - global route
     - 50.2
     - 41.2
   * - detailed route (router's extraction)
     - 55.1
     - 42.0

Clock tree probes
-----------------

Three copies of the clock-tree stage ran on this run's cloning database
(2 threads each, not committed), stopped after the tree was built:

.. list-table:: Register clock spread at SS after the tree (ps)
   :header-rows: 1

   * - Tree builder options (beside the stage's own)
     - core_clk
     - ring_clk
   * - none (the stage as committed)
     - 45.0
     - 35.0
   * - ``-balance_levels``
     - 45.0
     - 35.0
   * - ``-balance_levels -sink_clustering_size 12 -sink_clustering_max_diameter 30``
     - 73.8
     - 48.5

A dump of every leaf net of the unchanged tree showed why: the registers
of one leaf arrive within 0.3 ps of one another on average (5.5 ps at
most), while the leaf drivers themselves arrive between 259.7 and 305 ps.
The spread is made above the leaves, between branches of the tree, and
the levels are already even (gated and free registers sit 6 to 9 cells
deep), so level balancing has nothing to do and smaller clusters only add
branches. Closing 30 ps needs the leaf drivers' arrivals balanced after the
tree (delay on early branches). Routing added 2.5 to 10 ps here; R06's
final database read 80.9 ps with the target report.

ECO stage fault
---------------

A copy of the ECO stage that sets up the parasitics again after the swap
(placement estimate, then the routed extraction read for each corner, as
at the stage's start) ran on this run's routed database (6 threads): the
hold repair then found 77 endpoints, and 152 changed nets went to the
incremental global route and the detailed route without EST-0104. The
stage now does this (commit after ``1d98376``). The trial's detailed route
went over the whole block again: pin access, then iteration 0 in about
27 minutes with 559 violations (R06's full route: 25,231 after iteration
0; R07's ECO: 3,929). It was stopped in iteration 1 at the end of the
session, so whether it converges was not seen.

Not done
--------

The final database, the sign-off run and the project's own checks on this
layout, and a complete ``make signoff``.
