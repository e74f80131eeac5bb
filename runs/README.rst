Runs
====

Each run that decided something has its own record beside this table.
Slack is setup at the slow corner (hold at the fast corner) with ideal
clocks before the clock tree (propagated clocks where a row says tree or
routed). A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2, cells)
   * - R01 LANES 8
     - ``b884fdc``
     - synthesis
     - -222
     - -41.7
     - \-
     - \-
     - \-
     - 14,256
   * - R01 LANES 4
     - ``b884fdc``
     - synthesis
     - -223
     - -21.6
     - \-
     - \-
     - \-
     - 9,465
   * - R02 first placement LANES 8, old netlist
     - ``b884fdc``
     - detailed placement
     - -709
     - -169.3
     - \-
     - 0
     - \-
     - \-
   * - R02 LANES 8
     - ``d05ac24``
     - detailed placement
     - -85.6
     - -1.74
     - \-
     - 0
     - \-
     - 12,408
   * - R02 LANES 4
     - ``d05ac24``
     - detailed placement
     - -47.6
     - -2.81
     - \-
     - 0
     - \-
     - 8,488
   * - R03 attempt 1
     - uncommitted
     - detailed placement
     - -66.7
     - -1.68
     - \-
     - \-
     - \-
     - \-
   * - R03 attempt 3
     - uncommitted
     - detailed placement
     - -97.8
     - -2.61
     - \-
     - \-
     - \-
     - 9,409
   * - R04 clock trees, no repair
     - ``d05ac24``
     - global route
     - -122.7
     - -16.8
     - -51.9
     - 0
     - \-
     - \-
   * - R04 continued, repairs off
     - ``d05ac24``
     - GDS, sign-off FAIL
     - -113.5 (routed)
     - -12.8
     - -55.2 (SS), -46.7 (FF)
     - 0
     - 0
     - 8,733
   * - R05 first global route
     - ``6837891``
     - global route failed (overflow 699)
     - +36.1 (tree)
     - 0
     - +15.7 (SS), +7.7 (FF)
     - 699
     - \-
     - 11,276
   * - R05 global route, M2, M4, M6 at 15%
     - ``6837891``
     - global route
     - +7.7 (tree)
     - 0
     - +14.3 (SS), +9.9 (FF)
     - 0
     - \-
     - \-
   * - R05 detailed route (stopped)
     - ``6837891``
     - detailed route, 17th iteration
     - \-
     - \-
     - \-
     - 0
     - 2 (16th iteration)
     - \-
   * - R06 detailed route
     - ``6837891``
     - detailed route, 16 iterations
     - -27.6 (routed)
     - -0.126
     - +18.8 (SS), +4.8 (FF)
     - 0
     - 2
     - \-
   * - R06 Vt-swap ECO to GDS, sign-off FAIL (second run), OPEN (third run)
     - ``6837891``
     - GDS, sign-off: 23 pass; routing, electrical open (rtl passes after the flop renaming)
     - +13.0 (sign-off)
     - 0
     - +8.6 (SS), +2.5 (FF)
     - 0
     - 2 router markers; deck clean
     - 10,035
   * - R07 slew ECO on the R06 routed database (stopped)
     - ``6837891``
     - ECO detailed route, not finished
     - +2.6 (before rerouting, estimated)
     - 0
     - +4.8 (FF, before rerouting)
     - \-
     - first attempt 3,929 and 866 after iterations 0 and 1, DRT-1231 in iteration 2; second attempt 844 after iteration 8, stopped (not converging)
     - \-
   * - R08 ``make signoff`` from a clean checkout (stopped)
     - ``6837891``
     - ECO stage, stopped on EST-0104; every stage through the clock trees as in R05
     - -122.4 (routed), +3.3 after the Vt swap
     - -1.044 (routed)
     - +17.5 (SS), +3.7 (FF) routed; -8.5 after the swap
     - 0
     - 12 router violations (3 shorts)
     - \-
   * - R09 slew passes at global route (stopped before detailed route)
     - ``6837891``
     - global route
     - -100.9 (global route)
     - -0.665
     - +14.7 (SS), +1.9 (FF)
     - 0
     - \-
     - \-
   * - R11 clock balancing after the tree, on R08's cloning database (trial, option off)
     - ``6837891``
     - global route
     - +24.0 (tree stage), -85.0 (global route)
     - -0.881 (global route)
     - +14.6 (SS), +8.8 (FF)
     - 0
     - \-
     - 60.2% after the tree stage
   * - R10 ``make signoff`` from a clean checkout, 12 threads
     - ``6837891``
     - ECO stage reroute, not finished in the session; every stage through the clock trees as in R08
     - -116.6 (routed), +1.4 after the Vt swap
     - -1.452 (routed)
     - +13.0 (SS), +2.2 (FF) routed; -7.5 after the swap
     - 0
     - 92 router violations
     - 60.1% of the core
   * - R12 c: placement without routability mode, 2 sites of padding (trial)
     - ``6837891``
     - global route, stopped on overflow
     - +30.4 (tree stage)
     - 0 (tree stage)
     - +18.4 (SS), +4.1 (FF), tree stage
     - 2,151 (GRT-0116)
     - \-
     - 56.3% placed
   * - R12 e: as c, with the bus stages' repair cells kept in their fences (trial, committed settings)
     - ``6837891``
     - detailed route
     - +3.4 (global route), +0.3 (routed)
     - 0
     - +17.8 (SS), +9.6 (FF) at global route; +23.6 (SS), -0.6 (FF) routed
     - 0
     - 0 router violations
     - 56.3% placed
   * - R13: ``make signoff`` at 12 threads, R12's placement (clean clone; ECO at ``469a89b``)
     - ``6837891``
     - GDS, views and a full sign-off run
     - +84.5 (placed, ideal), +3.2 (global route), -7.4 (routed), +16.1 (after the ECO)
     - -0.013 (routed), 0 (after the ECO)
     - +17.8 (SS), +10.0 (FF) at global route; +24.0 (SS), +2.4 (FF) after the ECO
     - 0
     - 0 router violations; the kit's deck passes
     - 56.3% placed, 60.2% final
   * - R13 cts13: far register clock pins moved after the tree (trial, committed settings)
     - ``6837891``
     - global route
     - +32.2 (tree stage), +0.6 (global route)
     - 0
     - +18.3 (SS), +4.9 (FF) at the tree stage; +21.4 (SS), +9.9 (FF) at global route
     - 0
     - \-
     - 56.3% placed
   * - R14: ``make signoff`` in one piece at 10 threads (clean clone, 12,724 s)
     - ``6837891``
     - GDS, views, a full sign-off run and the project's scripts
     - +3.3 (global route), -8.7 (routed), +9.8 (after the ECO)
     - -0.016 (routed), 0 (after the ECO)
     - +17.8 (SS), +10.0 (FF) at global route; +2.39 (FF) at sign-off
     - 0
     - 0 router violations
     - 56.3% placed, 60.2% final
   * - R16 bal: clock balancing at the tree stage after the far-pin move (trial, now the default)
     - ``6837891``
     - global route
     - +16.5 (tree stage), +7.3 (global route)
     - 0
     - +15.2 (SS), +6.4 (FF) at the tree stage; +19.7 (SS), +9.9 (FF) at global route
     - 0
     - \-
     - 56.3% placed
   * - R16 gbal: the balancing on the global routes instead (trial, option off)
     - ``6837891``
     - global route
     - -18.1 (global route before repair), +3.8 (after)
     - 0
     - +21.1 (SS), +9.6 (FF) at global route
     - 0
     - \-
     - 56.3% placed
   * - R15: ``make signoff`` at 12 threads at ``5c0f5d5`` (clean clone), stopped in detailed route
     - ``6837891``
     - detailed route, stopped
     - +32.2 (tree stage), +0.6 (global route)
     - 0
     - +21.4 (SS), +9.8 (FF) at global route
     - 0
     - \-
     - 56.3% placed
   * - R16: balanced clock trees, routed (R15's clone through cloning, then ``95221f7``; 12 threads)
     - ``6837891``
     - GDS, views, a full sign-off run (SIGNOFF OPEN, goals only) and the project's scripts
     - +16.5 (tree stage), +9.6 (global route), +10.6 (routed, no ECO change); sign-off +10.61
     - 0
     - +19.7 (SS), +9.9 (FF) at global route; +16.3 (SS), +6.9 (FF) routed; +6.87 (FF) at sign-off
     - 0
     - 0 router violations; the kit's deck passes
     - 56.3% placed, 60.4% final
   * - R18: first re-cut of the recurrence stages, old outline (``make signoff``, 12 threads, stopped after placement)
     - ``71a2ce1``
     - placement
     - +100.8
     - 0
     - \-
     - \-
     - \-
     - 49.0% at the start (outside 52 +- 1%)
   * - R19: first re-cut, outline sized again (stopped after placement)
     - ``71a2ce1``
     - placement
     - +55.2
     - 0
     - \-
     - \-
     - \-
     - 51.9% at the start
   * - c3: third re-cut, trial at 3 threads (not committed)
     - trial
     - placement
     - +66.6
     - 0
     - \-
     - \-
     - \-
     - 54% at the start (outside 52 +- 1%)
   * - R20: second re-cut, ``make signoff`` in one piece at ``d8f8536`` (clean clone, 12 threads)
     - ``d8f8536``
     - GDS, views, a full sign-off run (SIGNOFF FAIL: electrical, slew on two nets) and the project's scripts
     - +51.4 (placed), +44.5 (tree stage), +1.1 (global route), -5.5 (routed), +54.6 (after the ECO's Vt swap); sign-off +54.59
     - -0.006 (routed), 0 (after the ECO)
     - +13.9 (SS), +6.9 (FF) routed; +6.90 (FF) at sign-off
     - 0
     - 0 router violations
     - 52.6% at the start, 61.9% final
   * - R20e: R20's routed database through the ECO stage with its slew repair on (``e719fad``), 12 threads
     - ``d8f8536``
     - ECO stage (2 cells and a slew buffer, router restarted, DRT-1231 once)
     - +54.6 (after the ECO)
     - 0
     - +13.9 (SS), +6.9 (FF)
     - 0
     - 176 router violations left
     - 61.9% final
   * - g21: global route stage alone on R20's clock-tree database, ``c4057ae`` then ``db59e03`` (trial, 3 threads)
     - ``d8f8536``
     - global route
     - +16.6 (global route)
     - 0
     - +1.0 (FF) at ``c4057ae``, +10.0 (FF) at ``db59e03``
     - 0
     - \-
     - \-
   * - R21: ``make signoff`` in one piece at ``c4057ae`` (clean clone, 12 threads); sign-off run again at ``e542a23``
     - ``d8f8536``
     - GDS, views, the full sign-off run (SIGNOFF OPEN, goals only) and the project's scripts
     - +51.4 (placed), +44.5 (tree stage), +16.6 (global route), +13.5 (routed); sign-off +13.54
     - 0
     - +14.0 (SS), +1.0 (FF) routed; +1.02 (FF) at sign-off
     - 0
     - 0 router violations
     - 52.6% at the start, 61.9% final
   * - R22: third re-cut, ``make signoff`` steps at ``db59e03`` (branch ``recut4``, clean clone, 12 threads)
     - ``f0c7650``
     - GDS, views, the full sign-off run (SIGNOFF FAIL: electrical, slew on 5 pins at SS) and the project's scripts
     - +74.0 (placed), +38.3 (tree stage), +2.1 (global route), +21.2 (routed); sign-off +20.11
     - 0
     - +23.3 (SS), +2.1 (FF) routed; +2.14 (FF) at sign-off
     - 0
     - 0 router violations
     - 68,336 instances placed
   * - t21, t22: ECO stage alone on copies of R21's and R22's routed databases, ``ab9b6fe`` (trials, 3 and 4 threads)
     - ``d8f8536``, ``f0c7650``
     - ECO stage
     - +13.5 (R21), +21.2 (R22), unchanged by the swaps
     - 0
     - +1.0 and +2.1 (FF), unchanged
     - 0
     - 0 router violations
     - stage spread 124.0 to 53.9 ps (R21, 590 cells to SLVT), 120.5 to 62.9 ps (R22, 110 cells); R22's 5 slew pins to 0 (2 drivers)
   * - R23: R22's routed database, ECO stage onwards at ``ab9b6fe``, sign-off run at ``e6c12d2`` (12 threads, 3,070 s)
     - ``f0c7650``
     - GDS, views, the full sign-off run (SIGNOFF OPEN, goals only) and the project's scripts (all pass)
     - +21.2 (routed, after the ECO stage); sign-off +20.11 (output port), +48.6 register to register
     - 0
     - +21.3 (SS), +2.14 (FF) at sign-off
     - 0
     - 0 router violations
     - 68,336 instances placed, 72,454 cells final, 62.1%; stage spread 62.9 ps
   * - R24: ``make signoff`` in one piece at ``ab9b6fe`` (clean clone, 12 threads, 9,631 s, exit status 0)
     - ``f0c7650``
     - GDS, views, the full sign-off run (SIGNOFF OPEN, goals only) and the project's scripts (all pass)
     - +16.0 (routed, after the ECO stage); sign-off +17.41 (output port), +49.5 register to register
     - 0
     - +22.6 (SS), +1.45 (FF) at sign-off
     - 0
     - 0 router violations
     - 68,336 instances placed, 72,454 cells final, 62.1%; stage spread 69.6 ps
   * - R25: R24 again, ``make signoff`` in one piece at ``3168f44`` (clean clone, 12 threads, 8,152 s, exit status 0)
     - ``f0c7650``
     - as R24: GDS, views, the full sign-off run (SIGNOFF OPEN, goals only) and the project's scripts (all pass)
     - as R24, figure for figure (same netlist and global routes)
     - 0
     - +22.6 (SS), +1.45 (FF) at sign-off
     - 0
     - 0 router violations
     - as R24
