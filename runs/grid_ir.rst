Power grid by macro channel
===========================

Cause
-----

Run 5's sign-off read a static drop of 4.43% on VDD and 19.42% on VSS
against 3%. The VSS worst lay in the 11 um channel between the counter and
op queue columns, whose regular VSS M5 straps (x 64.85 and 75.09 um) fall
into the two macros' halos, where there are no rows and so no rails to feed.
Away from that channel the drop still reached 30 mV on both nets, mostly
in the M5 to M8 stacks over the SRAMs. Each stack has one cut on V5, V6 and V7 (28.2 ohm),
because the M8 straps must stay 0.072 um wide between the reserved M6
tracks. With M8 every 10.24 um a narrow SRAM crossed by one strap of a net
sent its 8.7 mA through 8 stacks.

Fix
---

``flow/grid.tcl`` now finds the channels between the macro columns (and the
bands at the core edges) from the placed macros and their halos. Every
channel gets a strap of each net within 4 um of both of its edges where no
regular strap clear of the halos is that close, on a free M7 band at least
1 um from the other straps. The M8 pitch is 2.56 um and M9 stays at
10.24 um, both derived in ``doc/spec.rst`` (Power grid). Widths and the cut
pitches are unchanged.

================ ======================================================
channel (x, um)  straps added
================ ======================================================
2.16 to 13.12    VSS 12.624, VDD 4.432, VDD 11.600
33.84 to 45.52   VDD 35.152, VDD 43.344
66.24 to 73.60   VSS 68.944
110.85 to 121.12 VSS 111.952, VSS 120.144, VDD 112.976, VDD 119.120
158.37 to 168.64 VSS 158.800, VDD 168.272
205.89 to 254.07 VSS 253.264, VDD 206.160, VDD 252.240
================ ======================================================

What ran
--------

A grid change reruns the layout from the floorplan, so the trials kept run
5's placement and routing. With ``GRID_FROM`` set, the grid stage reads that
database instead of the floorplan, removes its supply wiring and supply
pins, and builds the grid again. Nothing changes when it is unset. The
router (``PNR_TOOL`` in ``tools/tools.mk``) ran it with ``FLOW_BUILD``
pointing to a scratch folder that holds a copy of
``rules/reserved_tracks.tcl``::

  GRID_FROM=build/flow/final/iau.odb FLOW_BUILD=$TRIAL $(PNR_TOOL) -exit flow/grid.tcl

Each trial's ``grid.def`` was then solved by ``analyze_power_grid`` in
openroad, with the sign-off's own ir script and instance powers taken from
run 5's ``ir/VDD.tcl`` and ``ir/VSS.tcl``, one thread a net. That took about
3 minutes a net. Two facts support the method. The old grid rebuilt this way
(t0) has exactly the supply wiring that run 5's grid stage wrote, and gives
exactly run 5's figures. The
new grid built on the floorplan has exactly the supply wiring of the new
grid built on the final database.

The chosen grid (t5) then went through the sign-off's ir check, from a copy
of ``signoff/iau.toml`` whose ``layout`` points to the trial DEF::

  signoff run $TRIAL/iau.toml -j 4 --only ir --out $TRIAL/so1

Results
-------

