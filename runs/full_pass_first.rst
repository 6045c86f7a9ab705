First full pass to GDS
======================

What ran
--------

The block went from synthesis through scan stitching, the clock tree,
global and detailed routing, a hold ECO at both corners, fill, GDS and the
hand-off views, five times on one machine with eight threads:

===== ============================================== ==========================
run   clock tree stage                               RTL
===== ============================================== ==========================
1     tree built, setup repaired, a second tree      as of commit 24060b8
      built over the first; hold repaired at SS
      only; leaf clocks routed on M6 and M7
2     as 1, with the first tree taken out before     as of commit 24060b8
      the second build and hold repaired at SS and
      FF
3     one tree, its buffers and clock gates held     as of commit 24060b8
      before setup repair; hold at SS and FF; leaf
      clocks on M4 to M7
4     as 3                                           commit 70ef900 (hold
                                                     masks read in parallel)
5     as 3, with a buffer on every port, slew and    as 4
      shift-mode hold repaired in the ECO, and M9
      straps 10.24 um apart (commit a7bd908)
===== ============================================== ==========================

The whole sign-off ran on runs 4 and 5, and the project's own reports on
their final databases (``make vt-mix clock-report power-ratio xcheck
check-chains scan-shift`` with their broken copies, ``make
rule-report-routed check-routed equivalence-route equivalence-final``).
Run 4's sign-off was stopped after 78 minutes, once its failures had called
for run 5, with drc, routing, clocks, constraints, exceptions and mutants
still running.

Routed figures
--------------

Setup and hold are at SS with extracted wires read from a SPEF, before the
hold ECO (``make report-route``; for run 1, the ECO's own report before its
repair).

=============================== ========== ========== ========== ========== ==========
figure                          1          2          3          4          5
=============================== ========== ========== ========== ========== ==========
setup WNS                       -258.6 ps  -299.5 ps  -263.0 ps  -256.9 ps  -219.3 ps
setup TNS                       -257.3 ns  -331.4 ns  -310.6 ns  -433.2 ns  -311.4 ns
hold misses at FF before ECO    1,944      437        251        244        710
register clock skew, SS         not read   92.3 ps    121.5 ps   126.2 ps   119.1 ps
cells (no taps or fill)         156,632    169,225    175,756    178,067    177,853
router violations               0          0          0          0          0
=============================== ========== ========== ========== ========== ==========

Skew is the spread of the registers' clock arrivals (``make clock-report``,
on the routed database for run 2 and on the final one for runs 3 to 5).

Causes and fixes
----------------

Earlier route figures in ``runs/runs.csv`` (-64 ps and better) were read
without wires: the extraction reaches the timer only through a written and
re-read SPEF, and the report stage did not do that. Every stage that times
extracted wires now writes and reads the SPEF, and the figures above are
the first true ones. The routed setup miss was about -260 ps all along.

In run 1 the second tree hung new subtrees below the old leaves (a leaf
buffer drove another leaf buffer, eight stages against seven on the worst
path). Run 2 took the first tree out before the second build, but its
routed worst path still launched 105 ps after it was captured
(``u_collide.held_bits[1]`` at 459 ps, ``u_linetags.set_pending_overlap``
at 354 ps). Run 3 builds the tree once and marks the tree's buffers and the
clock gates don't-touch before setup repair, which had resized them. None
of the three brought the routed skew near the tree builder's estimate of
about 30 ps.

Run 1 repaired hold at SS only, and the ECO then found 1,944 hold misses at
FF. From run 2 on, the clock tree and global route stages load both corners.

The worst path of runs 2 and 3 ran from ``u_collide.held_bits`` through the
park decision into the slot select of the 64-way hold mask read and on to
``u_linetags.set_pending_overlap``, about 36 gates. Run 4 reads the masks of
both candidate slots and lets the late decision select between the two.
That path left the list of the worst 20.

The worst paths of run 4 are three different cones, each about -250 ps:

- ``req_rid`` to ``u_intake.head_q``: the resource table read and the carry
  of each lane's low tile sum in the input cycle, after a 360 ps input
  budget.
- ``u_intake.head_q`` to ``u_intake.head_q``: the TM logic that decides
  ``beat_leave``, which loads every head bit.
- ``u_residency.g_bitmap[3]`` to ``u_collide.cl_dword_mask``: the SRAM is
  clocked at 542 ps against a mean register arrival of 411 ps, because its
  clock pin was moved one stage up its own subtree, whose upper net runs
  far across the die.

