R07: slew repair by ECO on the R06 routed database (stopped)
=============================================================

Aim: clear the slew misses that the sign-off run reports on the R06 final
database (electrical: 173 pins over 0.32 ns at SS, 94 at TT, 132 at FF,
in both modes) and the router's 2 M3 spacing markers, by an ECO on the
routed database instead of a new detailed route.

Inputs: copies of the R06 routed database and its extraction
(``5_drt.odb``, ``5_drt.spef``, ``5_drt_drc.rpt``), in a clone of its own;
the ECO stage of commit ``92cfa78`` with ``ECO_DESIGN_REPAIR = 1``,
``ECO_SLEW_MARGIN = 10`` and ``ECO_ROUTER_ROUNDS = 1``; 8 threads.

Probes before the stage run
---------------------------

Short OpenROAD scripts on the same database (4 or 8 threads, not
committed; the stage now holds what they showed):

- Placement estimates first, then the routed extraction read for each
  corner: setup -27.6 ps at SS, as in R06, and 191 pins over the slew
  limit at SS or FF (the flow's count; sign-off counts each corner on
  its own). With placement estimates alone: +31.5 ps and no slew
  violation, so the misses come from the routed wires.
- ``repair_design -slew_margin 10``: 85 driver nets found, 60 buffers
  inserted, 7 cells resized; 10 pins left over the limit, setup -15.9 ps.
  A second pass found 18 nets and changed nothing. The 10 pins lie on 9
  nets whose drivers are weak (six SDFHx1 QN outputs of the bus pipe's
  first stage, three NAND2x1) and 30 to 50 um from their loads; the
  repair's own wire estimate passes them.
- A BUFx4 beside each of those 9 drivers (``insert_buffer``) left no slew
  violation on the flow's count (the new nets on placement estimates).
  A Vt swap of 31 cells then gave setup +2.6 ps at SS; hold stayed
  +4.8 ps at FF.
- Tool faults met: ``repair_design`` after ``replace_cell`` stops with
  EST-0104 (inconsistent parasitics state), so the stage now repairs
  before the Vt swap; ``insert_buffer`` without ``-buffer_name`` and
  ``sta::max_fanout_violation_count`` both crash (signal 11).

Stage run
---------

The stage did what the probes showed: 60 buffers and 7 resized cells, 9
slew buffers, 31 cells to SLVT (setup +2.6 ps, hold +4.8 ps, 0 slew
violations before routing), then 161 changed nets and 43 nets in or
beside the 2 router markers taken off and routed again. The detailed
route went over the whole block again: pin access 9 min; iteration 0
3,929 violations (27 min), iteration 1 866 (33 min); in iteration 2 it
stopped on a pin without access point (DRT-1231,
``u_gate/difference_q[5]$_DFF_P_/D``, a net the ECO had not touched).
The stage took that net's wires off too and started the router again.
Its second attempt (pin access again, about 10 min) went::

  0th 4,701   1st 1,638   2nd 1,468   3rd 1,043   4th 926
  5th 908     6th 890     7th 857     8th 844

and was stopped in its 9th iteration, 3 h 57 min after the stage began
(peak 27.4 GB). It was not converging: R06's full route fell from 1,148
to 2 violations over the same iterations, while here the count held near
850 from the 4th on. The router writes its violation report only at its
end, so where these violations lie was not seen; the stage's log holds
only their counts.

Result
------

Nothing of this run reached the final database: the slew misses and the
2 spacing markers stay open under their pending rows, with R06's figures.
The ECO's design repair and rip-up round are off by default again, so the
committed flow makes R06; a rerun of the ECO stage from the R06 routed
database with those defaults wrote reports equal to R06's. Slew closure
needs either an ECO whose reroute converges (for example with the router's
violation report written at each iteration, ``-drc_report_iter_step``, to
see where the 850 stand), or a new detailed route from a global route
repaired with a larger ``SLEW_MARGIN`` (about 3 h 10 min at 8 threads, as
in R06).
