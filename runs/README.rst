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
   * - R26: memory enables in scan shift, func-mode equivalence with ``f0c7650`` (Yosys induction, record ``r26_r13_equivalence.rst``)
     - ``fa8f28d``
     - RTL proof
     - \-
     - \-
     - \-
     - \-
     - \-
     - 53,340 of 53,340 points proven
   * - R27: closure trial, spares, clock gates at their registers, 20 ps hold and 25%/30% slew margins (``r27_closure_trial.rst``)
     - ``fa8f28d``
     - GDS, views, sign-off with ``--record`` (FAIL: clocks, faults)
     - +27.4 routed
     - 0
     - +36.1 (SS), +13.1 (FF)
     - 0
     - 0 router violations
     - 10,292 um2, 65.1%; stage spread 69.3 ps
   * - R28: closure rebuild, ``make signoff`` in one piece from a clean clone of ``53237a2`` beside the locked files (``r28_closure_rebuild.rst``)
     - ``fa8f28d``
     - GDS, views, sign-off (FAIL: clocks on spare-flop clock slew, faults; lock and record PASS)
     - +36.2 (SS)
     - 0
     - +36.9 (SS), +11.4 (FF)
     - 0
     - 0 router violations
     - 10,292 um2; stage spread 67.9 ps; slew 0.277 ns

   * - R29: rebuild with the flag crossing bound of 2 ns and the complete stage list, ``make signoff`` from a clean clone of ``3ad8e91`` (``r29_closure_rebuild.rst``)
     - ``fa8f28d``
     - GDS, views, sign-off (FAIL: rebuilt, faults, record; fixed after it); ``make signoff-record`` at ``7bf4920`` PASS
     - +12.6 (SS)
     - 0
     - +33.1 (SS), +11.9 (FF)
     - 0
     - 0 router violations
     - 10,295 um2; stage spread 68.9 ps over 1,880 ends; slew 0.268 ns
   * - R30: ``make signoff-run`` on R29's build at ``e6b90c2`` (``r29_closure_rebuild.rst``)
     - ``fa8f28d``
     - sign-off and the project's scripts
     - SIGNOFF PASS (31 checks); scripts pass
     - \-
     - \-
     - \-
     - \-
     - \-

   * - R31: ``signoff run --release`` on R29's build at ``e6b90c2`` (``r29_closure_rebuild.rst``)
     - ``fa8f28d``
     - release sign-off
     - SIGNOFF PASS (31 checks), release
     - \-
     - \-
     - \-
     - \-
     - \-

   * - R32: clean rebuild at ``3ae7930``, ``make signoff`` beside the locked files (``r32_final_rebuild.rst``)
     - ``fa8f28d``
     - GDS, views, sign-off (FAIL: rebuilt only, views differ from R29's)
     - +29.5 (SS)
     - 0
     - +30.4 (SS), +10.1 (FF)
     - 0
     - 0 router violations
     - 10,295 um2; stage spread 66.2 ps

   * - R33: ``make signoff`` of ``2df0edf`` (address randomization off), stopped in detailed route (``r33_mirroring.rst``)
     - ``fa8f28d``
     - detailed route (stopped)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - R34: a second clean clone of ``2df0edf``, built through global route beside R33 (``r33_mirroring.rst``)
     - ``fa8f28d``
     - global route; clock-tree database differs from R33's
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - R35: ``make signoff`` of ``09cc2bb``, the flow with ``mirror_cells`` (``r35_rebuild.rst``)
     - ``fa8f28d``
     - GDS, views, sign-off (FAIL: rebuilt only, the views were R29's); scripts pass
     - +19.8 (SS)
     - 0
     - +31.0 (SS), +10.4 (FF)
     - 0
     - 0 router violations
     - 10,295 um2; stage spread 65.6 ps; slew 0.266 ns
   * - R36: a second clean clone of ``09cc2bb``, built through the views (``r35_rebuild.rst``)
     - ``fa8f28d``
     - views, equal to R35's byte for byte
     - +19.8 (SS)
     - 0
     - \-
     - 0
     - 0 router violations
     - routed DEF equal to R35's
   * - R37: ``make signoff`` of ``8aae5eb``, R35's views committed (``r35_rebuild.rst``)
     - ``fa8f28d``
     - GDS, views, sign-off: SIGNOFF PASS (31 checks); scripts pass
     - +19.8 (SS)
     - 0
     - +31.0 (SS), +10.4 (FF)
     - 0
     - 0 router violations
     - 10,295 um2; stage spread 65.6 ps; slew 0.266 ns; equal to R35
   * - R38: ``signoff run --release`` on R37's build at ``8aae5eb`` (``r35_rebuild.rst``)
     - ``fa8f28d``
     - release sign-off
     - SIGNOFF PASS (31 checks), release
     - \-
     - \-
     - \-
     - \-
     - \-

Build of record
===============

R37 is the build of record. It is ``make signoff`` in one piece from a
clean clone of commit ``8aae5eb`` beside the locked files, at 12 threads:
7,505 s (2 h 5 min), peak memory 25.5 GB. It gave SIGNOFF PASS with 31 checks, rebuilt among them, and
every project script passed. Its routed DEF, netlist and views equal those
of R35, the ``make signoff`` of ``09cc2bb`` one commit earlier, whose views
``8aae5eb`` commits, and R36 built the same views in a second clone. The
release bars passed on R37's build (R38). Its record
(``r35_rebuild.rst``) gives the runs' figures and comparisons.

Before R37, R29 was the build of record: ``make signoff`` in one piece from
a clean clone of ``3ad8e91``, 6,109 s. Its own sign-off run failed on the
views committed from R28, on two planted faults whose scripts could not
build, and on the record figure that the flag's new bound changes. The
sign-off command alone then gave SIGNOFF PASS on the same build at
``e6b90c2`` (R30) and passed the release bars (R31), but no ``make
signoff`` run passed, and a clean rebuild did not reproduce its layout
(R32). Its record (``r29_closure_rebuild.rst``) gives the figures beside
R28's.

Before R29, R24 was the build of record. R24 is ``make signoff`` in one piece from a clean clone of commit
``ab9b6fe``, at 12 threads: 9,631 s (2 h 41 min), exit status 0, peak
memory 25.3 GB. It rebuilt synthesis and every layout stage to GDS and the
views, ran the sign-off command, and passed every one of the project's
scripts (scan shift, four-state, stage slack, targets). The command's
verdict is SIGNOFF OPEN. All 26 of its checks that apply pass, and only the
two bench goals stay open, because the specification states them for
8 lanes while the block is built at 4 (``signoff/pending`` at that
commit). Every target that the project measures itself is met, the
recurrence stage balance included (69.6 ps against 80 ps). The RTL is
frozen at commit ``f0c7650``, after three re-cuts of the recurrence stages
for the stage-slack report, with the outline fixed at 192.780 x 99.360 um
(19,154.6 um2).

The ECO stage swaps cells to their SLVT twins, which changes no wire, in two
cases: on the worst paths into any recurrence stage more than 70 ps below
the best one (85 cells on R24's write stage, 54.6 to 108.1 ps), and at the
driver of any net over the slew limit (4 pins at SS on R24's routed wires,
1 driver). The stages had moved by 30 to 90 ps between placement and
sign-off in every run, which no RTL cut could hold (runs record R23 and
R24). R23, the same ECO stage on R22's routed database, gave the same
verdict with a spread of 62.9 ps.

R25 ran ``make signoff`` again from a clean clone of ``3168f44`` (the same
inputs as ``ab9b6fe`` but one fewer pending row), at 12 threads: 8,152 s
(2 h 16 min), exit status 0. It repeated R24 exactly, with the same netlist
and global routes and the same log figure for figure (same runs record).

R24's figures beside those of earlier runs:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Figure
     - R24, with earlier runs where they differ
   * - Setup at SS
     - sign-off +17.41 ps (an output port), +49.5 ps register to
       register, TNS 0 (``func``); +5,170 ps (``shift``)
   * - Hold
     - sign-off +1.45 ps at FF, +13.59 ps at TT, +22.60 ps at SS, both
       modes
   * - Size
     - 68,336 instances at placement, taps and macros included; synthesis
       64,512 cells (sign-off count); 18.7% SLVT of 72,454 cells final
   * - Recurrence stage balance
     - spread 69.6 ps on the final database (read 114.9, sum 177.8,
       curve 110.9, product 155.7, tanh 130.5, write 108.1 ps); R23
       62.9 ps; R22 120.5 ps and R21 124.0 ps without the ECO stage's
       swaps
   * - Clock trees
     - register skew ``core_clk`` 24.2 ps, ``ring_clk`` 27.4 ps at SS
       (18.6 and 18.5 ps at FF); clock slew 54.1 ps at worst (sign-off
       figure)
   * - Global-route overflow
     - 0, with 25% of the signal layers' tracks held back (15% on M2, M4
       and M6)
   * - Routing
     - 0 router violations; the routing check and the kit's deck pass
   * - Slew
     - no pin over at any corner (worst 0.3191 ns at SS); 4 pins over on
       the routed wires before the ECO stage's swap

Clock skew balancing
====================

The balancing step (``cts_balance.tcl``) met 30 ps at the clock-tree stage
on R08's tree but not after global route (runs record R11). With the far
clock pins moved first and R12's placement it held through detailed route
(runs records R16, R20, R21, R23 and R24). A variant that balances on the
global routes (``GRT_BALANCE``, off) left ``ring_clk`` at 31.3 ps (runs
record R16).

Known weaknesses of the flow
============================

Rebuilds have not always repeated exactly from run to run, so a rebuild
need not make the routed database that a record describes (runs records
R08, R13, R16 and R32). The one cause found is OpenROAD's
``optimize_mirroring``, whose order of nets of equal wirelength follows heap
addresses: R32 parted from R29 there, at the end of the clock-tree stage,
and R33 from R34 with address randomization off (runs record R33). The
flow now mirrors with its own ``mirror_cells``, whose order is fixed by the
database. Two rebuilds of that flow (R35 and R36) then wrote equal
databases through the clock-tree stage; their global-route databases
differ in the ids of a few pins' access points (same points, same guides,
same placement and netlist), which OpenROAD's pin access assigns in an order
that can vary between threads. It does not reach the routes: the routed
DEF, the netlist and the views of R35, R36 and R37 are equal (runs record
R35). Three equal builds at 12 threads on one machine still cannot show
that every rebuild will repeat, and a build at another thread count can give
another layout, whose views would miss the committed ones (not tried).

The stage balance now rests on the ECO stage's Vt swaps. A rebuild that
lands a stage lower than SLVT cells can recover would miss it again, and
the pass swaps every LVT cell on up to eight paths for each low end pin,
more than the rule needs. The write stage still ends in a hold buffer
before the state memory's data pin (R24: ``u_state_mem/hold5540``, an
HB4xp67 that the pass swapped to SLVT, 116.2 ps of the path, from a probe
on the final database).

