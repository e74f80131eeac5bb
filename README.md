# Sora-BTAG

Sora-BTAG is the recurrent b-tagger of a Level-1 track trigger correlator. For each event it reads the
tracks of up to eight jets, runs a gated recurrent network with ternary weights over each jet's tracks,
and returns three signed 8-bit flavor scores per jet. It also carries the track finder's 512-bit stream
across the block in two register stages. It is one flat ASAP7 block, `sora_btag`, with four SRAM macros,
closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It is built with 4 lanes, so it takes one event
every 400 core cycles.

## Status

The block is signed off. Run R37, `make signoff` in one piece from a clean clone of commit `8aae5eb`
beside the locked limits (RTL at `fa8f28d`, 12 threads), gave SIGNOFF PASS: 31 checks passed, frozen,
antenna and levels had nothing to judge, and every project script passed on its build (scan shift,
four-state, stage slack, targets, views check). Its views equal the committed ones, which come from R35,
the `make signoff` of the same flow one commit earlier; a third build of that flow (R36) gave the same
views too. The release bars passed on R37's build (run R38, `signoff run --release`, 31 checks). Figures
below are R37's unless the row names another run. Later commits change only documents
and records.

<img src="runs/r37_routing.png" width="600" alt="Routed signal layers of run R37">

*Routed signal layers of run R37, 192.780 x 99.360 um. Placement by unit and the clock tree are in
`runs/r37_placement.png` and `runs/r37_clock_tree.png`.*

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup +19.8 ps, TNS 0 (`func`); +1,867.7 ps (`shift`, the ring flag crossing) | R37 sign-off |
| Hold | at least +5 ps at FF, both modes (review R15) | +10.4 ps at FF, +20.0 ps at TT, +31.0 ps at SS | R37 sign-off |
| Throughput | 96 steps per 400-cycle event period at 4 lanes (48 per 200 cycles) | 48 steps per 200 cycles | R37 sign-off bench, `test=workload` |
| Event latency | at most 840 cycles at 4 lanes (440 at 8) | 803 cycles | R37 sign-off bench, every run |
| Recurrence read to write-back | at most 16 cycles | 9 cycles at 4 lanes (7 at 8), by schedule and assertion | R24 bench |
| Recurrence stage balance | within 80 ps | spread 65.6 ps over all 1,880 stage ends (read 137.2, sum 161.3, curve 113.0, product 138.9, tanh 177.0, write 111.4 ps), after 83 SLVT swaps of the ECO stage | R37 stage-slack report |
| Ring flag crossing | `set_max_delay` 2 ns into the synchronizer | 132.3 ps of the bound at SS, path and setup (slack 1,867.7 ps) | R37 targets report |
| Placed instances | about 50,000 (estimate) | 69,179 at placement, taps and macros included | R37 |
| Lane count | 8, or 4 if over | 4, by the lane rule of design review finding R10 | R02 |
| Outline | 2:1, 52% at the start | die 192.780 x 99.360 um, core 188.460 x 94.230 um, 52.5% at the start, 65.1% final | R37 targets report |
| SLVT share | at most 35% of cells | 17.5% of 77,462 cells | R37 targets report |
| Scan | full scan, 8 chains, 100 MHz shift | 5 core chains of 972 and 973 flops, 3 ring chains of 1,241 (8,586 flops); the shift simulation passes on the final netlist with every SRAM enable low | R37 |
| Clock trees | register skew 30 ps; clock slew 60 ps at TT | skew 25.5 ps (`core_clk`) and 25.9 ps (`ring_clk`) at SS; clock slew 48.6 ps at registers, 45.6 ps at clock gates, 43.3 ps at SRAM pins | R37 targets report |
| Slew, capacitance | 0.29 ns routed at SS (review R15); Liberty limits | worst 0.266 ns at SS (0.278 ns at FF), no pin over | R37 sign-off |
| Routing | signals on M1 to M7, no violation | 0 router violations, 0 global-route overflow; the routing check and the kit's deck pass | R37 |
| IR drop | at most 3% per rail | 2.36% on the worst rail | R37 sign-off |
| Power | reported | 45.64 mW on the workload at TT | R37 sign-off |
| RTL against final netlist | equal | the rtl check passes (8,310 of 8,606 register next states proved, the rest over 64 random runs of 20,000 cycles) | R37 sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 93.3% and 95% | R37 sign-off |

Figures that rest on the SRAMs' typical-only timing views are estimates: paths through the SRAMs, the
power and the IR drop.

Closed, on top of R24's closure (the specification and the NumPy model, the frozen RTL, the testbench,
constraints for both modes, every layout stage through GDS, timing, clock trees, routing, equivalence, the
scan shift and four-state simulations): findings R13 to R20 of the Sora-BTAG design review (SRAM enables
held low in scan shift, clock gates at their registers, hold and slew margins, 640 spare cells, lock and
record judged, ten planted faults all caught, the views check and the committed views that the rebuilt
check compares, the layout pictures, the `scan_en` arrival); the ring flag crossing bounded to 2 ns, with
two bench runs that fail at the old 10 ns bound; a stage-slack report and ECO balance over every register
that ends a recurrence stage, checked for completeness; and a rebuild that repeats. The flow mirrors cells
with its own `mirror_cells`, in an order fixed by the database, since OpenROAD's `optimize_mirroring`
takes nets of equal length in heap-address order and parted earlier rebuilds at the clock-tree stage
(runs records R32 and R33); it also runs OpenROAD with address-space randomization off.

Open and weak points: the record that the sign-off command compares (`runs/signoff.csv`) holds R29's
figures, which R35 and R37 meet within its 2%. Repeatability is shown by R35, R36 and R37 at 12 threads on
this machine; another thread count can give another layout (not tried). The known weaknesses of the flow, the bench and
the model are listed in `runs/`, with the run history and the CI runs.

## What you need

- `signoff`, the sign-off command of this machine. It is required: the project's sign-off is its run,
  and only its `SIGNOFF PASS` counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
  Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and `setarch` (util-linux), with
  which the layout stages run OpenROAD without address-space randomization.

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
The `views/` folder carries R35's LEF and both Liberty files, copied from that build as `make
views-commit` copies them. The sign-off command's rebuilt check compares them with each new build, and
R36 and R37 built them again byte for byte. The Sora-BTAG integration notes in `doc/` give the pin map, clocks, budgets, resets,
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
