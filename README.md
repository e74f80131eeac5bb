# Sora-BTAG

Sora-BTAG is the recurrent b-tagger of a Level-1 track trigger correlator. For each event it reads the
tracks of up to eight jets, runs a gated recurrent network with ternary weights over each jet's tracks,
and returns three signed 8-bit flavor scores per jet. It also carries the track finder's 512-bit stream
across the block in two register stages. It is one flat ASAP7 block, `sora_btag`, with four SRAM macros,
closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![Routed layout of the frozen RTL (runs record R06, final database)](runs/route_r06.png)

The design is not signed off. The RTL is frozen at commit `6837891` (weight select registers), with the
outline fixed at 198.234 x 101.520 um (20,124.7 um2). The clean rebuild of the frozen RTL reached GDS (runs record
R06; stages of commit `ed63fc8`, figures recorded in `runs/signoff.csv`). Its last full `signoff run` (commit
`1d20214`, the current pending list) ended SIGNOFF OPEN: 24 checks passed, among them slack in both modes at all
three corners, drc, lvs, ir, power, gatesim, equiv, rtl, clocks, crossings, coverage and mutants; routing (2 spacing
markers), electrical (slew) and the two bench goals stand open in `signoff/pending` with their figures.
R06's database is not what the committed flow makes on this machine: its global route does not repeat
exactly (runs record R08). Two `make signoff` runs from a clean checkout followed. R08 (commit `d888b37`, 8 threads)
stopped in the ECO stage on EST-0104, since fixed. R10 (commit `b103c2e`, 12 threads) gave R08's figures through
the clock trees, setup -37.4 ps at global route, and after a detailed route of 4 h 23 min 92 router violations and
routed setup -116.6 ps (TNS -1,451.5 ps); the ECO stage's Vt swap took setup to +1.4 ps and left hold at -7.5 ps for
its hold repair. The hold repair's reroute stopped once on DRT-1231, restarted over the whole block, and stood at
1,461 violations in its second iteration when the session ended, 7 h 11 min after the start, so the final stages and
the sign-off run were not reached and a complete `make signoff` remains unmeasured. Its router violations lie in one strip
that the placement packs to 100% of the cell rows (runs record R10). Figures below name their run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, WNS >= 0 | sign-off: setup +12.98 ps, TNS 0 (`func`); +5,151.8 ps (`shift`) | R06 |
| Hold | no violation, all corners | sign-off: +2.50 ps at FF, +8.65 ps at SS, both modes | R06 |
| Placed instances | about 50,000 (estimate) | 71,074 without taps and macros; synthesis 69,674 cells | R05 |
| Lane count | 8, or 4 if over | 4, by the lane rule of review finding R10 | R02 |
| Sustained throughput | 96 steps per 200 cycles (8 lanes) | 48 per 200 cycles, the 4-lane rate (open) | bench `test=workload` |
| Event latency | 440 cycles (840 at 4 lanes) | 803 cycles (open against 440) | bench, every run |
| Recurrence read to write-back | at most 16 cycles | 7 cycles at 8 lanes, 9 at 4 lanes, by schedule and assertion | bench |
| Recurrence stage balance | within 80 ps | spread 130.0 ps on the final database (open) | R06 |
| Outline | 2:1, 52% at the start | frozen core 193.914 x 96.930 um, 51.8% at the start, 60.1% final | R06 |
| SLVT share | at most 35% of cells | 20.5% | R06 |
| Scan | 8 chains, full scan | 5 core chains, 3 ring chains; the shift simulation passes on the final netlist | R06 |
| Clock trees | register skew 30 ps (plan) | core_clk 80.9 ps, ring_clk 44.6 ps at SS (open) | R06 |
| Global-route overflow | none | 0, with 15% of M2, M4 and M6 held back | R05 |
| Routing | no violation | 2 M3 spacing markers (router and sign-off routing check); the kit's deck passes (open) | R06 |
| Slew | 0.32 ns | 173 pins over at SS, worst 0.426 ns (open) | R06 |
| RTL against final netlist | equal | rtl check passes once the final stage renames 240 flattened select flops whose names collided with the RTL's array | R06 |
| IR drop | at most 3% | 2.20% (VDD), 1.82% (VSS) | R06 |
| Power | reported | 45.41 mW on the workload at TT (estimate: typical-only SRAM views) | R06 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 90% and 95% | R06 |

