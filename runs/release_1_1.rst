Release 1.1
===========

Release 1.1 is the layout of commit d79074b (d79074b0e4edfd104228dfb71270325972454269).
It was built and judged by one ``make signoff`` in a fresh clone with an
empty build folder, started at 01:58:01 UTC on 2026-12-22 and ended
at 04:21:54 UTC (2 h 23 min 52 s). A clean-clone run of CI (``.ci/run`` with an empty
HOME) on the same commit passed in 41 min 41 s while the release ran.

The flow differs from release 1.0 in one stage: setup is repaired on the
extracted layout after the hold ECO (``flow/eco_setup.tcl``,
``runs/closure_second.rst``). Every stage before it gave release 1.0's
figures again.

Flow
----

=========================================== ==========================================
figure                                      release 1.1
=========================================== ==========================================
synthesized cells                           125,550
setup at SS, clock tree stage (estimated)   -72.4 ps, SLVT 15.1% after the give-back
setup at SS, global route                   -42.7 ps, SLVT 14.1%
setup at SS, routed, before the hold ECO    -59.2 ps, -8.10 ns, 689 ends
hold, routed, before the hold ECO           -2.6 ps at SS, +1.0 ps at FF
setup at SS after the hold ECO              -58.3 ps, -8.26 ns, 687 ends
hold after the hold ECO                     +23.4 ps at SS, +7.7 ps at FF
cells added by the hold ECO                 7,391
setup at SS after the routed repair         -31.9 ps, -0.88 ns, 125 ends (three rounds kept)
hold after the routed repair                +19.3 ps at SS, +5.8 ps at FF, in both modes
SLVT after the routed repair                13.28%, 9.79% after the give-back
router violations                           0 (route and hold ECO); none found on the
                                            repaired layout by the router's check in run 18
final layout                                184,042 logic cells, 16,756 taps, 139,528
                                            decaps, 149,178 fillers, 24 macros
=========================================== ==========================================

Project reports
---------------

Each report ran once more on a copy broken on purpose and failed there, as
it must.

================================ ============================================================
report                           release 1.1
================================ ============================================================
final equivalence                EQUIVALENT with ``scan_en`` at 0
Vt mix                           PASS, SLVT 9.78%, LVT 31.09%, RVT 59.12% of 184,042
clock report, SS                 PASS, ``clk`` 392.0 / 412.6 / 448.1 ps, skew 56.1 ps; worst
                                 port register +35.5 ps (response) against 45 ps
clock report, FF                 PASS, ``clk`` 229.4 / 245.8 / 265.0 ps, skew 35.6 ps; worst
                                 port register +19.1 ps (request)
routed against estimated tree    worst subtree -34.0 ps at SS, -22.8 ps at FF (aim 15 ps)
hold buffers                     27,125: scan 15,450, port 6,658, register 4,638, SRAM 379
idle power (TT, gate level)      PASS, 6.898 of 63.029 mW, 10.94% (limit 15%)
hand-off LEF                     PASS, 4,294 pins, 4,656 shapes, free M6 and M7 tracks open
hand-off Liberty                 PASS at SS, TT and FF within 2 ps of the flat run
hand-off GDS                     PASS, top cell ``iau``, 396 masters, 489,528 instances
four-state check                 XCHECK PASS
scan shift                       SCAN SHIFT PASS, 16 chains of 1,707 to 1,708 flops
constraint check                 PASS in func and in shift mode; fails on constraints
                                 without ``req_valid``'s input delay
known-risk report                written (``build/flow/reports/risks/``)
================================ ============================================================

The clock tree is release 1.0's: the routed repair leaves the clock cells
as they are, so the clock figures are the same.

Sign-off
--------

