R32: clean rebuild at the final flow commit
===========================================

R32 is ``make signoff`` in one piece from a clean clone of commit
``3ae7930`` in a folder beside the locked files, at 12 threads, started at
17:20 UTC. Wall time 6,381 s, exit status 2. It checks whether the committed files rebuild the block that
R30 and R31 signed off (R29's build, at ``3ad8e91``).

Verdict
-------

SIGNOFF FAIL on rebuilt alone. 30 checks passed, faults (10 of 10) and
record (17 of 17, against R29's figures) among them. Excerpt::

   FAIL  rebuilt      0 of 3 items passed, 1 s
           fail views/sora_btag.lef: differs from build/sora_btag/views/sora_btag.lef
           fail views/sora_btag_ff.lib: 1423 entries differ from build/sora_btag/views/sora_btag_ff.lib: sora_btag/core_clk/capacitance (6.9398 against 7.0230), ...
           fail views/sora_btag_ss.lib: 1794 entries differ from build/sora_btag/views/sora_btag_ss.lib: sora_btag/core_clk/capacitance (6.4798 against 6.5630), sora_btag/ring_shift/timing/rise_constraint/values (207.41048 against 212.36060), ...
   PASS  faults       10 of 10 items passed, 524 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL sora_btag (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

Cause
-----

R32's reports equal R29's through the clock-tree stage (placement
summary, clone report, tree timing). A line-by-line comparison of the two
``make signoff`` logs, with paths and times taken out, finds the first
difference at the end of the clock-tree stage: its ``optimize_mirroring``
flipped 27,809 cells in R32 against 27,808 in R29 (HPWL after 402,400.9
against 402,400.8 um), after equal legalization. The global routes then
differ: hold at SS 36.8 ps against 36.7 ps and cell area 11,557.7 against
11,557.9 um2 in the global-route report. From there the layouts part, and the views differ by
more than the check's 1% in about 1,800 SS and 1,400 FF entries, mostly a
few ps on port constraints and arcs and a few percent on pin loads. No
file that the stages up to global route read differs between ``3ad8e91``
and ``3ae7930`` (design.json changed only in its bench runs), so the clock-tree
stage did not repeat at equal inputs and thread count. The OpenROAD
project's pull request 10573 ("dpl: make optimize_mirroring deterministic")
gives the mechanism: the command sorts net boxes by wirelength alone, from a
hash map keyed by heap address, so nets of equal wirelength are taken in an
order that changes with the heap's addresses from run to run.

Figures against R29: setup +29.5 ps at SS (R29 +12.6), hold +10.1 ps at FF
(+11.9), stage spread 66.2 ps (68.9), power 45.63 mW, cell area 10,295 um2,
register clock slew 48.7 ps at TT, IR drop 2.36%.

The project's scripts all pass on R32: scan shift (8 chains, 8,586 flops,
8 memory enables low throughout), four-state, stage slack (66.2 ps),
targets (all met; ring flag crossing 132.4 ps of 2 ns with setup) and the
views check of R32's own views (every port group within 15 ps).

What stands
-----------

R30 and R31 sign off R29's build, whose views are the committed ones. A
clean rebuild from the final commit meets every check but rebuilt, and its
own views would pass that check only once committed. Making the global
route stage repeat exactly, or loosening what a rebuild must reproduce, is
open.
