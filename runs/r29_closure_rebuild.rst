R29: rebuild with the flag crossing bound and the complete stage list
=====================================================================

R29 is ``make signoff`` in one piece from a clean clone of commit
``3ad8e91`` in a folder beside the locked files, at 12 threads, started at
14:01 UTC. Wall time 6,109 s (1 h 42 min), exit status 2, peak memory
25.3 GB. Against R28 it carries three changes:

- the spare-flop clock fix (``2f54245``), whose tree stage R28 had shown
  on its own database only;
- the ring flag crossing bounded by ``set_max_delay`` 2 ns in both modes,
  in place of one ring period, because the 50 ns wait after a load and the
  48-cycle minimum core reset count that delay on top of the guard;
- the complete recurrence stage list: ``candidate_fits_q`` in the product
  stage and the four-lane word hold register in the update stage, with a
  check that stops the stage-slack report and the ECO stage on any
  register of ``u_recur`` or ``u_gate`` that ends no listed stage, or two.

Verdict
-------

SIGNOFF FAIL: 28 checks passed, and rebuilt, faults and record failed.
Clocks passed, the spare flops' clock pins included. Excerpt::

   FAIL  rebuilt      0 of 3 items passed, 1 s
           fail views/sora_btag_ss.lib: 3215 entries differ from build/sora_btag/views/sora_btag_ss.lib: ...
   PASS  clocks       16 of 16 items passed, 609 s
   ERROR faults       8 of 10 items passed, 436 s
           error slow_product_stage: the fault's build failed, ... [ERROR STA-2141] No liberty libraries found.
           error slvt_share: the fault's build failed, ... [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_0_0_1
   FAIL  record       16 of 17 items passed, 0 s
           fail max_delays_ns: 13, recorded as 11 (within 0.22)
   SIGNOFF FAIL sora_btag (not signed off): 28 passed; failed: rebuilt, faults, record; not applicable: frozen, antenna, levels

Causes and fixes:

- Rebuilt. The views committed from R28 were built before the spare-clock
  fix, and the tree, the spare clocks and the routes changed. R29's views
  were committed at ``7bf4920``.
- Faults. The slow-product-stage fault reads the stage list in a session
  without Liberty, where the new register check's ``all_registers``
  stopped. The check now finds flops by their master in the database
  (``8a39add``) and finds the same 1,946 registers on R29's final database.
  The SLVT-share fault swapped every LVT cell and stopped on a dont_touch
  spare. It now skips dont_touch cells. Both fault builds then ran on a
  copy of R29's final database (1,246 product-stage cells to LVT, stage
  spread 133.4 ps and FAIL; 52,349 of 77,459 cells to SLVT).
- Record. ``max_delays_ns`` counts the bounds of the SDC, and the flag's
  new 2 ns bound adds to it. The change is intended, so ``make
  signoff-record`` renewed ``runs/signoff.csv`` from R29.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - R29
     - R28
   * - Setup WNS at SS, func (TNS)
     - +12.6 ps (0)
     - +36.2 ps (0)
   * - Setup WNS at SS, shift
     - +1,868 ps (the flag crossing)
     - +5,127 ps
   * - Hold at FF, both modes (TT, SS)
     - +11.9 ps (+21.6, +33.1)
     - +11.4 ps (+24.4, +36.9)
   * - Worst slew at SS
     - 0.268 ns
     - 0.277 ns
   * - Register skew at SS, ``core_clk`` / ``ring_clk``
     - 28.0 / 23.1 ps
     - 24.1 / 28.0 ps
   * - Clock slew at TT: registers, clock gates, SRAM pins
     - 48.6, 45.4, 43.0 ps
     - 66.0 (miss), 34.9, 43.3 ps
   * - Ring flag crossing at SS, clock pin to ``meta/D``
     - 110.4 ps, plus 21.4 ps setup, against 2,000 ps
     - bound 10,000 ps
   * - Stage spread after the ECO stage
     - 68.9 ps, 99 cells to SLVT
     - 67.9 ps, 97 cells
   * - IR drop, power at TT
     - 2.36%, 45.63 mW
     - 2.36%, 45.60 mW
   * - Cell area, SLVT share, final utilization
     - 10,295 um2, 17.5% of 77,459 cells, 65.1%
     - 10,292 um2, 17.5% of 77,423, 65.1%
   * - ``scan_en`` latest arrival at SS
     - 1,328.0 ps
     - 1,335.3 ps

Stage slack
-----------

