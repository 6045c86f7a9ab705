First CI run in a clean copy
============================

What ran
--------

``bash .ci/run`` with ``HOME`` unset, in a copy of the working tree without
``build/`` (the script made it as a plain folder), with ``make -k ci``:
the sign-off design and bench checks, synthesis, the flow through detailed
routing, the placed and routed timing reports, the floorplan check and the
rule report with their broken copies, the routed rule report, the early
sign-off and the equivalence check.

Results
-------

======================== ============ ===================================================
step                     result       figure
======================== ============ ===================================================
sign-off lock, design    pass
sign-off bench           fail         2 of 16 runs (test=miss, test=hits), in the RTL
synthesis                done         123,780 cells, estimate 25 ps short of 900 ps
placement                done         WNS -400.1 ps, TNS -469 ns
detailed route           done         WNS -107.8 ps, TNS -18.6 ns, hold -45.2 ps
floorplan check          pass         fails on its broken copy
rule report, placed      pass         fails on its broken copy
rule report, routed      fail         trunk below M6 1.5 um, 2 shapes on reserved tracks
early sign-off           partial      all five checks pass
equivalence              equivalent
whole run                             27 min 52 s
======================== ============ ===================================================

Diagnosis
---------

- The two shapes on reserved tracks were the clk port's own M7 pin and its
  via. The pin was snapped to the M7 track nearest the middle of the south
  edge, and on this outline that track was a reserved one.
- The 1.5 um of trunk wire below M6 are six M5 jogs of 0.256 um on six trunk
  nets, each carrying a horizontal M6 trunk wire across a reserved M6 track
  (for example ``clknet_5_19_0_clk`` from y 205.136 to 205.392 um, over the
  reserved track at 205.264 um). The router keeps the per-net layer range as
  far as it can and took M5 for these steps.

Fix
---

- The clk pin now goes to the M7 track in the middle of the free band
  nearest the middle of the edge, and the floorplan check counts pins on
  reserved tracks (it failed this layout with one pin).
- The M5 jogs are not fixed. The routed rule report stays in CI and fails it
  unless ``signoff/pending`` lists the miss under ``rule_report``.

After the fix
-------------

The next full run in the working tree (after 2c2628e, 123,467 cells) put the
clk pin on a free track, and the routed rule report read zero on all three
counts with 48 trunk nets. No M5 jog occurred there, but nothing prevents one,
so the jogs stay open.

==================================== ==================== ====================
figure                               clean copy           next run
==================================== ==================== ====================
trunk wire below M6                  1.5 um               0.0 um
signal shapes on reserved tracks     2                    0
padded cells missing their sites     0                    0
routed WNS and TNS                   -107.8 ps, -18.6 ns  -107.3 ps, -5.3 ns
routed hold WNS                      -45.2 ps             -39.0 ps
==================================== ==================== ====================

Second clean copy
-----------------

The same ``bash .ci/run`` in a fresh copy after the clk pin and SRAM clock
changes (the working tree after 5cbaa29) passed every step: lock,
design and bench (16 of 16 runs), synthesis (124,110 cells, estimate 13 ps
short of 900 ps), the flow through detailed routing with 0 router violations,
both checks and their broken copies, the routed rule report (0, 0, 0 over 54
trunk nets), the early sign-off (PARTIAL, five checks passed) and the
equivalence check. Routed timing read -64.3 ps WNS, -0.57 ns TNS and
-50.5 ps hold at SS. The whole run took 26 min 58 s.

