R16: clock balancing after the far clock pins move, through global route, then routed
=====================================================================================

The register clock skew had missed the plan's 30 ps on every layout
(R13 final: core_clk 44.1 ps, ring_clk 63.4 ps at SS). The balancing step
of R11 (``cts_balance.tcl``) had met 30 ps at the clock-tree stage on
R08's tree but not after global route, so it stayed off. Since then the
placement changed (R12) and the clock-tree stage moves register clock pins
that lie far from their driver (R13, trial ``cts13``). This record tries
the step again on that flow, at the clock-tree stage and at global route,
and then takes the clock-tree variant through a full build.

Trials
------

All three started from R13's cloning database (``4_clone.odb``, built at
commit ``e5b40ae``, whose stages through cloning have the same sources as
at ``5c0f5d5``) and ran at 3 threads beside other work.

- ``cts13``: the committed clock-tree stage of ``5c0f5d5`` (far clock
  pins moved, no balancing), then global route (runs record R13).
- ``bal``: the same with ``CTS_BALANCE=1``. The trial's copy of
  ``cts_balance.tcl`` had one more loop at its end, which set any
  balance net that was not of type CLOCK to CLOCK, to test whether the
  global router took the delay cells' nets for data nets. It found none
  (``insert_buffer`` gives them the CLOCK type), so it changed nothing
  and is not committed.
- ``gbal``: ``cts13``'s clock-tree database, then global route with
  ``GRT_BALANCE=1``: the same step run on the global routes after the
  first slew repair and before the timing repair, each pass routing its
  new cells incrementally and reading the routes in the next pass
  (``5_grt.tcl`` and ``cts_balance.tcl`` as committed with this record,
  the option off by default).

.. list-table:: Register clock spread (latest less earliest arrival) and timing, slow corner unless marked
   :header-rows: 1

   * - Figure
     - cts13
     - bal
     - gbal
   * - clock-tree stage, before repair: core_clk / ring_clk spread (ps)
     - 46.3 / 42.5
     - 20.1 / 18.9
     - as cts13
   * - clock-tree stage, before repair: setup WNS, hold (ps)
     - +32.4, -37.2
     - +47.0, -37.4
     - as cts13
   * - clock-tree stage, after repair: setup WNS (ps); hold buffers
     - +32.2; 2,740
     - +16.5; 3,902
     - as cts13
   * - clock-tree stage, after repair: spread SS, FF (ps)
     - 45.7 / 44.0, 26.7 / 24.3
     - 23.6 / 19.8, 18.6 / 12.8
     - as cts13
   * - delay cells added by the balancing
     - \-
     - 39
     - 60
   * - global route, before timing repair: setup WNS, TNS (ps)
     - +0.6, 0
     - -29.1, -56.8
     - -18.1, -39.2
   * - global route, after repair: setup WNS (ps); hold buffers
     - +0.6; 194
     - +7.3; 416
     - +3.8; 659
   * - global route: hold SS, FF (ps)
     - +21.4, +9.9
     - +19.7, +9.9
     - +21.1, +9.6
   * - global route: spread SS, core_clk / ring_clk (ps)
     - 50.9 / 44.8
     - 27.4 / 27.4
     - 21.9 / 31.3
   * - global route: spread FF, core_clk / ring_clk (ps)
     - 32.4 / 25.6
     - 18.6 / 17.1
     - 16.6 / 18.9
   * - global route: overflow; slew misses after repair
     - 0; 0
     - 0; 0
     - 0; 0
   * - global-route stage time at 3 threads
     - 2,528 s
     - 2,730 s
     - 3,429 s

The balance made at the clock-tree stage now holds through global route,
within 30 ps at both corners on both clocks, and setup at global route
ended 6.7 ps better than without it. Balancing on the global routes
brought core_clk lower (21.9 ps) but left ring_clk over the target: four
ring_clk nodes found no chain that fitted the window
(``clkbuf_leaf_3_ring_clk``, two ``u_cfg_ring`` group leaves and the
``g_group[2]`` clock gate), and the stage added 659 hold buffers against
416. ``CTS_BALANCE`` is now on by default (commit ``95221f7``) and
``GRT_BALANCE`` stays off.