The register skew met its 30 ps with 2.6 ps to spare on ``ring_clk`` at SS
in R23 and R24 (1.3 ps on ``core_clk`` in R16), so a rebuild may miss it.
R24's hold slack at FF is +1.45 ps, from ``u_trk_in/cap_word[26]`` to the
track buffer SRAM's ``wd_in[26]`` (R23: +2.14 ps, ``u_seq/stage_valid[6]``
to ``u_state_hi/wen_in``; sign-off hold reports), and its worst slew at SS
is 0.3191 ns against 0.32 ns. R22's slew misses (a scan flop's QN driving a
long scan hop, and a bus pipe NAND2x1) show that a weak driver placed far
from its loads can pass the global route stage's estimates and miss on the
routed wires. The ECO stage's slew swap cures that only where the SLVT twin
is strong enough and keeps hold.

The scan shift check stops on a chain whose flop drives cloned copies
(their SI shares its net), as on the R04 layout. The frozen design's clone
stage clones nothing (R29: 141 registers match, none cloned), so its
chains have none.

The ring flag runs of the bench (``flag_guard``, ``flag_reset``) delay the
flag at the synchronizer by starting the whole ring side later by the
constraints' bound, because the bench reads only the block's ports. That
equals a path delay on the flag only because the static configuration is
the ring's one other crossing into the core. The runs model no
metastability, and their first-of-event word comes 50.1 ns after the last
shifting edge, not 50.0.

