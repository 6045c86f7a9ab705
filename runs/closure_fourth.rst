Fourth closure runs
===================

Runs 27 to 31 start from the flow of release 1.1 (commit 9cc1ef2 builds
the same layout: after the routed repair -31.9 ps, -0.88 ns, 125 ends,
as in ``release_1_1.rst``). They test the router's own repair pricing,
estimates from the extraction rules throughout, and synthesis for speed. Each ran in a clone of
its own at four or six threads, beside the constraint audit below. The
branches that held them were local and are not kept, so each change is
written out here.

Figures are the flow's own at SS in func mode after the routed repair,
with both corners loaded (``setup.rpt``), and a read of the same layout
with the SS views alone, as the sign-off loads them ("one corner").
Release 1.1 reads -22.5 ps at one corner and -34.7 ps at sign-off, so the
sign-off has read about 12 ps below the one-corner figure. The clock
figures come from ``make clock-report`` in each clone.

The changes
-----------

============ ==================================================================
run          change against release 1.1's flow
============ ==================================================================
27           repairs from placement on priced for speed: area at 20 times the
             router's default price, ends within reach closed where the worst
             end stays missed, and long late nets given wider wires from M4 up
             (a hook sourced in ``flow/place.tcl``, kept in the database)
28           run 27 with every estimate before routing taken from the
             extraction rules (a hook after each ``setRC.tcl`` in placement,
             stitching, the tree stage, global route and the clock report's
             estimate)
29           run 28 with each SRAM tap chain started at the tapped driver
             (the change of run 24)
30           the area price and the closing of ends within reach in the
             routed repair alone, on release 1.1's routed layout
============ ==================================================================

The reason for run 27 was the router's own report on release 1.1's
placement and routed repairs (RSZ-9933): with 29,000 um2 of the core
free, it valued 1% of the period at only 1.2 to 2.6% of area and stopped.
Cells cover about a quarter of the core, so area is cheap here. The
bitmap read and address paths carried 120 to 210 ps of wire over 260 to
410 um (``closure_second.rst``), which wider wires shorten. Run 28 tests
whether the extraction rules' estimates, which met the 15 ps estimate aim
in run 15 but lost setup, do better once the repairs close what is within
reach instead of spending on the worst end alone.

Results
-------

==================================== ========== ========== ========== ========== ==========
figure                               release    run 27     run 28     run 29     run 30
                                     1.1 flow
==================================== ========== ========== ========== ========== ==========
placement repair, WNS ps             -185.1     -138.8     -143.5     (run 28)   (1.1)
tree stage, WNS ps (estimated)       -72.4      -87.4      -104.3     -92.3      (1.1)
after routed repair, WNS ps          -31.9      -54.4      -32.5      -34.6      -34.7
after routed repair, TNS ns          -0.88      -0.72      -1.33      -0.60      -0.41
after routed repair, ends            125        32         114        57         58
one corner, WNS ps                   -22.5      -47.7      -47.1      -51.1      -25.2
routed register skew, SS / FF ps     56.1/35.6  92.0/62.1  89.8/54.6  57.2/42.7  (1.1)
estimate against routed, SS / FF ps  34.0/22.8  22.0/15.5  13.8/9.0   13.9/9.0   (1.1)
hold buffers                         27,125     29,241     24,534     23,942     27,125
logic cells, final layout            184,042    196,154    185,643    185,257    184,237
==================================== ========== ========== ========== ========== ==========

Runs 28 and 29 meet the 15 ps estimate aim at both corners, and run 29
also brings the skew back to release 1.1's and cuts 3,200 hold buffers
(15,399 on scan paths, 4,349 on ports, 3,733 on other registers and 461
on SRAM inputs). Run 27 closes the bitmap read paths: at one corner
``u_collide.cl_dword_mask`` ends at +0.03 ps, where release 1.1 has -20.1
ps. None of the runs is taken, because each leaves the worst setup slack
further from closure. Run 30 halves the missing ends and the total
slack, but its worst end is 2.7 ps worse.

Why the worst slack moved
-------------------------

In every run the worst end is still a request input into
``u_intake.head_q``. Its input budget counts from the port reference
register's late clock, and the path is captured by the head register's
early clock. What changed is where the tree put the head register:

============ =============== =============== ========== ============
run          reference clock head_q clock    head_q     one corner
             (late) ps       (early) ps      early by   WNS ps
============ =============== =============== ========== ============
release 1.1  430.7           400.0           30.7       -22.5
27           420.2           364.0           56.2       -47.7
28           436.8           356.8           80.0       -47.1
29           437.8           357.2           80.6       -51.1
============ =============== =============== ========== ============

