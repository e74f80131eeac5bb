R35, R36 and R37: rebuilds that repeat
======================================

The flow of commit ``09cc2bb`` mirrors cells with its own ``mirror_cells``
instead of ``optimize_mirroring`` and runs OpenROAD with address-space
randomization off (runs record R33). R35 and R36 build it twice from clean
clones; R37 is ``make signoff`` of the commit that holds R35's views.

R35: ``make signoff`` of ``09cc2bb``
------------------------------------

A clean clone of ``09cc2bb`` in ``/work/rel``, beside the locked files,
``make signoff THREADS=12``, started 20:46 UTC. Wall time 2 h 6 min
(7,578 s, with R36 and a CI run beside it), peak memory 25.2 GB, exit
status 2.

Verdict: SIGNOFF FAIL on rebuilt alone, as expected, since the views at
``09cc2bb`` were R29's. 30 checks passed, faults 10 of 10 and record 17 of
17 (against R29's figures in ``runs/signoff.csv``) among them; frozen,
antenna and levels had nothing to judge. Every project script passed:
scan shift, four-state (no unknown on the control outputs over 6,578
cycles), stage slack, targets (all met) and the views check (every port
group within 15 ps at slow and fast).

Stage times (s): clone 72, clock tree 408, global route 634, detailed
route 2,324, ECO 553, fill 56, final 169. ``mirror_cells`` flipped 20,582
of 65,063 candidates after detailed placement (the same count as
``optimize_mirroring`` in R29) and 27,806 of 74,166 at the end of the
clock-tree stage (half-perimeter 407,508.0 to 402,416.0 um). Cloning left
all 141 candidates uncloned, as in R29.

Figures (sign-off report and targets report of R35):

- setup +19.8 ps at SS (``func``), TNS 0; ``shift`` +1,867.7 ps (the ring
  flag crossing);
- hold +10.4 ps at FF, +20.0 ps at TT, +31.0 ps at SS, both modes;
- stage slack: read 137.2, sum 161.3, curve 113.0, product 138.9,
  tanh 177.0, write 111.4 ps; spread 65.6 ps against 80 ps, after the ECO
  stage's 83 SLVT swaps for the balance;
- register skew at SS 25.5 ps (``core_clk``) and 25.9 ps (``ring_clk``),
  at FF 17.4 and 25.6 ps; insertion delay means at SS 286.6 and 356.9 ps;
- clock slew at TT 48.6 ps at registers, 45.6 ps at clock gates, 43.3 ps
  at SRAM pins;
- SLVT 17.5% of 77,462 cells; utilization 52.5% at the start, 65.1% final;
  cell area 10,295.1 um2; wire length 449,036 um; 0 router violations;
- power 45.64 mW at TT on the workload; IR drop 2.36%;
- ring flag crossing 132.3 ps of 2,000 ps with setup (slack 1,867.7 ps);
  ``scan_en`` latest arrival 1,314.1 ps at SS.

R36: a second build of ``09cc2bb``
----------------------------------

A second clean clone of ``09cc2bb`` in ``/work/rel2``, built at 12 threads
through synthesis, placement, the clock tree and global route beside R35
(started 20:46 UTC), then through detailed route, ECO, fill, final and the
views once R35's detailed route had ended (21:55 to 22:59 UTC). Compared
with R35:

- every stage database through the clock-tree stage is byte-equal
  (SHA-1 of ``3_gpl`` ``bfedfbbbe5bd``, ``3_place`` ``f9f9d78b1ad3``,
  ``4_clone`` ``d3aab773a297``, ``4_cts`` ``a4aa0241efc2``);
- the global-route databases differ in 1,344 bytes, with equal logs, equal
  DEF, equal guide file and equal groups, modules and pin order of every
  net. A dump of every pin's preferred access points finds the same points
  with other ids on a few pins (64 lines of about 240,000), so the
  difference is the order in which pin access numbered them;
- the detailed-route databases differ in bytes too, but their DEF (cells,
  wires and vias) is equal, as are the router's violation counts after
  each iteration;
- the views are equal byte for byte: ``sora_btag.lef``,
  ``sora_btag_ss.lib``, ``sora_btag_ff.lib`` and the netlist. The SPEF
  differs only in its ``*DATE`` line; the GDS differs in 604 bytes, of the
  same length.

So at one thread count the flow now rebuilds the same block and views in
two checkouts of different path, with other jobs beside them.

R37: ``make signoff`` of the commit that holds R35's views
----------------------------------------------------------

Commit ``8aae5eb`` adds R35's LEF and Liberty views to ``views/`` and
changes only records beside them. R37 is ``make signoff THREADS=12`` from a
clean clone of it in ``/work/rel3``, beside the locked files, started 22:12
UTC with R35's sign-off run and R36's detailed route beside it. Wall time
2 h 5 min (7,505 s), peak memory 25.5 GB, exit status 0.

Verdict::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  faults       10 of 10 items passed, 415 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sora_btag: 31 passed; not applicable: frozen, antenna, levels

Every project script passed on its build: scan shift (8 chains, 8,586
flops, 1,341 cycles, 8 memory enables low throughout), four-state, stage
slack (spread 65.6 ps), targets (all met) and the views check (every port
group within 15 ps at slow and fast). The command's log is
``r37_signoff.txt``; the stage-slack and targets reports are
``r37_stage_slack.rpt`` and ``r37_targets.rpt``; the pictures are
``r37_*.png``.

Against R35: the final DEF, the netlist, the LEF and both Liberty views are
byte-equal, the SPEF differs in its date line alone, and the targets and
stage-slack reports are equal. Of the sign-off report's 94 figures only the
RTL simulation time differs (1.578 against 1.571 s). The rtl check proved
8,310 of 8,606 register next states in R37 against 8,191 in R35 on the same
netlist (both pass, with no difference in 64 random runs), so how many
points it proves varies from run to run.

R38: release bars on R37's build
--------------------------------

``signoff run signoff/sora_btag.toml --release`` in R37's clone at
``8aae5eb``, on R37's build, with its own output folder, started 00:05 UTC
beside R37's project scripts: 1,131 s, SIGNOFF PASS with 31 checks, the
release flag set in the report and nothing left unrun::

   SIGNOFF PASS sora_btag: 31 passed; not applicable: frozen, antenna, levels
