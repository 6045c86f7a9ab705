Release 1.3
===========

Release 1.3 is the layout of commit a7acf5f (a7acf5fa98a99f84e7ee59d918225afa719a702a).
It was built and judged by one ``make signoff`` in a fresh clone with an
empty build folder at eight threads, started at 19:09:59 UTC on 2026-12-23 and ended at
23:51:18 UTC on 2026-12-23 (4 h 41 min 19 s), with nothing else on the machine but the layout picture below, drawn in
the same clone during the first minutes of the sign-off, until the
sign-off's constraint audit (a CI dry run then shared it, as said below).

Its flow inputs equal those of commit 639da6a: the router at high effort
in every layout stage (runs 50 to 52, ``closure_sixth.rst``), and the
repair on the routed design aiming at 8 ps of setup margin, with the
slack give-back after it keeping that margin (run 56). Commits after
639da6a change records, documents and the project's report list only:
a7acf5f adds the rule report on the final layout to ``make signoff``.
The final DEF is run 56's.

Flow
----

================================== ==============================================
figure                             release 1.3
================================== ==============================================
synthesized cells                  125,550 (27,321 registers); the synthesis
                                   estimate misses 900 ps by 19 ps
clock tree, SS                     estimated register skew 48.7 ps; SLVT 15.00%
                                   after the give-back; SRAM taps within 144.8 ps
                                   of their aim
setup before the hold ECO, SS      -122.9 ps, -4.20 ns on 386 ends
hold before the hold ECO           -4.4 ps at FF on 5 ends
hold ECO                           7,808 cells added (7,781 HB1xp67), 1,068
                                   resized or moved, 16,477 nets routed again,
                                   0 router violations
after the hold ECO, SS             setup -42.0 ps, -3.99 ns on 397 ends; hold
                                   +19.6 ps at SS, +6.6 ps at FF
after the routed repair            setup +8.0 ps at SS, +197.1 ps at FF; shift
                                   +579.3 ps at SS; hold +19.5 ps at SS, +6.5 ps
                                   at FF
SLVT share                         12.07% before the routed repair, 12.92% after,
                                   9.22% after the give-back
final layout                       180,945 logic cells, 16,756 taps, 139,480
                                   decaps, 145,547 fillers, 24 macros (482,752
                                   instances)
================================== ==============================================

Project reports
---------------

All passed (``project reports exit 0, sign-off exit 0``), and each failed on its copy broken on purpose.

================================ ============================================================
report                           release 1.3
================================ ============================================================
final equivalence                EQUIVALENT with ``scan_en`` at 0
Vt mix                           PASS, SLVT 9.21% of 180,945
clock report, SS                 PASS, ``clk`` 379.8 / 406.4 / 448.5 ps, skew 68.7 ps; every
                                 port register within the port skew limit
clock report, FF                 PASS, ``clk`` 225.1 / 240.9 / 265.7 ps, skew 40.6 ps
routed against estimated tree    worst subtree -27.4 ps at SS, -17.4 ps at FF (aim 15 ps),
                                 the L2 data gate's (``u_l2if.u_data_gate``)
port offsets, SS / FF            request +20.5 / +22.2, response -18.5 / -12.2, L2 request
                                 -26.7 / -12.3, L2 fill +17.7 / +11.4, ring in +7.1 / +4.4,
                                 ring out -4.5 / -3.0 ps
trunk registers                  4,267 (4,283 sinks with 16 SRAMs)
hold buffers                     27,802: scan 15,331, port 6,891, register 5,133, SRAM 447
idle power (TT, gate level)      PASS, 6.799 of 61.563 mW, 11.04% (limit 15%)
hand-off LEF                     PASS, 4,294 pins, 4,656 shapes
hand-off Liberty                 PASS at SS, TT and FF (each corner written in a session of
                                 its own)
hand-off GDS                     PASS, top cell ``iau``, 410 masters, 482,752 instances
four-state check                 XCHECK PASS
scan shift                       SCAN SHIFT PASS, 16 chains of 1,707 to 1,708 flops, 27,351
                                 bits checked
constraint check                 PASS in func and in shift mode
rule report, final layout        PASS, 0.0 um of trunk below M6, 0 shapes on kept tracks,
                                 0 padded cells short of their sites, 39 trunk nets
known-risk report                written (``build/flow/reports/risks/``)
================================ ============================================================

Sign-off
--------