``signoff run signoff/iau.toml -j 4 --record``:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 52 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 130 s
          note: latches that are listed: 1
  PASS  design       14 of 14 items passed, 153 s
  PASS  placement    4 of 4 items passed, 182 s
  PASS  grid         7 of 7 items passed, 229 s
  PASS  coverage     3 of 3 items passed, 326 s
  PASS  crossings    9 of 9 items passed, 359 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  equiv        6 of 6 items passed, 784 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  bench        16 of 16 items passed, 817 s
  PASS  macros       11 of 11 items passed, 1407 s
  PASS  lvs          7 of 7 items passed, 1449 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  rtl          7 of 7 items passed, 1481 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
          note: not a full proof: 3 of 88946 compare points rest on 20000 random cycles (u_residency.read_job_q[2], u_residency.read_job_q[3], u_residency.read_job_q[4])
  PASS  electrical   13 of 13 items passed, 1968 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 1972 s
  OPEN  slack        35 of 36 items passed, 1976 s
          fail setup/func/SS: -0.034683 ns (at least 0), req_rid[4] to u_intake.head_q[179]$_DFFE_PP_/D; 106 of 61422 endpoints miss, by 0.9905 ns in all
          note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
          note: the worst paths are in /var/cache/pintle-iau/rel3_build/signoff/iau/timing/MODE/CORNER/setup.rpt and hold.rpt
  PASS  corners      11 of 11 items passed, 1976 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  power        4 of 4 items passed, 2368 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram7_64x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  gatesim      24 of 24 items passed, 2591 s
  PASS  ir           2 of 2 items passed, 2768 s
          note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 25 pin shapes on M9
  PASS  drc          3 of 3 items passed, 5735 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
          note: the deck ran on 219 of the die's 1092 windows; --seed draws others
          note: 128864 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 5922 s
          note: survivor 13 (all): rtl/iau_restable.sv:58: the case match for '2'd0: begin' stuck at 1, in the logic of u_restable.field_value
          note: survivor 27 (all): rtl/iau_linetags.sv:275: u_core.u_linetags.mark_dirty_slot[3] stuck at 1 in 'mark_dirty_slot == SLOT_BITS'(s)', in the logic of u_core.u_linetags.dirty (Yosys's $eq, pin A, bit 3 of 6)
          note: control: set aside by rule, without proof, and redrawn: 100. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 92 (control): rtl/iau_ring.sv:320: u_ring.u_request_sync.stage2_q stuck at 1 in '(core_state_q == CORE_BUSY) & request_sync', in the logic of u_residency.reg_request
  OPEN  sdc          0 of 1 items passed, 6529 s
          error run: openroad exited with -15: no output (stopped)
  OPEN  exceptions   0 of 1 items passed, 6529 s
          error run: openroad exited with -15: no output (stopped)
  OPEN  constrained  0 of 1 items passed, 6529 s
          error run: openroad exited with -15: no output (stopped)
  OPEN  clocks       0 of 1 items passed, 6529 s
          error run: openroad exited with -15: no output (stopped)
  PASS  routing      6 of 6 items passed, 7310 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_alu_lanes=8 bench_atomics_per_cycle=8 bench_hit_latency_cycles=9 bench_steady_start_ns=756 bench_steady_end_ns=1677.6 bench_idle_start_ns=293.4 bench_idle_end_ns=2993.4 synth_cells=1.2553e+05 die_area_um2=1.0509e+05 core_area_um2=1.0155e+05 cell_area_um2=24963 wire_length_um=2.691e+06 power_mw=198.94 period_ns=0.9 setup_slack_ns=-0.034683 hold_slack_ns=0.003741 lane_throughput=1
  SIGNOFF OPEN iau (not signed off): 23 passed; open: slack, clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

What did not run
----------------

- The sign-off's constraint audit (``sdc``, ``exceptions``, ``clocks``,
  ``constrained``) did not finish. It searches the paths of every port
  group twice, before and after the exceptions, in one timer thread a mode.
  It started 35 minutes into the sign-off and was stopped 74 minutes later,
  once every other check had ended, with 2,944 of the 4,294 ports of its
  first pass done in func mode and 3,019 in shift mode: about 40 ports a
  minute, so both passes need about 3.5 hours a mode. Its four checks
  count as failed and are ``tool:`` rows in ``signoff/pending``.
  ``make constraint-check``, the timer's own constraint checks on the final
  layout in each mode, passes and stands in.
- The routed rule report is not part of ``make signoff``. It was run by hand
  on the final DEF of the release clone with ``flow/rule_report.py`` and
  read 0.0 um of trunk wire below M6, 0 signal shapes on kept tracks and 0
  padded cells short of their sites, over 56 trunk nets. The routed DEF is
  release 1.0's, whose report read the same.
- The scan shift simulation runs on the stitched netlist, before the clock
  tree; the sign-off's gate-level simulation covers the final netlist.