Registers' clock arrivals spread over 126 ps once routed, against 28 ps in
the tree builder's estimate, and the worst paths carry 40 to 160 ps of it.

Run 4's sign-off found 183 inputs that met logic with no buffer, the scan
enable at 0.54 ns of slew on clock gates' SE pins at SS (limit 0.32), 12
scan inputs short of hold in shift mode by up to 77 ps, and a static drop of
11.3% on VDD and 15.4% on VSS. Run 5 buffers every port before placement,
repairs slew with the scan enable's case lifted and shift-mode hold in the
ECO, and puts the M9 straps at the M8 straps' pitch: the M8 straps must stay
between reserved M6 tracks, so they cannot widen, and with M9 every 10.24
um they carry current 5 um instead of 20. The port buffers also took the
routed setup WNS to -219.3 ps; its worst path is again the park decision
(``u_collide.held_bits[0]`` to ``u_linebuf.port_data_n``), which fans out
to the line buffer's port.

Supply drop
-----------

=============================== ============ ============
net                             run 4        run 5
=============================== ============ ============
VDD                             11.32%       4.43%
VSS                             15.39%       19.42%
worst VSS place                 (73.2, 44.0) (73.0, 237.9)
=============================== ============ ============

Both worst VSS places lie in the 11 um channel between the counter SRAM
column (x 47.5 to 64.2 um) and the first op queue column (from 75.6 um). The
regular VSS M5 straps at x 64.79 and 75.03 um fall into the two macros' 2 um
keep-outs, where no rows and so no rails are, and the channel's rails reach
VSS through short strap pieces only. The VDD strap at x 69.91 um runs through
the channel. Closer M9 straps helped VDD and did not help the channel. The
next grid needs both nets' M5 straps inside every macro channel, by channel
straps or by an M5 pitch of 5.12 um; neither is built yet.

Hold buffers
------------

=============================== ========== ==========
stage                           run 4      run 5
=============================== ========== ==========
clock tree and global route     26,635     23,693
ECO after routing (all cells)   5,568      11,383
hold buffers, final database    32,241     35,045
=============================== ========== ==========

In run 3, of the first buffers of each chain, 8,148 sit in front of scan inputs, 5,923
in front of functional data inputs and 2,058 in front of SRAM write data.
The SRAM clock move was meant to keep the last group small, and it does not:
the SRAM inputs still need about 30 ps at FF after the move. The count is far
above what the plan expects.

Trials that were not kept
-------------------------

- Port registers clocked more than 30 ps after the mean moved one clock
  stage up in the ECO (16 registers of the response channel): the worst
  response register went from +61.7 to +105.5 ps, because the upstream net
  runs far from them. Taken out.
- SRAM clock pins taken off the nets for the tree and hung after it on the
  net ahead of the nearest leaf buffer: the residency SRAMs' nearest leaves
  of their gated subtree lie far away, and two SRAMs were clocked at over
  900 ps in the estimate. Stopped after the clock tree stage.
- SRAMs left in the tree builder's own macro tree, with no move: routed
  setup WNS -279.8 ps, on the input path, so no better than run 4.

Own reports
-----------

============================ ============================ ============================
report                       run 4                        run 5
============================ ============================ ============================
Vt mix (SLVT at most 28%)    PASS, 0 of 183,635 cells     PASS, 0 of 189,236 cells
port clock latency, SS       FAIL, 28 response registers  PASS, worst +36.0 ps
(45 ps)                      over, worst +61.7 ps         (``l2_fill``)
port clock latency, FF       FAIL, 16 over, worst +49.9   PASS, worst +30.4 ps
idle power ratio, TT (15%)   PASS, 9.18%                  PASS, 8.81% (6.979 of
                                                          79.206 mW)
routed equivalence           equivalent                   equivalent (routed and
                                                          final netlists)
rule report, routed          0.0 um, 0, 0                 0.0 um, 0, 0 (42 trunk nets)
four-state reset check       PASS                         PASS (CI run below)
scan chains, shift           PASS, 16 chains, 27,351 bits PASS, 16 chains, 27,351 bits
                                                          (CI run below)
============================ ============================ ============================

