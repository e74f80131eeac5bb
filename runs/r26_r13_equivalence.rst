R26: memory enables in scan shift, equivalence with the frozen RTL
==================================================================

Cause
-----

The Sora-BTAG design review, finding R13, read R24 and R25 (RTL frozen at
``f0c7650``) and found the four SRAM macros read and written at random
during scan shift. With ``scan_en`` high, the sequencer, input-stage and
write-path flops that drive the chip and write enables and addresses carry
shift data, and in ``f0c7650`` ``scan_en`` reaches only the clock gates'
test enables. The scan shift simulation did not look at the macros, so it
passed.

Fix
---

Commit ``fa8f28d`` changes the RTL after freeze, with the finding as
its reason. ``btag_trk_buf`` and ``btag_state_mem`` take ``scan_en`` and
AND their chip and write enables with its inverse, and ``sora_btag``
connects its ``scan_en`` port to both. Nothing else in ``rtl/`` changed.

Functional equivalence with ``f0c7650``
---------------------------------------

``runs/r26_equiv/check.sh``, run by hand from the repository root, exports
``rtl/`` at ``f0c7650`` (gold) and takes ``rtl/`` of the working tree
(gate). ``equiv.ys`` reads each with Yosys's ``read_slang`` at LANES 4,
flattens it, removes the ``scan_en`` port and ties the net to 0, and then
runs ``equiv_make``, ``equiv_simple -seq 5``, ``equiv_induct -seq 5`` and
``equiv_status -assert``. The two SRAM types and the clock gate cell are
black boxes (``blackbox.sv``). Their definitions are read again before
``equiv_make``, so that it merges each gold and gate instance into one
cell. Every input pin of a macro and of a clock gate is then a compared
point, and its outputs are one signal shared by both sides. The induction
ignores these 41 cells (``-ignore-unknown-cells``), which leaves their
outputs free. The script checks that no macro or clock gate is left
unmerged, and that check failed when the definitions were left out (8
macros instead of 4).

The gate RTL of the run was that of commit ``fa8f28d``, in a working
tree before the commit.

::

   $ runs/r26_equiv/check.sh
   gold: rtl/ at f0c7650
   gate: rtl/ in the working tree
   yosys exit status 0 after 191 s
   equivalence: PASS (Of those cells 53340 are proven and 0 are unproven.)

From the Yosys log (``build/equiv_r26/equiv.log``)::

   Found 53340 unproven $equiv cells (2238 groups) in equiv:
   Proved 53182 previously unproven $equiv cells.
   Found 158 unproven $equiv cells in module equiv:
     Proving induction step 1. (3836633 clauses over 1477549 variables)
     Proof for induction step holds. Entire workset of 158 cells proven!
     Of those cells 53340 are proven and 0 are unproven.
     Equivalence successfully proven!

The check must fail on two bad inputs, each planted by the script itself.

.. list-table:: Equivalence runs
   :header-rows: 1
   :widths: 34 16 50

   * - Run
     - Time
     - Result
   * - ``check.sh``
     - 191 s
     - PASS, 53,340 of 53,340 points proven
   * - ``check.sh --bad free`` (``scan_en`` left a free input on both
       sides)
     - 1,539 s
     - FAIL, 7 unproven: ``ram_ce`` and ``ram_we`` of both track buffers,
       ``read_en``, ``lo_write_en`` and ``hi_write_en`` of the state
       memory
   * - ``check.sh --bad mutant`` (track buffer chip enable without its
       read term)
     - 1,885 s
     - FAIL, 4 unproven: ``ram_ce`` of both track buffers and the
       ``ce_in`` pins of both macros

A first mutant, the track buffer write enable without its reset term, was
proven equivalent (53,340 of 53,340). It is a true equivalence and not a
gap in the check: the write enable of ``btag_trk_in`` is already gated by
the synchronized core reset (``live = cap_valid && !rst``), so that term of
the wrapper is redundant. The script now plants the read-term mutant.

Bench
-----

``make bench`` on the same working tree passed all nine runs. The two
workload runs gave 48 steps per 200 cycles and an event latency of 803
cycles, the same as R24.

Scan shift simulation
---------------------

``tests/scan_shift.py`` now lists the macros of the database
(``chains.tcl`` writes them), watches ``ce_in`` and ``we_in`` of each
``fakeram7_128x64`` and ``ren_in`` and ``wen_in`` of each
``fakeregfile_64x64`` at the falling edge of every shift cycle, and fails
if any of them is high or unknown in any cycle. It fails as well unless it
finds exactly two macros of each type.

