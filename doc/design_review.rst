=========================
Sora-BTAG design review
=========================

Before design work started, the architecture of Sora-BTAG was reviewed
against its requirements alone (findings R1 to R12). The first full pass,
runs R24 and R25 with the RTL frozen at ``f0c7650``, was then read against
the requirements in the same way (findings R13 to R20). Each finding below
was shown with a concrete failing case, and its fix is part of the
Sora-BTAG specification or the flow. A row stays open until the test or run
that covers it exists and passes. The build of record is R37, ``make
signoff`` from a clean clone of ``8aae5eb``, which gave SIGNOFF PASS and
repeats the layout and views of R35 (``make signoff`` of ``09cc2bb``).

Bench runs are named by their plusargs (``test=workload`` and so on). The
workload run sends sustained back-to-back events with null tracks, empty
jets, arrival offsets of -4 to +8 cycles and configuration reloads.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 27 25 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Stages cut by operation differ by about 400 ps at the slow corner
       (update product about 700 ps, final add about 300 ps), against the
       80 ps balance rule.
     - high
     - The chain from the state register to the write data is cut by
       delay, memory stages included, and the cut points follow trial
       synthesis.
     - stage-slack report at placement (runs/), every recurrence stage
       within 80 ps; run R05 (first frozen RTL): spread 140.8 ps at
       placement, 122.2 ps after the clock tree; run R06: 130.0 ps on the
       final database; R16: 215.5 ps; after the two re-cuts of runs
       record R18 to R20, R20: 102.2 ps at placement, 128.6 ps on the
       final database; R21 (same RTL): 124.0 ps; a third re-cut (runs
       record R21 and R22): 68.6 ps at placement, 120.5 ps on the final
       database; with the ECO stage's Vt swaps for the balance (runs
       record R23 and R24), R23: 62.9 ps and R24 (``make signoff`` in
       one piece): 69.6 ps on the final database; with the complete
       stage list (range flag and word hold register added), R29:
       68.9 ps on the final database; with the flow's own cell mirroring,
       R35 and R37: 65.6 ps
     - closed (R24, R29, R37)
   * - R2
     - With back-to-back events, the head's read of jet 7 fell in the same
       cycle as the next event's first state read, and one cycle of
       arrival jitter moved the clash.
     - medium
     - No state read at rank 0. The head reads at odd offsets from ``T0``,
       after the last hi write, and an assertion holds that the head and
       the engine never share the read port.
     - ``test=workload``, ``test=workload seed=2``, and the read-port
       assertion in every run
     - closed: test=workload and test=workload seed=2 pass at 4 lanes, and the read-port assertion in btag_state_mem fired on a planted head read moved onto an engine read
   * - R3
     - Three back-to-back events: the third clears the valid map that the
       first still needs, so jets 5 to 7 of the first event got the third
       event's track counts.
     - medium
     - Null bits are read with the features and carried down the pipeline.
       Track counts are latched at window close and travel with the event.
     - ``test=workload`` (null tracks in every jet, counts checked)
     - closed: test=workload passes with null tracks in every jet and checked track counts
   * - R4
     - With write-back gated by the null bit, an empty jet kept the state
       that its slot held two events earlier and gave stale scores.
     - medium
     - Every step writes back. A null step writes the carried state, zero
       at rank 0.
     - ``test=empty_jet``
     - closed: test=empty_jet passes
   * - R5
     - An event arriving one cycle late ended its window at 202, so the
       next event's first word at 200 was an error and all eight jets were
       lost.
     - medium
     - A first-of-event word closes the open window once it is at least
       196 cycles old. Only an earlier one is error 1.
     - ``test=workload`` (offsets -4 to +8, no error bit),
       ``test=framing``
     - closed: test=workload passes with offsets of -4 to +8 cycles and no error bit
   * - R6
     - A load starting in an event's last cycles changed jet 7's score
       weights before the ring flag reached the core, so a wrong score
       left without error bit 2.
     - medium
     - An event counts as in flight until 16 cycles after its last score
       word, and a load must start no earlier.
     - ``test=load_edge`` (a load started in each cycle around the end of
       an event)
     - closed: test=load_edge passes
   * - R7
     - Gate-level simulation from all ones showed a read and a write of one
       state-memory address in cycle 0, before the reset synchronizer
       acted, and the memory model's check failed the run.
     - medium
     - The memory models arm their checks after four cycles with every
       enable low, and all memory enables are held low during core reset.
     - signoff gatesim from random and all-ones starts, on the synthesized
       and final netlists; passed (18 of 18 items) in the sign-off run of
       run R04, on the synthesized netlist of the frozen RTL and the final
       netlist of the R04 layout (RTL of R02); passed (18 of 18) in the
       sign-off run of run R06 on the synthesized and final netlists of
       the frozen RTL
     - closed
   * - R8
     - A core reset released in mid-event made the event's remaining words
       fall outside any window and set sticky bit 0, which only another
       reset clears.
     - medium
     - After core reset, words are dropped silently until the first
       first-of-event word.
     - ``test=reset_core`` (``score_err`` zero after release),
       ``test=reset_both``
     - closed: test=framing and test=reset_core pass with score_err zero after release
   * - R9
     - ``h`` = 127, ``n`` = -127, ``z`` = 255 gives 126 exactly, but 0 with
       ``h - n`` saturated to 8 bits. A model with the same fault stays
       bit-exact, so no comparison finds it.
     - medium
     - ``h - n`` is kept at 9 bits, the update product is 8-bit unsigned by
       9-bit signed, and the curves fold on a 9-bit magnitude so that -128
       does not wrap.
     - model unit tests (``model/test_btag_model.py``), ``test=extremes``
     - closed: the model unit tests and test=extremes pass
   * - R10
     - The lane rule keeps 8 lanes up to about 66,000 placed instances,
       where a trial at 58,000 could be read as running over.
     - medium
     - None. The rule takes the lane count whose placed size lies nearer
       50,000, counted at the first placement. A 4-row head was rejected,
       because its reads meet the next event's under odd arrival jitter.
     - cell counts for both lane settings (runs/)
     - closed: runs record R02 (100,827 and 65,865 placed instances, LANES 4 chosen)
   * - R11
     - Stacked track buffers are 45.2 um tall with their halo, against a
       north half of about 44 um, and flush with the west edge they leave
       41 M4 tracks for 81 track pins.
     - medium
     - The buffers sit side by side along the north edge, pins facing
       east, with at least 15 um of row on every side that has rows.
     - floorplan check in CI (macro places, orientations, pin sides)
     - closed: the floorplan check passes on the placement of runs record R02, and global routing there has no overflow
   * - R12
     - 3,720 ring flops in three chains give 1,240 each and the core flops
       in five chains far fewer, so chains that keep the clocks apart
       cannot balance within 5%.
     - low
     - The 5% rule is dropped. Chains keep to one clock and balance within
       it, and the longest chain sets the shift time.
     - scan shift simulation through all eight chains
     - closed: the scan shift simulation passes through all eight chains on the placement of runs record R02 (five core chains of 637 and 638 flops, three ring chains of 1,241)
   * - R13
     - With ``scan_en`` high, shift data passes through the flops that
       drive the chip and write enables and addresses of all four SRAMs,
       so every shift cycle can read or write any word. Shift power
       includes the four macros, and no memory contents or outputs are
       defined for test.
     - high
     - Each memory wrapper holds its chip and write enables low while
       ``scan_en`` is high, and the specification states the memories'
       behaviour during shift. The change to the frozen RTL gives this
       finding as its reason, and its equivalence with ``f0c7650`` in the
       functional mode must be proven.
     - scan shift simulation on the final netlist, which fails if any SRAM
       enable is high in a shift cycle and must be seen to fail on R24's
       netlist
     - closed: the scan shift simulation fails on R25's final database (all four enable groups high or unknown in shift) and passes on R27's (eight enables low in all 1,341 shift cycles); functional mode proven equal to ``f0c7650`` (runs record R26)
   * - R14
     - The clock gate ``u_gate/u_curve_gate/u_icg`` sits 101.8 um from its
       tree driver, with 82.0 to 100.4 ps of clock slew at SS on its clock
       pin (R13 and R16 probes) against the planned 60 ps. The sign-off
       clock slew check counts register pins only, so it passes.
     - medium
     - Clock gates are placed near the registers that they gate before the
       tree is built, and the tree drives them. The targets report
       measures clock slew on every clock-gate and SRAM clock pin as well
       as on registers.
     - targets report of the release build
     - closed: every gate moved to its registers; R37's targets report gives 48.6 ps at register clock pins (spare flops included), 45.6 ps at clock gates and 43.3 ps at SRAM clock pins at TT
   * - R15
     - R24 signs off with hold +1.45 ps at FF (track input to a
       track-buffer data pin) and a worst slew of 0.3191 ns against
       0.32 ns. A rebuild with slightly different routes can fail either,
       and flat timing at the chip level reads block hold a few ps worse.
     - medium
     - The flow repairs hold with margin, to at least +5 ps at FF in both
       modes at sign-off, and repairs slew with a 10% margin, to at most
       0.29 ns routed at SS.
     - sign-off figures of the release build
     - closed: R37 signs off hold at +10.4 ps at FF in both modes and a worst slew of 0.266 ns at SS
   * - R16
     - The layout holds no unused gates, so a functional fix after release
       must change the base layers.
     - low
     - A scripted stage before global placement places a spread of spare
       cells (about 1% of the standard cells: inverters, NAND, NOR, mux and
       flops of each clock) with tied inputs. The structure check lists
       them with a reason.
     - placement report of the release build (count and spread of the
       spares)
     - closed in R27 to R29: 640 spares (0.96%), every core point within 28.4 um of a spare flop (R29 placement report); the structure check finds nothing to list, and an ``[[allow]]`` entry for them fails as matching no finding
   * - R17
     - Every ``make signoff`` ran from a clone without the locked files
       beside it (lock N/A) and with ``--record`` (record N/A), so no
       rebuild has been compared with the lock or with the recorded
       figures.
     - medium
     - ``make signoff`` runs the command without ``--record``, so that the
       record is judged, and a separate target renews the record after an
       accepted change. The release build runs where the locked files are
       beside the clone.
     - lock and record PASS in the release build
     - closed: lock and record PASS in R28, in R30 and R31 on R29's build, and in R37, each beside the locked files
   * - R18
     - A change to the pin placement or the views script would alter the
       LEF or Liberty that integration uses with no check failing. The
       sign-off has no ``[[fault]]`` entry, so a later edit can make one of
       the project's own scripts pass everything.
     - medium
     - The LEF and the SS and FF Liberty are committed as generated views
       with ``[[rebuilt]]`` entries. ``[[fault]]`` entries plant a bad
       input for each of the project's own scripts and undo the fixes of
       R2, R4, R5, R6 and R13.
     - rebuilt and faults PASS in the release build
     - closed: faults 10 of 10 and rebuilt 3 of 3 in R37, a clean ``make signoff``, with R35's views committed (and in R30 and R31 on R29's build)
   * - R19
     - The README runs to several pages of CI and run history, and the
       routed picture is one solid layer colour, so neither the units'
       placement, the bus band nor the clock tree can be seen.
     - low
     - A short README, with the history in ``runs/``. Pictures of the
       placement coloured by unit, of the clock tree and of the routed
       signal layers, each naming its run.
     - README of the release, with pictures from the release build
     - closed: README of the hand-off form and the three pictures of R37 in ``runs/``
   * - R20
     - ``scan_en`` reaches 8,586 scan flops and the clock gates, but it is
       held by case analysis in both sign-off modes and is false in the
       flow, so its insertion delay is unknown to the integrating level.
     - low
     - The targets report gives the worst arrival of the ``scan_en`` tree
       at SS, and the integration notes give its budget against the shift
       clock.
     - targets report and the Sora-BTAG integration notes, Scan
     - closed: the targets report gives the ``scan_en`` arrival (1,331.5 ps at SS in R27), and the integration notes budget it against the shift clock
