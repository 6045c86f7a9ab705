Release 1.2
===========

Release 1.2 is the layout of commit 006a6fa (006a6fa24500b5a17701c8061e022ca39636c501).
It was built and judged by one ``make signoff`` in a fresh clone with an
empty build folder, started at 23:37:21 UTC on 2026-12-22 and ended at
03:29:12 UTC on 2026-12-23 (3 h 51 min 51 s). It is the first run in
which the whole sign-off, constraint audit included, ran to its end.

It differs from release 1.1 in the functional constraints alone:
``scan_in[15]``, which starts the chain through the ring clock's ready
synchronizer, is timed against ``ring_clk`` instead of ``clk``
(``closure_fourth.rst``). No timed path of the layout stages changed, and
the synthesized netlist, the final DEF and the final netlist came out byte
for byte as release 1.1's flow gives them (commit 9cc1ef2's build, same
checksums); the GDS differs only in its header. The layout picture is
therefore ``release_1_1.png``.

Flow
----

Every flow figure equals release 1.1's (``release_1_1.rst``): 125,550
synthesized cells; setup at SS -72.4 ps at the tree stage (estimated),
-58.3 ps and -8.26 ns on 687 ends after the hold ECO, -31.9 ps and -0.88
ns on 125 ends after the routed repair; hold +19.3 ps at SS and +5.8 ps
at FF in both modes; 7,391 cells added by the hold ECO; 0 router
violations; SLVT 9.79% after the give-back; final layout 184,042 logic
cells, 16,756 taps, 139,528 decaps, 149,178 fillers and 24 macros.

Project reports
---------------

All passed (``project reports exit 0``), and each failed on its copy
broken on purpose.

================================ ============================================================
report                           release 1.2
================================ ============================================================
final equivalence                EQUIVALENT with ``scan_en`` at 0
Vt mix                           PASS, SLVT 9.78% of 184,042
clock report, SS                 PASS, ``clk`` 392.0 / 412.6 / 448.1 ps, skew 56.1 ps; every
                                 port register within the port skew limit
clock report, FF                 PASS, skew 35.6 ps; every port register within the limit
routed against estimated tree    worst subtree -34.0 ps at SS (aim 15 ps)
hold buffers                     scan 15,450, port 6,658, register 4,638, SRAM 379
idle power (TT, gate level)      PASS, 6.898 of 63.029 mW, 10.94% (limit 15%)
hand-off LEF                     PASS, 4,294 pins, 4,656 shapes
hand-off Liberty                 PASS at SS, TT and FF (each corner written in a session of
                                 its own)
hand-off GDS                     PASS, top cell ``iau``, 396 masters, 489,528 instances
four-state check                 XCHECK PASS
scan shift                       SCAN SHIFT PASS, 16 chains of 1,707 to 1,708 flops, 27,351
                                 bits checked
constraint check                 PASS in func and in shift mode
known-risk report                written (``build/flow/reports/risks/``)
================================ ============================================================

Sign-off
--------

``signoff run signoff/iau.toml -j 4 --record``, with lines cut at 200
characters and the lock line's text replaced by its reason:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         (the clone held no copy of the locked limits; see below)
  PASS  size         2 of 2 items passed, 40 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 113 s
          note: latches that are listed: 1
  PASS  placement    4 of 4 items passed, 115 s
  PASS  design       14 of 14 items passed, 133 s
  PASS  grid         7 of 7 items passed, 241 s
  PASS  bench        16 of 16 items passed, 242 s
  PASS  crossings    9 of 9 items passed, 310 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  equiv        6 of 6 items passed, 523 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  coverage     3 of 3 items passed, 1029 s
  PASS  rtl          7 of 7 items passed, 1085 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
          note: not a full proof: 3 of 88946 compare points rest on 20000 random cycles (u_residency.read_job_q[2], u_residency.read_job_q[3], u_residency.read_job_q[4])
  PASS  lvs          7 of 7 items passed, 1335 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  macros       11 of 11 items passed, 1385 s
  PASS  power        4 of 4 items passed, 1720 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram7_64x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  electrical   13 of 13 items passed, 1755 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 1759 s
  OPEN  slack        35 of 36 items passed, 1764 s
          fail setup/func/SS: -0.034683 ns (at least 0), req_rid[4] to u_intake.head_q[179]$_DFFE_PP_/D; 106 of 61422 endpoints miss, by 0.9905 ns in all [open: -34.7 ps, 106 of 61,422 ends, -0.99 ns in
          note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
          note: the worst paths are in build/signoff/iau/timing/MODE/CORNER/setup.rpt and hold.rpt
  PASS  corners      11 of 11 items passed, 1766 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  ir           2 of 2 items passed, 2000 s
          note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 25 pin shapes on M9
  PASS  gatesim      24 of 24 items passed, 2100 s
  PASS  drc          3 of 3 items passed, 4780 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
          note: the deck ran on 219 of the die's 1092 windows; --seed draws others
          note: 128864 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 4799 s
          note: all: set aside by rule, without proof, and redrawn: 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 27 (all): rtl/iau_linetags.sv:275: u_core.u_linetags.mark_dirty_slot[3] stuck at 1 in 'mark_dirty_slot == SLOT_BITS'(s)', in the logic of u_core.u_linetags.dirty (Yosys's $eq, p
          note: control: set aside by rule, without proof, and redrawn: 100. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 92 (control): rtl/iau_ring.sv:320: u_ring.u_request_sync.stage2_q stuck at 1 in '(core_state_q == CORE_BUSY) & request_sync', in the logic of u_residency.reg_request
  PASS  exceptions   3 of 3 items passed, 12693 s
  PASS  clocks       16 of 16 items passed, 12693 s
  PASS  constrained  19 of 19 items passed, 12694 s
          note: timed by set_max_delay alone, with no port budget: rst_n
  PASS  sdc          21 of 21 items passed, 12696 s
  PASS  routing      6 of 6 items passed, 12747 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  figures: bench_alu_lanes=8 bench_atomics_per_cycle=8 bench_hit_latency_cycles=9 bench_steady_start_ns=756 bench_steady_end_ns=1677.6 bench_idle_start_ns=293.4 bench_idle_end_ns=2993.4 synth_cells=1.25
  SIGNOFF OPEN iau (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check reads N/A in the clone, which had no copy of the locked
limits beside it; ``signoff run signoff/iau.toml --only lock`` in the
working copy passed (2 of 2 items) on the same commit.

The constraint audit (``sdc``, ``exceptions``, ``clocks``,
``constrained``) ended after 12,696 s (3 h 32 min) of the sign-off and
passed all 59 items, among them the crossing from ``clk`` to ``ring_clk``
that failed on release 1.1's constraints. Its rows left
``signoff/pending``.

**Release 1.2 is not signed off**: SIGNOFF OPEN, 26 checks pass and setup
at SS misses by 34.7 ps on 106 of 61,422 ends, as in release 1.1. Three
draws of the placement (``closure_fifth.rst``) show that this figure rests
on a favourable draw: the same flow with seeds 2 and 3 ended 121 and 129
ps further from closure after the routed repair.

What did not run
----------------

- The routed rule report is not part of ``make signoff``. Run by hand on
  this run's routed and final DEFs with ``flow/rule_report.py``, it read
  0.0 um of trunk wire below M6, 0 signal shapes on kept tracks and 0
  padded cells short of their sites, over 56 trunk nets (PASS).
- The scan shift simulation runs on the stitched netlist, before the clock
  tree; the sign-off's gate-level simulation covers the final netlist.