The worst register clock pin slew at SS on the global routes (a probe,
``estimate_parasitics -global_routing``, all ``CLK`` pins) was 73.3 ps
on ``u_seq/hd_jet[0]`` in both ``cts13`` and ``bal``; the balancing did
not add a clock slew. The sign-off limit is 60 ps at TT on the extracted
wires, which the routed run below measures.

Why R11's balance did not hold at global route and this one does was not
found. Between the two lie R12's placement (no routability mode, fenced
bus stages) and the move of far clock pins before the balancing.

The balanced tree costs 1,162 more hold buffers at the clock-tree stage,
and setup there ends 15.7 ps lower after repair, though 14.6 ps higher
before it: the hold buffers on the paths into the state memories' write
data (an ``HB4xp67`` of 131 ps on the worst path, into
``u_state_mem/u_state_hi`` whose clock pin arrives at 281.8 ps against
313.2 ps at the launching register) take the setup margin. The SRAM clock
pins are hung on the register tree after it is built and are not counted
in the balancing window.

R15: a clean ``make signoff`` at ``5c0f5d5``, stopped
------------------------------------------------------

``make signoff THREADS=12`` started at 02:54:40 UTC in a clean clone of
``5c0f5d5`` (the far-pin move, no balancing). Its databases differ in
their bytes from R13's from global placement on (``3_gpl.odb``; the
floorplan and scan-swap databases are equal), yet its clock-tree stage and
its global route gave exactly ``cts13``'s figures (setup +32.2 and
+0.6 ps, spreads 45.7/44.0 and 50.9/44.8 ps, the same hold), at 12
threads against ``cts13``'s 3. Where the bytes differ was not looked
into. It was stopped at 04:04 in the detailed route, once ``bal``
had shown the balanced tree through global route, so that the machine
would route the balanced tree instead.

R16: the balanced tree, routed
------------------------------

R15's clone took commit ``95221f7`` (``CTS_BALANCE=1``; ``4_cts.tcl``
changed only in a comment, ``flow.mk`` in the default) and went on with
``make gds views THREADS=12`` from the clock-tree stage at 04:04:50, then
``make signoff-run``. The stages through cloning are R15's, built at
``5c0f5d5`` from a clean clone; their sources are unchanged at
``95221f7``, so ``make`` kept them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis through cloning (R15, at ``5c0f5d5``)
     - 30.3 min (02:54:40 to 03:24:56)
     - as R13: nothing cloned
   * - clock trees, balancing and repair
     - 565 s
     - 2 far clock pins moved, 39 delay cells, 3,902 hold buffers; setup
       +16.5 ps, hold +15.2 ps (SS), +6.4 ps (FF); spread core_clk /
       ring_clk 23.6 / 19.8 ps (SS), 18.6 / 12.8 ps (FF); the same
       figures as trial ``bal``
   * - global route
     - 870 s
     - no overflow after the extra iterations, 582,935 um; setup -29.1 ps
       (TNS -56.3 ps) before repair, +9.6 ps after (trial ``bal``:
       +7.3 ps); hold +19.7 ps (SS), +9.9 ps (FF); 414 hold buffers;
       spread 27.4 / 27.4 ps (SS), 18.6 / 17.1 ps (FF)
   * - detailed route
     - 4,360 s (73 min), 25.2 GB peak
     - 0 violations after 7 iterations (16,725, 1,973, 1,404, 48, 2, 2,
       0), no antenna net; routed setup +10.6 ps, TNS 0 (SS), hold
       +16.3 ps (SS), +6.9 ps (FF); spread 28.7 / 23.0 ps (SS),
       20.9 / 15.9 ps (FF)
   * - ECO
     - 136 s
     - nothing to repair: no setup or hold miss and no router violation
   * - fill, final, GDS, hand-off views
     - about 15 min
     - 6_fill 57 s, 6_final 177 s
   * - ``make signoff-run``
     - 2,033 s (34 min)
     - the sign-off run (952 s), the scan shift and four-state
       simulations, the stage slack and the targets (below)