Closed: the specification and model, the RTL at full size and frozen, the self-checking bench (9 runs pass,
coverage and mutants above their bars, in CI), constraints for both modes, the layout stages through GDS (R06; R08 stopped in the ECO stage) and the
hand-off views (Liberty for each corner in a session of its own, LEF, netlist, SPEF, GDS, SDC), timing in both
modes at all corners, equivalence with the RTL, the scan shift and four-state simulations on the final database
(R06). Open: slew on 173 pins, which needs buffers and so a routing ECO (the ECO stage's slew repair, off by
default, placed 69 buffers on the R06 routed database, but its detailed route restarted over the whole block, stopped
once on DRT-1231, and was stopped near 850 violations after its 8th iteration, runs record R07); the 2 router spacing markers; the stage
balance; the register clock skew; `make signoff` run end to end in one piece (R08 stopped in the ECO stage on EST-0104,
now fixed; R10 ran out of session time in the ECO stage's reroute, runs record R10); and the two
bench goals of the specification (written for 8 lanes). Slew repair passes at the end of global route
(`GRT_SLEW_PASSES`, off by default) did not converge and cost 67 ps of setup (runs record R09). Clock tree
options (`-balance_levels`, smaller sink clusters) did not lower the register skew, which is made between branches
above the leaves (runs record R08). A balancing step after the tree (`CTS_BALANCE`, off by default) met 30 ps at the
clock-tree stage, but after global route core_clk spread 41.5 ps again and setup ended 48 ps worse (runs record R11).

Known weaknesses: the global-route stage does not repeat exactly from run to run, so a rebuild need not make the
routed database that a record describes (runs record R08). The SRAM enables are not held off while `scan_en` is high, so the memories are read and
written at random during shift. The scan shift check stops on a chain whose flop drives cloned copies (their SI
shares its net), as on the R04 layout; the frozen design's clone stage cloned nothing, so its chains have none.
Up to R10, global placement packed the datapath between x = 45 and 70 um to 90-95% of the rows while most of the
core stayed at 30-60%, and after the clock-tree repair 17 bins of 5 um stood at 100% or more; the router's
violations and most of its run time lay at that region's west edge (runs record R10). The cause was the placer's
routability mode, which raised the core's target density to 0.99 to make room for its inflated cells. The flow now
places without that mode and with two sites of padding, and moves the repair cells on each bus stage's own nets
into that stage's fence before each legalization (runs record R12). In trial e of that record, global route had no overflow
after one extra iteration and 583,758 um of wire (R10: 664,446 um), with setup +3.4 ps (R10: -37.4 ps); detailed
route took 1 h 19 min at 12 threads (R10: 4 h 23 min) and ended with 0 router violations, routed setup +0.3 ps and
TNS 0 at SS, and hold +23.6 ps at SS and -0.6 ps at FF on extracted wires. The ECO and later stages, the sign-off
run and a `make signoff` have not run on it yet. The ECO stage does not
move its own repair cells into the fences. By default the ECO stage repairs setup by a Vt swap only; its slew repair and its rip-up of router violations
are off, since on this block any rerouting restarts the whole router (about an hour for its first two iterations
at 8 threads) and twice stopped on a pin without access point (DRT-1231), in R04's trial and in R07's.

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

The test command is `.ci/run`. On commit `e6869b1` it passed on a fresh clone with an empty HOME in 35 min (2,073 s,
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