========= ======== ================================ ======================================== ======================================
trial     M8 pitch channel straps                   VDD                                      VSS
========= ======== ================================ ======================================== ======================================
t0        10.24    none (run 5's grid)              4.43%, ``clkbuf_leaf_104_clk``           19.42%, ``clkbuf_leaf_1_clk``
                                                    (120.6, 161.5)                           (73.0, 237.9)
t1        2.56     missing net only, mid-channel    1.76%, ``clkbuf_7_5__f_clk``             2.44%, ``clkbuf_leaf_23_clk``
                                                    (168.0, 245.2)                           (12.4, 210.9)
t2        2.56     within 2.56 um of each edge      1.04%, ``clkbuf_7_7__f_clk``             1.24%, bitmap SRAM 0 (23.5, 52.7)
                                                    (137.2, 63.7)
t3        5.12     as t2                            1.67%, op queue bank 1 SRAM 2            2.31%, bitmap SRAM 0 (23.5, 52.7)
                                                    (139.7, 170.4)
t4        2.56     within 4 um, one at each edge    1.20%, ``clkbuf_leaf_2__032497_``        1.24%, bitmap SRAM 0 (23.5, 52.7)
                                                    (67.0, 166.9)
t5        2.56     within 4 um, one mid-channel     as t4                                    as t4
                   where it reaches both edges
sign-off  2.56     as t5                            1.199%, 8.39 mV, as t4                   1.236%, 8.65 mV, as t4
========= ======== ================================ ======================================== ======================================

The ir check passed::

  PASS  ir           2 of 2 items passed, 1590 s

In t1 the remaining worst was a row end in the west band, 9 um from the
nearest VSS strap on rails of 28 ohm/um, so the channel rule covers both
edges. t3 shows the M8 pitch at work: at the bitmap SRAMs, crossed by one VSS
strap each, the drop goes from 8.7 to 16.2 mV, since the stacks' share
doubles as the estimate in ``doc/spec.rst`` expects. Between t2 and t5 the wider reach saves 16 M5 tracks and costs
1.1 mV on VDD.

The instance powers in the sign-off run of t5 total 200.84 mW, against
200.92 mW in run 5's.

Signal routing
--------------

The straps take M5 tracks in the channels. The count takes a track as lost
when it lies within half a strap, the M5 spacing and half a wire of a strap
centre. The use column is run 5's vertical M5 signal wiring over the length
of the tracks that the old grid left free.

================ ======== ============ =========== ============ ===============================
channel (x, um)  M5       supply       supply      run 5 signal run 5 signal M5 on
                 tracks   before       after       use          the new strap tracks
================ ======== ============ =========== ============ ===============================
2.16 to 13.12    229      8            20 (8.7%)   54%          2,498 um
33.84 to 45.52   244      12           20 (8.2%)   64%          2,171 um
66.24 to 73.60   154      4            8 (5.2%)    45%          923 um
110.85 to 121.12 214      8            24 (11.2%)  56%          3,752 um
158.37 to 168.64 214      8            16 (7.5%)   47%          1,439 um
205.89 to 254.07 1,003    36           48 (4.8%)   36%          1,384 um
whole core       5,338    196          256 (4.8%)
================ ======== ============ =========== ============ ===============================

The M5 to M8 stacks rise from 1,936 to 10,079. Along an M5 strap they put a
pad on its centre M7 track every 2.56 um, and along an M8 strap a pad on its
centre M6 track at each M5 strap of its net, about every 10.24 um. No signal routes on M8 or M9.

The grid report of the trial and of the floorplan both read::

  VDD vias over an SRAM, fewest: 183 M4 to M5, 54 M5 to M8
  VSS vias over an SRAM, fewest: 110 M4 to M5, 32 M5 to M8
  supply shapes on reserved tracks: 0

``flow/check_floorplan.tcl`` on the trial database passed, with 0 supply
shapes and 0 pins on reserved tracks and 2,603 of 2,603 reserved tracks
blocked.

Via cuts
--------

The M5 to M8 connect keeps ``-cut_pitch 0.08``, above the 0.078 that the kit
notes give for V6, and the M8 to M9 connect keeps 0.114. The grid has no M6
or M7 straps. A scan of the trial DEF's supply vias gave:

===== ======== ========================== =============================
cut   cuts     array                      nearest two cuts
===== ======== ========================== =============================
V5    10,079   single                     1.000 um
V6    10,079   single                     0.992 um (deck: 0.045)
V7    10,079   single                     0.992 um
V8    108,052  1 x 14 at 0.114 um pitch   0.074 um (LEF: 0.057)
===== ======== ========================== =============================

Run time of the ir check
------------------------

Alone on the machine with ``-j 4``, the ir check took 26.5 minutes, against
about 55 within the whole sign-off of run 5. Two thirds of it measures the
power, which a grid change does not alter:

============================================================ =======
step                                                         minutes
============================================================ =======
DEF to database and netlist, survey                          1.0
workload build and run on the final netlist, with extraction 7.9
and the clock analysis alongside
power analysis                                               8.2
connectivity and drop solve, VDD                             4.4
connectivity and drop solve, VSS                             4.6
============================================================ =======

Its inputs cannot be made smaller without changing what it measures. The
power needs the whole routed layout for extraction and the whole netlist for
the workload, and the check takes no power map from outside. For trials, a
solve with the instance powers of an earlier ir script gave the sign-off's
figures to the last digit in 3 minutes a net.

Unchecked
---------

- The trial layouts keep run 5's signal wiring under the new straps, so
  routing, DRC, LVS and timing were not judged on them. The full flow from
  the floorplan with the new grid was not run.
- The drop uses run 5's placement and power. A new placement moves the clock
  buffers, which set the worst rail ends.
- The sign-off feeds M9 over its whole length, so drop in M9 and in the
  parent's bumps is outside these figures. Current density was not judged,
  since ASAP7 gives no limits.
