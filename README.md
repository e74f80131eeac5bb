# Sora-BTAG

Sora-BTAG is the recurrent b-tagger of a Level-1 track trigger correlator. For each event it reads the
tracks of up to eight jets, runs a gated recurrent network with ternary weights over each jet's tracks,
and returns three signed 8-bit flavor scores per jet. It also carries the track finder's 512-bit stream
across the block in two register stages. It is one flat ASAP7 block, `sora_btag`, with four SRAM macros,
closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![Final layout of the frozen RTL (runs record R13, final database with fill)](runs/route_r13.png)

The design is not signed off. The RTL is frozen at commit `6837891` (weight select registers), with the
outline fixed at 198.234 x 101.520 um (20,124.7 um2). The latest build is runs record R13: `make signoff` at
12 threads from a clean clone, with the stages of commit `e5b40ae` through detailed route and the ECO stage and all
after it at commit `469a89b`. Its detailed route left no violation, and the full `signoff run` on its final database
(commit `b5f755c`, figures in `runs/signoff.csv`, log in `runs/r13_signoff.txt`) ended SIGNOFF OPEN: 25 checks
passed, among them slack in both modes at all three corners, routing, drc, lvs, electrical (slew and capacitance),
ir, power, gatesim, equiv, rtl, crossings, coverage and mutants. Open in `signoff/pending` with
their figures: the clock slew at TT on one ring_clk flop (92.61 ps against 60 ps), the two bench goals (written for
8 lanes), and the project's own targets for the recurrence stage balance and the register clock skew. The
clock-tree stage has since learned to move such a far clock pin (commit `5de5488`), judged through global route;
no detailed route has that yet. A `make signoff` in one piece at commit `469a89b` (R14, 10 threads, on a shared
machine) took 12,724 s (3 h 32 min) from a clean clone to the end of the project's scripts; its sign-off run used
that commit's pending list and failed on the two rows that R13 then removed and on the same clock slew (runs record
R13). Figures below name their run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, WNS >= 0 | sign-off: setup +16.05 ps, TNS 0 (`func`); +5,127.5 ps (`shift`) | R13 |
| Hold | no violation, all corners | sign-off: +2.38 ps at FF, +24.05 ps at SS, both modes | R13 |
| Placed instances | about 50,000 (estimate) | 71,074 without taps and macros; synthesis 69,674 cells | R05 |
| Lane count | 8, or 4 if over | 4, by the lane rule of review finding R10 | R02 |
| Sustained throughput | 96 steps per 200 cycles (8 lanes) | 48 per 200 cycles, the 4-lane rate (open) | bench `test=workload` |
| Event latency | 440 cycles (840 at 4 lanes) | 803 cycles (open against 440) | bench, every run |
| Recurrence read to write-back | at most 16 cycles | 7 cycles at 8 lanes, 9 at 4 lanes, by schedule and assertion | bench |
| Recurrence stage balance | within 80 ps | spread 195.5 ps on the final database (open); R06: 130.0 ps | R13 |
| Outline | 2:1, 52% at the start | frozen core 193.914 x 96.930 um, 51.8% at the start, 60.2% final | R13 |
| SLVT share | at most 35% of cells | 20.4% | R13 |
| Scan | 8 chains, full scan | 5 core chains, 3 ring chains; the shift simulation passes on the final netlist | R13 |
| Clock trees | register skew 30 ps (plan); clock slew 60 ps at TT | skew core_clk 44.1 ps, ring_clk 63.4 ps at SS (open); slew: 1 of 8,020 register clock pins at 92.61 ps (open) | R13 |
| Global-route overflow | none | 0, with 25% of the signal layers' tracks held back (15% on M2, M4 and M6) | R13 |
| Routing | no violation | 0 router violations; routing check and the kit's deck pass | R13 |
| Slew | 0.32 ns | no pin over at any corner, worst 0.3124 ns at SS | R13 |
| RTL against final netlist | equal | rtl check passes (the final stage renames 240 flattened select flops whose names collided with the RTL's array) | R13 |
| IR drop | at most 3% | 2.20% (VDD), 1.83% (VSS) | R13 |
| Power | reported | 44.48 mW on the workload at TT (estimate: typical-only SRAM views) | R13 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 90% and 95% | R13 |

Closed: the specification and model, the RTL at full size and frozen, the self-checking bench (9 runs pass,
coverage and mutants above their bars, in CI), constraints for both modes, the layout stages through GDS and the
hand-off views (Liberty for each corner in a session of its own, LEF, netlist, SPEF, GDS, SDC), timing in both
modes at all corners, routing with no violation, slew and capacitance at all corners, equivalence with the RTL, the
scan shift and four-state simulations on the final database (R13), and `make signoff` run in one piece (R14,
3 h 32 min). Open: the clock slew at TT on one register
clock pin, which the tree builder hung on a branch net 90.6 um from its driver (the clock-tree stage now moves
register clock pins farther than 45 um from their driver onto the nearest net of their own tree, judged through
global route, runs record R13); the stage balance; the register clock skew; and the two bench goals of the specification (written for 8 lanes). Clock tree options
(`-balance_levels`, smaller sink clusters) did not lower the register skew, which is made between branches above
the leaves (runs record R08). A balancing step after the tree (`CTS_BALANCE`, off by default) met 30 ps at the
clock-tree stage, but after global route core_clk spread 41.5 ps again and setup ended 48 ps worse (runs record R11).

Known weaknesses: the global-route stage does not repeat exactly from run to run, so a rebuild need not make the
routed database that a record describes (runs records R08 and R13). The SRAM enables are not held off while
`scan_en` is high, so the memories are read and written at random during shift. The scan shift check stops on a
chain whose flop drives cloned copies (their SI shares its net), as on the R04 layout; the frozen design's clone
stage cloned nothing, so its chains have none. The clock gate `u_gate/u_curve_gate/u_icg` sits 101.8 um from its
driver, with 100.4 ps of clock slew at SS on its clock pin; the sign-off clock slew check counts register pins only,
and moving the gate onto a register leaf clocked its registers up to 108 ps late (runs record R13), so it stays.
Any buffer that the ECO stage adds restarts the router over the whole block: about 20 minutes an iteration at 12
threads, and it stopped on a pin without access point (DRT-1231) in R04's trial, R07's, R10's and R13's first ECO.
The ECO stage therefore repairs setup by a Vt swap that keeps LVT on cells with under 10 ps of hold slack, and
its slew repair and its rip-up of router violations are off; a hold miss on the routed database still needs the
hold repair and its reroute. Up to R10, global placement's routability mode packed the datapath to the rows and the
router's violations lay at its west edge; the flow now places without that mode and keeps the bus stages' repair
cells in their fences (runs record R12). The ECO stage does not move its own repair cells into the fences.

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

The test command is `.ci/run`. On commit `bede47e` it passed on a fresh clone with an empty HOME in 33 min (1,986 s,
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