On R25's final database (``build/sora_btag/6_final.odb`` of its clone, the
``f0c7650`` RTL), run by hand::

   $ python3 tests/scan_shift.py --work <folder> <R25 clone>/build/sora_btag/6_final.odb
   note: the memory models flagged 454 accesses in shift mode, first: ...
         fakeregfile_64x64 scan_shift_tb.dut.u_state_mem/u_state_hi: enable unknown
   Memory enables over 1341 shift cycles
   macro              instance                 pin       high unknown  result
   fakeregfile_64x64  u_state_mem/u_state_hi   ren_in     118     743  FAIL
   fakeregfile_64x64  u_state_mem/u_state_hi   wen_in      26     424  FAIL
   fakeregfile_64x64  u_state_mem/u_state_lo   ren_in     118     743  FAIL
   fakeregfile_64x64  u_state_mem/u_state_lo   wen_in      30     412  FAIL
   fakeram7_128x64    u_trk_buf0/u_ram         ce_in       13     852  FAIL
   fakeram7_128x64    u_trk_buf0/u_ram         we_in        5     850  FAIL
   fakeram7_128x64    u_trk_buf1/u_ram         ce_in       24     856  FAIL
   fakeram7_128x64    u_trk_buf1/u_ram         we_in        5     854  FAIL
   FAIL: memory enables not held low in shift: fakeregfile_64x64 ren_in high in 118
   cycles, unknown in 743; fakeregfile_64x64 wen_in high in 56 cycles, unknown in 541;
   fakeram7_128x64 ce_in high in 37 cycles, unknown in 862; fakeram7_128x64 we_in high
   in 10 cycles, unknown in 858

All eight chains shifted their patterns in that run. The unknown cycles
are the first part of the shift, while the chains still hold the flops'
unknown start state. The run needs R25's database, which a clean clone
does not have, so it is not part of ``make scan-shift-bad``. That target
gains a cheap bad input instead: ``--tie-memory-enable`` ties ``ren_in`` of
``u_state_mem/u_state_hi`` high in the netlist, and the check must fail on
that pin group. ``make scan-shift-bad`` with R25's placed and scan-swapped
databases as its inputs ended with ``PASS: the scan shift check rejected
all three bad inputs`` (on that database the third run also fails on the
ungated enables).

No stitched database of the new RTL from a build of record exists yet. As
a trial, the check ran on a copy of a placed database that a build of the
working tree had left in ``build/`` (synthesis of the new RTL, 64,519
cells, placed with the spare cells of design review finding R16). Its 80
spare flops are scan flops with a tied scan input and on no chain, which
the check rejects (``FAIL: SI of spare_0_0_8 is driven by logic
(spare_0_0_0), not by a chain``). A wrapper outside the repository left
them out of the chain trace:

::

   Memory enables over 1341 shift cycles
   fakeregfile_64x64  u_state_mem/u_state_hi   ren_in       0       0  PASS
   ...
   fakeram7_128x64    u_trk_buf1/u_ram         we_in        0       0  PASS
   SCAN SHIFT PASS: 8 chains, 8586 flops, 1341 cycles, 8 memory enables low throughout

The memory models flagged no access in that run. With ``ren_in`` of
``u_state_mem/u_state_hi`` tied high on the same database, the check
failed on that group alone::

   fakeregfile_64x64  u_state_mem/u_state_hi   ren_in    1341       0  FAIL
   FAIL: memory enables not held low in shift: fakeregfile_64x64 ren_in high in 1341
   cycles, unknown in 0

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``f0c7650`` (R25)
     - ``fa8f28d``
   * - Functional equivalence with ``f0c7650``
     -
     - 53,340 of 53,340 points
   * - Shift cycles with an enable high (ren, wen, ce, we)
     - 118, 56, 37, 10 of 1,341
     - 0 (trial placed database)
   * - Shift cycles with an enable unknown
     - 743, 541, 862, 858
     - 0 (trial placed database)
   * - Bench (9 runs, steps per 200 cycles, latency)
     - pass, 48, 803 (R24)
     - pass, 48, 803

Not checked
-----------

- The proof covers functional mode (``scan_en`` at 0) on the RTL only. The
  netlist against the RTL is left to the sign-off equivalence check, and
  shift mode to the scan shift simulation.
- The macros and clock gates are black boxes. The proof shows that they see
  the same inputs on both sides, not what they do with them, and it treats
  each gated clock as one signal. ``equiv_induct`` shows that gold and gate
  cannot diverge after 5 equal cycles, not equality from power-up. The
  bench covers reset.
- The passing scan shift run is on a trial placed database, not on a final
  database of a build of record, and it needed a wrapper for the spare
  flops. The check in the repository rejects that database until it
  accounts for spare flops.
- A capture cycle (``scan_en`` low) reads and writes the memories as the
  shifted state selects. No test covers capture.
- ``scan_en`` now also reaches the enable logic of the four macros. Its
  timing in shift mode is not part of this run (design review finding
  R20).
