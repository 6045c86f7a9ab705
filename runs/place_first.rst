First placement of the RTL
==========================

What ran
--------

``make synth place report picture checks`` at ``ALU_LANES`` 16: synthesis,
floorplan from the synthesized area at 56%, grid, scan swap, timing-driven
global placement, ``repair_design``, setup repair and legalization, all at SS
with ideal clocks, 5% OCV, 10% on the SRAMs and 27 ps of setup uncertainty,
in func mode.

Floorplan
---------

The outline came out at 270.1 x 432.3 um (core 113,026 um2), larger than the
plan's 233 x 373 um because the standard cells are larger than planned (see
the first synthesis). The macro columns keep their planned widths from the
west edge, which leaves an east band of about 66 um for the ALU lanes,
working lines and the L2 side. The floorplan check and the rule report pass
on the placed design, and both fail on their broken copies.

.. image:: place.png
   :width: 400

Results
-------

=================== ==================
figure              placed, func, SS
=================== ==================
setup WNS           -378.7 ps
setup TNS           -1,744.9 ns
hold WNS            -6.7 ps
cells               213,850
cell area           30,013.5 um2
=================== ==================

Paths of interest:

==================================== ========== =============================================================
path                                 worst      start and end
==================================== ========== =============================================================
line port data (worst of the design) -378.7 ps  ``u_issue.active`` to ``u_linebuf.port_data[320]``
EX2 loop in the ALU lanes            -336.3 ps  ``g_lane[11].u_lane.ex2_forward[6]`` to ``result_new[29]``
bitmap address into the macros       -227.1 ps  ``u_intake.read_select_q`` to ``g_bitmap[3].u_bitmap.u_ram``
``req_ready``                        +263.9 ps  ``u_intake.ready_q`` to the port
==================================== ========== =============================================================

The worst path, from ``place_timing.txt``::

  0.0    0.0 ^ u_core.u_issue.active$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
  55.0   55.0 v u_core.u_issue.active$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
  (41 further gates)
  36.9 1221.7 ^ remap67506/Y (AO21x1_ASAP7_75t_L)
   0.0 1221.7 ^ u_core.u_linebuf.port_data[320]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)
       -378.7   slack (VIOLATED)

Diagnosis
---------

These are logic depth, not wire: the worst path has 42 gates, most with one or
two fan-outs, between two registers, and the synthesis estimate already missed
the clock by 304 ps on the same RTL. ``u_issue.active`` steers the line port's
data select in the same cycle, the EX2 forward select and ALU run in one cycle
as planned but take 1,179 ps, and the bitmap address still carries the
intake's read select and base add ahead of the macro pins. Each needs a change
in the RTL. ``req_ready`` comes straight from a register and meets with room.

What is open
------------

- The RTL paths above.
- Hold is timed at SS only; the FF corner is not yet loaded in the flow.
- Congestion is not judged before global routing.
