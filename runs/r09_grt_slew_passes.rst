R09: slew repair passes at the end of global route (stopped)
===========================================================

Aim: leave no slew miss on the global routes, so that the routed block
meets the 0.32 ns limit without a routing ECO.

Cause found on the R08 global-route database
--------------------------------------------

The R08 rebuild (the committed flow, run by ``make signoff``) left 41 pins
over 0.32 ns and 128 over 0.272 ns on the stage's own global-route
estimates, although the stage repairs slew with a 15% margin. A probe
(4 threads, not committed) that ran ``repair_design -slew_margin 15`` once
more on that database found 53 violations and cleared them all with 102
buffers in 52 nets. The misses are therefore made after the stage's repair,
by the timing and hold repair and the incremental rerouting after them.
The worst was a NOR2x1 (``u_recur/_23584_``) driving three loads over a
32 x 16 um box at 394 ps.

Run
---

Commit ``001a582`` adds up to ``GRT_SLEW_PASSES`` repair passes at the
stage's end, each ``repair_design`` with ``GRT_FINAL_SLEW_MARGIN`` (20%)
followed by legalization and incremental global routing. The run took the
R08 clock-tree database in a clone of its own, with
``GRT_SLEW_PASSES=3``, 6 threads, beside R08's detailed route.

.. list-table:: Slew misses on the global routes (pins over the limit)
   :header-rows: 1

   * - Point in the stage
     - Pins over 0.32 ns
   * - before pass 1
     - 23
   * - before pass 2 (141 buffers in pass 1)
     - 34
   * - before pass 3 (78 buffers in pass 2)
     - 20
   * - stage end (62 buffers in pass 3)
     - 19

The passes did not converge: each cleared the misses that it found, and the
rerouting after it made about as many new ones. Pins over 0.25 ns fell from
301 (R08) to 84.

.. list-table:: Stage end against R08
   :header-rows: 1

   * - Figure
     - R08 (no passes, 8 threads)
     - R09 (3 passes, 6 threads)
   * - setup at SS
     - -34.1 ps, TNS -102.7 ps
     - -100.9 ps, TNS -665.2 ps
   * - hold at FF
     - +9.5 ps
     - +1.9 ps
   * - stage time
     - 1,829 s
     - 2,868 s

The worst setup path of R09 runs from ``u_seq/stage_phase[0][0]`` through
the input unit's select buffers into ``u_input/constant_q[3][30]``; its two
AO21x1 gates take 161 and 102 ps. Note that the stage does not repeat
exactly: before timing repair, setup was -54.8 ps in R08 and -28.2 ps here
and in a rerun of R08's stage at 8 threads (runs record R08).

Result
------

The run was stopped when its detailed route began, since it would have
taken setup 67 ps further from closure for 22 slew misses fewer, and a
second detailed route beside R08's would not have ended within the
session. ``GRT_SLEW_PASSES`` stays 0 by default. Slew stays open under its
pending row. A fix has to repair slew and timing together at the end of
the stage, or buffer only the nets that remain, without rerouting the
block's congested regions again.