Each broken copy failed as it must: the all-SLVT copy (100%), the copy with
one request register's leaf wire a thousand times slower (15 registers over
in run 5), the idle dump with the clock gates held open (59.48%), the top
with an unreset ``rsp_valid``, the cut, unlatched and badly ended chains,
and the netlist with two scan inputs swapped.

The port latency of run 5 meets the limit because its tree differs from run
4's after the port buffers moved the port registers' neighbours; nothing in
the flow aims at it, so a later layout can miss it again.

The idle power ratio maps the RTL bench's activity onto the layout's
registers and ports and lets the timer propagate it through the logic. A
gate-level simulation of the same layout, run by hand once and not kept,
gave 11.2%, so this method reads about 1.5 points low.

Sign-off
--------

``signoff run signoff/iau.toml -j 4 --record`` on run 5 took 2 h 8 min and
18.8 GB at most, while the CI run and the own reports shared the machine for
its first 45 minutes. It wrote ``runs/signoff.csv``.

::

  FAIL  slack        32 of 36 items passed, 2474 s
        fail setup/func/SS: -0.21853 ns (at least 0), u_core.u_collide.walk_pending[3]$_DFFE_PP_/QN to u_core.u_linebuf.u_port_gate.u_icg/ENA; 3240 of 61422 endpoints miss, by 295.9 ns in all
        fail hold/shift/SS: -0.073532 ns (at least 0), scan_in[3] to u_residency.bitmap_wdata_n_q[52]$_DFFE_PP_/SI; 15 of 61406 endpoints miss, by 0.6401 ns in all
  FAIL  ir           0 of 2 items passed, 3278 s
        fail drop/VDD: 4.4347 % (at most 3), 31 mV at clkbuf_leaf_104_clk (120.636, 161.46)
        fail drop/VSS: 19.422 % (at most 3), 136 mV at clkbuf_leaf_1_clk (73.008, 237.87)
  FAIL  electrical   10 of 13 items passed, 2460 s
        fail slew/func/SS: 1 pins over; worst u_core.u_response.u_response_gate.u_icg/SE 0.3223 ns (at most 0.32)
        fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 4 more
  ERROR sdc          0 of 1 items passed, 6185 s
        error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
  SIGNOFF FAIL iau (not signed off): 21 passed; failed: ir, slack, clocks, electrical, sdc, constrained, exceptions

======================= ======================= =======================
check                   run 4 (stopped)         run 5
======================= ======================= =======================
lock, design, size      pass                    pass
bench, coverage         pass (16 runs)          pass (16 runs)
mutants                 still running           pass
gatesim                 pass (24)               pass (24)
structure, crossings    pass                    pass
equiv, rtl              pass                    pass
placement, grid, macros pass                    pass
routing                 still running           pass
drc, lvs                lvs pass, drc running   pass
corners, parasitics     pass                    pass
power                   pass                    pass
ir                      11.3% and 15.4%         4.4% and 19.4%
slack                   setup -255.8 ps SS,     setup -218.5 ps SS,
                        -44.7 ps TT; hold       met at TT; hold met in
                        -1.7 ps FF; shift hold  func; shift hold
                        -77.1 ps                -73.5 ps
electrical              161 slew pins, 183      1 slew pin (0.3223 ns),
                        unbuffered ports        9 unbuffered ports
clocks, sdc,            still running           not finished in 60 min
constrained, exceptions
======================= ======================= =======================

The four audit checks share one timer run at SS, which had not finished
after 60 minutes. ``signoff/iau.toml`` now sets ``patience = 6``. The early
run on the placed design passes sdc, constrained and exceptions in CI, and
the project's clock report passes on run 5, but neither stands in for these
checks on the final layout. A run of the four checks alone with the new
patience was stopped unfinished after 36 minutes.

``make signoff`` was not run as one command. Its parts ran one by one as
listed above.

CI in a clean copy
------------------

``bash .ci/run`` on commit a7bd908 in a fresh clone, with ``CI=true``, an
empty ``HOME`` and no build folder, passed in 44 min 25 s. It reproduced run
5's routed figures exactly (setup -219.3 ps, hold -30.4 ps, both listed in
``signoff/pending``), and its sign-off steps passed: lock, design, bench (16
runs), coverage, mutants (341 s), macros, grid and routing of the routed DEF
(routing alone took 1,233 s), and the early checks of the placed design.
Both equivalence proofs passed, as did the chain, shift and four-state
checks and every broken copy's failure.
