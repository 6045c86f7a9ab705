Second closure runs
===================

Runs 11 to 20 start from release 1.0 (commit 6268997, ``release_1_0.rst``),
whose sign-off missed setup at SS by 48.6 ps on 325 ends and whose routed
register skew (56.1 ps at SS) and estimate-to-routed gap (33.9 ps) missed
the clock targets of 45 ps and 15 ps. All figures are at SS in func mode
with extracted wires. Where a figure says "one corner", it comes from a
session with the SS views alone, as the sign-off reads them; the flow's
own stages load SS and FF together and read a few ps worse. Run 11 ran
in the project's build folder at eight threads, the others in folders of
their own at four; run 12 ran at both counts with the same figures.

Where release 1.0's time went
-----------------------------

The router's failing-path report on release 1.0's final layout (one corner)
splits each failing register's worst path into clock skew, logic, buffers
and wire:

=========================================== ======== ======= ======= ======= ========
capture (launch)                            slack ps skew ps logic   wire ps distance
                                                             ps              um
=========================================== ======== ======= ======= ======= ========
``u_intake.head_q`` (``head_q``)            -58.3    -16.2   505.6   195.0   26
``u_collide.cl_dword_mask`` (bitmap 0)      -51.4    -20.5   340.7   213.5   394
``u_intake.rl_line_n_q`` (``head_q``)       -42.3    -49.2   481.2   244.4   45
``g_lane[4].ex2_value`` (lane 0 result)     -35.2    -32.7   331.3   204.3   96
``u_intake.spare_q`` (``req_rid``)          -25.3    -45.5   265.7   69.6    202
=========================================== ======== ======= ======= ======= ========

The worst ``head_q`` paths end in two hold buffers each (``hold95516``,
``hold95517`` on ``head_q[64]``), put in by hold repair at global route
for the request port's short path into the same multiplexer. Once routed,
that end's hold slack was +82.0 ps at SS and +33.3 ps at FF with the
buffers, which cost the setup path 58 to 63 ps: 18 of the 45 failing
``head_q`` ends would have met setup without them.

A repair on the extracted layout
--------------------------------

The flow's repairs all ran on estimated wires, and the hold ECO repaired
hold alone. A new last stage (``flow/eco_setup.tcl``, ``make setup``)
repairs setup, hold and the electrical limits on the extracted layout in
rounds; each round routes and extracts again what it changed and is taken
back if it loses. SLVT and the delay cells are offered as in the earlier
repairs, with a hold margin of 2 ps as in the hold ECO, and the SLVT
give-back pass of ``flow/thresholds.tcl`` follows it. Run 12 put it between
routing and the hold ECO, on release 1.0's routed layout (four minutes):

========================== ========= =========== ====== =========== ==========
run 12                     WNS ps    TNS ns      ends   hold SS ps  hold FF ps
========================== ========= =========== ====== =========== ==========
routed, before             -59.2     -8.10       689    -2.6        1.0
round 1 (kept)             -32.1     -3.78
round 2 (kept)             -31.4     -1.40
rounds 3, 4                taken back, too little gain
after the SLVT give-back   -31.4     -1.37       176    5.7         2.5
the hold ECO after it      -59.4     -8.20       508    22.6        7.6
========================== ========= =========== ====== =========== ==========

The hold ECO behind it added 7,612 cells, nearly all ``HB1xp67``, and gave
back all that the repair had won: the ``head_q`` ends that the repair had
relieved of hold buffers met hold by little and were padded again. Run 18
turns the order round, so that the routed repair comes last and keeps hold
itself, on release 1.0's layout after its hold ECO:

========================== ========= =========== ====== =========== ==========
run 18                     WNS ps    TNS ns      ends   hold SS ps  hold FF ps
========================== ========= =========== ====== =========== ==========
after the hold ECO         -58.3     -8.26       688    23.4        7.7
round 1 (kept)             -33.5     -4.73
round 2 (kept)             -33.1     -1.01
round 3 (kept)             -31.9     -0.90
rounds 4, 5                taken back, too little gain
after the SLVT give-back   -31.9     -0.88       125    19.3        5.8
========================== ========= =========== ====== =========== ==========

SLVT went from 13.08% to 13.28% in the repair and to 9.79% after the
give-back. Read one corner and one mode at a time on the extracted
layout, run 18 gives setup -22.5 ps (-0.65 ns) at SS in func mode, hold
+19.3 ps at SS and +5.8 ps at FF in func and in shift mode, and the
router's own check finds no violation. The flow keeps this order. Two
variants of run 12 changed little: a setup margin of 15 ps (run 13) gave
-30.1 ps but -3.87 ns, and the router's high effort (run 14) gave the same
layout.

Release 1.1, the layout of this flow from a clean clone, reads -34.7 ps
at sign-off on 106 ends (-0.99 ns), against -48.6 ps on 325 ends for
release 1.0 (``release_1_1.rst``). Its worst paths are request inputs
into ``u_intake.head_q``, which the flow's own timing reads about 12 ps
better. The sign-off's input budget counts from a reference register's
clock arrival, derated late, against the port register's, derated early,
with no credit for the clock path that the two share. The flow's timer
gives that credit, 0 to 17.3 ps at SS by the hand-off Liberty check. Run
19 gave the repair 15 ps more on every port budget to make up for it: the
repair kept one round and ended at -43.2 ps and -5.71 ns, so it was not
taken. A probe of the router's own forecast of sign-off in the repair
(run 20, its defaults with port delays held fixed) read -790.1 ps of setup
and -100.6 ps of hold on release 1.1's layout after the hold ECO, against
the sign-off's -34.7 ps and +3.7 ps, so it was stopped after one round.