``signoff run signoff/iau.toml -j 4 --record``, with lines cut at 200
characters:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 44 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 111 s
  PASS  structure    7 of 7 items passed, 116 s
          note: latches that are listed: 1
  PASS  placement    4 of 4 items passed, 161 s
  PASS  grid         7 of 7 items passed, 198 s
  PASS  bench        16 of 16 items passed, 204 s
  PASS  coverage     3 of 3 items passed, 298 s
  PASS  equiv        6 of 6 items passed, 683 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
  PASS  rtl          7 of 7 items passed, 1103 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
          note: not a full proof: 4 of 88946 compare points rest on 20000 random cycles (u_residency.g_queue[0].amount_q[6], u_residency.read_job_q[2], u_residency.read_job_q[3] and 1 more)
  PASS  crossings    9 of 9 items passed, 1274 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  lvs          7 of 7 items passed, 1358 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  power        4 of 4 items passed, 1685 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram7_64x256, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  electrical   13 of 13 items passed, 1921 s
          note: neither Liberty nor the SDC limits fanout
  PASS  parasitics   3 of 3 items passed, 1924 s
  PASS  macros       11 of 11 items passed, 1926 s
  PASS  slack        36 of 36 items passed, 1928 s
          note: paths that touch fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 1929 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  gatesim      24 of 24 items passed, 2163 s
  PASS  ir           2 of 2 items passed, 2197 s
          note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 25 pin shapes on M9
  PASS  drc          3 of 3 items passed, 4901 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
          note: the deck ran on 219 of the die's 1092 windows; --seed draws others
          note: 131209 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 5082 s
          note: survivor 13 (all): rtl/iau_restable.sv:58: the case match for '2'd0: begin' stuck at 1, in the logic of u_restable.field_value
          note: survivor 27 (all): rtl/iau_linetags.sv:275: u_core.u_linetags.mark_dirty_slot[3] stuck at 1 in 'mark_dirty_slot == SLOT_BITS'(s)', in the logic of u_core.u_linetags.dirty (Yosys's $eq, p
          note: control: set aside by rule, without proof, and redrawn: 100. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 92 (control): rtl/iau_ring.sv:320: u_ring.u_request_sync.stage2_q stuck at 1 in '(core_state_q == CORE_BUSY) & request_sync', in the logic of u_residency.reg_request
  PASS  routing      6 of 6 items passed, 14898 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  exceptions   3 of 3 items passed, 14924 s
  PASS  clocks       16 of 16 items passed, 14925 s
  PASS  constrained  19 of 19 items passed, 14926 s
          note: timed by set_max_delay alone, with no port budget: rst_n
  PASS  sdc          21 of 21 items passed, 14930 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  figures: bench_alu_lanes=8 bench_atomics_per_cycle=8 bench_hit_latency_cycles=9 bench_steady_start_ns=756 bench_steady_end_ns=1677.6 bench_idle_start_ns=293.4 bench_idle_end_ns=2993.4 synth_cells=1.25
  SIGNOFF PASS iau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed in the clone, which found the locked limits beside
it.

The constraint audit (``sdc``, ``exceptions``, ``clocks``,
``constrained``) ended after 14,930 s (4 h 9 min) of the sign-off and
passed all 59 items; a CI dry run of commit 700c987 shared the machine for
50 minutes of it, against 12,696 s for release 1.2 with the machine to
itself. The slack check reads setup +1.6 ps at SS in func mode (worst
end ``u_core.g_lane[4].u_lane.result_dword[1]`` to
``u_core.g_lane[7].u_lane.ex2_value[26]``, as in run 56), +133.6 ps at TT
and +201.1 ps at FF, +583.3 ps at SS in shift mode, and hold at +19.0 ps
at SS, +10.5 ps at TT and +6.4 ps at FF, worst of both modes; the supply
drop is 1.02% on VDD (7.11 mV) and 1.23% on VSS (8.61 mV)
(``build/signoff/iau/report.json``; the same setup and hold figures as
run 56's slack check).

**Release 1.3 is signed off**: SIGNOFF PASS, 28 checks pass, and frozen,
antenna, rebuilt, levels, faults and record do not apply. It is the first
release of the block that signs off. What the verdict does not cover:

- Setup at SS is met by 1.6 ps on one placement draw. With the same flow
  (router at high effort), placement seeds 2 and 3 ended at -88.9 and
  -108.0 ps after the routed repair (runs 51 and 52,
  ``closure_sixth.rst``), so a change that moves the placement may lose
  closure.
- The ``rtl`` check passes, but 4 of its 88,946 compare points rest on
  20,000 random cycles and not on a proof.
- The closure aims of the routed register skew (45 ps) and of the
  estimate against the routed tree (15 ps) are not sign-off checks and
  are missed (68.7 and 27.4 ps at SS); the block is larger than the
  planned 85,000 cells. All three stay in ``signoff/pending``.
- The macros' timing views are typical only, so SRAM paths at SS and FF
  are estimates, as the slack check's note says.

What did not run
----------------

- The scan shift simulation runs on the stitched netlist, before the clock
  tree; the sign-off's gate-level simulation covers the final netlist.
- The sign-off's drc check ran its deck on 219 of the die's 1,092
  windows, and 131,209 markers in 14 rules that stock blocks break too are
  not judged.

Layout
------

``release_1_3.png`` is the layout after the routed repair (``make
picture-setup`` in the same clone).

.. image:: release_1_3.png
   :width: 260
