R21 and R22: slew and hold at global route, and a third re-cut
===============================================================

R20 (runs record R18 to R20) failed sign-off on slew alone: 45 pins at SS
over 0.32 ns, on two nets of the input unit's phase fan-out
(``u_input/net4319``, a BUFx5 driving 69 pins, and ``u_input/_06495_``,
an INVx13 driving 52). Its stage-slack report gave a spread of 128.6 ps
(read 54.6, tanh 98.5 ps lowest; sum 183.2 ps highest).

Cause of the slew misses, read on R20's databases
-------------------------------------------------

Probes (short OpenROAD scripts, 1 or 2 threads, not committed) on R20's
clock-tree and global-route databases:

- ``u_input/net4319`` had 41 loads at the clock-tree stage (slew about
  107 ps on placement estimates) and 69 after global route. The global
  route stage's setup repair had removed one buffer (``Removed 1
  buffers``, the one move for its single endpoint at -2.9 ps), which
  merged a second branch of the fan-out into this net. The stage ended
  with 38 pins over the limit on its own estimates (``Slew after global
  route repair: 38 pins``), all on this net (378 ps).
- ``u_input/_06495_`` (INVx13, 52 loads) was at 283 ps on the global
  routes, under the limit, and routed to 0.3216 ns at SS.
- On R20's global routes only four nets lay over 256 ps (the limit less
  20%): these two, ``in_z[40]`` (258.5 ps) and ``u_cfg_ring/_1864_``
  (257.1 ps).

Changes to the global route stage
---------------------------------

- ``c4057ae``: the stage's setup repair (and the ECO stage's) runs with
  ``-skip_buffer_removal``; one slew pass at the stage's end by default
  (``GRT_SLEW_PASSES = 1``, ``GRT_FINAL_SLEW_MARGIN = 20``).
- ``db59e03``: hold repair again after the slew pass when the pass left a
  path under the hold margin (10 ps), then legalization and incremental
  global route.

Trials of the stage alone on R20's clock-tree database (``4_cts.odb``
copied into a clone of its own, 3 threads, not a build):

.. list-table:: Global route stage on R20's clock-tree database
   :header-rows: 1

   * - Stage version
     - Setup repair
     - Slew pass
     - End of stage
   * - R20 (``d8f8536`` flow)
     - -2.9 to +1.0 ps, 1 buffer removed
     - none
     - 38 pins over; setup +1.1 ps, hold +10.0 ps (FF)
   * - ``c4057ae``
     - -2.9 to +16.6 ps, 1 cell to SLVT, no removal
     - 0 pins over before it; 3 nets, 5 buffers
     - 0 pins over; setup +16.6 ps, hold +1.0 ps (FF)
   * - ``db59e03``
     - as above
     - as above; hold +1.0 ps after it, 1 hold buffer
     - 0 pins over; setup +16.6 ps, hold +10.0 ps (FF)

The +1.0 ps hold path after the slew pass is a scan hop,
``u_input/in_z_inv_q[40]`` to the SI pin of ``u_input/selects_q[0][114]``:
the pass buffered the far loads of ``in_z[40]`` and left the SI pin
alone on the flop's output.

R21: ``make signoff`` at ``c4057ae``
------------------------------------

A clean clone of ``c4057ae`` (the R20 RTL with the first stage change),
``make signoff THREADS=12``, 9,247 s (2 h 34 min), exit status 2. It
was held to cores 0 to 11 from its 33rd minute and to cores 12 to 14 for
its last 16 minutes (the project's scripts), beside R22.

- The stages through the clock tree repeated R20 (placement WNS +51.4
  ps, clock-tree stage +44.5 ps). Global route: slew 0 pins over before
  and after the pass (3 nets, 5 buffers), setup +16.6 ps, hold +1.0 ps
  at FF, as in the trial.
- Detailed route 3,760 s, 0 violations, setup +13.5 ps and hold +1.0 ps
  (FF) on the routed extraction, so the ECO stage changed nothing.
- The sign-off run (first pass, same commit) failed only in
  ``electrical``, on its six pending slew rows: "nothing fails under the
  pending row". With those rows removed (commit ``e542a23``, the same
  RTL and flow) the command was run again on the same database (3,863
  s, mostly on 3 cores beside R22): SIGNOFF OPEN, 26 checks passed
  (``electrical`` 13 of 13), goals open, nothing failed.
- Figures: setup +13.54 ps (``func``, SS), hold +1.02 ps (FF), power
  44.956 mW, IR drop 1.84% (VDD), SLVT 19.3% of 71,971 cells, register
  skew 20.8 / 23.6 ps at SS (core_clk / ring_clk), 15.7 / 19.3 ps at FF;
  scan shift and four-state simulations pass.
- Stage slack on the final database: read 60.0, sum 184.1, curve 144.9,
  product 172.7, tanh 99.8, write 107.3 ps; spread 124.0 ps (FAIL).

Third re-cut (``f0c7650``)
--------------------------

Read on R20's final database (probe, 1 thread): the read stage's worst
paths all run through the sequencer's ``state_load``, an AND of
``stage_valid[1]`` and the decode of ``stage_phase[1]`` (AND3x1), then
a chain of three buffers (BUFx3 at 31 loads, BUFx5 at 50, BUFx5 at 52)
into the value selects: 54.6 ps from ``stage_valid[1]``, 82.0 and 104.8
ps from the two phase bits. The read paths from the SRAM macros had 109.7
ps. The tanh stage's worst path starts at ``candidate_wide_q``, whose
range test (bits 9 to 7 all equal) selects the saturated candidate ahead
of the curve.