``make gds views`` took 6,351 s from the clock-tree stage (04:04:50 to
05:50:41). With R15's 1,816 s to the cloning database and 2,033 s of
``make signoff-run``, the build and its checks took 10,200 s (2 h 50 min)
of wall time in two pieces, at 12 threads, beside 3-thread trials and a
CI run. No ``make signoff`` in one piece has run at ``95221f7`` or later.

Sign-off
--------

First run (in ``make signoff-run``, at ``95221f7``'s pending list; log
kept outside the repository): SIGNOFF FAIL, 25 checks passed. clocks
failed only on its pending row, since nothing failed under it any more:
the register clock slew at TT was 48 ps at worst
(``u_cfg_ring/g_group[13].g_byte[9].group_q[1]``), 0 of 8,020 pins over
60 ps, in both modes. goals stayed open.

The project's scripts on the same final database: the scan shift
simulation passed (8 chains, 8,020 flops, 1,341 cycles), the four-state
simulation passed (no unknown on the control outputs over 6,578 cycles
after reset), the targets were all met (``runs/r16_targets.rpt``: SLVT
20.3% of 77,453 cells, register skew core_clk 28.7 ps and ring_clk
23.0 ps at SS, 20.9 and 15.9 ps at FF), and the stage balance failed
(``runs/r16_stage_slack.rpt``: spread 215.5 ps against 80 ps; R13
195.5 ps). ``make signoff-run`` therefore ended with status 2.

The pending list then lost the clock slew row and the register skew row
(commit ``5f09b82``; the stage balance row took R16's figures), and the
sign-off command ran again on the same database with ``--record``.
That run (commit ``5f09b82``, 1,140 s beside a 3-thread CI run; log in
``runs/r16_signoff.txt``, figures in ``runs/signoff.csv``) ended SIGNOFF
OPEN: 26 checks passed, goals open (the two bench rates, written for 8
lanes). Nothing else is open or failing in the sign-off command.

.. list-table:: Second sign-off run, R16 final database
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - setup WNS at SS (TNS)
     - +10.61 ps (0)
     - +5,094.6 ps (0)
   * - hold at FF
     - +6.87 ps
     - +6.87 ps
   * - hold at SS, at TT
     - +16.31 ps, +12.07 ps
     - +16.31 ps, +12.07 ps

- clocks: register clock slew 48 ps at worst at TT (60 ps), port skew
  11.5 ps at SS on core_clk (50 ps), 8,024 clock pins on the trees;
- routing: 0 router violations, 0 opens and shorts, no signal net above
  M7, 471,256 um of wire; drc: the kit's deck (258 rules) passes;
- electrical: worst slew 0.3006 ns at SS (0.32 ns), worst load 15.28 fF
  (23.04 fF), no pin over at any corner;
- ir: 2.20% on VDD and 1.83% on VSS (3%), at ``u_state_mem/u_state_lo``;
  power 44.52 mW on the workload at TT (the SRAM views are typical-only,
  so power and drop are estimates);
- equiv and rtl pass, coverage 100% of lines and branches, mutants 90%
  (27 of 30, 2 set aside) and 95% of control mutants (19 of 20).

Against R13 (the last sign-off before this one): setup 5.4 ps lower
(+10.61 against +16.05 ps, where R13 had an ECO Vt swap of 16 cells and
R16 needed none), hold at FF 4.5 ps higher (+6.87 against +2.38 ps), 330
more cells (77,453 against 77,123, as the targets script counts them) and
34 um2 more cell area, power 0.04 mW higher.

What is left
------------

- The stage balance misses its 80 ps by 135.5 ps. It is set by the RTL's
  cut of the recurrence stages, and the RTL is frozen.
- The two bench goals are the specification's 8-lane figures; the block
  is built at 4 lanes by the lane rule of review finding R10.
- The balanced tree met the skew target with little room on core_clk at
  SS (28.7 ps against 30 ps). The global-route stage does not always
  repeat exactly (R16's repair ended at +9.6 ps, trial ``bal``'s at
  +7.3 ps, from clock-tree stages with the same figures), so a rebuild
  may land on either side.
- No ``make signoff`` in one piece has run with the balanced tree.
