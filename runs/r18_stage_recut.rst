R18 to R20: re-cut of the recurrence stages after RTL freeze
==========================================================

R16's stage-slack report on the final database gave a spread of 215.5 ps
against the specification's 80 ps (read 231.8, sum 16.4, curve 62.3,
product 130.0, tanh 178.6, write 74.3 ps). The RTL had been frozen at
``6837891``; the report is the reason for the change, and each commit
message gives it.

Paths read on R16's final database
----------------------------------

A probe (``report_checks`` and ``find_timing_paths`` per start group on
``6_final.odb`` with its SPEF, slow corner, propagated clocks) split each
stage's worst slack by where its paths start:

.. list-table:: R16 final, worst setup slack by start point (ps)
   :header-rows: 1

   * - Stage
     - Start points
     - Slack
   * - read
     - SRAM read data; the sequencer's rank-0 zero select
     - 256.7; 231.8
   * - sum
     - term select registers (166 ps clock to output at fanout 8); state
       and pair registers; input unit
     - 16.4; 73.5; 124.5
   * - curve
     - the gate unit's phase register (240 ps of fan-out before the
       shift select); the sum registers
     - 62.3; 130.6
   * - product
     - v; r
     - 130.0; 153.3
   * - tanh
     - candidate
     - 178.6
   * - write
     - z; difference; tanh
     - 74.3; 80.2; 330.7

Changes
-------

First re-cut (``71a2ce1``), keeping the function and every cycle:

- recurrent unit: the phase select, the decode and the term select move
  into the state read stage. Per row, the selected pair values (72 bits),
  their negate bits and the negated count load on every edge from the
  state that the state register holds after the edge; the sum stage signs
  and adds them.
- gate unit: each lane's row shifts load on every edge from the next
  phase; the candidate is registered on 10 bits and saturated in the tanh
  stage; z is recoded there into five radix-4 digits, so the update
  product has five partial products instead of eight.

The synthesized netlist shrank from 8,543.6 to 8,027.0 um2 of cells,
which the frozen outline held at 49.0%, outside the floorplan check's
52 +- 1%. The outline was fixed again from the specification's formula
(``75e85c6``): 349 rows of 3,490 sites, die 192.780 x 99.360 um
(19,154.6 um2), 51.9% at the start.

Second re-cut (``d8f8536``), for the first re-cut's placed paths (the
curve stage ended in the sigmoid's final add; the read stage's worst path
started at the rank-0 zero select, whose fan-out took 290 ps):

- gate unit: the curve stage registers the sign and curve magnitude of z
  and r, and the product stage forms 128 minus or plus the magnitude.
- recurrent unit: the pair values take the read data before the zero; a
  load of a zero state clears the value selects instead.

The bench (9 runs) passed after each change. With the select clear, the
sigmoid's second half, the state-after select or the Booth negate bit
broken on purpose, all 9 runs failed. The Booth sum was compared with
``z * d + 128 + 256 n`` for every z (0 to 255) and d (-256 to 255) by a
script that is not kept. Coverage and mutants (``signoff run --only
lock,design,bench,coverage,mutants`` at ``d8f8536``) pass; the survivors
are those of R16 less the update product's rounding bit.

Runs
----

- R18: ``make signoff`` at ``71a2ce1`` (first re-cut, old outline), 12
  threads, stopped after placement.
- R19: ``make signoff`` at ``75e85c6`` (first re-cut, new outline),
  stopped after placement.
- R20: ``make signoff`` at ``d8f8536`` (second re-cut), 12 threads, from
  a clean clone.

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
     - WNS
   * - R16 placement
     - 296.7
     - 82.4
     - 112.3
     - 161.6
     - 190.6
     - 91.8
     - 214.3
     - +84.5
   * - R16 final
     - 231.8
     - 16.4
     - 62.3
     - 130.0
     - 178.6
     - 74.3
     - 215.5
     - +10.6
   * - R18 placement
     - 170.6
     - 240.0
     - 135.9
     - 264.3
     - 208.6
     - 156.5
     - 128.4
     - +100.8
   * - R19 placement
     - 149.3
     - 224.0
     - 136.3
     - 264.8
     - 209.4
     - 166.7
     - 128.5
     - +55.2
   * - R20 placement
     - 140.3
     - 233.0
     - 175.4
     - 201.4
     - 130.8
     - 138.0
     - 102.2
     - +51.4
   * - R20 clock-tree stage
     - 90.1
     - 179.5
     - 118.4
     - 159.1
     - 94.9
     - 107.9
     - 89.4
     - +44.5
   * - R20 global route
     - 88.3
     - 177.9
     - 146.9
     - 156.8
     - 95.2
     - 105.1
     - 89.6
     - +1.1
   * - R20 final
     - 54.6
     - 183.2
     - 147.4
     - 174.1
     - 98.5
     - 107.5
     - 128.6
     - +54.6

