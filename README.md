# Sora-BTAG

Sora-BTAG is the recurrent b-tagger of a Level-1 track trigger correlator. For each event it reads the
tracks of up to eight jets, runs a gated recurrent network with ternary weights over each jet's tracks,
and returns three signed 8-bit flavor scores per jet. It also carries the track finder's 512-bit stream
across the block in two register stages. It is one flat ASAP7 block, `sora_btag`, with four SRAM macros,
closed at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![Final layout of the frozen RTL (runs record R21, final database with fill)](runs/route_r21.png)

The design is not signed off: the sign-off command's verdict on the latest build (R21) is SIGNOFF OPEN. All 26
of its checks that apply pass, slew included; only the two bench goals stay open, as the specification states
them for 8 lanes while the block is built at 4 (`signoff/pending`). The RTL is frozen at commit `d8f8536`, after
two re-cuts of the recurrence stages for the stage-slack report, with the outline fixed at 192.780 x 99.360 um
(19,154.6 um2). The figures below come from commit `c4057ae` (R21's build) and `e542a23` (its sign-off run),
unless a row names another run.

The latest build is runs record R21: `make signoff` in one piece from a clean clone of commit `c4057ae`, 12
threads, 9,247 s (2 h 34 min), exit status 2. Its first sign-off pass failed only on the six pending slew rows of
R20, which no longer matched a miss; with them removed (commit `e542a23`, same RTL and flow) the command, run again
on the same final database, passed 26 checks: slack (both modes, all three corners), corners, clocks,
electrical, placement, size, design, structure, bench, grid, macros, routing, drc, lvs, parasitics, ir, power,
gatesim, equiv, rtl, crossings, coverage, mutants, sdc, constrained and exceptions. Of the project's own checks,
the scan shift and four-state simulations pass, the targets script meets the SLVT share and the 30 ps register
skew at both corners, and the recurrence stage balance fails (124.0 ps against 80 ps), listed in `signoff/pending`.
R20's slew misses came from the global route stage's setup repair, which had removed a buffer and merged two
branches of the input unit's phase fan-out into one 69-load net; that repair now keeps buffers, and one slew pass
with a 20% margin ends the stage (commit `c4057ae`, runs record R21 and R22). Detailed route left no violation,
and the ECO stage had nothing to do. A third re-cut (branch `recut4`, run R22) raised the read and tanh stages but
not the spread (120.5 ps) and left 5 pins over the slew limit at SS, so it is not merged.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz, WNS >= 0 | sign-off: setup +13.54 ps, TNS 0 (`func`); +5,095 ps (`shift`) | R21 |
| Hold | no violation, all corners | sign-off: +1.02 ps at FF, +9.73 ps at TT, +13.99 ps at SS, both modes | R21 |
| Placed instances | about 50,000 (estimate) | 68,061 instances at placement, taps and macros included; synthesis 64,563 cells (sign-off count) | R21 |
| Lane count | 8, or 4 if over | 4, by the lane rule of review finding R10 | R02 |
| Sustained throughput | 96 steps per 200 cycles (8 lanes) | 48 per 200 cycles, the 4-lane rate (open) | bench `test=workload` |
| Event latency | 440 cycles (840 at 4 lanes) | 803 cycles (open against 440) | bench, every run |
| Recurrence read to write-back | at most 16 cycles | 7 cycles at 8 lanes, 9 at 4 lanes, by schedule and assertion | bench |
| Recurrence stage balance | within 80 ps | spread 124.0 ps on the final database (open): read 60.0, sum 184.1, curve 144.9, product 172.7, tanh 99.8, write 107.3 ps; R20 128.6 ps, R16 215.5 ps; the unmerged third re-cut 120.5 ps (R22) | R21 |
| Outline | 2:1, 52% at the start | frozen core 188.460 x 94.230 um, 52.6% at the start, 61.9% final | R21 |
| SLVT share | at most 35% of cells | 19.3% of 71,971 cells | R21 |
| Scan | 8 chains, full scan | 5 core chains, 3 ring chains; the shift simulation passes on the final netlist (8,585 flops) | R21 |
| Clock trees | register skew 30 ps (plan); clock slew 60 ps at TT | skew core_clk 20.8 ps, ring_clk 23.6 ps at SS (15.7 and 19.3 ps at FF); clock slew 52.9 ps at worst (sign-off figure), the sign-off clock slew check passes | R21 |
| Global-route overflow | none | 0, with 25% of the signal layers' tracks held back (15% on M2, M4 and M6) | R21 |
| Routing | no violation | 0 router violations; routing check and the kit's deck pass | R21 |
| Slew | 0.32 ns | no pin over at any corner (sign-off electrical check passes); R20 had 45 at SS | R21 |
| RTL against final netlist | equal | rtl check passes (the final stage renames 240 flattened select flops whose names collided with the RTL's array) | R21 |
| IR drop | at most 3% | 1.84% (VDD), 2.35% (VSS) | R21 |
| Power | reported | 44.96 mW on the workload at TT (estimate: typical-only SRAM views) | R21 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 93.3% and 95% | R21 |

Closed: the specification and model, the RTL at full size and frozen, the self-checking bench (9 runs pass,
coverage and mutants above their bars, in CI), constraints for both modes, the layout stages through GDS and the
hand-off views (Liberty for each corner in a session of its own, LEF, netlist, SPEF, GDS, SDC), timing in both
modes at all corners, the clock trees (register clock slew, and register skew within the plan's 30 ps at both
corners), routing with no violation, slew and capacitance at all corners, equivalence with the RTL, every check
of the sign-off command, the scan shift and four-state simulations on the final database, and `make signoff` run
in one piece (all R21, 2 h 34 min).
Open: the stage balance, 124.0 ps on R21 against 80 ps; its lowest stage (state read, 60.0 ps) starts at the
sequencer's `state_load`, an AND of three flops driving about 130 value selects through a chain of three
buffers (runs record R21 and R22). A third re-cut (branch `recut4`: that enable registered, and the candidate's
range test moved to the product stage, both proven equivalent to `d8f8536` by the script `runs/r22_equiv/check.sh`
of that branch) raised the read stage to 116.9 ps and tanh to 128.3 ps in R22, but the write stage fell to 55.9
ps, so the spread stayed at 120.5 ps, and R22 left 5 pins over the slew limit at SS; it is not merged. Also open:
the two bench goals of the specification (written for 8 lanes). The balancing step (`cts_balance.tcl`) met 30 ps
at the clock-tree stage on R08's tree but not after global route (runs record R11); with the far clock pins moved
first and R12's placement it held through detailed route (runs records R16, R20 and R21). A variant that balances
on the global routes (`GRT_BALANCE`, off) left ring_clk at 31.3 ps (runs record R16).

Known weaknesses: the global-route stage does not repeat exactly from run to run, so a rebuild need not make the
routed database that a record describes (runs records R08, R13 and R16). The register skew met its 30 ps with
1.3 ps to spare on core_clk at SS in R16, 5.3 ps on ring_clk in R20 and 6.4 ps on ring_clk in R21, so such a rebuild may miss it. R21's hold
slack at FF is +1.02 ps, on a scan hop (`u_input/in_z_inv_q[40]` to the SI pin of `u_input/selects_q[0][114]`, named `selects_q_flat_0_114` in the final netlist; sign-off hold report)
that the global route stage's slew pass left on a short wire after buffering the flop's far loads; a hold repair
after the pass (commit `db59e03`, branch `recut4`) took it to +10.0 ps at global route in a trial, but R21 ran
without it. R22's slew misses (a scan flop's QN driving a long scan hop, and a bus pipe NAND2x1) show that a weak
driver placed far from its loads can still pass the global route stage's estimates and miss on the routed wires.
The stage slack of the write and curve stages moved by 30 to 50 ps between R21 and R22, as much as a re-cut gains.
The SRAM enables are not held off while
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

The test command is `.ci/run`. On commit `e542a23` (R21's sign-off commit) it passed on a fresh clone with an empty HOME in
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