- Sequencer: ``state_load`` is a register, loaded with ``stage_valid[0]
  && stage_phase[0] == 0`` and cleared by reset, so it equals the old
  AND one cycle on.
- Gate unit: the product stage registers each lane's in-range flag
  beside the 10-bit candidate; the tanh stage saturates by that flag.

Both are cycle-equivalent. ``runs/r22_equiv/check.sh`` (Yosys
``equiv_make``, ``equiv_simple``, ``equiv_induct`` at LANES 4, each new
module against its ``d8f8536`` version, run by hand) proves 253 of 253
equivalence points of the sequencer and 2,300 of 2,300 of the gate unit.
With ``--bad`` it mutates both (phase 1 for 0 in the load decode; 110
for 111 in the range test) and both proofs fail: the sequencer with one
unproven point, the gate unit with a solver stop on the clock gate black
box, which the good proof never reached. The bench (9 runs) passes.

R22: ``make signoff`` steps at ``db59e03``
------------------------------------------

A clean clone of ``recut4`` (``f0c7650``, pulled to ``db59e03`` during
synthesis, a change that only the global route stage reads). The steps
of ``make signoff`` ran in two calls, both at ``THREADS=12``: ``make
synth`` and the stages through global route on cores 12 to 14 beside
R21, then, once R21's detailed route had ended, ``make gds views`` and
``make signoff-run`` on cores 0 to 11. A first start failed at once on a
wrong make target in the run script; the second (14:42 to 17:53 UTC,
11,451 s with the wait for R21's detailed route, exit status 2) reused
that start's synthesis of the same RTL.

- Placement: 68,336 instances, WNS +74.0 ps; stage slack 189.0, 211.8,
  150.1, 185.8, 157.1 and 143.2 ps (spread 68.6 ps). Clock-tree stage
  +38.3 ps. Global route: 8 nets repaired at its start, 0 pins over the
  slew limit before and after its slew pass, hold +5.7 ps after the pass
  (repaired to +10.0 ps), setup +2.1 ps.
- Detailed route 4,083 s, 0 violations, setup +21.2 ps, hold +2.1 ps
  (FF); the ECO stage changed nothing.
- Sign-off run: SIGNOFF FAIL, 25 checks passed; ``electrical`` failed on
  5 pins over the slew limit at SS (none at TT or FF), worst 0.3622 ns at
  ``u_cfg_ring/g_group[2].g_byte[28].group_q[6]/SI``, and on the stale
  pending slew rows of TT and FF; goals open. A probe on the final
  database (1 thread) puts three of the pins on ``u_cfg_ring/_0478_``, an
  SDFHx1 scan flop's QN driving the next byte's D, a logic cell and the
  SI of a flop in another group (a long scan hop), and one on a bus pipe
  NAND2x1 driving a buffer (0.324 ns). Setup +20.11 ps, hold +2.14 ps
  (FF), power 45.196 mW, synthesis 64,512 cells.
- Scan shift (8 chains, 8,586 flops) and four-state simulations pass.
- Stage slack on the final database: read 116.9, sum 176.4, curve 114.0,
  product 154.7, tanh 128.3, write 55.9 ps; spread 120.5 ps (FAIL). The
  read stage rose by 57 ps and tanh by 29 ps against R21, as the re-cut
  meant, but the write stage fell to 55.9 ps (``u_state_hi``'s write data,
  107.3 ps in R21) and the curve stage to 114.0 ps.

Result
------

R21 is the build of record: every check of the sign-off command passes
and only the two bench goals stay open (SIGNOFF OPEN). The global route
stage's change removed R20's slew misses without a routing ECO. R22 did
not improve the spread (120.5 ps against R21's 124.0 ps) and failed on
slew, so the third re-cut stays on branch ``recut4`` and is not merged;
main keeps the RTL of ``d8f8536`` and the global route stage of
``c4057ae`` (without ``db59e03``'s second hold repair, which R21 did not
run). The stage slack of the write and curve stages moved by 30 to 50
ps between two placements of nearly the same netlist, which is as large
as the re-cut's gain; the balance needs more than moving one register
boundary at a time.

.. list-table:: Worst setup slack of each recurrence stage (ps), slow corner; ideal clocks at placement, propagated after
   :header-rows: 1

   * - Run, stage
     - read
     - sum
     - curve
     - product
     - tanh
     - write
     - spread
   * - R20 placement
     - 140.3
     - 233.0
     - 175.4
     - 201.4
     - 130.8
     - 138.0
     - 102.2
   * - R20 final
     - 54.6
     - 183.2
     - 147.4
     - 174.1
     - 98.5
     - 107.5
     - 128.6
   * - R21 final
     - 60.0
     - 184.1
     - 144.9
     - 172.7
     - 99.8
     - 107.3
     - 124.0
   * - R22 placement
     - 189.0
     - 211.8
     - 150.1
     - 185.8
     - 157.1
     - 143.2
     - 68.6
   * - R22 final
     - 116.9
     - 176.4
     - 114.0
     - 154.7
     - 128.3
     - 55.9
     - 120.5
