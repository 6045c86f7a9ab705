Release 1.0
===========

Release 1.0 is the layout of commit 6268997 (6268997746a4868eaa98720af7f12559b03d2d67).
It was built and judged by one ``make signoff`` in a fresh clone with an
empty build folder, started at 21:59:03 UTC on 2026-12-21 and ended
at 23:49:18 UTC (1 h 50 min 15 s). A clean-clone run of CI (``.ci/run`` with an empty
HOME) on the same commit passed in 33 min 48 s while the release ran.

Flow
----

=========================================== ==========================================
figure                                      release 1.0
=========================================== ==========================================
synthesized cells                           125,550 (27,321 registers)
setup at SS, clock tree stage (estimated)   -72.4 ps, SLVT 15.1% after the give-back
setup at SS, global route                   -42.7 ps, SLVT 14.1%
setup at SS, routed, before the hold ECO    -59.2 ps, -8.10 ns, 689 ends
hold, routed, before the hold ECO           -2.6 ps at SS, +1.0 ps at FF
setup at SS after the hold ECO              -58.3 ps, -8.26 ns, 687 ends
hold after the hold ECO                     +23.4 ps at SS, +7.7 ps at FF
cells added by the hold ECO                 7,391
router violations                           0 (route, ECO and fill)
final layout                                183,764 logic cells, 16,756 taps, 139,616
                                            decaps, 149,153 fillers, 24 macros
=========================================== ==========================================

The SRAM clock taps of the tree stage ended with the worst macro 111.5 ps
off its aim on the estimated tree (``g_bitmap[3]``, late).

Project reports
---------------

Each report ran once more on a copy broken on purpose and failed there, as
it must.

================================ ============================================================
report                           release 1.0
================================ ============================================================
final equivalence                EQUIVALENT with ``scan_en`` at 0
Vt mix                           PASS, SLVT 13.07%, LVT 27.73%, RVT 59.20% of 183,764
clock report, SS                 PASS, ``clk`` 392.0 / 412.6 / 448.1 ps, skew 56.1 ps; worst
                                 port register +35.5 ps (response) against 45 ps
clock report, FF                 PASS, ``clk`` 229.4 / 245.8 / 265.0 ps, skew 35.6 ps; worst
                                 port register +19.1 ps (request)
routed against estimated tree    worst subtree -33.9 ps at SS, -22.7 ps at FF (aim 15 ps)
hold buffers                     27,125: scan 15,450, port 6,658, register 4,638, SRAM 379
idle power (TT, gate level)      PASS, 6.941 of 63.123 mW, 11.00% (limit 15%)
hand-off LEF                     PASS, 4,294 pins, 4,656 shapes, free M6 and M7 tracks open
hand-off Liberty                 PASS at SS, TT and FF within 2 ps of the flat run
hand-off GDS                     PASS, top cell ``iau``, 396 masters, 489,313 instances
four-state check                 XCHECK PASS
scan shift                       SCAN SHIFT PASS, 16 chains of 1,707 to 1,708 flops
known-risk report                written (``build/flow/reports/risks/``)
rule report (by hand)            0.0 um, 0 shapes, 0 cells, 56 trunk nets, on the routed
                                 DEF and on the final DEF
================================ ============================================================

The rule report is not part of ``make signoff``. It was run by hand in the
release clone, as ``make rule-report-routed`` on the routed DEF and with
``flow/rule_report.py`` on the final DEF, and both read 0, 0, 0.

Sign-off
--------

