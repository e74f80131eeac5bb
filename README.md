# Sora-BTAG

Sora-BTAG is the recurrent b-tagger of a Level-1 track trigger correlator. For each event it reads the
tracks of up to eight jets, runs a gated recurrent network with ternary weights over each jet's tracks,
and returns three signed 8-bit flavor scores per jet. It also carries the track finder's 512-bit stream
across the block in two register stages. It is one flat ASAP7 block, `sora_btag`, with four SRAM macros,
closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![Final layout of the frozen RTL (runs record R20, final database with fill)](runs/route_r20.png)

The design is not signed off: the sign-off command's verdict on the latest build (R20) is SIGNOFF FAIL, on slew
alone: 45 pins at SS (50 at FF) over the 0.32 ns limit, all on two nets of the input unit's phase fan-out; the two
bench goals stay open, as the specification states them for 8 lanes while the block is built at 4. The RTL is
frozen at commit `d8f8536`, after two re-cuts of the recurrence stages for the stage-slack report, with the outline
fixed at 192.780 x 99.360 um (19,154.6 um2).

The latest build is runs record R20: `make signoff` in one piece from a clean clone of commit `d8f8536`, 12
threads, 11,810 s (3 h 17 min), exit status 2 (the sign-off run and the stage balance failed). Its detailed route
left no violation; the ECO stage swapped 17 cells to SLVT for one -5.5 ps path and did not repair slew (its
design repair was off). The full `signoff run` on its final database passed 25 checks: slack (both modes, all three
corners), corners, clocks, placement, size, design, structure, bench, grid, macros, routing, drc, lvs, parasitics,
ir, power, gatesim, equiv, rtl, crossings, coverage, mutants, sdc, constrained and exceptions; electrical failed
on slew, and goals stay open in `signoff/pending`. Of the project's own checks, the scan shift and four-state
simulations pass, the targets script meets the SLVT share and the 30 ps register skew at both corners, and the
recurrence stage balance fails (128.6 ps against 80 ps; 215.5 ps before the re-cuts), listed in `signoff/pending`.
The ECO stage's slew repair (`ECO_DESIGN_REPAIR`) was tried on R20's routed database (commit `e719fad`): it
cleared every slew miss, but the router, restarted over the whole block, stopped on a pin without access point
and then left 176 violations, so the repair is off again and R20 stays the build of record (runs record R18 to
R20). The figures below are R20's unless a row names another run; runs record R16 holds the last build of the RTL before the re-cuts (SIGNOFF OPEN, goals only).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, WNS >= 0 | sign-off: setup +54.59 ps, TNS 0 (`func`); +5,097 ps (`shift`) | R20 |
| Hold | no violation, all corners | sign-off: +6.90 ps at FF, +12.02 ps at TT, +13.91 ps at SS, both modes | R20 |
| Placed instances | about 50,000 (estimate) | 68,061 instances at placement, taps and macros included; synthesis 64,567 cells | R20 |
| Lane count | 8, or 4 if over | 4, by the lane rule of review finding R10 | R02 |
| Sustained throughput | 96 steps per 200 cycles (8 lanes) | 48 per 200 cycles, the 4-lane rate (open) | bench `test=workload` |
| Event latency | 440 cycles (840 at 4 lanes) | 803 cycles (open against 440) | bench, every run |
| Recurrence read to write-back | at most 16 cycles | 7 cycles at 8 lanes, 9 at 4 lanes, by schedule and assertion | bench |
| Recurrence stage balance | within 80 ps | spread 128.6 ps on the final database (open): read 54.6, sum 183.2, curve 147.4, product 174.1, tanh 98.5, write 107.5 ps; R16 215.5 ps | R20 |
| Outline | 2:1, 52% at the start | frozen core 188.460 x 94.230 um, 52.6% at the start, 61.9% final | R20 |
| SLVT share | at most 35% of cells | 19.3% of 71,965 cells | R20 |
| Scan | 8 chains, full scan | 5 core chains, 3 ring chains; the shift simulation passes on the final netlist | R20 |
| Clock trees | register skew 30 ps (plan); clock slew 60 ps at TT | skew core_clk 20.1 ps, ring_clk 24.7 ps at SS (15.5 and 19.1 ps at FF); clock slew 53.1 ps at worst, 0 of 8,585 register clock pins over | R20 |
| Global-route overflow | none | 0, with 25% of the signal layers' tracks held back (15% on M2, M4 and M6) | R20 |
| Routing | no violation | 0 router violations; routing check and the kit's deck pass | R20 |
| Slew | 0.32 ns | 45 pins over at SS, 46 at TT, 50 at FF, worst 0.3917 ns at FF, on two nets (open) | R20 |
| RTL against final netlist | equal | rtl check passes (the final stage renames 240 flattened select flops whose names collided with the RTL's array) | R20 |
| IR drop | at most 3% | 1.84% (VDD), 2.35% (VSS) | R20 |
| Power | reported | 44.96 mW on the workload at TT (estimate: typical-only SRAM views) | R20 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 93.3% and 95% | R20 |

Closed: the specification and model, the RTL at full size and frozen, the self-checking bench (9 runs pass,
coverage and mutants above their bars, in CI), constraints for both modes, the layout stages through GDS and the
hand-off views (Liberty for each corner in a session of its own, LEF, netlist, SPEF, GDS, SDC), timing in both
modes at all corners, the clock trees (register clock slew, and register skew within the plan's 30 ps at both
corners), routing with no violation, capacitance at all corners, equivalence with the RTL, the scan shift and
four-state simulations on the final database (R20), and `make signoff` run in one piece (R20, 3 h 17 min).
Open: slew on two nets of R20 (the ECO stage's repair cleared it but left router violations); the stage balance,
now 128.6 ps, whose lowest stage (state read) is set by the sequencer's phase fan-out into the recurrent rows
(runs record R18 to R20); and the two bench goals of the specification (written for 8 lanes). The balancing
step (`cts_balance.tcl`) met 30 ps at the clock-tree stage on R08's tree but not after global route (runs record
R11); with the far clock pins moved first and R12's placement it held through detailed route (runs records R16
and R20). A variant that balances on the global routes (`GRT_BALANCE`, off) left ring_clk at 31.3 ps (runs record R16).

Known weaknesses: the global-route stage does not repeat exactly from run to run, so a rebuild need not make the
routed database that a record describes (runs records R08, R13 and R16). The register skew met its 30 ps with
1.3 ps to spare on core_clk at SS in R16 and 5.3 ps on ring_clk in R20, so such a rebuild may miss it. The
sequencer's `phase_next` fans out to every recurrent row select, the input unit's row constants and the gate unit's
shift registers through a placed buffer tree of about 350 ps; it sets the worst setup path, the read stage's slack
and R20's two slew nets. The SRAM enables are not held off while
`scan_en` is high, so the memories are read and written at random during shift. The scan shift check stops on a
chain whose flop drives cloned copies (their SI shares its net), as on the R04 layout; the frozen design's clone
stage cloned nothing, so its chains have none. The clock gate `u_gate/u_curve_gate/u_icg` sits 101.8 um from its
driver (R13), with 100.4 ps of clock slew at SS on its clock pin in R13 and 82.0 ps in R16 (a probe with the flow's
extraction); the sign-off clock slew check counts register pins only, and moving the gate onto a register leaf
clocked its registers up to 108 ps late (runs record R13), so it stays.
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

The test command is `.ci/run`. On commit `257386d` it passed on a fresh clone with an empty HOME in 26 min (1,551 s,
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