The complete stage list counts 104 product endpoints (100 before, the
4 ``candidate_fits_q`` flags added) and 160 update endpoints (128 memory
data pins and the 32 bits of the word hold register). The stage-slack
report on the final database (``runs/r29_stage_slack.rpt``)::

   stage    endpoints   slack ps  worst endpoint
   read         1136      139.5  u_recur/g_lane\[2\].g_row\[1\].values_q\[7\]$_DFF_P_/D
   sum           188      161.0  u_recur/sum_z_inv_q\[38\]$_DFF_P_/D
   curve         128      109.7  u_gate/z_half_q\[26\]$_DFF_P_/D
   product       104      141.7  u_gate/candidate_wide_q\[15\]$_DFF_P_/D
   tanh          164      178.6  u_gate/difference_q\[33\]$_DFF_P_/D
   write         160      121.5  u_state_mem/u_state_lo/wdata_in[63]
   Spread of stage slack: 68.9 ps against 80 ps: PASS

Before the ECO stage's swaps the read and write stages stood at 67.7 and
66.9 ps, and 19 end pins lay under the 108.6 ps target. The pass swapped
99 cells to SLVT, none kept LVT for hold. The range flag is not the
product stage's worst end in this layout, so its slack is at least
141.7 ps. ``make stage-slack-bad`` runs the report with the old list and
fails, naming the 4 flags and the 32 hold bits (36 registers in no stage).

Ring flag runs
--------------

The bench's two ring flag runs (``flag_guard``, a first-of-event word
50.1 ns after the last shifting edge, and ``flag_reset``, the word in cycle
``b + 2`` after a 48-cycle core reset that cuts a load together with a ring
reset) delay the flag by the bound read from the SDC. At ``e543858``,
``make bench`` and ``make bench-flag-bad`` (the old 10 ns bound) gave::

   test=flag_guard,flag_delay_ns=2.0        PASS    0.19 s  FIGURE event_latency_cycles 803
   test=flag_reset,flag_delay_ns=2.0        PASS    0.15 s  FIGURE event_latency_cycles 803
   11 passed, 0 failed

   test=flag_guard,flag_delay_ns=10.0       FAIL    0.08 s  FIGURE event_latency_cycles 803
       MISMATCH run flag_guard cycle 11144 (vector 11138): score_err 000 expected (mask 111), seen 100
   test=flag_reset,flag_delay_ns=10.0       FAIL    0.06 s  FIGURE event_latency_cycles 803
       MISMATCH run flag_reset cycle 6524 (vector 6518): score_err 000 expected (mask 111), seen 100
   2 of 2 runs failed on a mismatch

With 10 ns each event after the load or the resets is refused (no score
words, ``score_err`` bit 2). A sweep of the delay in the bench passed
``flag_guard`` up to 7.0 ns and failed it from 7.2 ns, and passed
``flag_reset`` at 9.5 ns and failed it at 9.7 ns. At 2 ns the word is
taken 5 core cycles (``flag_guard``) and 7 core cycles (``flag_reset``)
after the guard allows it.

Project scripts
---------------

Scan shift PASS (8 chains, 8,586 flops, 80 spare flops off the chains),
four-state PASS, stage slack PASS (68.9 ps), targets all met, views check
PASS (every port group within 15 ps at SS and FF).

Not run in R29: the bench's two ring flag runs (added at ``66613a9``,
after the clone), and the targets report's flag line (added at
``b98bf90``; the figure above is from that report and a ``report_checks``
probe on R29's final database). The sign-off of record for these is the
run of the same build at the final commit, in the runs table.

Sign-off at e6b90c2 (R30)
-------------------------

R30 is ``make signoff-run`` on R29's build in the same folder, after a pull
to commit ``e6b90c2``, at 12 threads: 1,949 s. Of the commits after
``3ad8e91`` only one changes a file that a layout stage reads:
``stages.tcl``, whose register check the ECO stage runs, now finds the
registers in the database without the timer. It finds the same 1,946
registers and end pins on R29's database, so no stage was run again.
Excerpt::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        15 of 15 items passed, 72 s
   PASS  gatesim      22 of 22 items passed, 464 s
   PASS  clocks       16 of 16 items passed, 721 s
   PASS  faults       10 of 10 items passed, 517 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sora_btag: 31 passed; not applicable: frozen, antenna, levels

The bench ran all 11 runs, the two ring flag runs with the flag delayed by
2.0 ns among them. The project's scripts all passed: scan shift (8 chains,
8,586 flops, 1,341 cycles, the 8 memory enables low throughout),
four-state (no unknown on the control outputs over 6,578 cycles after
reset), stage slack (68.9 ps, 1,946 registers of the two units in exactly
one stage or on the list of registers that end none), targets (all met,
``runs/r30_targets.rpt``, the ring flag crossing at 131.7 ps of its 2 ns
with setup) and the views check (every port group within 15 ps).

Release bars (R31)
------------------

R31 is ``signoff run --release`` on the same build and commit, 1,265 s.
It gave ``SIGNOFF PASS sora_btag: 31 passed; not applicable: frozen,
antenna, levels``, with the report's release flag set and nothing left
unrun.
