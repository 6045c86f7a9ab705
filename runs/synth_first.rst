First synthesis of the RTL
==========================

What ran
--------

``make synth`` at ``ALU_LANES`` 16, and the same script by hand at 8, on the
RTL as it stood when every file of ``design.json`` first elaborated. Both
runs read LVT and RVT at SS (0.63 V, 100 C) with the functional constraints,
keep every register and its polarity, and bar the flops that have no scan
twin.

Results
-------

========= ========= ========= ======================== ==========================
ALU_LANES cells     registers area (um2, with macros)  clock estimate at 900 ps
========= ========= ========= ======================== ==========================
16        177,146   30,819    60,214.8                 missed by 304 ps
8         156,986   28,726    57,743.2                 missed by 291 ps
========= ========= ========= ======================== ==========================

Standard cells alone take 24,929 um2 at 16 lanes and 22,457 um2 at 8, against
about 14,000 um2 in the plan. Eight lanes save 11% of the cells, not a third,
because the lanes are a fifth of the design.

Cells per module at 16 lanes, from the hierarchical run (each lane and ALU
row sums its 16 copies):

================ ======= ======= =========
module           cells   flops   area um2
================ ======= ======= =========
iau_linetags     40,838  5,264   5,369.3
iau_linebuf      34,564  5,205   10,990.7
iau_lane (16)    34,031  4,256   4,684.2
iau_collide      18,409  3,735   2,475.8
iau_intake       15,827  4,466   2,654.5
iau_l2if         11,864  3,476   1,748.1
iau_opqueue      7,663   1,660   19,251.1
iau_alu (16)     6,734   0       748.1
iau_issue        4,579   211     555.2
iau_residency    3,658   715     11,511.6
iau_restable     2,493   1,137   511.2
iau_response     1,751   559     259.8
iau_ring         490     131     68.9
================ ======= ======= =========

Line tags (40,838 against 14,000 planned), the line buffer (34,564 against
14,000), collision (18,409 against 5,000), intake (15,827 against 8,000) and
the L2 interface (11,864 against 5,000) account for the excess.

Diagnosis
---------

Both sizes are above the 110,000 cells that sign-off fits in one level, so
``ALU_LANES`` alone cannot bring the block into range. The estimate's latest
path at 16 lanes runs between ALU lanes (``result_new`` of one lane to
``result_new`` of another, the forwarding loop), and at 8 lanes from
``u_collide.cl_valid`` to ``u_l2if.request_line``.

What is open
------------

- The cell count is an RTL matter and stays open until the larger units are
  cut down.
- The 8-lane figures come from a run outside ``make``, with the same script.
