# Sora-BTAG

Sora-BTAG is the recurrent b-tagger of a Level-1 track trigger correlator. For each event it reads the
tracks of up to eight jets, runs a gated recurrent network with ternary weights over each jet's tracks,
and returns three signed 8-bit flavor scores per jet. It also carries the track finder's 512-bit stream
across the block in two register stages. It is one flat ASAP7 block, `sora_btag`, with four SRAM macros,
closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It is built with 4 lanes, so it takes one event
every 400 core cycles.

## Status

The block is not signed off. The newest full build is R28: `make signoff` in one piece from a clean clone
of commit `53237a2` beside the locked limits, RTL at `fa8f28d`. Its sign-off command gave SIGNOFF FAIL.
28 checks pass, lock and record among them, and two fail. The clocks check finds 8 register clock pins over
the 60 ps slew plan at TT (65.955 ps at a spare flop on `ring_clk`), and the faults check cannot judge one
planted fault because its command, the targets report, fails on the same slew. The fix, clocking each spare
flop from the clock of the registers around it, is in the flow since `2f54245` and has been tried on
the clock-tree stage only, not through a full build. Figures below are R28's where the row says so, and R24's (the last build signed off OPEN, at
`ab9b6fe` under the earlier 8-lane goals) otherwise.

<img src="runs/r28_routing.png" width="600" alt="Routed signal layers of run R28">

*Routed signal layers of run R28, 192.780 x 99.360 um. Placement by unit and the clock tree are in
`runs/r28_placement.png` and `runs/r28_clock_tree.png`.*

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +36.2 ps, TNS 0 (`func`); +5,127 ps (`shift`) | R28 sign-off |
| Hold | at least +5 ps at FF, both modes (review R15) | +11.4 ps at FF, +24.4 ps at TT, +36.9 ps at SS | R28 sign-off |
| Throughput | 96 steps per 400-cycle event period at 4 lanes (48 per 200 cycles) | 48 steps per 200 cycles | R24 bench, `test=workload` |
| Event latency | at most 840 cycles at 4 lanes (440 at 8) | 803 cycles | R24 bench, every run |
| Recurrence read to write-back | at most 16 cycles | 9 cycles at 4 lanes (7 at 8), by schedule and assertion | R24 bench |
| Recurrence stage balance | within 80 ps | spread 67.9 ps after the ECO stage's Vt swaps | R28 ECO stage |
| Placed instances | about 50,000 (estimate) | 68,336 at placement, taps and macros included | R24 |
| Lane count | 8, or 4 if over | 4, by the lane rule of design review finding R10 | R02 |
| Outline | 2:1, 52% at the start | die 192.780 x 99.360 um, core 188.460 x 94.230 um, 52.6% at the start, 62.1% final | R24 |
| SLVT share | at most 35% of cells | 17.5% of 77,423 cells | R28 targets report |
| Scan | full scan, 8 chains, 100 MHz shift | 5 core chains of 972 and 973 flops, 3 ring chains of 1,241 (8,586 flops); the shift simulation passes on the final netlist | R24 |
| Clock trees | register skew 30 ps; clock slew 60 ps at TT | skew 24.1 ps (`core_clk`) and 28.0 ps (`ring_clk`) at SS; clock slew 66.0 ps at 8 register pins (a miss), 34.9 ps at clock gates, 43.3 ps at SRAM pins | R28 targets report |
| Slew, capacitance | 0.29 ns routed at SS (review R15); Liberty limits | worst 0.277 ns at SS, no pin over | R28 sign-off |
| Routing | signals on M1 to M7, no violation | 0 router violations, 0 global-route overflow; the routing check and the kit's deck pass | R24 |
| IR drop | at most 3% per rail | 2.36% on the worst rail | R28 sign-off |
| Power | reported | 45.60 mW on the workload at TT | R28 sign-off |
| RTL against final netlist | equal | the rtl check passes (469 of 26,770 compare points rest on 20,000 random cycles) | R24 sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 93.3% and 95% | R24 sign-off |

Figures that rest on the SRAMs' typical-only timing views are estimates: paths through the SRAMs, the
power and the IR drop.

Closed in R24: the specification and the NumPy model, the frozen RTL at full size, the self-checking
testbench (9 runs, coverage and mutants above their bars), constraints for both modes, every layout stage
through GDS and the hand-off views, timing in both modes at all corners, the clock trees, routing, slew and
capacitance, equivalence with the RTL, the scan shift and four-state simulations on the final database,
the recurrence stage balance, and `make signoff` in one piece with exit status 0.

Open: the closure of findings R13 to R20 of the Sora-BTAG design review. Done and built in R28: the SRAM
enables held low during scan shift (R13, commit `fa8f28d`, proven equal to `f0c7650` in functional mode,
runs record R26), clock gates placed at their registers (R14, clock-gate slew 33.4 ps at TT in R27), hold
and slew margins (R15), 640 spare cells (R16), lock and record judged in `make signoff` (R17, both PASS in
R28), ten planted faults and a views check (R18), the layout pictures (R19) and the `scan_en` arrival in
the targets report (R20). Still open: the register clock slew miss above, the faults check's one unjudged
fault, the rebuilt check (the LEF and both Liberty models from R28 are committed in `views/` since
`55dcc21`, and no build has compared them yet), and a release build. The run history, the CI runs and the
flow's known weaknesses are kept in `runs/`.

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
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the bad-input runs of the floorplan check, the ring flag runs and the stage-slack report |
| `make model-test` | unit tests of the NumPy model |
| `make cases` | the bench vectors in `tests/cases`, from the model |
| `make bench` | every testbench run in Verilator; the two ring flag runs delay the flag by the crossing bound that the SDC sets |
| `make bench-flag-bad` | the ring flag runs with the flag delayed by one ring period (10 ns), each of which must fail |
| `make synth` | ORFS synthesis |
| `make floorplan`, `make gpl`, `make place` | the project's layout stages through taps, global placement with scan stitching, and detailed placement |
| `make clone`, `make cts`, `make route`, `make eco`, `make gds` | the later layout stages, each after the ones before it |
| `make scan-shift`, `make four-state` | the scan shift simulation through all eight chains and the four-state simulation (Icarus); `make scan-shift-bad` and `make four-state-bad` must fail |
| `make stage-slack`, `make targets` | the recurrence stage-slack report and the targets report; the first stops on a register of the recurrent or gate unit that ends no listed stage, and `make stage-slack-bad` must fail on a list without the product flag and the word hold register |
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
