R28: closure rebuild from a clean clone
=======================================

R28 is ``make signoff`` in one piece from a clean clone of commit
``53237a2`` in a folder beside the locked files, at 12 threads, started at
04:27 UTC. It carried every closure change of R27 and the two fixes that
R27 called for (the SRAM leaf span and the ECO stage's clock-buffer
swaps). The command ran without ``--record``, so lock and record were both
judged for the first time (design review R17).

Verdict
-------

SIGNOFF FAIL: 28 checks passed, and clocks and faults failed. Lock passed
(2 of 2) and record passed (17 of 17, against the figures that R27
recorded). Rebuilt had nothing to judge, since no view was committed at
``53237a2``. Excerpt::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  clocks       14 of 16 items passed, 1059 s
           fail slew/func/TT: 65.955 ps (at most 60), spare_7_1_8/CLK; 8 of 8666 pins over
   ERROR faults       9 of 10 items passed, 816 s
           error slvt_share: the command fails without the fault: make[2]: *** [flow/checks.mk:63: targets] Error 2
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL sora_btag (not signed off): 28 passed; failed: clocks, faults; not applicable: frozen, antenna, rebuilt, levels

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - R28
     - Target
   * - Setup WNS at SS, func (TNS)
     - +36.2 ps (0)
     - 0
   * - Setup WNS at SS, shift
     - +5,127 ps
     - 0
   * - Hold at FF, func and shift
     - +11.4 ps (``u_trk_in/cap_word[14]`` to ``u_trk_buf1/u_ram/wd_in[14]``)
     - +5 ps
   * - Hold at TT and SS
     - +24.4 ps, +36.9 ps
     - 0
   * - Worst slew at SS
     - 0.277 ns
     - 0.29 ns
   * - Register skew at SS, core and ring (ECO stage)
     - 24.1 ps, 28.0 ps (four ring buffers to SLVT)
     - 30 ps
   * - Stage spread, final (ECO stage, 97 swaps)
     - 67.9 ps (read 141.4, sum 152.0, curve 115.0, product 146.9, tanh 177.9, write 110.0 ps)
     - 80 ps
   * - Register clock slew at TT
     - 65.955 ps at ``spare_7_1_8/CLK``, 8 pins over
     - 60 ps
   * - IR drop
     - 2.36% (16.5 mV), worst rail
     - 3%
   * - Power at TT on the workload
     - 45.60 mW
     -
   * - Cell area, die
     - 10,292 um2, 19,154.6 um2
     - die at most 19,155 um2
   * - Wall time of ``make signoff``, exit status
     - 11,203 s (3 h 7 min), 2; peak memory 25.5 GB
     -

Cause of the miss
-----------------

The 40 spare flops on ``ring_clk`` were placed on a grid before global
placement, most of them far from any ring register. The tree builder hung
them on the four second-level nets of the ring tree
(``clknet_2_0_0`` to ``clknet_2_3_0_ring_clk_regs``), whose register sinks
spread 67.6 to 81.9 um from their drivers, together with two ring registers
(``u_cfg_ring/ring_active`` among them). Eight of those pins saw over 60 ps
of clock slew at TT. R27 had the same nets, hidden behind its worse SRAM
leaf. The faults check could not judge ``slvt_share``, because its command,
the targets report, fails on this clock slew without the fault.

Fix for the next rebuild
------------------------

The tree stage now clocks each spare flop, before the tree is built, from
the clock that most registers within 10 um of it take. A spare that falls
to ``ring_clk`` goes on the clock net of its nearest ring register, because
nearly every ring register sits behind a group's clock gate and the ring's
ungated tree consists of trunk nets only. A first form of the fix (the
nearest register's clock, commit ``7d7f230``) still left 20 ring spares on
first-level ring nets when run on R28's clone database. The second form
(``2f54245``), run the same way, put 57 spares on ``core_clk`` and 23 on
``ring_clk``. It took the clock pins farther than 45 um from their driver
from 22 to 3, all of which the stage then moved, and the clock nets with a
register farther than 40 um from their driver from 5 to 1 (a three-register
leaf of the input unit, as in R28). The routed clock slew of that tree was
not measured, since that needs a full rebuild. The ring spares are clocked
through a group gate, so they toggle only while their group loads. A later
change that needs a free-running ring flop must hang a spare on the ring's
ungated tree as part of that change.

``make signoff`` also builds the placement report now, which R28 did not,
so the spare count and spread come from the rebuild itself (R27 gave 640
spares, 0.96%, every core point within 28.4 um of a spare flop).

The project's scripts
---------------------

- ``make scan-shift``: ``SCAN SHIFT PASS: 8 chains, 8586 flops, 1341
  cycles, 8 memory enables low throughout``.
- ``make four-state``: ``FOUR STATE PASS: no unknown on the control outputs
  over 6578 cycles after reset``.
- ``make stage-slack``: ``Spread of stage slack: 67.9 ps against 80 ps:
  PASS``.
- ``make targets``: 1 missed, the register clock slew. Excerpt::

     SLVT share (at most 35%)           17.5% of 77423 cells                     PASS
     core_clk register skew, slow (30 ps) 24.1 ps                                  PASS
     ring_clk register skew, slow (30 ps) 28.0 ps                                  PASS
     register clock slew, typical (60 ps) 66.0 ps at spare_7_1_8/CLK, 8666 pins    FAIL
     clock gate slew, typical (60 ps)   34.9 ps at u_recur/u_state_gate/u_icg/CLK, 37 pins PASS
     SRAM clock slew, typical (60 ps)   43.3 ps at u_trk_buf1/u_ram/clk, 6 pins  PASS
     scan_en latest arrival, slow       1335.3 ps at u_cfg_ring/g_group[0].g_byte[29].group_q[1]$_DFF_P_/SE measured

- ``make check-views``: ``PASS: every port group within 15 ps at slow and
  fast``.

``make signoff`` exited with status 2 after 11,203 s, on the sign-off
verdict and the targets report.