``signoff run signoff/iau.toml -j 4 --record``:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 39 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 91 s
  PASS  structure    7 of 7 items passed, 100 s
  PASS  design       14 of 14 items passed, 119 s
  PASS  grid         7 of 7 items passed, 188 s
  PASS  crossings    9 of 9 items passed, 250 s
  PASS  bench        16 of 16 items passed, 271 s
  PASS  coverage     3 of 3 items passed, 630 s
  PASS  equiv        6 of 6 items passed, 812 s
  PASS  rtl          7 of 7 items passed, 1101 s
  PASS  lvs          7 of 7 items passed, 1122 s
  PASS  macros       11 of 11 items passed, 1212 s
  PASS  power        4 of 4 items passed, 1491 s
  PASS  electrical   13 of 13 items passed, 1725 s
  PASS  parasitics   3 of 3 items passed, 1729 s
  OPEN  slack        35 of 36 items passed, 1734 s
          fail setup/func/SS: -0.048584 ns (at least 0), u_intake.head_q[351]$_DFFE_PP_/QN to u_intake.head_q[64]$_DFFE_PP_/D; 325 of 61422 endpoints miss, by 3.975 ns in all
  PASS  corners      11 of 11 items passed, 1735 s
  PASS  gatesim      24 of 24 items passed, 2019 s
  PASS  ir           2 of 2 items passed, 2064 s
  PASS  drc          3 of 3 items passed, 4509 s
  PASS  mutants      2 of 2 items passed, 4648 s
  OPEN  sdc          0 of 1 items passed, 5025 s
  OPEN  exceptions   0 of 1 items passed, 5025 s
  OPEN  clocks       0 of 1 items passed, 5025 s
  OPEN  constrained  0 of 1 items passed, 5025 s
  PASS  routing      6 of 6 items passed, 5742 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN iau (not signed off): 23 passed; open: slack, clocks, sdc,
  constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, ...

The two worst setup paths at SS:

- ``u_intake.head_q[351]`` to ``u_intake.head_q[64]``, -48.6 ps: the TM
  logic that decides ``beat_leave``, which loads every head bit.
- ``u_residency.g_bitmap[0]`` read data to ``u_collide.cl_dword_mask``,
  -41.3 ps: the residency bit's spread to the dword masks. The macro's
  timing is its typical view, so this figure is an estimate.

First release run
-----------------

The same command on f1a45e9, an hour earlier, found two faults that the
flow had hidden, and its figures led to 6268997:

- Setup repair in the clock tree stage took 9 of the 16 scan input
  buffers out, because scan paths carry no timing while ``scan_en`` is
  held low. The sign-off's ``electrical`` check failed on 9 unbuffered
  scan inputs.
- The functional constraints make the scan ports false paths, and reading
  the shift constraints over them in the same session left those paths
  false, so neither shift-mode hold repair ever saw the scan inputs. The
  sign-off's ``slack`` check found shift hold 82.3 ps short at SS on 9 ends.
- The supply drop (1.01% and 1.22%) and the slew of the clock gates' scan
  enables passed, so their rows in ``signoff/pending`` failed as rows with
  nothing under them.

Its setup figure was -62.9 ps at SS on 839 ends. Its sign-off was stopped
during the constraint audit, about 35 minutes in, to free memory for the
second run.

What did not run
----------------

- The sign-off's constraint audit (``sdc``, ``exceptions``, ``clocks``,
  ``constrained``) did not finish. It searches the paths of every port
  group twice, before and after the exceptions, in one timer thread a mode,
  and passed about 40 ports a minute: after 55 minutes it had checked 3,006
  of the 4,294 ports of its first pass in func mode and 3,079 in shift mode,
  so both passes need about 3.5 hours a mode. It was stopped so that the
  run could end in the session, and its four checks count as failed. They
  are ``tool:`` rows in ``signoff/pending``. ``make constraint-check``, the
  timer's own constraint checks on the final layout in each mode, was
  written after the run and stands in: on the release build it passes in
  func mode (18 expected findings: the scan inputs of the first flop of
  each chain, which are false paths in func mode, and the core reset's port
  and synchronizer) and in shift mode, and fails on a copy of the
  constraints without the input delay of ``req_valid``.
- The rule report and the layout picture (``runs/release_1_0.png``, from
  ``make picture-eco``) were made by hand in the release clone after the
  reports, and are not part of ``make signoff``.
- The project reports all passed (exit 0), and each broken copy failed.
