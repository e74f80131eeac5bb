R23 and R24: stage balance and slew by Vt swaps in the ECO stage
================================================================

R21 and R22 missed the stage balance on their final databases (124.0 and
120.5 ps against 80 ps), and R22 also left 5 pins over the slew limit at
SS. The re-cuts moved the stage slacks at placement as planned (R22: 68.6
ps spread at placement), but the stages moved again by 30 to 90 ps between
placement and sign-off of one netlist. R22's write stage went from 143.2
ps at placement to 55.9 ps on its final database. Its worst path, read
with a short probe on the final database (not committed), ends in a hold
buffer that the global route stage put before the state memory's data pin:

.. code-block:: text

     1    7.5  146.6  139.5 1137.6 ^ u_state_mem/hold5540/Y (HB4xp67_ASAP7_75t_L)
                110.0    1.9 1139.5 ^ u_state_mem/u_state_hi/wdata_in[43] (fakeregfile_64x64)
                              55.9   slack (MET)

R21's lowest stage (read, 60.0 ps) started at the sequencer's state load
enable and its three-buffer chain, which the third re-cut registers. Which
stage ends lowest thus depends on the clock trees and the repairs of each
run, and no cut in the RTL holds all six within 80 ps to the end.

Change
------

Commit ``ab9b6fe`` (branch ``balance``: ``main`` with the third re-cut of
branch ``recut4`` merged) adds two passes to the ECO stage, both by Vt
swap, which changes no wire:

- Stage balance: every recurrence stage end pin more than
  ``ECO_STAGE_SPREAD`` (70 ps) below the best stage has its worst paths
  (up to 8 each) read, and each LVT cell that drives a point on them goes
  to its SLVT twin of the same width, unless its output has less than 10
  ps of hold slack (the setup swap's guard). A round that leaves a hold
  miss is taken back. The stage end pins are defined once
  (``stages.tcl``), for this pass and the stage-slack report.
- Slew: the driver of each net over the slew limit goes to its SLVT twin,
  unless that leaves its output under zero hold slack.

The parasitics of the routed stage are read again after the swaps. Without
that, the timer's worst setup slack after two swaps on R22's routed
database read -361.2 ps while every reported path met (+21.2 ps once read
again), which would have started the setup repair and a reroute.

Trials on the routed databases
------------------------------

The ECO stage alone on a copy of each run's ``5_drt.odb`` (4 and 3
threads), slacks at SS on the routed stage's extraction:

.. list-table:: ECO stage trials
   :header-rows: 1

   * - Database
     - Before (read, sum, curve, product, tanh, write)
     - Swapped
     - After
   * - R22
     - 116.9, 176.4, 114.0, 154.7, 128.3, 55.9; spread 120.5 ps; 5 slew pins at SS
     - 2 slew drivers, 110 cells (11 end pins of the write stage)
     - write 113.4; spread 62.9 ps; 0 slew pins; setup +21.2, hold +2.1 ps (FF), both unchanged
   * - R21
     - 60.0, 184.1, 144.9, 172.7, 99.8, 107.3; spread 124.0 ps
     - 590 cells (256 end pins of read and tanh)
     - 131.1, 184.1, 144.9, 174.0, 177.0, 130.2; spread 53.9 ps; setup +13.5, hold +1.0 ps (FF), both unchanged

The stage-slack report on the R21 trial's database (with the routed
extraction) passed at 53.9 ps, and on R21's final database it failed at
124.0 ps, exit status 2, as before the change.

R23: sign-off of R22's routed database with the new ECO stage
-------------------------------------------------------------

R22's build folder (the stage scripts through detailed route are the same
at ``db59e03`` and ``ab9b6fe``) ran ``make gds views`` and ``make
signoff-run`` at 12 threads, from the ECO stage on: 3,070 s in all (ECO
stage 379 s, fill 57 s, final 198 s). The pending list's stage-balance row
was removed first (``e6c12d2``, a change to that list alone). The ECO
stage's log:

.. code-block:: text

   Routed wires: 5 slew and 0 capacitance violations
   ECO: 2 slew drivers swapped to SLVT; 0 slew violations left
   Stage balance round 1: 11 end pins under the target, 110 cells to SLVT, 0 kept LVT for hold; hold 2.1 ps
   Stage balance after the ECO: read 116.9, sum 176.4, curve 114.0, product 154.7, tanh 128.3, write 113.4 ps; spread 62.9 ps
   ECO after the swaps: setup WNS 21.2 ps (SS), hold 2.1 ps

The sign-off command's verdict is SIGNOFF OPEN: 26 checks pass (slew
included, worst 0.3149 ns at SS on a scan input of the ring), and only the
two bench goals stay open (``runs/r23_signoff.txt``). The project's scripts
all pass: the scan shift through the eight chains (8,586 flops), the
four-state simulation, the stage-slack report at 62.9 ps
(``runs/r23_stage_slack.rpt``) and the targets (``runs/r23_targets.rpt``).

.. list-table:: R22 and R23 at sign-off
   :header-rows: 1

   * - Figure
     - R22
     - R23
   * - Verdict
     - SIGNOFF FAIL (electrical)
     - SIGNOFF OPEN (goals only)
   * - Slew pins over 0.32 ns at SS
     - 5
     - 0
   * - Stage spread (ps)
     - 120.5
     - 62.9
   * - Setup at SS, ``func`` (ps)
     - +20.11
     - +20.11
   * - Hold at FF (ps)
     - +2.14
     - +2.14
   * - SLVT share
     - 18.6% of 72,454 cells
     - 18.8% of 72,454 cells
   * - Power on the workload at TT (mW)
     - 45.20
     - 45.20

