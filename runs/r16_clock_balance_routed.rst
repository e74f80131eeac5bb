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
