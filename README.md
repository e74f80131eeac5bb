# Sora-BTAG

Sora-BTAG is the recurrent b-tagger of a Level-1 track trigger correlator. For each event it reads the
tracks of up to eight jets, runs a gated recurrent network with ternary weights over each jet's tracks,
and returns three signed 8-bit flavor scores per jet. It also carries the track finder's 512-bit stream
across the block in two register stages. It is one flat ASAP7 block, `sora_btag`, with four SRAM macros,
closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![Final layout (runs record R24, final database with fill)](runs/route_r24.png)

The design is not signed off: the sign-off command's verdict on the latest build (R24) is SIGNOFF OPEN. All 26
of its checks that apply pass; only the two bench goals stay open, as the specification states them for 8 lanes
while the block is built at 4 (`signoff/pending`). Every target that the project measures itself is met,
the recurrence stage balance included (69.6 ps against 80 ps). The RTL is frozen at commit `f0c7650`, after
three re-cuts of the recurrence stages for the stage-slack report, with the outline fixed at 192.780 x 99.360 um
(19,154.6 um2). The figures below come from R24 at commit `ab9b6fe`, unless a row names another run.

R24 is `make signoff` in one piece from a clean clone of commit `ab9b6fe`, 12 threads: 9,631 s (2 h 41 min), exit
status 0, peak memory 25.3 GB. It rebuilt synthesis and every layout stage to GDS and the views, ran the sign-off
command, and passed every project script (scan shift, four-state, stage slack, targets). The ECO stage now swaps
cells to their SLVT twins, which changes no wire, in two cases: on the worst paths into any recurrence stage more
than 70 ps below the best one (85 cells on R24's write stage, 54.6 to 108.1 ps), and at the driver of any net over
the slew limit (4 pins at SS on R24's routed wires, 1 driver). The stages had moved by 30 to 90 ps between placement
and sign-off in every run, which no RTL cut could hold (runs record R23 and R24). R23, the same ECO stage on R22's
routed database, gave the same verdict with a spread of 62.9 ps. R25 ran `make signoff`
again from a clean clone of `3168f44` (the same inputs as `ab9b6fe` but one fewer pending row), 12 threads: 8,152 s,
exit status 0. It repeated R24 exactly, with the same netlist and global routes and the same log figure for figure (same runs record).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, WNS >= 0 | sign-off: setup +17.41 ps (an output port), +49.5 ps register to register, TNS 0 (`func`); +5,170 ps (`shift`) | R24 |
| Hold | no violation, all corners | sign-off: +1.45 ps at FF, +13.59 ps at TT, +22.60 ps at SS, both modes | R24 |
| Placed instances | about 50,000 (estimate) | 68,336 instances at placement, taps and macros included; synthesis 64,512 cells (sign-off count) | R24 |
| Lane count | 8, or 4 if over | 4, by the lane rule of review finding R10 | R02 |
| Sustained throughput | 96 steps per 200 cycles (8 lanes) | 48 per 200 cycles, the 4-lane rate (open) | bench `test=workload` |
| Event latency | 440 cycles (840 at 4 lanes) | 803 cycles (open against 440) | bench, every run |
| Recurrence read to write-back | at most 16 cycles | 7 cycles at 8 lanes, 9 at 4 lanes, by schedule and assertion | bench |
| Recurrence stage balance | within 80 ps | spread 69.6 ps on the final database: read 114.9, sum 177.8, curve 110.9, product 155.7, tanh 130.5, write 108.1 ps; R23 62.9 ps; R22 120.5 ps and R21 124.0 ps without the ECO stage's swaps | R24 |
| Outline | 2:1, 52% at the start | frozen core 188.460 x 94.230 um, 52.6% at the start, 62.1% final | R24 |
| SLVT share | at most 35% of cells | 18.7% of 72,454 cells | R24 |
| Scan | 8 chains, full scan | 5 core chains, 3 ring chains; the shift simulation passes on the final netlist (8,586 flops) | R24 |
| Clock trees | register skew 30 ps (plan); clock slew 60 ps at TT | skew core_clk 24.2 ps, ring_clk 27.4 ps at SS (18.6 and 18.5 ps at FF); clock slew 54.1 ps at worst (sign-off figure), the sign-off clock slew check passes | R24 |
| Global-route overflow | none | 0, with 25% of the signal layers' tracks held back (15% on M2, M4 and M6) | R24 |
| Routing | no violation | 0 router violations; routing check and the kit's deck pass | R24 |
| Slew | 0.32 ns | no pin over at any corner (sign-off electrical check passes; worst 0.3191 ns at SS); 4 pins over on the routed wires before the ECO stage's swap | R24 |
| RTL against final netlist | equal | rtl check passes | R24 |
| IR drop | at most 3% | 1.84% (VDD), 2.36% (VSS) | R24 |
| Power | reported | 45.20 mW on the workload at TT (estimate: typical-only SRAM views) | R24 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 93.3% and 95% | R24 |

Closed: the specification and model, the RTL at full size and frozen, the self-checking bench (9 runs pass,
coverage and mutants above their bars, in CI), constraints for both modes, the layout stages through GDS and the
hand-off views (Liberty for each corner in a session of its own, LEF, netlist, SPEF, GDS, SDC), timing in both
modes at all corners, the clock trees (register clock slew, and register skew within the plan's 30 ps at both
corners), routing with no violation, slew and capacitance at all corners, equivalence with the RTL, every check
of the sign-off command but the goals, the scan shift and four-state simulations on the final database, the
recurrence stage balance, the SLVT share and the outline, and `make signoff` in one piece with exit status 0 (all
R24, 2 h 41 min; R25 repeated it in 2 h 16 min).
Open: the two bench goals of the specification (written for 8 lanes). The balancing step (`cts_balance.tcl`) met 30 ps at the clock-tree stage on R08's tree but not after global
route (runs record R11); with the far clock pins moved first and R12's placement it held through detailed route
(runs records R16, R20, R21, R23 and R24). A variant that balances on the global routes (`GRT_BALANCE`, off) left
ring_clk at 31.3 ps (runs record R16).

Known weaknesses: the global-route stage has not always repeated exactly from run to run, so a rebuild need not make the
routed database that a record describes (runs records R08, R13 and R16). R25 did repeat R24 at the same inputs and
thread count, but two equal runs cannot show that every rebuild will. R24's stage reports matched R22's through
the global route stage at the same thread count, but its global routes differed in a few segments, and its stage
slacks at sign-off differed from R23's by up to 5.3 ps. The stage balance now rests on the ECO stage's Vt swaps: a rebuild
that lands a stage lower than SLVT cells can recover would miss it again, and the pass swaps every LVT cell on up to
eight paths for each low end pin, more than the rule needs. The write stage still ends in a hold buffer before
the state memory's data pin (R24: `u_state_mem/hold5540`, an HB4xp67 that the pass swapped to SLVT, 116.2 ps of
the path; a probe on the final database). The register skew met its 30 ps with 2.6 ps to spare on ring_clk at
SS in R23 and R24 (1.3 ps on core_clk in R16), so a rebuild may miss it. R24's hold slack at FF is +1.45 ps (from
`u_trk_in/cap_word[26]` to the track buffer SRAM's `wd_in[26]`; R23 +2.14 ps, `u_seq/stage_valid[6]` to
`u_state_hi/wen_in`; sign-off hold reports), and its worst slew at SS is 0.3191 ns against 0.32 ns. R22's slew misses (a scan flop's QN driving a long scan hop, and a bus pipe
NAND2x1) show that a weak driver placed far from its loads can pass the global route stage's estimates and miss on
the routed wires; the ECO stage's slew swap cures that only where the SLVT twin is strong enough and keeps hold.
The SRAM enables are not held off while
`scan_en` is high, so the memories are read and written at random during shift. The scan shift check stops on a
chain whose flop drives cloned copies (their SI shares its net), as on the R04 layout; the frozen design's clone
stage cloned nothing, so its chains have none. The clock gate `u_gate/u_curve_gate/u_icg` sits 101.8 um from its
driver (R13), with 100.4 ps of clock slew at SS on its clock pin in R13 and 82.0 ps in R16 (a probe with the flow's
extraction); the sign-off clock slew check counts register pins only, and moving the gate onto a register leaf
clocked its registers up to 108 ps late (runs record R13), so it stays.
Any buffer that the ECO stage adds restarts the router over the whole block: about 20 minutes an iteration at 12
threads, and it stopped on a pin without access point (DRT-1231) in R04's trial, R07's, R10's and R13's first ECO.
The ECO stage therefore repairs setup, slew and the stage balance by Vt swaps that keep LVT on cells with under 10
ps of hold slack, and its buffering slew repair and its rip-up of router violations are off; a hold miss on the
routed database still needs the hold repair and its reroute. Up to R10, global placement's routability mode packed
the datapath to the rows and the router's violations lay at its west edge; the flow now places without that mode
and keeps the bus stages' repair cells in their fences (runs record R12). The ECO stage does not move its own
repair cells into the fences.

