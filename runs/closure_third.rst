Third closure runs
==================

Runs 21 to 26 start from release 1.1 (commit d79074b, ``release_1_1.rst``),
whose sign-off missed setup at SS by 34.7 ps on 106 ends. Its failing ends
fall in three groups:

============================================================ ====== ==========
launch to capture                                            ends   worst ps
============================================================ ====== ==========
``req_rid`` to ``u_intake.head_q`` and ``spare_q``           28     -34.7
bitmap ``rd_out`` to ``u_collide.cl_dword_mask`` and others  59     -26.1
``u_collide.held_bits`` to ``u_issue``, ``u_linetags``       6      -21.3
============================================================ ====== ==========

Figures below are the flow's own at SS in func mode: ``setup.rpt`` after the
routed repair (both corners loaded), and ``flow/clock_report.tcl`` on the
layout after the routed repair. Each run had a folder of its own at eight
threads, with two runs at a time.

Input register and TR stage (runs 21 to 23)
-------------------------------------------

The request inputs reach ``u_intake.head_q`` through the resource table's
32-way read and the carry of each lane's low tile bits, after a 360 ps input
budget. The sign-off counts the reference register's late clock against
the head register's early one and gives no credit for the shared clock
path, so these ends miss by up to 17 ps more than in the flow. The register
stage that this calls for was tried on branch ``rtl-tr``, which was not kept:

- every accepted beat goes into a plain input register, so the request
  inputs drive flip-flops only
- in a new TR stage the table is read for that beat and each lane's global
  tile, count check, overflow and faults are finished into the head and
  spare registers, so TM starts from finished tiles and candidates
- the collision unit forms each line's dword mask and needed bit from
  registers and applies the line's residency bit last

Hit latency grows by one cycle. On the branch the bench passes all twelve
runs with the latency law moved to 9 + (G - 1) + (P - 1), with 8 atomics a
cycle and a worst workload latency of 10 cycles. Coverage was 99.42% of lines
and 97.91% of branches, and 28 of 30 mutants were caught (13, 27 and 92
survive, as on main). A review of the change (rows R3-1 to R3-11 on the branch)
found no lost, doubled or reordered beat. It found that beats whose groups
and passes add up to 4 met the 10-cycle requirement before and miss it with
the change, and that the replay bound of R2-3 already failed for beats of
several passes (R3-1 on main).

The targeted paths closed: the request inputs ended on the input register
with slack to spare, and the worst address path into bitmap 3 came to +49.2
ps (0.0 ps in release 1.1). The layouts as a whole ended further from
closure than release 1.1 with the same flow:

============================ ================ ========== ========================================== ==============
run                          placement repair tree stage after routed repair (WNS ps, TNS ns, ends) routed skew ps
============================ ================ ========== ========================================== ==============
release 1.1                  -168.1           -72.4      -31.9, -0.88, 125                          56.1
21: TR, residency bit last   -341.9           -156.8     -86.1, -17.9, 740                          103.9
22: 21 with taps of run 24   -341.9           -154.7     -90.5, -15.2, 677                          56.3
23: TR alone, taps of run 24 -307.6           -128.9     -68.7, -12.6, 677                          76.0
============================ ================ ========== ========================================== ==============

The losses came from cones that the change does not touch. From
``u_collide.held_bits`` to ``u_linetags.set_pending_overlap`` the logic
took 845 to 883 ps against 780 ps in release 1.1, and in the ALU lanes
``result_new`` and ``ex2_value`` registers stood 100 to 132 um apart
against 13 to 70 um. The placement repair began 44 to 73 ps worse and
stopped early on its own reckoning (RSZ-9960 in ``place.log``), and in run
21 the residency gate's subtree was routed 62 ps after the register mean
(next section). The change stays on the branch, and main keeps the RTL of
release 1.1.

SRAM tap chains (runs 22, 24 and 26)
------------------------------------

In run 21 the three taps on the residency gate's output each hung a wire to
its first buffer, placed half a stretch out, on that net. The gate's output
came 22 ps later than in release 1.1 and its subtree was routed at 493.8 ps
against a register mean of 431.8 ps. With the first buffer of each chain at
the tapped driver (run 22), the subtree came to 450.3 ps against a mean of
432.7 ps, and the routed skew fell from 103.9 to 56.3 ps.

On release 1.1's RTL and placement (run 24) the change alone gave:

