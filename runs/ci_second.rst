CI run of the first landing
===========================

What ran
--------

``bash .ci/run`` on commit 666d533 in a fresh clone with a copy of the
shared limits beside it, ``CI=true``, an empty ``HOME`` and no build folder:
sign-off's lock, design, bench and mutant checks, synthesis at eight ALU
lanes, the flow through detailed routing, the placed and routed timing
reports, the floorplan and rule checks with their broken copies, the routed
rule report, the routed slack check with its broken summary, the early
sign-off on the placed design, the equivalence check and the four-state
reset check with its broken top.

Results
-------

========================= ================================================
step                      result
========================= ================================================
lock, design, bench       pass, 12 of 12 bench runs
mutants                   pass, in 349 s
synthesis                 124,110 cells, 27,321 registers, estimate 13 ps
                          short of 900 ps at the ``rsp_valid`` port
outline                   255.9 x 409.6 um, aspect 1.60, 55.98% at start
placement                 WNS -332.7 ps, TNS -191.0 ns, 146,328 cells
detailed route            WNS -64.3 ps, TNS -0.57 ns, hold -50.5 ps,
                          158,887 cells, 0 router violations
rule report, routed       0 um, 0 shapes, 0 cells over 54 trunk nets
SLVT cells                0 of 158,887
========================= ================================================

Paths
-----

The worst routed setup path runs from the pending hold write of
``u_linetags`` (``set_pending_slot``) to the hold bits of ``u_collide``
(-64.3 ps), then paths of the same cone at -60 and -56 ps. The EX2
forward-and-ALU loop meets with 17.0 ps, the bitmap address path with 93.4
ps and ``req_ready`` with 310.5 ps. The worst hold paths run from request
operand inputs into the intake's entry registers (-50.5 ps): the minimum
input delay is 0 and the data arrive ahead of the tree's latency at the
entry registers, and hold is repaired before detailed routing only.

After placement, before the clock tree, the same three paths read -152.9 ps
(EX2 loop, DR-5), -131.1 ps (bitmap address, DR-7) and +225.5 ps
(``req_ready``, DR-10), with the whole design at -332.7 ps. The repairs after the
clock tree and at global route take the EX2 loop and the bitmap address path
to positive slack in the routed design.

Both routed misses are listed in ``signoff/pending`` (``flow_setup_slack``,
``flow_hold_slack``), which the routed slack check reads.