The head register cannot simply be clocked later. In run 29 the paths
that it launches end at -16.4 ps (bitmap 3's address) and at 0.0 ps
(``u_intake.ready_q``, ``rl_line_n_q``), because each repair takes the
paths on both sides down to what it can reach. The two sides together
miss by about 67 ps in run 29 and by about 37 ps in release 1.1
(-22.5 ps in, -14.1 ps out, at one corner). The
tree builder's placement of the head subtree therefore decides which
side fails, and release 1.1's tree happens to split the miss best. This
is the register stage that ``closure_second.rst`` calls for, and no
setting of the tree or the repair found here replaces it.

The residency gate's subtree is what raises the skew in runs 27 and 28
(routed 452.8 ps against a register mean of 395.8 ps in run 28). Its
output drives the tap chains of the residency macros, and with the first
tap buffer half a stretch out that wire loads the gate. Starting each
chain at the driver (run 29) brought the subtree to 421.2 ps and the skew
to 57.2 ps, as it did in run 24.

Synthesis for speed (run 31)
----------------------------

Synthesis reports on release 1.1's netlist that its estimate of the
layout misses the clock by 19 ps (2.1%) and that more effort or a goal
of speed may meet such a miss (``tools/log_excerpts.rst``). At high effort
it built again, rated that build 7.1% worse and kept the one of medium
effort, so the netlist came out identical to release 1.1's. With a goal of
speed it kept a build for a period of its own: 128,855 cells (3,305 more),
an estimated period of 863 ps. The layout of that netlist, on release
1.1's flow (run 31), ended much further from closure:

=================================== ============== ===============
figure                              release 1.1    run 31
=================================== ============== ===============
placement repair, WNS ps            -185.1         -354.0
tree stage, WNS ps (estimated)      -72.4          -160.8
after the hold ECO, WNS ps          -58.3          -135.3
after routed repair, WNS / TNS      -31.9 / -0.88  -90.7 / -26.04
after routed repair, ends           125            947
=================================== ============== ===============

Its worst paths run from ``u_collide.held_bits`` back into ``held_bits``
and on to ``u_linetags.set_pending_overlap``, a loop that the speed build
laid out deeper than the balanced one. Synthesis keeps its default goal
and effort.

Constraint audit
----------------

The sign-off's constraint audit (``sdc``, ``exceptions``, ``clocks``,
``constrained``) was run again with ``--only`` on the final layout of
9cc1ef2, started 18:07 UTC with no other run on the machine for its first
minutes. Its timer sessions at each corner took 15 minutes, and the audit
proper began at 18:22, one timer thread a mode at SS. Runs 27 to 31 and
their clock reports shared the machine with it for parts of the time.

========== ================ ================ ================================
mode       first pass ends  second pass ends pace, ports a minute
========== ================ ================ ================================
func       19:47            21:23            about 20 with 12 layout threads
                                             beside it, 32 to 87 otherwise
shift      before 19:47     before 21:15     about the same
========== ================ ================ ================================

The run ended after 11,757 s with no command stalled. Its verdicts::

  PASS  exceptions   3 of 3 items passed, 11753 s
  OPEN  constrained  18 of 19 items passed, 11754 s
          fail crossings/func: clk to ring_clk: no bound on the paths to u_ring.u_ready_sync.stage1_q$_DFF_P_/SI
  PASS  clocks       16 of 16 items passed, 11754 s
  PASS  sdc          21 of 21 items passed, 11757 s

The audit therefore serves this design when it is given about 3.3 hours,
and its rows are no longer ``tool:`` rows. The one failure is the
design's own. The stitching starts chain 15 on ``scan_in[15]`` and its
port buffer straight into the scan input of the ring clock's ready
synchronizer, whose first stage is clocked by ``ring_clk``. The scan
input ports are timed on ``clk``, and the functional constraints made
them a false path, which overrides the one-period bound that
``constraints/crossings.tcl`` puts on every path from ``clk`` to
``ring_clk``. The mend is to give the scan inputs that bound for setup
in the functional constraints and to cut only their hold.

The early sign-off runs the same checks on a placed design in under five
minutes. On the placed design that CI used it had passed, because the
chains are stitched after placement. On the stitched design it shows the
failure without the mend and passes with it:

============================= ============================== ==============
early sign-off, stitched      constrained                    sdc, exceptions
============================= ============================== ==============
functional constraints as is  18 of 19 (the crossing above)  pass
with the mend                 19 of 19                       pass
============================= ============================== ==============

The constraints are read by every layout stage, and the mend moved the
layout: the tree stage read -78.4 ps against -72.4 ps, and the detailed
route left one short, after which the extraction of the hold ECO
found the two nets touching and stopped (RCX-0577). The mend is therefore
not in the flow yet, and ``iau:constrained`` stays open with it written
in its row. Two more detailed route calls, each from the last one's
wires, left the same short on M6 between ``_030408_`` and ``net36032``
at (170.49, 100.61) um, so the cause lies in the placement or the global
route of that spot and was not found in the session. CI's early run now takes the stitched design and reports the
item as open. ``make constraint-check``, the timer's own constraint
checks that stood in for the audit, passed the layout with the unbounded
crossing, so it was no substitute for this rule.

A second mend keeps the layout. Chain 15 starts on a ``ring_clk``
register, so in commit 006a6fa the functional constraints time
``scan_in[15]`` against ``ring_clk``, as the shift constraints already
did, and keep the false path on all scan inputs. The path from
``scan_in[15]`` then stays inside ``ring_clk`` and crosses no clock, and
no timed path changes for the layout stages: the synthesized netlist, the
placement and the stitched design came out byte for byte as before (same
checksums). The early sign-off on the stitched design passed 20 of 20
constrained items (5 min 22 s), and the two constrained rows left
``signoff/pending``.