## What you need

- `signoff`, the sign-off command of this machine: it is the project's sign-off, and only its
  `SIGNOFF PASS` counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
  Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make.

## How to build and test

| Command | What it does |
| --- | --- |
| `.ci/run` | what CI runs: installs missing packages, then `make ci` |
| `make ci` | `signoff --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff --early` on the placed database, and the floorplan check |
| `make model-test` | unit tests of the NumPy model |
| `make bench` | every testbench run in Verilator |
| `make synth`, `make gpl`, `make place` | ORFS synthesis, then the project's own layout stages |
| `make signoff` | the clean rebuild to GDS and hand-off views, the sign-off command and the project's own scripts |
| `make views` | hand-off views of the routed block: Liberty per corner, abstract LEF, netlist, SPEF, GDS, SDC |

The test command is `.ci/run`. On commit `3168f44` (R24's clone report) it passed on a fresh clone with an empty
HOME in 22 min (1,293 s, `CI_THREADS=3`, beside a 12-thread `make signoff`); later commits change only the README
and the records. On commit `b81c505` (R24's records) it passed on a fresh clone with an empty HOME in
24 min (1,467 s, `CI_THREADS=3`, alone on the machine); later commits change only the README and a record. On commit `ab9b6fe` (R24's commit: the frozen RTL at `f0c7650` and the new ECO stage) it
passed on a fresh clone with an empty HOME in 25 min (1,516 s, `CI_THREADS=3`, beside R23 and R24); later commits
change only the pending list, the README, the documents and the records. On commit `e542a23` (R21's sign-off commit) it passed on a fresh clone with an empty HOME in
24 min (1,463 s, `CI_THREADS=3`, beside R22's sign-off run); later commits change only the README and the records.
On commit `257386d` it passed on a fresh clone with an empty HOME in 26 min (1,551 s,
`CI_THREADS=3`, beside R20's ECO trial); later commits change only the README, the records, the pending list's
wording, a comment and the ECO stage's default, which CI does not reach. On commit `73bb948` (the re-cut RTL) it
passed in 27 min (1,613 s, `CI_THREADS=3`, beside R20's 12-thread detailed route). Before the re-cuts: on commit `905a6ff` it passed on a fresh clone with an empty HOME in 21 min (1,245 s,
`CI_THREADS=3`, beside a 12-thread `make signoff`). On commit `5f09b82` it
passed in 23 min (1,355 s, `CI_THREADS=3`, beside the second sign-off run of R16). On commit
`c837c7e` it passed in 29 min (1,757 s, `CI_THREADS=3`, beside R16's 12-thread detailed route). On commit `bede47e` it passed on a fresh clone with an empty HOME in 33 min (1,986 s,
`CI_THREADS=3`, beside the 10-thread detailed route of another `make signoff`). On commit `e6869b1` it passed on a fresh clone with an empty HOME in 35 min (2,073 s,
`CI_THREADS=3`, beside the 12-thread detailed route of runs record R12's trial e). On commit `2e806b9` it passed on a fresh clone with an empty HOME in 29 min (1,745 s,
`CI_THREADS=3`, beside the 12-thread detailed route of R10). On commit `001a582` it passed on a fresh clone with an empty HOME in 24 min (1,444 s,
`CI_THREADS=6`, beside the detailed route of R08). On commit `ad68817` it passed on a fresh clone with an empty HOME in 35 minutes
(2,075 s, `CI_THREADS=6`, on a machine shared with the 8-thread detailed route of R07); on commit `7d2bd10`,
with 4 threads beside the detailed route of R06, it took 1,368 s.

## Where things are

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module a file |
| `tb/`, `tests/` | the testbench, the SRAM behavioural models, the vector generator and its vectors |
| `model/` | the NumPy reference model and its unit tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the layout stages |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
