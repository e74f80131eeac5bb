R10: ``make signoff`` from a clean checkout at 12 threads
=========================================================

``make signoff THREADS=12`` ran in a fresh clone of commit ``b103c2e``
(the ECO stage's parasitics fix of R08 in) with an empty build folder and
an empty HOME, under ``/usr/bin/time``. It started at 02:17 UTC. Beside it
ran only 2- and 3-thread probes (runs record R11) and one CI run at 3
threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis through detailed placement
     - 27 min
     - 73,617 instances, 56.3% of the core, setup +76.6 ps with ideal
       clocks, as in R05 and R08
   * - cloning
     - 217 s
     - nothing cloned, setup +72.4 ps, as in R08
   * - clock trees and repair
     - 545 s
     - setup +36.1 ps (SS), hold +15.7 ps (SS) and +7.7 ps (FF), as in
       R08
   * - global route
     - 1,411 s
     - no overflow; setup -37.4 ps, TNS -154.6 ps (SS); hold +13.9 ps
       (SS), +10.0 ps (FF). R08: -34.1 ps, TNS -102.7 ps
   * - detailed route
     - 15,772 s (4 h 23 min)
     - 92 violations after 16 iterations (R08: 12); routed setup
       -116.6 ps, TNS -1,451.5 ps (SS); hold +13.0 ps (SS), +2.2 ps (FF);
       142 slew and no capacitance misses on the extracted wires
   * - ECO
     - over 100 min, not finished
     - Vt swap of 139 cells in two rounds: setup +1.4 ps (SS), hold
       -7.5 ps; the hold repair found 59 endpoints and changed 112 nets.
       The detailed route over the whole block stopped after 25 min on
       DRT-1231 (``u_bus_pipe/stage1_n[66]`` SE pin without access
       point); the stage took that net's wires off too and started the
       router again

The detailed route's iterations at 12 threads did not scale from R08's 8:
iteration 0 took 20 min (R08: 29), but iteration 3 took 15.5 min (13.6),
iteration 12 about 28 min (12.5) and iteration 15 about 38 min (0.7), all
of the late time spent on a few router workers in one small area (below).

Router violations
-----------------

``runs/route_r10.png`` is the routed database before the ECO, drawn by
``flow/scripts/image.py`` from a DEF written out of it.

Of the 92, 88 lie between x = 42 and 47 um and y = 17 and 33 um, the strip
where R06's two markers and nine of R08's twelve lay. They are end-of-line
keep-outs, shorts and cut spacing on M2 to M5 between ``cfg`` bits, the
``u_cfg_ring`` group clocks, ``u_bus_pipe`` and ``u_input``/``u_recur``
nets.

A density map of this run's placed database (5 um bins, cell area over
bin area) explains the strip. Global placement at a target density of
0.62 leaves most of the core at 30 to 60% but packs the datapath between
x = 45 and 70 um and y = 5 and 60 um to 90 to 95%. After the clock-tree
stage's repair those bins stand at 100 to 106%, with 17 bins at 100% or
more. The strip is this block's west edge, where the configuration bits
from the ring and the 512-bit bus pass the packed datapath.

.. list-table:: Bins by cell density (5 um bins, 758 that hold cells)
   :header-rows: 1

   * - Density
     - Placed
     - After the tree
   * - 80 to 90%
     - 46
     - 41
   * - 90 to 100%
     - 12
     - 46
   * - 100% and over
     - 0
     - 17

Global placement already leaves 47 bins at 80 to 90% and 8 over 100%
(before legalization), so the peak is made there and not by the repairs
that follow. Many of the M3 spacing markers sit on one column at
x = 45.71 um against VSS, the via stack from the M2 rails to an M5 strap,
which takes M3 tracks where the cells are packed most.

The router's long tail and the violations it leaves thus come from the
placement's local density, not from the core's 60% utilization. A cap on
the local density in that region (cell padding on the datapath, or a
placement blockage of partial density at its west edge) should be judged
at global route in the next run.

A copy of the global-placement stage with ``-overflow 0.05`` (the tool's
default is 0.1) ran on this run's scan-swap database at 3 threads, to
see whether a lower overflow target spreads the datapath. It removed the
bins over 100% (before legalization) but not the packed region: 46 bins
stayed at 80 to 90% (47 without it) and the densest read 94.6%. Setup with
ideal clocks was +83.4 ps (+81.1 ps without it). The overflow target is
therefore not the lever; padding on the datapath cells or a partial
placement blockage remains to be tried.

ECO route and the end of the run
--------------------------------

After the DRT-1231 restart, the ECO stage's detailed route went over the
whole block again: iteration 0 ended with 1,578 violations (R08's trial
from its own routed database: 559), and iteration 1 stood at 1,461 at 90%
at 09:28 UTC, 7 h 11 min after the start. The session ended before the
route did, so the fill, final, GDS and view stages, the sign-off run and
the project's own checks were not reached on this layout, and the wall time
of a complete ``make signoff`` is still not measured. The stages that did
finish took 6 h 41 min to the end of detailed route at 12 threads.

Not done
--------

The final database, GDS, views, the sign-off run and the project's own
checks on this layout, and a complete ``make signoff``.
