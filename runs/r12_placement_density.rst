R12: global placement's density and the bus-stage fences
=======================================================

R10's detailed route spent most of its 4 h 23 min, and left 88 of its 92
violations, in one strip at the west edge of a datapath region that
global placement had packed to 90-95% of the rows (runs record R10). This
record finds why the placer packs it, and judges three placement settings
at global route. All trials started from R10's scan-swap database (commit
``b103c2e`` up to that stage) in copies of the working tree, 4 threads
each unless said otherwise, and ran the committed stages after it.

Cause
-----

R10's global-placement log (``3_gpl.log``) shows the routability mode at
work. The padded cells need 71% of the free area, so the target density of
0.62 is raised to 0.72 at the start. Each routability iteration then
inflates the cells in bins that its congestion estimate finds crowded and,
to make room for the inflated area, raises the target density of the
whole core: 0.84, 0.93, 0.99 (GPL-0079), until the tool's cap of 0.99 stops
it (GPL-0053) and it reverts to the iteration with the least estimated
congestion, at a target of 0.99. The artificial inflation came to 36% of
the cell area (GPL-1012). With a target of 0.99 the bins whose cells are
not inflated, the datapath among them, may fill to the rows, and they
did. The overflow target (R10's trial at ``-overflow 0.05``) does not
touch this; the routability mode's target does.

``global_place.tcl`` now takes ``GPL_ROUTABILITY_DRIVEN`` (routability mode
on or off) and ``GPL_ROUTABILITY_MAX_DENSITY`` (the cap on that raise), and
``PLACE_PAD`` may be set from the command line. The density figures below
come from ``runs/r12_density.tcl`` (5 um bins, cell area over bin area).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Bins at 90% or more after the tree (of 758)
     - Setup at SS: placed (ideal clocks) / after the tree
     - Global route
   * - R10
     - routability mode, cap 0.99, padding 1 site
     - 63 (17 at 100% or more)
     - +76.6 / +36.1 ps
     - no overflow after 16 extra iterations
   * - a
     - routability mode off, padding 1
     - 4 bins of 70-80% at most after global placement
     - -8.5 ps / not reached
     - not reached: the cloning stage's ``repair_design`` crashed (signal 11
       in ``dbNetwork::net`` under ``RepairDesign::repairDriver``)
   * - b
     - routability mode, cap 0.80, padding 1
     - 4
     - +25.6 / +10.5 ps
     - overflow left after 50 extra iterations
   * - c
     - routability mode off, padding 2 sites
     - 6
     - +84.5 / +30.4 ps
     - 2,151 overflows after 50 extra iterations (GRT-0116), 3,913 s

Both b and c spread the datapath: the densest bins now lie just east of
bus stage 1's fence, not in the datapath. Trial c, without the routability
mode and with two sites of padding, kept R10's placed slack.

Bus stage 1's fence
-------------------

