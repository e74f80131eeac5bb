R27: closure trial with the design review R13 to R16 changes
=============================================================

R27 built the design from synthesis to GDS and hand-off views in the main
checkout's build folder, at 12 threads, with every change for findings R13
to R16 of the Sora-BTAG design review (commits ``fa8f28d`` to ``52bf51e``):
the memory enables held low in shift, spare cells before global placement,
clock gates moved to their registers before the tree, hold repaired 20 ps
clear and slew 25% and 30% inside the limit on the global routes. Two
script errors stopped it on the way and were fixed in place (the spares'
supply pins, which ``global_connect`` passes over once a cell is
dont_touch, and the clone stage's idle-buffer removal, which took the
spare inverters). The stages were then run from the first changed one, so
the databases are those of the committed scripts. The sign-off command ran
on the result with ``--record`` (``make signoff-record``).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R24
     - R27
     - Target
   * - Synthesized cells
     - 64,512
     - 64,519
     -
   * - Spare cells (placement report)
     - none
     - 640 (0.96%), every core point within 28.4 um of a spare flop
     - about 1%
   * - Placed setup WNS at SS, ideal clocks
     - +74.0 ps
     - +69.3 ps
     -
   * - Stage spread at placement
     - 68.6 ps
     - 85.1 ps (read stage 112.8 ps)
     - 80 ps at sign-off
   * - Hold buffers, tree stage and global route
     - 4,174 + 146
     - 6,879 + 292
     -
   * - Global-route overflow
     - 0
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0
   * - Setup WNS at SS, routed
     - +17.41 ps
     - +27.4 ps
     - 0
   * - Hold at FF, routed
     - +1.45 ps
     - +13.1 ps
     - +5 ps
   * - Worst slew at SS
     - 0.3191 ns
     - under 0.285 ns (the ECO stage counted 0 pins over)
     - 0.29 ns
   * - Stage spread, final (after 143 ECO swaps)
     - 69.6 ps
     - 69.3 ps
     - 80 ps
   * - Clock-gate clock slew at TT
     - 67.8 ps
     - 33.4 ps
     - 60 ps
   * - Register clock slew at TT
     - 54.1 ps
     - 72.3 ps (12 pins over)
     - 60 ps
   * - Register skew at SS, core and ring
     - 24.2, 27.4 ps
     - 27.5, 35.6 ps
     - 30 ps
   * - Utilization, final
     - 62.1%
     - 65.1%
     -

Two targets were missed. Both are in the clock tree, and both are fixed in
the flow at ``f13698b`` for the next rebuild.

Register clock slew. ``u_trk_buf1/u_ram/clk`` hung on the register leaf
nearest to it, ``clknet_leaf_108_core_clk_regs``, whose driver also clocks
``u_seq/stage_null[1]`` and ``[2]`` 32.7 um away. With the heavy SRAM
clock pin on the same BUFx8, those flops saw 72.3 ps of clock slew at TT.
The sign-off clocks check failed on the same 12 pins
(``slew/func/TT: 72.293 ps (at most 60)``). The fix passes over any leaf
whose registers reach farther than 20 um from its driver
(``SRAM_LEAF_SPAN``). Run alone on R27's clone database, the tree stage
then put the track buffers on leaves 11.2 and 15.3 um from their drivers.
The routed slew of the new leaves was not measured, since that needs the
whole route.

Register skew. Ring group 11 arrived at 382.8 ps at SS and group 7 at
348.6 ps. The clock-tree stage had put a balance buffer above group 11 on
its estimates, and after routing that branch was the latest. The ECO stage
now swaps tree buffers above a clock's latest registers to SLVT, taking
back any round that leaves setup under zero or hold under 6 ps. Run alone
on R27's routed database it took ``ring_clk`` from 35.6 to 27.6 ps with six
buffers, in four rounds, with setup (+27.4 ps) and hold (+13.3 ps at FF)
unchanged.

The stage balance at placement was 85.1 ps, over the 80 ps rule. The read
stage's worst path runs from ``u_seq/stage_phase[1][0]`` through an INVx13
and three buffers in series (fan-outs 68, 64, 58 and 23), which the
placement repair built. The ECO stage's Vt swaps brought the final spread
to 69.3 ps (read 140.1, sum 150.9, curve 119.0, product 143.4, tanh 177.6,
write 108.3 ps). The balance therefore still rests on those swaps.

Sign-off
--------

The sign-off command on R27 (``make signoff-record``, which also wrote
``runs/signoff.csv``) gave SIGNOFF FAIL: 27 checks passed, and clocks and
faults failed. Clocks failed on the register clock slew above. Faults
passed 9 of 10 planted faults. The tenth (``slvt_share``) could not be
judged, because its command, the targets report, already fails on R27
without the fault. Every other check that applies passed, lock and goals
included (48 steps per 200 cycles and 803 cycles against 48 and 840; die
19,154.6 um2 against 19,155). Record was not compared, since this run
wrote it: cell area 10,292 um2 (R24 9,766), wire length 449,080 um, power
45.60 mW, setup +27.4 ps, hold +13.1 ps. Excerpt::

   PASS  slack        36 of 36 items passed, 255 s
   PASS  electrical   13 of 13 items passed, 244 s
   FAIL  clocks       14 of 16 items passed, 1005 s
           fail slew/func/TT: 72.293 ps (at most 60), u_seq/stage_null[1]$_SDFF_PP0_/CLK; 12 of 8666 pins over
   PASS  goals        3 of 3 items passed, 0 s
   ERROR faults       9 of 10 items passed, 785 s
           error slvt_share: the command fails without the fault: make[1]: *** [flow/checks.mk:63: targets] Error 2
   SIGNOFF FAIL sora_btag (not signed off): 27 passed; failed: clocks, faults; not applicable: frozen, antenna, rebuilt, levels, record

The targets report (``make targets``) missed the same two figures::

   ring_clk register skew, slow (30 ps) 35.6 ps                                  FAIL
   register clock slew, typical (60 ps) 72.3 ps at u_seq/stage_null[1]$_SDFF_PP0_/CLK, 8666 pins FAIL
   clock gate slew, typical (60 ps)   33.4 ps at u_recur/u_state_gate/u_icg/CLK, 37 pins PASS
   SRAM clock slew, typical (60 ps)   53.7 ps at u_trk_buf1/u_ram/clk, 6 pins  PASS
   scan_en latest arrival, slow       1331.5 ps at u_cfg_ring/g_group[8].g_byte[6].group_q[5]$_DFF_P_/SE measured

The project's other scripts were run by hand on R27's final database, and
each passed:

- ``make scan-shift``: ``SCAN SHIFT PASS: 8 chains, 8586 flops, 1341
  cycles, 8 memory enables low throughout``, with the 80 spare flops off
  the chains.
- ``make four-state``: ``FOUR STATE PASS: no unknown on the control outputs
  over 6578 cycles after reset``.
- ``make stage-slack``: ``Spread of stage slack: 69.3 ps against 80 ps:
  PASS``.
- ``make check-views``: every port group of the SS and FF models within
  15 ps of the database. The largest differences were +12.2 ps (hold of
  ``score_valid`` at SS) and +10.8 ps (hold of ``score_err``).

The structure check found nothing to list on the spare cells. An
``[[allow]]`` entry for them (``constant_output``, ``spare_*``), tried once
with ``--only structure`` on R27's database, failed with ``1 [[allow]]
names that match no finding``, so the configuration carries none.