Any buffer that the ECO stage adds restarts the router over the whole
block: about 20 minutes an iteration at 12 threads, and it stopped on a pin
without access point (DRT-1231) in R04's trial, R07's, R10's and R13's
first ECO. The ECO stage therefore repairs setup, slew and the stage
balance by Vt swaps that keep LVT on cells with under 10 ps of hold slack,
and its buffering slew repair and its rip-up of router violations are off.
A hold miss on the routed database still needs the hold repair and its
reroute.

Up to R10, global placement's routability mode packed the datapath to the
rows and the router's violations lay at its west edge. The flow now places
without that mode and keeps the bus stages' repair cells in their fences
(runs record R12). The ECO stage does not move its own repair cells into
the fences.

CI runs
=======

The test command is ``.ci/run``. Each row is one run of it on the commit
named. Where a row says so, the run was on a fresh clone with an empty
``HOME``. The last column says what else ran on the machine.

.. list-table::
   :header-rows: 1
   :widths: 13 35 14 8 30

   * - Commit
     - Commit and later changes
     - Time
     - CI_THREADS
     - Beside
   * - ``ccc7157``
     - R37's and R38's records and the documents that name R37; the
       layout stages' inputs are those of ``09cc2bb``. Fresh clone,
       empty HOME.
     - 677 s (11 min)
     - 3
     - nothing else
   * - ``09cc2bb``
     - The flow's own cell mirroring and OpenROAD with address
       randomization off; later commits add R35's views and records.
       Fresh clone, empty HOME.
     - 842 s (14 min)
     - 3
     - R35's detailed route at 12 threads
   * - ``14dccaa``
     - R31's records and the release statuses; only documents and records
       change after ``e6b90c2``. Fresh clone, empty HOME.
     - 662 s (11 min)
     - 3
     - R32's placement at 12 threads
   * - ``e6b90c2``
     - R29's records, views and recorded figures, the fault and stage-list
       fixes. Later commits change only documents and records. Fresh
       clone, empty HOME.
     - 807 s (13 min)
     - 3
     - R30's sign-off run at 12 threads
   * - ``66613a9``
     - The ring flag runs with their bad-input run, and the stage-slack
       report's bad-input run. Fresh clone, empty HOME.
     - 777 s (13 min)
     - 3
     - the 12-thread placement and clock tree of R29
   * - ``6d9b8c0``
     - The spare-clock fix of the tree stage and R28's records; later
       commits change only the records. Fresh clone, empty HOME.
     - 1,088 s (18 min)
     - 3
     - nothing else
   * - ``53237a2``
     - The commit of the closure rebuild R28 (spares, clock gates, margins,
       memory enables in shift, planted faults). Fresh clone, empty HOME.
     - 1,300 s (22 min)
     - 3
     - the 12-thread ``make signoff`` of R28
   * - ``d5de7b3``
     - Spares in the flow. Fresh clone, empty HOME. Failed: the floorplan
       check counted the 80 spare flops as flops off the chains (8,586 of
       8,666), fixed at ``52bf51e``.
     - 1,098 s (18 min)
     - 3
     - the 12-thread detailed route of R27
   * - ``52bf51e``
     - The floorplan check's fix. Fresh clone, empty HOME.
     - 938 s (16 min)
     - 3
     - the 12-thread detailed route of R27
   * - ``3168f44``
     - R24's clone report; later commits change only the README and the
       records. Fresh clone, empty HOME.
     - 1,293 s (22 min)
     - 3
     - a 12-thread ``make signoff``
   * - ``b81c505``
     - R24's records; later commits change only the README and a record.
       Fresh clone, empty HOME.
     - 1,467 s (24 min)
     - 3
     - nothing, alone on the machine
   * - ``ab9b6fe``
     - R24's commit: the frozen RTL at ``f0c7650`` and the new ECO stage;
       later commits change only the pending list, the README, the
       documents and the records. Fresh clone, empty HOME.
     - 1,516 s (25 min)
     - 3
     - R23 and R24
   * - ``e542a23``
     - R21's sign-off commit; later commits change only the README and
       the records. Fresh clone, empty HOME.
     - 1,463 s (24 min)
     - 3
     - R22's sign-off run
   * - ``257386d``
     - later commits change only the README, the records, the pending
       list's wording, a comment and the ECO stage's default, which CI
       does not reach. Fresh clone, empty HOME.
     - 1,551 s (26 min)
     - 3
     - R20's ECO trial
   * - ``73bb948``
     - the re-cut RTL
     - 1,613 s (27 min)
     - 3
     - R20's 12-thread detailed route
   * - ``905a6ff``
     - before the re-cuts. Fresh clone, empty HOME.
     - 1,245 s (21 min)
     - 3
     - a 12-thread ``make signoff``
   * - ``5f09b82``
     -
     - 1,355 s (23 min)
     - 3
     - the second sign-off run of R16
   * - ``c837c7e``
     -
     - 1,757 s (29 min)
     - 3
     - R16's 12-thread detailed route
   * - ``bede47e``
     - Fresh clone, empty HOME.
     - 1,986 s (33 min)
     - 3
     - the 10-thread detailed route of another ``make signoff``
   * - ``e6869b1``
     - Fresh clone, empty HOME.
     - 2,073 s (35 min)
     - 3
     - the 12-thread detailed route of runs record R12's trial e
   * - ``2e806b9``
     - Fresh clone, empty HOME.
     - 1,745 s (29 min)
     - 3
     - the 12-thread detailed route of R10
   * - ``001a582``
     - Fresh clone, empty HOME.
     - 1,444 s (24 min)
     - 6
     - the detailed route of R08
   * - ``ad68817``
     - Fresh clone, empty HOME.
     - 2,075 s (35 min)
     - 6
     - the 8-thread detailed route of R07
   * - ``7d2bd10``
     -
     - 1,368 s
     - 4
     - the detailed route of R06
