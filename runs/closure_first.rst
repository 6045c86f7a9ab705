First closure runs
==================

Runs 6 to 10 take the frozen RTL of 70ef900 through the layout again, with
the clock tree, setup repair, scan inputs and power grid changed. The
release run (``release_1_0.rst``) is the layout of the flow as these runs
left it. Run 5 of
the first full pass (``full_pass_first.rst``) is the starting point. All
figures are at SS in func mode with extracted wires unless a line says
otherwise. Runs 6 to 8 were trial builds in folders of their own; runs 9
and 10 ran in the project's build folder.

Where the skew came from
------------------------

The latency breakdown of run 5 was first written with ``flow/clock_report.tcl``
(subtree table added for this), once on the clock tree stage's database with
placement-estimated wires and once on the final layout with its SPEF. The
tree builder itself reported 33.9 ps of skew (418.0 to 451.9 ps),
but the estimated report of the same stage's output, taken after the steps
that follow the build, read 106.1 ps, and routing added little to that:

========================== ======= ======= ======= =======
run 5, ``clk`` registers   min ps  mean ps max ps  skew ps
========================== ======= ======= ======= =======
built tree, estimated      409.8   423.0   515.9   106.1
final layout, extracted    378.8   405.5   498.0   119.1
========================== ======= ======= ======= =======

A copy of the clock tree stage with a probe after each step, on run 5's
scan netlist, located the jump. The probe read both corners at once, so its
absolute figures are lower than the report's, but the steps compare:

====================================== ======== ==================
step                                   skew ps  worst setup ps
====================================== ======== ==================
tree built                             35.2     -383.0 (no repair)
setup repair                           35.2     -223.4
SRAM clock pins moved one level up     92.9     -255.1
====================================== ======== ==================

Each SRAM clock pin is 25 fF, and hanging 24 of them on nets one level up
slowed the subtrees below those nets by up to 58 ps. The estimate was not
the culprit: per subtree the routed mean lay 15 to 25 ps below the
estimate, nearly evenly. The rest of the spread was in the subtrees of the
residency and data gates, whose registers lie on both sides of an SRAM
column.

Fixes
-----

- The SRAM clock pins come off the clock before the tree is built, so the
  tree sees registers and gates only. Each macro then gets a chain of
  buffers of its own (``BUFx8``, one for each 100 um), tapped from the tree
  of its domain where the arrival is 50 ps, the macros' hold, ahead of the
  register mean. The eight residency macros tap the residency gate's
  subtree. Four rounds measure each macro's clock and retake the tap with
  the delay that they measured.
- Hold repair may use the platform's delay cells (``HB1xp67`` to
  ``HB4xp67``, RVT), which the platform's list of barred cells otherwise
  keeps out.
- Setup repair from the tree on may use SLVT. The repair before routing
  sizes every cell together and took 23% of the cells to SLVT, so a pass
  after each repair gives cells whose setup slack, and that of the drivers
  of their inputs, exceeds a falling margin (60 down to 6 ps) back to LVT,
  and returns any that then sit on a failing path.
- Each ``scan_in`` port gets a buffer at its pin when the chains are
  stitched, so that shift-mode hold repair has a net of its own to pad.
- The scan enable tree is repaired again, with a 20% slew margin, after the
  root gates move to their sinks' centroids, and the slew repair of the
  hold ECO keeps a 5% margin.
- The clock tree stage stops if a port register lies outside the port
  skew limit on the estimated tree (DR-11), and reports the worst of each
  interface.
- The power grid is built from the macro placement (``grid_ir.rst``).

Trials that did not pay
-----------------------

- The line port's gate (``u_core.u_linebuf.u_port_gate``), whose enable was
  run 5's worst end at -218.5 ps, was moved to the last level of its
  subtree as 39 copies on the same enable. The copies' clock came 100 ps
  later, but the enable's new fanout across the line buffer cost as much:
  setup repair ended at -236.5 ps against -223.4 ps without the move.
- SLVT allowed only in a second repair limited to failing paths
  (``-few_cells``): the repair judged the target out of reach at -273 ps
  and changed nothing, so run 7 had no SLVT and reached -196.7 ps at global
  route.
- Power recovery in the repair (``-recover_power 100``) after a repair with
  SLVT changed no cell, so run 8 kept 25.1% SLVT.
- Runs 9 and 10 clocked each residency macro through its own copy of the
  residency gate, tapped from the ungated tree, which let every macro reach
  its aim. The routed equivalence of run 9 then found no relation between
  the registers within its 20 minutes (INCONCLUSIVE, exit 2). The same
  netlist with the eight copies taken out and the macros put back on the
  gate's own output was proved equal in 6 minutes, so the copies went and
  the residency macros tap the gate's subtree. On run 10's scan netlist
  that left two of the eight late (``g_bitmap[3]`` +61.5 ps and
  ``g_counter[3]`` +40.4 ps from the register mean, estimated), because the
  gate lies 250 um from them.
- The first form of the give-back pass judged each cell by its own slack
  alone. At global route in run 9 it took worst slack from -109.9 to
  -131.4 ps, because the LVT twins load the critical drivers of their inputs
  differently. With the drivers' slack judged too, the same pass on run 8's
  global route took SLVT from 24.2% to 17.2% for 0.2 ps.

Results
-------

======= =============================================== ======== ========= ======= ======== =========
run     change                                          groute   route     route   SLVT     skew
                                                        WNS ps   WNS ps    TNS ns  share    routed ps
======= =============================================== ======== ========= ======= ======== =========
5       first full pass                                 n/a      -219.3    -311.4  0        119.1
6       SRAM taps (first form), delay cells, SLVT       -138.9   -101.9    -58.2   23.0%    59.1
7       SLVT only for failing paths                     -196.7   not run   not run 0        not run
8       SLVT with power recovery                        -82.4    not run   not run 25.1%    not run
9       give-back pass, new grid, port window           -131.4   -95.7     -17.2   13.8%    not read
10      give-back judging the drivers too               -81.2    -78.6     -13.9   16.2%    not read
======= =============================================== ======== ========= ======= ======== =========

Route figures are before the hold ECO. After it, run 9 read -98.5 ps and
run 10 -89.4 ps, with hold met at +22.3 and +23.1 ps at SS and +7.8 and
+6.9 ps at FF. The ECO cost run 10 10.8 ps of setup.

Hold buffers: run 5 had 35,045 in all (23,693 from the tree and global
route, 11,383 in the ECO). Run 10 had 8,306 after the tree, 17,851 after
global route and 26,113 in the final layout. At global route most went on
the request inputs into the intake's entry registers (worst -40.9 ps
before repair in run 9), whose input budget gives hold no room, and on the
scan inputs of the flops. The ECO of run 9, with a 5 ps margin, added
10,398 delay cells for 8 ends that missed; with 2 ps, run 10's ECO added
8,273 cells.

The worst ends left after the tree stage of runs 8 to 10 were the park
decision into ``u_issue.next_last`` and, after global route, the address
of the far bitmap macro ``u_residency.g_bitmap[3]`` (-80.4 ps in run 10),
whose clock comes late; the release record lists the routed paths.

Run 9's routed equivalence with the gate copies, described above, was run
by hand with ``make equivalence-route`` on a copy of its routed database,
and once more with the copies taken out of the netlist by a script. Runs 6
to 10 had no sign-off run of their own.