Trial c's overflow lies in one column of global-route cells, x = 10.3 to
12 um over the whole south half (y = 0 to 50 um), all of it horizontal: the
east edge of bus stage 1's fence (x = 2.16 to 12.16 um, south half). The
congestion report lists ``bus_in`` nets, the input buffers' nets and
``u_bus_pipe`` repair buffers' nets there. A count of the cells between
x = 12.16 and 20 um in the south half of trial c's clock-tree database
found 540 hold buffers named ``hold*`` and 435 more ``HB4xp67`` cells, with
no group (R10's database: 496 and 134). A buffer that a repair inserts
joins no group, so legalization puts the hold buffers of the path from
each ``bus_in`` port to its stage-1 flop outside the exclusive fence, and
each such net then crosses the fence's east edge twice. In R10 the
routability mode's inflation kept other cells away from that edge, which
left the tracks for those crossings; with the mode off, the logic spreads
up to it.

``load.tcl`` now has ``fence_stage_buffers``, called before each
legalization of the placement, clock-tree and global-route stages (not in
the ECO stage, where the unchanged cells are locked and the fence may be
full). A single-input, single-output cell outside any group joins a fence
when every load of its output lies in that fence, repeated back along a
chain of such cells. On trial c's clock-tree database it moved 1,571
cells into the fences: bus stage 1 then holds 375.7 um2 of cells in its
484.6 um2 (77.5%), bus stage 2 276.3 um2. In the detailed-placement stage
of trial d it moved 549 cells (the placer's own repair buffers on the
bus-stage paths).

Trials d and e
--------------

Trial d took trial c's global placement and ran the stages after it with
a first version of ``fence_stage_buffers``, at 11 threads. It moved 549
cells into the fences at detailed placement and 1,748 after the tree, and
bus stage 2's fence filled to 384.4 um2 (79%). A count by position on
trial c's placed database showed why: of the 524 cells that this version
took into the fences there, 430 lay between x = 60 and 100 um, the
repeaters along the bus wires between the two stages, each of whose
output feeds only the next repeater and, at the end of the chain, a
stage-2 flop. Moving those into the fence would leave the bus wires
unbuffered across the block. The first global route of trial d still
ended with no overflow after one extra iteration (15 s; total wire length
588,761 um, against 664,446 um in R10 after 16 extra iterations). Trial d
was stopped during the repair at global route, and the procedure now takes
only cells within ``FENCE_REACH`` (10 um) of a fence: on trial c's placed
database 9 cells, on its clock-tree database 1,050 (985 of them between
x = 0 and 20 um), after which bus stage 1 holds 374.0 um2 and bus stage 2
231.5 um2.

Trial e is the committed flow: trial c's global placement (which the
committed settings make) and the final ``fence_stage_buffers`` in the
stages after it, at 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Trial e
     - R10
   * - detailed placement
     - 28 cells moved into the fences; 73,552 instances, 56.3% of the
       core; setup +84.5 ps (ideal clocks)
     - 73,617 instances, 56.3%; +76.6 ps
   * - cloning
     - 216 s, nothing cloned
     - 217 s, nothing cloned
   * - clock trees and repair
     - 478 s; 1,001 cells moved into the fences (bus stage 1 371.7 um2,
       bus stage 2 231.7 um2); setup +32.2 ps (SS), hold +18.4 ps (SS),
       +4.6 ps (FF); register clock spread 45.7 ps (core_clk) and
       61.8 ps (ring_clk) at SS; 2 bins of 5 um at 90% or more
     - 545 s; +36.1 ps, +15.7 ps, +7.7 ps; 63 bins at 90% or more
   * - global route
     - 973 s; first global route with no overflow after one extra
       iteration (20 s), 583,758 um of wire; repair: 6 slew and 2
       capacitance misses mended, 165 hold buffers; setup +3.4 ps, TNS 0
       (SS); hold +17.8 ps (SS), +9.6 ps (FF); no overflow, no antenna
       net; register clock spread 50.8 ps (core_clk) and 73.5 ps
       (ring_clk) at SS
     - 1,411 s; no overflow after 16 extra iterations; setup -37.4 ps,
       TNS -154.6 ps (SS); hold +13.9 ps (SS), +10.0 ps (FF)

The placement without the routability mode leaves about 40 ps more setup
at global route than R10's (+3.4 against -37.4 ps) and routes globally
with 12% less wire. Stage balance and the register clock skew were not
measured on trial e beyond the clock reports above; ring_clk's spread at
global route (73.5 ps) is wider than R10's after detailed route
(42.2 ps), and this record leaves that open.

Trial e's detailed route
------------------------

The committed detailed-route stage ran on trial e's global-route database
at 12 threads (beside one CI run at 3 threads, which passed in 2,073 s).

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Trial e
     - R10
   * - wall time of the stage
     - 4,733 s (1 h 19 min; the router itself 1 h 8 min)
     - 15,772 s (4 h 23 min)
   * - violations after iterations 0, 1, 2, 3, 4
     - 16,499; 2,076; 1,411; 55; 0 (the router stopped at 0)
     - 25,171; 6,690; 5,117; 1,002; ... 92 after iteration 15
   * - setup at SS on extracted wires
     - +0.3 ps, TNS 0
     - -116.6 ps, TNS -1,451.5 ps
   * - hold on extracted wires
     - +23.6 ps (SS), -0.6 ps (FF)
     - +13.0 ps (SS), +2.2 ps (FF)
   * - antenna nets
     - 0
     - 0
   * - register clock spread at SS
     - 46.6 ps (core_clk), 61.5 ps (ring_clk)
     - 73.9 ps (core_clk), 42.2 ps (ring_clk)

The stage-slack script on trial e's global-route database (placement
parasitics) read a recurrence stage spread of 185.9 ps (read 226.8, sum
40.9, curve 56.4, product 105.4, tanh 167.4, write 75.3 ps), against the
80 ps target; it was not run on the routed database.

What was not run
----------------

The ECO, fill, final, GDS and view stages, the sign-off run and the
project's own checks were not run on trial e's routed database, so its
hold miss of 0.6 ps at FF is not yet repaired and no ``make signoff`` has
run with these settings; its wall time is still not measured. By R10's
stage times through global route (about 52 min) and trial e's detailed
route, the rebuild to the routed database should take about 2 h 15 min
at 12 threads. The crash of trial a's cloning stage was not reproduced or
reduced; trial a was not carried further.

``runs/route_r12.png`` is trial e's routed database (before any ECO),
drawn by ``flow/scripts/image.py`` from a DEF written out of it.