Not checked, and weaknesses: the pass reads at most eight paths for each
low end pin and swaps every LVT cell on them at once, so it swaps more
than the 80 ps rule needs (R21's trial took tanh from 99.8 to 177.0 ps).
The write stage still ends in the hold buffer before the state memory: on
R24's final database a probe (not committed) showed ``hold5540``, swapped
to ``HB4xp67_ASAP7_75t_SL``, at 116.2 ps of the path to ``wdata_in[43]``. The hold guard reads each cell's own
hold slack before a round, so the swaps of one round can add up on one
short path; the round's hold check after them would take the round back,
which no run so far needed. The stage balance now rests on the ECO stage, so
a rebuild that lands a stage lower than SLVT cells can recover would miss
it again.

R24: make signoff in one piece
------------------------------

``make signoff`` from a clean clone of ``ab9b6fe``, 12 threads, empty
HOME: 9,631 s (2 h 41 min), exit status 0, peak memory 25.3 GB. The
stage reports of placement, cloning, the clock-tree stage and global
route match R22's figure for figure (stage slack at placement: read
189.0, sum 211.8, curve 150.1, product 185.8, tanh 157.1, write 143.2 ps,
spread 68.6 ps, ``runs/r24_place_stage_slack.rpt``; setup WNS +74.0 ps, TNS
0, 57.6% of the core), but the global route guides differ
in a few segments, so detailed route (3,317 s, 0 violations) made a
routed database of its own. Its ECO stage:

.. code-block:: text

   Routed wires: 4 slew and 0 capacitance violations
   ECO: 1 slew drivers swapped to SLVT; 0 slew violations left
   Stage balance round 1: 11 end pins under the target, 85 cells to SLVT, 0 kept LVT for hold; hold 1.4 ps
   Stage balance after the ECO: read 114.9, sum 177.8, curve 110.9, product 155.7, tanh 130.5, write 108.1 ps; spread 69.6 ps
   ECO after the swaps: setup WNS 16.0 ps (SS), hold 1.4 ps

Sign-off: SIGNOFF OPEN, 26 checks pass, goals only
(``runs/r24_signoff.txt``). The project's scripts all pass: scan shift
(8 chains, 8,586 flops), four-state, stage slack at 69.6 ps
(``runs/r24_stage_slack.rpt``) and the targets (``runs/r24_targets.rpt``:
SLVT 18.7% of 72,454 cells, register skew 24.2 and 27.4 ps at SS). Setup
+17.41 ps at SS (an output port; +49.5 ps register to register), hold
+1.45 ps at FF (``u_trk_in/cap_word[26]`` to a track buffer SRAM's
``wd_in[26]``), worst slew 0.3191 ns at SS, IR drop 2.36%, power 45.20 mW.
The cloning stage cloned nothing (``runs/r24_clone.rpt``: 141 registers
match its patterns; the phase selects of the recurrent and input units,
with 32 to 128 sinks, have 165 to 475 ps of setup slack at placement, above
its 100 ps threshold, and the state register bits and stage enables now
drive 2 or 3 sinks each, below its 8; setup WNS 73.9 ps before and after).
The sign-off run at ``ab9b6fe`` still had the stage-balance row in the
pending list; the command's verdict names only the goals as open, and the
row was removed at ``e6c12d2``.

R25: R24 again, to see whether it repeats
-----------------------------------------

``make signoff`` from a clean clone of ``3168f44``, 12 threads, empty
HOME. Since ``ab9b6fe`` the build's inputs have changed only in the
pending list (the stage-balance row was removed); the other changes are
documents and records. Result: 8,152 s (2 h 16 min), exit status 0, and
peak memory 24.6 GB. CI ran beside it for its first 21 minutes; R24 shared
the machine with R23 for its first 51 minutes.

R25 repeated R24 exactly. Its final netlist and global route guides are
byte-for-byte those of R24. Its final DEF differs only in the order of
members in two group lists, and its SPEF only in the date line. The whole
``make signoff`` log matches R24's once paths and run times are set
aside. That covers every stage report, the ECO stage's swaps (1 slew
driver, 85 cells for the stage balance, spread 69.6 ps), the sign-off
verdict and the figures of the project's scripts:

.. code-block:: text

   figures: bench_event_latency_cycles=803 bench_steps_per_200_cycles=48 synth_cells=64512 die_area_um2=19155 ...
            power_mw=45.199 period_ns=1 setup_slack_ns=0.017413 hold_slack_ns=0.001449 ...
   SIGNOFF OPEN sora_btag (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 8 chains, 8586 flops, 1341 cycles
   FOUR STATE PASS: no unknown on the control outputs over 6578 cycles after reset

Its ``runs/signoff.csv`` is identical to R24's. At 12 threads, with the
same inputs, the flow rebuilt the same routed block this time. That does
not settle the question. Record R08 found that the global route stage
did not repeat at a fixed thread count (R05 against R08), and why was
never found. Two equal runs cannot show that every rebuild repeats, so
the weakness stays listed.