==================================== ============= ============= =============
figure                               release 1.1   run 24        run 26
==================================== ============= ============= =============
routed register skew, SS             56.1 ps       47.2 ps       51.5 ps
routed against estimate, worst       34.0 ps       33.2 ps       32.5 ps
after routed repair, WNS ps / TNS ns -31.9 / -0.88 -33.3 / -1.43 -33.2 / -4.68
ends missing after routed repair     125           161           454
hold buffers (clock report)          27,125        29,056        27,484
hold buffers on SRAM inputs          379           1,112         1,077
==================================== ============= ============= =============

Run 26 also put the last buffer half a stretch short of the macro, so that
the far macros' last wire is shorter. Bitmap 3 was still clocked 70.1 ps
after the register mean at the tree stage (89.8 in run 24, 61.5 in release
1.1), and TNS was three times worse, so it was not taken. The skew moved
toward the 45 ps aim, and the extra hold buffers sit on the inputs of the
late far residency macros.

Sign-off of run 24's flow
-------------------------

Run 24's change (commit 3c2b0d4) went through one ``make signoff`` in a
clean clone with an empty build folder, as a release candidate. The flow
repeated run 24 exactly (after the routed repair -33.3 ps, -1.43 ns, 161
ends; hold +21.4 ps). Every check but slack and the constraint audit
passed, as in release 1.1, and so did the project's own reports (SLVT
10.19% of 185,497 cells, idle ratio 10.94%, port skew). Setup at SS read:

================================================ ============= =============
sign-off, setup at SS, func mode                 release 1.1   candidate
================================================ ============= =============
worst slack                                      -34.7 ps      -42.1 ps
ends missing                                     106           171
total negative slack                             -0.99 ns      -1.49 ns
``req_rid`` to ``u_intake.head_q``, ``spare_q``  -34.7 ps (28) -42.1 ps (49)
bitmap ``rd_out`` to ``u_collide.cl_dword_mask`` -26.1 ps (59) -21.2 ps (67)
``u_collide.held_bits`` to ``u_issue``           -21.3 ps      -11.4 ps
================================================ ============= =============

The residency cones gained what the tree promised, but the request inputs,
whose budgets follow the clock's latency at the intake registers, lost 7.4
ps, and the worst slack and the count of failing ends grew. The change was
reverted (commit 9cc1ef2) and release 1.1 stands; its flow is again the
flow of ``main``.

Tree on extraction-rule estimates (run 25)
------------------------------------------

Run 15 estimated every wire from the extraction rules, and its repairs then
ended further from closure. Run 25 built the tree and aimed the SRAM taps
on the rules alone, through the hook ``tools/hooks/tree_estimates.tcl`` in
the run's own copy, and went back to the platform's values for every repair.
The builder reported 366.6 to 396.0 ps (skew 29.4 ps). After the hold ECO
setup stood at -141.7 ps and -55.7 ns on 1,324 ends, and the routed repair
brought it to -23.4 ps and -1.90 ns on 282 ends. The routed skew was 68.1
ps, the routed subtree means lay up to 21.9 ps off the rules' estimate
(26.1 ps off the platform's), and the layout had 32,043 hold buffers. It
was not taken.

Constraint audit alone
----------------------

The sign-off's constraint audit (``sdc``, ``exceptions``, ``clocks``,
``constrained``) was run with ``--only`` and nothing else on the machine
(15 cores), on the final layout that ``make gds`` built for commit 9cc1ef2,
whose flow is release 1.1's. Extraction and the timing sessions at each
corner took 15 minutes; the audit, one timer thread a mode at SS, started at 14:20 UTC and
was stopped at 17:02 when the session ended:

====== ================== =================== ==========================
mode   first pass (ports) second pass (ports) rate, ports a minute
====== ================== =================== ==========================
func   4,287 of 4,287     2,864 of 4,287      47 first, 26 second
shift  4,286 of 4,286     3,228 of 4,286      47 first, 30 second
====== ================== =================== ==========================

No command stalled: the audit's table grew port by port throughout. Its
first pass took about 90 minutes a mode and the second, after the
exceptions, goes at about half that pace, so a mode needs about 4
hours. Its four checks stay open as ``tool:`` rows, and ``make
constraint-check`` stands in. The placed design's early sign-off runs the
same checks in about 4 minutes in CI and passes them.

What was not run
----------------

No run on the branch went past the routed repair, so none of runs 21 to 23
has a sign-off, a scan shift simulation or an equivalence check of its
layout. Runs 25 and 26 stopped at the routed repair as well; only run 24's
flow went on to a sign-off, and was not taken.
