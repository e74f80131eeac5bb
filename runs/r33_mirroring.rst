R33 and R34: where a clean rebuild parts from the one before
=============================================================

R32 (a clean rebuild of ``3ae7930``) failed the rebuilt check because its
layout did not repeat R29's. R33 and R34 were run to find the stage that
does not repeat and to try address-space randomization off as a cure.

Finding the first difference
----------------------------

The ``make signoff`` logs of R29 and R32 were compared line by line with
paths, times and memory figures taken out. The first difference is at the
end of the clock-tree stage (``4_cts.tcl``), after equal legalization
(original HPWL 400,044.1 um, legalized 407,491.7 um in both)::

   R29: [INFO DPL-0020] Mirrored 27808 instances   HPWL after 402400.8 u
   R32: [INFO DPL-0020] Mirrored 27809 instances   HPWL after 402400.9 u

Everything before it is equal, the mirroring after detailed placement in
``3_place`` included (20,582 cells in every run below). The OpenROAD
project's pull request 10573 ("dpl: make optimize_mirroring deterministic")
gives the mechanism: ``optimize_mirroring`` sorts the net boxes by
half-perimeter alone, and the boxes come from a hash map keyed by heap
address, so nets of equal half-perimeter are taken in an order that changes
with the heap; the greedy pass then flips different cells.

R33 and R34: randomization off
------------------------------

Commit ``2df0edf`` ran every OpenROAD stage under ``setarch -R``. R33 is
``make signoff`` from a clean clone of it at 12 threads (started 19:35
UTC); R34 is a second clean clone of the same commit, built through the
global-route stage at 12 threads beside it. Stage databases, by SHA-1 of
the written file (first 12 digits):

.. list-table::
   :header-rows: 1

   * - Stage
     - R33
     - R34
   * - ``2_floorplan`` to ``3_scan_stitch``
     - equal in every stage
     - equal in every stage
   * - ``3_place``
     - ``7f1985cb365f``
     - ``7f1985cb365f``
   * - ``4_clone``
     - ``321fdea4f207``
     - ``321fdea4f207``
   * - ``4_cts``
     - ``aea3c250960a``
     - ``25daed7c110d``
   * - ``5_grt``
     - ``d7d631177a05``
     - ``df5957ea3b0d``

The clock-tree stage logs differ in the mirroring alone (27,811 cells in
R33, 27,810 in R34; HPWL after 402,402.4 against 402,402.3 um). So with the
randomization off the heap still differs between two runs at one thread
count, most likely through the allocations of the timer's worker threads,
and ``optimize_mirroring`` stays unrepeatable. R33 was stopped in its
detailed route once this was known, since its flow was already replaced;
it reached no sign-off.

The change
----------

Commit ``09cc2bb`` mirrors cells with the flow's own ``mirror_cells``
(``flow/scripts/load.tcl``), in both places where ``optimize_mirroring``
ran. It keeps the command's rule (nets of at most 100 instance pins, a cell
with a pin on its net's box edge is a candidate, a candidate is flipped
about its vertical axis if the summed half-perimeter of its nets does not
grow) but takes the nets longest first with ties broken by net id, so the
order is fixed by the database. On the ``3_scan_stitch`` database of R34,
legalized, two runs of it gave the same orientation of every cell (20,332
of 64,737 candidates flipped, half-perimeter 370,705.0 to 368,068.3 um,
-0.71%, 9 s); ``optimize_mirroring`` gave -0.7% after detailed placement in
the stage itself. The randomization stays off as well.

Whether the later stages repeat (global route, detailed route, the ECO
stage) is what R35, a clean ``make signoff`` of ``09cc2bb``, and R36, a
second clean clone built through global route beside it, show
(``r35_rebuild.rst``).
