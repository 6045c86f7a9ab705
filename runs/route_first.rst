Flow through detailed routing
=============================

What ran
--------

``make synth route report-place report-cts report-route picture checks
rule-report-routed equivalence`` at ``ALU_LANES`` 8 with the clock gates that
synthesis infers, on the RTL of the working tree after f95b7ce. The whole run
took 18 minutes on 8 threads.

=================== ========= ========= ========== ===================================
stage               setup WNS setup TNS hold WNS   notes
=================== ========= ========= ========== ===================================
synthesis estimate  -489 ps                        119,828 cells, 27,272 registers
placement           -319.1 ps -1,112 ns -5.9 ps    148,037 cells, 22,397.7 um2
clock tree          -315.6 ps -1,227 ns +13.3 ps   1,872 clock buffers, 4,518 hold buffers
detailed route      -130.2 ps -220 ns   -52.1 ps   extracted, 0 router violations
=================== ========= ========= ========== ===================================

The outline is 254.7 x 407.7 um (core 100,329.5 um2) at 56.00% starting
utilization. The floorplan check passes, the routed rule report reads zero on
all three counts, and the netlist is equivalent to the RTL.

.. image:: place_eight_lanes.png
   :width: 400

Paths after routing (``route_timing.txt``):

=============================== ========= ==========================================================
path                            slack     start and end
=============================== ========= ==========================================================
worst of the design             -130.2 ps ``u_issue.ex1_valid`` to ``u_linetags.candidate_slot[11]``
EX2 loop in the ALU lanes       -126.4 ps ``g_lane[5].u_lane.ex2_forward[6]`` to ``result_new[30]``
bitmap address into the macros  -7.5 ps   ``u_intake.head_q[25]`` to ``g_bitmap[0].u_bitmap.u_ram``
``req_ready``                   +308.1 ps ``u_intake.ready_q`` to the port
worst hold                      -52.1 ps  ``req_addr[509]`` to ``u_intake.spare_q[448]``
=============================== ========= ==========================================================

Clock trunk below M6
--------------------

The first routed rule report on this configuration counted 1,693.3 um of
clock trunk wire below M6 over 123 nets. Two causes:

- With inferred gates, 523 clock gates hang on the root of ``clk``. Only the
  RTL's own gate instances (``*.u_icg``, 54 of them) are the plan's
  root-level gates; the inferred ones gate a few registers each and are
  leaves. Counted that way, the same layout had 402.5 um on 42 nets.
- The clock layer range of the routers also admits tree nets that reach
  registers, so trunk nets still took M3 to M5 for their long runs, such as
  ``clknet_5_3__f_clk`` with 135.6 um on M5 and 63.2 um on M7.

The flow now holds the trunk nets to M6 and M7 net by net (the router's per-net
layer range, from ``tools/hooks/trunk_layers.tcl``). Rerouted from the same
global-route database, the count fell to 0.1 um, which was the clk port's
own M5 pin. The clk pin now sits on M7.

====================================== ============ ============
figure                                 before       after
====================================== ============ ============
trunk wire below M6, all gates         1,693.3 um
trunk wire below M6, RTL gates         402.5 um     0.0 um
signal wire on reserved tracks         0            0
padded cells missing their sites       0            0
router violations                      0            0
====================================== ============ ============

The "after" column is the full run above, on a slightly changed RTL (75
trunk nets).

SRAM clocks
-----------

The macros first hung on the tree like registers, and the worst routed hold
paths ended at their inputs (-39.0 ps, ``u_linebuf.port_data_n[409]`` into
``g_quarter[1].u_sram.u_ram``). A first try that hung them on the input of a
last-level buffer searched the whole subtree and put all eight residency
macros on one net at the root, with 1.47 ns of latency, so it was taken out.
The clock tree stage now moves each macro's clock pin from its last-level net
to the net that feeds that net's buffer, which clocks it one buffer ahead of
its neighbours. The run after the change also took up a newer RTL, so the
figures below mix the two effects.

======================================= ============ ============
figure                                  before       after
======================================= ============ ============
macro clock pins moved up               0            24
hold buffers, clock tree stage          6,818        5,094
hold buffers, global route stage        4,760        3,960
routed hold WNS                         -39.0 ps     -51.1 ps
worst routed hold end                   SRAM input   input port
routed setup WNS                        -107.3 ps    -145.4 ps
routed setup TNS                        -5.3 ns      -8.6 ns
======================================= ============ ============

No macro input is among the ten worst hold ends after the change. The worst
are now request inputs into ``u_intake.g_entry[0].operand_q``, whose budget
counts from the mean clock arrival while these registers are clocked later.
The setup change comes from other paths (the worst is
``u_collide.held_bits[0]`` to ``u_linetags.set_pending_overlap``), which move
from run to run by a few tens of ps.

What is open
------------

- Setup: the paths above are logic depth in the RTL. The estimate of
  synthesis already misses by 489 ps.
- Hold: about 50 ps at request inputs after extraction, where repair saw
  estimates. The intake's entry registers are clocked about 48 ps after the
  mean arrival that the port budgets count from. A hold margin of 50 ps at
  the repair before detailed routing added about 2,300 hold buffers and left
  the worst end at -50.5 ps, so it was taken out; a repair on the extracted
  layout is still missing. Hold is timed at SS only; the FF corner is not
  loaded yet.
- Global-route overflow is not reported by the router; the detailed route
  closed without violations.
- No fill, GDS or extraction for sign-off yet.