The tanh stage's logic is the same in R19 and R20, yet its placed slack
moved from 209.4 to 130.8 ps: synthesis and placement of the whole block
move a stage's slack by tens of picoseconds, so a cut is judged on its
run, not predicted.

R20's worst path at global route (+1.1 ps) is not a recurrence stage: it
runs from the sequencer's phase register through the phase fan-out to the
input unit's row constants (``u_input/constant_q``).

A third re-cut was tried at placement only (trial ``c3``, 3 threads, not
committed): the recurrent rows decoded for every phase from the static
configuration and then selected by phase, ``sat12`` moved into the sum
stage and ``sat8`` of the candidate back into the product stage. Placed:
read 142.9, sum 107.3, curve 128.6, product 142.1, tanh 227.3, write
120.5 ps, spread 120.1 ps (R20: 102.2 ps). The per-phase decode grew the
netlist to 54% of the outline at the start, outside the floorplan check's
52 +- 1%. It was dropped.

``make signoff`` at ``bcfa958`` (R17, one piece, balanced clock trees)
was stopped in global route by the end of a working session and has no
figures.

R20 through sign-off
--------------------

``make signoff`` at ``d8f8536`` in one piece: 11,810 s (3 h 17 min) at 12
threads, exit status 2; 24.6 GB peak. Detailed route: 18,045 violations
after the first pass, 0 at the end; setup -5.5 ps at SS on one path, which
the ECO stage's Vt swap (17 cells to SLVT) brought to +54.6 ps. The ECO
stage found 50 pins over the slew limit on the extracted wires and, with
its design repair off, left them.

The sign-off run (log in ``runs/r20_signoff.txt``, figures in
``runs/signoff.csv``) gave SIGNOFF FAIL: 25 checks passed; electrical
failed on slew alone (45 pins at SS, 46 at TT, 50 at FF, both modes,
worst 0.3917 ns at FF against 0.32 ns), all on two nets of the input
unit's phase fan-out: ``u_input/net4319`` (a placement buffer, BUFx5,
driving 69 pins) and ``u_input/_06495_`` (INVx13 driving 52); goals stay
open. Setup +54.59 ps (``func``, SS), hold +6.90 ps (FF); IR drop 1.84%
(VDD), 2.35% (VSS); power 44.96 mW; mutants 93.3% and 95%; coverage 100%.
The project's scripts: scan shift and four-state pass; targets pass
(``runs/r20_targets.rpt``: SLVT 19.3%, register skew 20.1 and 24.7 ps at
SS); stage balance fails at 128.6 ps (``runs/r20_stage_slack.rpt``).

The state read stage is now the lowest. Its worst path on the final
database runs from the sequencer's valid bit through ``phase_next`` and
three placed buffers (fanout 31, 50 and 52, about 355 ps) into the row
select of the recurrent unit. The same fan-out feeds the input unit's row
constants (R20's worst path at global route) and the two slew nets. A
registered copy of the next phase per unit, loaded one cycle earlier by
the sequencer, is the next change that these paths call for; it was not
made.

Commit ``e719fad`` turns on the ECO stage's design repair. R20's routed
database was taken from there (``make gds views`` from the ECO stage, then
``make signoff-run``): the repair added 2 cells and one slew buffer and
left no pin over the limit, with setup +40.1 ps before routing; the
router, restarted over the whole block, stopped on a pin without access
point (DRT-1231, the SE pin of ``u_head/g_relu_lane[2].g_pair[0].pick[0]``),
and the stage took that pin's net off (``net4893``, a 31-pin branch of
``scan_en``) and routed again. The
second route stalled at 176 violations (140 metal spacing, 21 shorts, 12
end-of-line keep-out, 2 end-of-line spacing, 1 cut short), several of them
on the repaired net ``u_input/_06495_``; on the extracted wires no pin was
over the slew or capacitance limit, setup stayed +54.6 ps at SS and hold
+6.9 ps at FF. A database with router violations is worse than R20's, so
the commit after ``e719fad`` sets the repair off again, and R20 (at
``d8f8536``, repair off) stays the build of record. Why the second route
left violations where the first detailed route of R20 converged to none
was not found; the ECO route runs the same iterations as that stage.