What is left after the routed repair (one corner, run 12; run 18 has the
same cones):

=========================================== ======== ======= ======= ======= ========
capture (launch)                            slack ps skew ps logic   wire ps distance
                                                             ps              um
=========================================== ======== ======= ======= ======= ========
``u_collide.cl_dword_mask`` (bitmap 3)      -21.7    -99.3   308.4   124.8   260
``u_intake.head_q`` (``req_rid``)           -21.5    -30.2   321.8   92.9    230
``u_linetags.set_pending_overlap``          -19.6    -48.1   624.9   84.3    67
(``u_collide.held_bits``)
``u_collide.cl_first_line`` (bitmap 0)      -19.6    -20.8   371.1   164.4   410
bitmap 2 ``addr_in`` (``head_q``)           -17.6    -44.6   441.0   210.0   286
=========================================== ======== ======= ======= ======= ========

The residency bitmap macros sit between two stages that both miss. The
worst setup slack into each macro's pins and out of its clock pin:

============ ========= ======== =========
macro        clock ps  in ps    out ps
============ ========= ======== =========
bitmap 0     415.3     -5.5     -19.7
bitmap 1     397.8     -3.1     48.6
bitmap 2     438.0     -17.6    2.5
bitmap 3     493.6     0.3      -21.7
============ ========= ======== =========

For bitmaps 0, 2 and 3 the two slacks add up to less than zero, so no
placement of their clocks closes both sides: the address (``head_q``
through the resource table and the tile sum) and the read (through the
status decode into the collision group registers) each need most of a
cycle, and one of them needs a register stage. Bitmap 3, 270 um from the
residency gate, is clocked 53 ps after the register mean by its chain of
four tap buffers; moving its clock earlier would move its miss to the
address side.

The clock targets
-----------------

Estimate against extraction. On release 1.0's routed layout, the clock
arrival at each of the 27,259 ``clk`` registers, estimated from placement
and extracted:

============================================= ========= ============== ===============
estimate                                      mean ps   off by, ps     over 15 ps
============================================= ========= ============== ===============
platform wire values (the flow's)             +21.0     -14.5 to +43.6 20,501
extraction rules                              +1.9      -18.2 to +11.0 4
============================================= ========= ============== ===============

The flow's ``set_wire_rc -clock -layer M5`` had no effect: the router
prices clock wires by the layers they will be routed on (same estimates
with and without it, same tree), and the line was taken out. Estimating
from the extraction rules meets the 15 ps aim register by register, but
the repairs before routing then ended further from closure:

========================================= ========== =========== =========== ===========
run                                       tree skew  global      routed      after the
                                          (builder)  route WNS   WNS / TNS   routed repair
========================================= ========== =========== =========== ===========
release 1.0 flow (run 12)                 29.6       -42.7       -59.2/-8.1  -31.4/-1.4
run 11: rules, 40 ps skew limit           29.4       -66.5       -75.6/-37.9 -43.3/-15.7
run 15: rules                             46.0       -87.7       -68.6/-30.3 -52.8/-24.0
========================================= ========== =========== =========== ===========

With true wire delays in view, repair at the tree stage and at global
route spent its moves on the bitmap read paths and the far residency
macros' late clocks, which it cannot mend, and left wider misses
elsewhere. The flow keeps the platform's values, and the 15 ps aim stays
open.

Register skew. Three attempts, none adopted:

- A skew limit of 40 ps on the tree builder. On release 1.0's placement it
  changed nothing: the builder's own skew was already 29.6 ps and it
  foresaw 25.5 ps more from routing (``tools/log_excerpts.rst``). With the
  rules estimates it cut the builder's skew from 46.0 to 29.4 ps and the
  layout ended worst of the three (run 11 above).
- The router's clock tree repair on the routed layout after the routed
  repair, with a 40 ps limit (run 16): its first round was taken back, its
  second cut skew by its own count from 144.3 to 123.7 ps (clock gates'
  pins included) and took setup from -21.7 to -47.4 ps and hold at SS to
  -4.9 ps (one corner).
- The residency gate moved to the centroid of its macros' clock pins, so
  that its taps would be shorter (run 17). The tree builder placed the
  gate's output no earlier against the register mean, bitmap 3 was still
  64.6 ps after the mean at the tree stage, and the routed repair ended at
  -28.4 ps and -2.24 ns, against -31.4 ps and -1.37 ns: not taken.

The skew at SS is set by the late tail of the response gate's subtree and
the registers on the trunk (``release_1_0.rst``); the estimate offset is
even across subtrees, so the tree as built is balanced to within the
platform values' error.

Constraint audit
----------------

The sign-off's constraint audit was run again alone on release 1.0's
layout with signoff 1.6d: the same script, one timer thread a mode, 746 of
the 4,294 ports in func mode and 817 in shift mode in 29 minutes while
layout trials shared the machine, about the pace of release 1.0's run. It
was stopped, and the four audit items stay ``tool:`` rows.
