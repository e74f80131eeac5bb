# Sora-BTAG

Sora-BTAG is the recurrent b-tagger of a Level-1 track trigger correlator. For each event it reads the
tracks of up to eight jets, runs a gated recurrent network with ternary weights over each jet's tracks,
and returns three signed 8-bit flavor scores per jet. It also carries the track finder's 512-bit stream
across the block in two register stages. It is one flat ASAP7 block, `sora_btag`, with four SRAM macros,
closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It is built with 4 lanes, so it takes one event
every 400 core cycles.

<img src="runs/route_r24.png" width="600" alt="Routed layout of run R24, 192.780 x 99.360 um">

*Routed layout of run R24 (final database with fill), 192.780 x 99.360 um.*

## Status

The block is not signed off. The figures below come from run R24, the build of record: `make signoff`
from a clean clone of commit `ab9b6fe`, with the RTL frozen at `f0c7650`. R25 repeated it figure for figure
from commit `3168f44`. The sign-off command gave SIGNOFF OPEN on R24. All 26 of its checks that apply pass,
and only its two bench goals were open, because the limits of that commit stated them at the 8-lane
figures. The measured figures meet the 4-lane bounds below.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +17.41 ps (an output port), +49.5 ps register to register, TNS 0 (`func`); +5,170 ps (`shift`) | R24 sign-off |
| Hold | no violation at any corner, both modes | +1.45 ps at FF, +13.59 ps at TT, +22.60 ps at SS | R24 sign-off |
| Throughput | 96 steps per 400-cycle event period at 4 lanes (48 per 200 cycles) | 48 steps per 200 cycles | R24 bench, `test=workload` |
| Event latency | at most 840 cycles at 4 lanes (440 at 8) | 803 cycles | R24 bench, every run |
| Recurrence read to write-back | at most 16 cycles | 9 cycles at 4 lanes (7 at 8), by schedule and assertion | R24 bench |
| Recurrence stage balance | within 80 ps | spread 69.6 ps on the final database | R24 stage-slack report |
| Placed instances | about 50,000 (estimate) | 68,336 at placement, taps and macros included | R24 |
| Lane count | 8, or 4 if over | 4, by the lane rule of design review finding R10 | R02 |
| Outline | 2:1, 52% at the start | die 192.780 x 99.360 um, core 188.460 x 94.230 um, 52.6% at the start, 62.1% final | R24 |
| SLVT share | at most 35% of cells | 18.7% of 72,454 cells | R24 targets report |
| Scan | full scan, 8 chains, 100 MHz shift | 5 core chains of 972 and 973 flops, 3 ring chains of 1,241 (8,586 flops); the shift simulation passes on the final netlist | R24 |
| Clock trees | register skew 30 ps; clock slew 60 ps at TT | skew 24.2 ps (`core_clk`) and 27.4 ps (`ring_clk`) at SS; clock slew 54.1 ps at register pins | R24 |
| Slew, capacitance | 0.32 ns; Liberty limits | no pin over at any corner, worst slew 0.3191 ns at SS | R24 sign-off |
| Routing | signals on M1 to M7, no violation | 0 router violations, 0 global-route overflow; the routing check and the kit's deck pass | R24 |
| IR drop | at most 3% per rail | 1.84% (`VDD`), 2.36% (`VSS`) | R24 sign-off |
| Power | reported | 45.20 mW on the workload at TT | R24 sign-off |
| RTL against final netlist | equal | the rtl check passes (469 of 26,770 compare points rest on 20,000 random cycles) | R24 sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 93.3% and 95% | R24 sign-off |

Figures that rest on the SRAMs' typical-only timing views are estimates: paths through the SRAMs, the
power and the IR drop.

Closed in R24: the specification and the NumPy model, the frozen RTL at full size, the self-checking
testbench (9 runs, coverage and mutants above their bars), constraints for both modes, every layout stage
through GDS and the hand-off views, timing in both modes at all corners, the clock trees, routing, slew and
capacitance, equivalence with the RTL, the scan shift and four-state simulations on the final database,
the recurrence stage balance, and `make signoff` in one piece with exit status 0.

Open: the closure work on findings R13 to R20 of the Sora-BTAG design review. The RTL now holds the SRAM
enables low during scan shift (R13, commit `fa8f28d`, proven equal to `f0c7650` in functional mode, runs
record R26). The flow places clock gates at their registers before the tree (R14), repairs hold 20 ps clear
and slew 30% inside the limit on the global routes (R15), spreads 640 spare cells before global placement
(R16), judges the lock and the record in `make signoff` (R17), and carries ten planted faults and a views
check (R18). The trial build R27 met hold (+13.1 ps at FF), slew, the stage balance (69.3 ps) and the
clock-gate slew (33.4 ps), and missed the register clock slew (72.3 ps at TT) and the ring register skew
(35.6 ps). Both are fixed in the flow at `f13698b`, and the closure rebuild R28 from a clean clone of
`53237a2` has not finished at this commit. The run history, the CI runs and the flow's known weaknesses
are kept in `runs/`.

## What you need

- `signoff`, the sign-off command of this machine. It is required: the project's sign-off is its run,
  and only its `SIGNOFF PASS` counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
  Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make.

## How to build and test

The test command is `.ci/run`, which installs missing packages and runs `make ci`. `THREADS` (default 8)
sets the tool threads and `LANES` (default 4) the lane count.

| Command | What it does |
| --- | --- |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check with its bad-input run |
| `make model-test` | unit tests of the NumPy model |
| `make cases` | the bench vectors in `tests/cases`, from the model |
| `make bench` | every testbench run in Verilator |
| `make synth` | ORFS synthesis |
| `make floorplan`, `make gpl`, `make place` | the project's layout stages through taps, global placement with scan stitching, and detailed placement |
| `make clone`, `make cts`, `make route`, `make eco`, `make gds` | the later layout stages, each after the ones before it |
| `make scan-shift`, `make four-state` | the scan shift simulation through all eight chains and the four-state simulation (Icarus); `make scan-shift-bad` and `make four-state-bad` must fail |
| `make stage-slack`, `make targets` | the recurrence stage-slack report and the targets report |
| `make signoff` | the clean rebuild to GDS and hand-off views, then the sign-off command and the project's own scripts |
| `make signoff-record` | renews `runs/signoff.csv` from the built design after an accepted change |

## Hand-off views

`make views` writes the views of the routed block into `build/sora_btag/views/`: GDS, abstract LEF, SS
and FF Liberty (each in a session of its own), netlist, SPEF, and the SDC of the `func` and `shift` modes.
A `views/` folder in the repository will carry the LEF and both Liberty files as generated views, copied
there from a build. The Sora-BTAG integration notes in `doc/` give the pin map, clocks, budgets, resets,
configuration load, scan, power and the hold margin.

## Where things are

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module a file |
| `tb/`, `tests/` | the testbench, the SRAM behavioural models, the vector generator and its vectors, the scan and four-state scripts |
| `model/` | the NumPy reference model and its unit tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the layout stages |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the CI runs |
