Integration notes
=================

The block ``iau`` is one hard layout that the chip places 16 times, once
beside each L2 slice. These notes give what the chip team needs to place,
connect and clock the copies. The ports and their behaviour are specified in
the Pintle-IAU interface, and the clocks and port budgets in the Pintle-IAU
specification, section Clocks, resets and modes.

Every figure here comes from release 1.3, the layout that ``make signoff``
built from commit a7acf5f in a clean clone (run record Release 1.3,
``runs/release_1_3.rst``), and says so. Release 1.3 has the pins, grid
and tracks of release 1.0 (its pin, track and supply tables below equal
theirs line by line), but a new placement, clock tree, chain order and
routing, because the router runs at high effort in every layout stage.
Where release 1.3 did not measure a figure, this document says so.

Outline and pins
----------------

The die is 256.230 um wide and 410.130 um high, with the origin at its lower
left corner. Signals use M1 to M7, and the supply pins are the M8 and M9
straps. The pins are laid out by the data flow:

- The request and response pins lie on the west edge, lane by lane. Each
  lane has its ``req_mask`` bit and its two status bits, then its 32 bits of
  address, operand, compare value and old value interleaved bit by bit.
  Lanes 0 to 7 lie south of the channel's control pins and lanes 8 to 15
  north of them.
- The L2 pins lie on the east edge, dword by dword, with write-back and fill
  data bits alternating and the control pins of both channels in the middle.
- The ring pins lie on the north edge above the residency logic, with
  ``ring_clk`` in their middle.
- ``clk``, the resets and the test pins lie on the south edge, with the scan
  inputs over the west half and the scan outputs over the east half.

Every pin is a minimum shape that touches the die edge: 0.084 by 0.024 um on
M4, 0.024 by 0.084 um on M5 and 0.032 by 0.070 um for ``clk`` on M7. The
table below is printed by ``python3 flow/pin_map.py
build/flow/final/iau.def`` from the final DEF of release 1.3 (the same as
release 1.0's). Positions are pin centres along the edge, y on the west and
east edges and x on the north and south edges, in um from the lower left
corner.

===== ===== ========================== ==== ======== =======
edge  layer port                       pins first um last um
===== ===== ========================== ==== ======== =======
west  M4    ``req_mask[0:7]``          8    9.996    178.428
west  M4    ``rsp_status[0:15]``       16   10.188   178.812
west  M4    ``req_addr[0:255]``        256  10.572   201.756
west  M4    ``req_operand[0:255]``     256  10.716   201.948
west  M4    ``req_compare[0:255]``     256  10.908   202.140
west  M4    ``rsp_data[0:255]``        256  11.100   202.332
west  M4    ``req_valid``              1    202.476  202.476
west  M4    ``req_ready``              1    202.668  202.668
west  M4    ``req_op[0:3]``            4    202.860  203.436
west  M4    ``req_rid[0:4]``           5    203.580  204.348
west  M4    ``req_tag[0:7]``           8    204.492  205.788
west  M4    ``rsp_valid``              1    205.980  205.980
west  M4    ``rsp_tag[0:7]``           8    206.172  207.468
west  M4    ``rsp_credit``             1    207.660  207.660
west  M4    ``req_mask[8:15]``         8    207.804  376.236
west  M4    ``rsp_status[16:31]``      16   207.996  376.620
west  M4    ``req_addr[256:511]``      256  208.380  399.564
west  M4    ``req_operand[256:511]``   256  208.572  399.756
west  M4    ``req_compare[256:511]``   256  208.716  399.948
west  M4    ``rsp_data[256:511]``      256  208.908  400.140
east  M4    ``l2_req_data[0:511]``     512  9.996    200.796
east  M4    ``l2_fill_data[0:511]``    512  10.188   200.940
east  M4    ``l2_req_valid``           1    201.132  201.132
east  M4    ``l2_req_write``           1    201.324  201.324
east  M4    ``l2_req_id[0:5]``         6    201.516  202.476
east  M4    ``l2_req_line[0:25]``      26   202.620  207.324
east  M4    ``l2_req_credit``          1    207.516  207.516
east  M4    ``l2_fill_valid``          1    207.660  207.660
east  M4    ``l2_fill_id[0:5]``        6    207.852  208.812
east  M4    ``l2_fill_credit``         1    209.004  209.004
east  M4    ``l2_req_data[512:1023]``  512  209.196  399.948
east  M4    ``l2_fill_data[512:1023]`` 512  209.340  400.140
north M5    ``ring_in_valid``          1    21.132   21.132
north M5    ``ring_in_data[0:15]``     16   22.092   36.492
north M5    ``ring_rst_n``             1    37.452   37.452
north M5    ``ring_clk``               1    38.412   38.412
north M5    ``ring_node_id[0:3]``      4    39.372   42.252
north M5    ``ring_out_valid``         1    43.212   43.212
north M5    ``ring_out_data[0:15]``    16   44.172   58.572
south M5    ``scan_in[0:15]``          16   9.996    118.092
south M5    ``rst_n``                  1    124.284  124.284
south M5    ``test_mode``              1    126.204  126.204
south M5    ``scan_en``                1    130.044  130.044
south M5    ``scan_out[0:15]``         16   138.108  246.252
south M7    ``clk``                    1    128.080  128.080
===== ===== ========================== ==== ======== =======

Tracks kept for the chip
------------------------

Every fourth M6 and M7 track, counted from the first track of each grid
(tracks 3, 7, 11 and so on), is kept free over the whole block for the
chip's repeatered global routes. The M6 tracks run horizontally at
y = 0.016 + 0.064 n um and the M7 tracks vertically at x = 0.016 + 0.064 n
um. Each kept track carries a routing blockage exactly one minimum wire wide
across the die, which the router, the power grid and every later repair
respect. The routed rule report, which counts signal shapes on kept
tracks, runs in CI on the routed DEF before the hold ECO
(``make rule-report-routed``) and in ``make signoff`` on the final DEF
(``make rule-report-final``). On the final DEF of release 1.3 it found no
signal shape on a kept track, no clock trunk wire below M6 on its 39 trunk
nets and no padded cell short of its sites. The block still uses the tracks beside each
kept track, so a chip wire on a kept track must be of minimum width
(0.032 um).

The table is printed by ``python3 flow/pin_map.py build/flow/final/iau.def
--table tracks`` from the blockages and tracks of the final DEF of release
1.3 (the same as release 1.0's).

===== ========== ============== ========= ===================== ======== ======== ======= ========
layer direction  track pitch um kept free which                 width um first um last um pitch um
===== ========== ============== ========= ===================== ======== ======== ======= ========
M6    horizontal 0.064          1602      every 4, from track 3 0.032    0.208    410.064 0.256
M7    vertical   0.064          1001      every 4, from track 3 0.032    0.208    256.208 0.256
===== ========== ============== ========= ===================== ======== ======== ======= ========

The block's own clock trunks also run on M6 and M7, at twice the minimum
spacing, between the kept tracks.

The abstract (``iau.lef``, see Hand-off views) blocks M6 and M7 over the
whole block except for an opening at each kept track, one wire wide plus
the layer's minimum spacing (0.032 um) on either side, so a chip router that
reads only the abstract sees the kept tracks. ``make check-lef`` holds each
opening against the blockages of the final DEF.

Clocks
------

=============== ====== ===== ============= =======================
port            edge   layer position      period
=============== ====== ===== ============= =======================
``clk``         south  M7    x 128.080 um  0.900 ns, core
``ring_clk``    north  M5    x 38.412 um   4.000 ns, register ring
=============== ====== ===== ============= =======================

``clk`` enters on M7, on the track midway between two kept tracks, so that
the block's trunk never drops below M6. ``clk`` and ``ring_clk`` are
asynchronous to each other.

The insertion delay from each clock pin to the registers of release 1.3,
from the final layout with its nominal extraction (``make clock-report``,
written to ``build/flow/reports/clocks/``), is:

============ ====== ====== ======== ========= ======== ==========
clock        corner sinks  min ps   mean ps   max ps   spread ps
============ ====== ====== ======== ========= ======== ==========
``clk``      SS     27,235 379.8    406.4     448.5    68.7
``clk``      FF     27,235 225.1    240.9     265.7    40.6
``ring_clk`` SS     86     149.6    154.7     161.8    12.2
``ring_clk`` FF     86     88.8     92.0      96.4     7.6
============ ====== ====== ======== ========= ======== ==========

The block's port budgets count from the mean clock arrival at its
registers, not from the clock pin. The chip therefore times its side of
each channel against the arrival at the ``clk`` pin plus the mean insertion
delay above (406.4 ps at SS and 240.9 ps at FF in release 1.3).

The registers that an interface's inputs feed, and those that drive its
outputs, must lie within the larger of 5% of their clock's period and 30 ps
of that clock's mean arrival, at both corners. This window is 45 ps on
``clk`` and 200 ps on ``ring_clk``. The clock tree stage
(``flow/cts.tcl``, section PORT REGISTERS) measures every port register on
the estimated tree at the slow corner and stops if one lies outside the
window, so no layout is routed with such a register. ``flow/clock_report.tcl``
then judges the final layout at both corners and fails on a register
outside the window. In release 1.3 the worst port registers of the final
layout lie at these offsets from the mean:

============== ============ ========= ========== ========== =======
interface      clock        registers SS ps      FF ps      window
============== ============ ========= ========== ========== =======
request        ``clk``      3,208     +20.5      +22.2      45 ps
response       ``clk``      559       -18.5      -12.2      45 ps
L2 request     ``clk``      1,063     -26.7      -12.3      45 ps
L2 fill        ``clk``      2,132     +17.7      +11.4      45 ps
ring in        ``ring_clk`` 68        +7.1       +4.4       200 ps
ring out       ``ring_clk`` 17        -4.5       -3.0       200 ps
============== ============ ========= ========== ========== =======

On the estimated tree the clock tree stage measured at most +24.9 ps, on the
response registers (``build/flow/cts.rpt``).

The 24 SRAMs are not on the register tree. The macros ask 50 ps of hold at
every input, so each one is clocked through a short chain of buffers of its
own, tapped from its own domain's tree where the arrival is 50 ps ahead of
the register mean (``flow/cts.tcl``, section SRAM CLOCKS). A residency
macro taps the subtree of the residency gate. The chains of release 1.3
have one to four buffers. Their clocks lie at these offsets from the
register mean, estimated by the clock tree stage (``build/flow/cts.rpt``)
and routed in the clock report (section ``sram clock pin``):

============================ ====== ====== ======
clock at the macro pins      corner min ps max ps
============================ ====== ====== ======
estimated, clock tree stage  SS     -66.3  +88.9
routed, final layout         SS     -72.9  +79.3
routed, final layout         FF     -47.2  +46.4
============================ ====== ====== ======

Routed, the earliest is operand queue macro 1 of bank 0
(``u_core.u_opqueue.g_bank[0].g_macro[1]``) and the latest is bitmap macro
3 (``u_residency.g_bitmap[3]``). The late macros are the far residency
macros, bitmap and counter macros 2 and 3, which lie in the upper half of
the residency columns and tap the residency gate's output through two to
four buffers. Routed at SS, bitmap macro 3, counter macro 3 and bitmap
macro 2 arrive 79.3, 53.3 and 33.8 ps after the register mean and so keep
none of the lead, and counter macro 2 keeps 1.2 ps of it. The tap search
ended with its worst macro 144.8 ps behind its aim. The macros' hold is
met all the same: the sign-off's slack check passes hold at every corner,
and the paths into the macros keep +16.5 ps of hold at FF (section SRAM
timing estimates).

Resets
------

Each domain has a synchronous active-low reset, taken through a two-flop
synchronizer in its own clock (``rtl/iau_reset_sync.sv``), because the
ASAP7 scan flops have no asynchronous reset. A reset therefore acts only
while its clock runs, two cycles after the port falls, and ends two cycles
after the port rises. What each reset does alone is specified in the
Pintle-IAU interface, section Resets:

============== ============ ================================ ===============================
reset          clock        clears                           keeps running
============== ============ ================================ ===============================
``rst_n``      ``clk``      core registers, the core side of the ring, which answers core
                            the ring crossing, the line      register accesses with the
                            buffer (without write-back), the error flag until the sweep
                            resource table, then every       has ended
                            bitmap and counter word in a
                            sweep of 256 cycles
``ring_rst_n`` ``ring_clk`` the ring node and the ring side  the core, with its resource
                            of the crossing; a frame in      table and counters
                            passage is lost
============== ============ ================================ ===============================

``req_ready`` stays 0 from a core reset until its sweep has ended, and no
credit of any channel is returned in that time. The far ends of the response
channel and of both L2 channels must be reset with the core, because both
sides start their credit counts again. A ring reset must be held for at
least two ``ring_clk`` cycles (8 ns).

After power-up the block expects this sequence:

1. ``test_mode`` and ``scan_en`` are held at 0.
2. ``clk`` and ``ring_clk`` run while ``rst_n`` and ``ring_rst_n`` are held
   low, ``ring_rst_n`` for at least two ``ring_clk`` cycles. The testbench
   holds both from time 0, releases ``ring_rst_n`` after 8 ``ring_clk``
   cycles and ``rst_n`` 12 ``clk`` cycles later.
3. The requester's response credit counter, the L2 slice's request and fill
   credit counters and their channel logic leave reset with ``rst_n``. The
   block then holds 16 response credits and 8 L2 request credits, and the
   L2 slice holds 2 fill credits.
4. ``req_ready`` rises once the sweep has ended, at the edge that the
   Pintle-IAU interface, section Resets, gives, and the first beat offered
   then is taken.
5. The ring master writes the resource table once the sweep has ended, since
   an access to a core register before then answers with the error flag.
   ``NODE_ID`` can be read as soon as the ring reset has ended. Every tile
   reads as not resident after a core reset, so software maps the resident
   tiles with MAP beats before it sends atomics.

Either reset may be released first, since each domain's reset alone is
specified.

Register ring
-------------

The 16 copies and the ring master form one daisy chain on ``ring_clk``: the
master's output feeds ``ring_in`` of the first copy, each copy's
``ring_out`` feeds the next copy's ``ring_in``, and the last copy's
``ring_out`` returns to the master. The master keeps at most one request on
the ring at a time, so a response never meets another frame at a node.

Each copy needs its own ``ring_node_id``, a 4-bit strap tied to a constant,
so the 16 copies take the values 0 to 15. A copy answers only requests to its
own node and passes every other frame one ``ring_clk`` cycle later, and its
``NODE_ID`` register reads 0xA70 in bits [15:4] and the strap in bits [3:0].

The ring ports are budgeted at 2.0 ns of the 4 ns ring period on each side,
with every ring output driven from a register and every ring input sampled
by one. The hop from one copy's ``ring_out`` to the next copy's ``ring_in``,
with the ``ring_clk`` skew between the two copies, must be timed at chip
level with the hand-off timing views.

Power
-----

The block's supply pins are its M8 and M9 straps over the whole core, and
the chip's grid connects to the M9 straps from above. The table is printed
by ``python3 flow/pin_map.py build/flow/final/iau.def --table supply`` from
the final DEF of release 1.3 (the same as release 1.0's). Positions are
strap centres, x for vertical straps and y for horizontal ones.

======= ===== ========== ====== ======== ======== ======= ========
net     layer direction  straps width um first um last um pitch um
======= ===== ========== ====== ======== ======== ======= ========
``VDD`` M8    horizontal 157    0.072    5.968    405.328 2.560
``VDD`` M9    vertical   24     1.600    9.840    245.360 10.240
``VSS`` M8    horizontal 158    0.072    4.688    406.608 2.560
``VSS`` M9    vertical   25     1.600    4.720    250.480 10.240
======= ===== ========== ====== ======== ======== ======= ========

The grid of release 1.0 and 1.3, as ``flow/settings.tcl`` (section POWER GRID) and
``flow/grid.tcl`` build it, is:

===== ===================== ======== ======== ===========================================
layer use                   width um pitch um placement
===== ===================== ======== ======== ===========================================
M1    rails                 0.018    0.270    on the row boundaries, VDD and VSS alternating
M2    rails                 0.018    0.270    on the row boundaries, VDD and VSS alternating
M5    vertical straps       0.120    10.24    VDD and VSS 5.12 um apart, each centred
                                              between two kept M7 tracks
M5    channel straps        0.120             a strap of each net within 4 um of both
                                              edges of every macro channel and core edge
                                              band, centred between two kept M7 tracks
M8    horizontal straps     0.072    2.56     VDD and VSS 1.28 um apart, each centred
                                              between two kept M6 tracks
M9    vertical straps       1.600    10.24    VDD and VSS 5.12 um apart
===== ===================== ======== ======== ===========================================

The channel straps are placed from the macro placement, so every channel
between the SRAM columns carries M5 straps of both nets. In release 1.0 and 1.3 the
grid stage added 15 of them in six channels (``build/flow/grid.rpt``),
and no supply shape lies on a kept track. The fewest vias over an SRAM are
110 from its M4 pins to M5 and 32 from M5 to M8, both on VSS. The pitches
are derived in the Pintle-IAU specification, section Power grid.

The specification limits static IR drop to 3% of the supply on each rail,
with each SRAM at 3 mW and all of them active. Sign-off feeds each supply
net at the block's M9 pins and holds the drop below them to the whole 3%,
so the drop in the chip's grid down to the M9 straps comes on top. The
sign-off of release 1.3 meets the limit on both rails (static analysis,
``ir`` check), with the worst drop at an SRAM's supply pins:

===== =============== ===== =============================== ======
rail  drop            limit worst place                     result
===== =============== ===== =============================== ======
VDD   1.02% (7.11 mV) 3%    (187.3, 122.8) um, line macro 0 pass
VSS   1.23% (8.61 mV) 3%    (23.5, 52.7) um, bitmap macro 0 pass
===== =============== ===== =============================== ======

Scan
----

The block has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``. The
flops are swapped for scan flops after the floorplan and stitched by
location after placement, so the order of the flops changes with each
layout. Each chain takes the flops of one band of the core and walks it
in a serpentine. The stitching can instead prefer, among near flops, one
behind the same clock gate, which cut the shift-mode hold buffers by half
in trial layouts; the flow leaves that off while it cannot keep the clock
trunk off the lower layers in such layouts (``runs/closure_fifth.rst``).
``build/flow/stitch.rpt`` lists the first and last flop of every chain, and
how many links change clock gate. Both clocks shift together at 200 MHz. Chain 15 starts with the 86
ring flops on ``ring_clk`` and passes the lockup latch ``scan_lockup_latch``,
which is transparent while ``ring_clk`` is low, before its core flops, so
``clk`` and ``ring_clk`` must pulse together in shift.

=========== ============= ============ ============ ============== =============================
mode        ``test_mode`` ``scan_en``  ``rst_n``    ``ring_rst_n`` clocks
=========== ============= ============ ============ ============== =============================
operation   0             0            functional   functional     ``clk`` 0.9 ns, ``ring_clk``
                                                                   4 ns
shift       1             1            held at 1    held at 1      both at 5 ns, together
capture     1             0            from tester  from tester    from the tester
=========== ============= ============ ============ ============== =============================

With ``scan_en`` at 1 every clock gate is open and the flops shift. With
``test_mode`` at 1 both reset synchronizers pass their reset port straight
through, so the tester controls the resets during capture. Only the
functional and shift modes are constrained and signed off. Capture has no
constraints of its own.

The chains of release 1.3 (``build/flow/stitch.rpt``):

============ ======= ===========================================
chains       flops   notes
============ ======= ===========================================
0 to 8       1,708   core flops
9 to 14      1,707   core flops
15           1,707   86 ring flops, the lockup latch, core flops
all 16       27,321
============ ======= ===========================================

``scan_en`` reaches 28,984 pins of scan flops and clock gates through a tree
of 735 buffers when the chains are stitched, and the clock tree stage
repairs that tree again once the gates have moved.

Each scan input is given a buffer at its pin when the chains are stitched
(``scan_in_buffer_0`` to ``scan_in_buffer_15``), and these buffers are held
as they are through every later repair. Setup repair sees no timing on the
scan paths while ``scan_en`` is held low and would otherwise take them out.
Shift-mode hold is repaired twice, by the clock tree stage on its estimated
tree and by the hold ECO on the routed layout. The functional constraints
make the scan ports false paths, and reading the shift constraints over them
does not take that back, so both repairs remove those exceptions from the
scan ports before they read the shift constraints. The hold ECO then adds
delay cells behind the buffer of any scan input that is still short of the
ECO's hold margin at either corner. The setup repair that follows the hold
ECO times the functional mode only, so its stage reports shift-mode timing
at both corners when it ends (``build/flow/setup.rpt``).

In release 1.3 the clock tree stage found 6 ends short of shift-mode hold
(worst -50.0 ps) and the hold ECO found 6 (worst -20.9 ps), and no scan
input needed a delay cell. Every scan input of the final DEF
reaches its chain through its buffer. The sign-off of release 1.3 meets
shift-mode hold at every corner. Its worst hold path in shift mode lies
inside the block at every corner, and the worst path from a scan input,
read from the sign-off's own slack tables (``timing/shift/CORNER/sta.tsv``
in its output folder), keeps more:

====== ========== ============================================================== ============
corner hold slack worst path, shift mode                                         from a scan
                                                                                 input
====== ========== ============================================================== ============
SS     +19.0 ps   ``u_intake.head_q[303]`` to the scan input of ``head_q[456]``  +42.5 ps
TT     +10.5 ps   the same                                                       +29.2 ps
FF     +6.4 ps    the same                                                       +17.1 ps
====== ========== ============================================================== ============

The worst scan input at every corner is ``scan_in[11]``, into
``u_core.u_l2if.g_entry[1].data[69]``. The chip's scan wiring can
therefore count on the block's input hold in shift mode. It holds for the
minimum input delay of 0, counted like every port budget from the mean
clock arrival at the registers, with 17.1 ps to spare at FF.

The hold repairs of both modes left 27,802 hold buffers in the final
layout of release 1.3. The clock report counts them by what they feed:

======================================== ======
hold buffers                             count
======================================== ======
on scan inputs of flops                  15,331
behind input ports other than scan ports 6,891
on other register and gate inputs        5,133
on SRAM inputs                           447
all                                      27,802
======================================== ======

SRAM timing estimates
---------------------

Both SRAM Liberty views, ``fakeram_256x128`` and ``fakeram7_64x256``, are
single typical views of the kit (tt, 0.7 V, 25 C), with a clock-to-output
delay of 218 ps and setup and hold of 50 ps on every pin. The flow and the
sign-off read the same view at SS and at FF. Every figure that rests on a
macro's timing is therefore an estimate: setup and hold of the paths into
and out of the 24 macros at both corners, and with them the worst paths of
the block that start at the bitmap macros.

``constraints/derates.tcl`` sets these derates in both modes, and the
sign-off's constraint audit requires them (5% on cells and nets, early and
late, and 10% on instances that have only a typical view):

========================== ===== ===== ========================================
objects                    early late  applies to
========================== ===== ===== ========================================
every cell and net         0.95  1.05  cell and net delays
the two SRAM masters       0.90  1.10  the macros' own delay arcs
========================== ===== ===== ========================================

The SRAM derate is given with ``-cell_delay``, so it widens the
clock-to-output delay (218 ps becomes 239.8 ps late and 196.2 ps early) but
leaves the 50 ps setup and hold checks at the macro pins as the view gives
them, as the path reports of release 1.3 show.

The SRAM paths of release 1.3, from ``flow/risk_report.tcl`` on the final
database with its nominal extraction, are all estimates:

=================== ======================== =========== =========== ===========
paths               SS setup ps              SS hold ps  FF setup ps FF hold ps
=================== ======================== =========== =========== ===========
into the macros     +7.9                     +91.7       +304.9      +16.5
out of the macros   +8.0                     +81.2       +196.0      +129.0
=================== ======================== =========== =========== ===========

No SRAM path misses at either corner. The worst setup path into the macros
is the bitmap address from the intake's TM logic (``u_intake.head_q`` to
``addr_in`` of bitmap macro 0), and the worst out of them runs from bitmap
macro 3 to ``u_core.u_collide.cl_dword_mask``. These two keep 7.9 and 8.0
ps, which is the margin that the repair on the routed layout aims at, so
an SRAM view slower than the typical one by more than that breaks them.
The hold margin at FF into the macros (+16.5 ps, on the address of bitmap
macro 1 from ``u_residency.bitmap_write_q[1]``) rests wholly on the
typical 50 ps hold.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/flow/handoff/`` from
the final layout in ``build/flow/final/``, and then runs the checks of the
next table on them. It never rebuilds the final layout: a missing file stops
it, so ``make final gds`` comes first. ``make FLOW_DIR=DIR handoff`` takes
both folders from ``DIR`` instead. Each view is also a make target of its
own (for example ``make build/flow/handoff/iau_tt.lib``).

============== ========================================== ============================== ===================
file           content                                    built by                       checked by
============== ========================================== ============================== ===================
iau.gds        the merged layout; the 24 SRAMs are empty  ``flow/gds_merge.py``          ``check-gds``
               cells of their LEF names, to be replaced   (``make gds``), copied
               by the memory compiler's layouts
iau.lef        the abstract, with every layer in use      ``flow/handoff_lef.tcl``       ``check-lef``
               blocked over the die except at the pins
iau_ss.lib     timing at SS (0.63 V, 100 C)               ``flow/handoff_liberty.tcl``   ``check-liberty-ss``
iau_tt.lib     timing at TT (0.70 V, 25 C)                ``flow/handoff_liberty.tcl``   ``check-liberty-tt``
iau_ff.lib     timing at FF (0.77 V, 0 C)                 ``flow/handoff_liberty.tcl``   ``check-liberty-ff``
iau_func.sdc   the functional constraints, with the port  ``flow/handoff_sdc.tcl``       none
               budgets resolved to reference pins
iau_shift.sdc  the shift-mode constraints                 ``flow/handoff_sdc.tcl``       none
iau.v          the final netlist, without taps, fill and  ``flow/final.tcl``, copied     none
               decap cells
iau_nom.spef   parasitics of the one nominal extraction,  ``flow/final.tcl``, copied     none
               for every corner
============== ========================================== ============================== ===================

Each Liberty view is written by a session that loads only its corner's
standard-cell libraries (the kit's NLDM files of the same Vt groups), the
final database and the nominal SPEF. With two corners loaded, the fast view
took the slow clock-to-output delay. The SRAMs have a typical view only,
which serves at all three corners. The timing views come from constraints
without ``set_driving_cell``, because the chip gives the block's inputs its
own drivers and a driver in the block's constraints would be counted into
every arc.

The ASAP7 extraction rules (``rcx_patterns.rules``) hold a single model, and
the extractor reads one model of them. Only one set of parasitics can
therefore be made, and ``iau_nom.spef`` serves SS, TT and FF alike. It has
no corner in its name because it is not a corner extraction, and neither the
temperature of a corner nor a minimum or maximum RC is in it.

The checks compare each view with the layout that it came from. Each also
runs on a copy broken on purpose, by its ``-fails`` target, and must fail
there. A check that cannot run (a missing or unreadable file) fails. The
``-fails`` targets run with ``make signoff``.

==================== ================================ ==========================================
target               script                           compares
==================== ================================ ==========================================
``check-lef``        ``checks/lef_pins.py``           the LEF against ``final/iau.def``: size,
                                                      pin names, directions, edges, layers and
                                                      shapes, and the obstructions, which must
                                                      cover the die on every non-cut layer that
                                                      the layout uses and on no other
``check-liberty-*``  ``checks/port_slack.tcl``,       each port's setup and hold slack with the
                     ``checks/port_slack_compare.py`` view against the flat layout's, at the
                                                      same corner under the same constraints
``check-gds``        ``checks/gds_cells.py``          ``iau`` as the only top cell, every
                                                      placed master present and equal to the
                                                      kit's layout (shapes by layer, outline),
                                                      and the instances of each as in the DEF
==================== ================================ ==========================================

================================== ==============================================================
broken copy                        faults
================================== ==============================================================
``tests/cases/break_lef.py``       a pin renamed, one on another layer, one moved along its edge,
                                   one moved to the far edge, and the M9 obstruction taken out
``tests/cases/break_liberty.py``   in the SS view, ``rsp_data[0]`` 20 ps early and
                                   ``req_addr[0]`` needing 20 ps more setup
``tests/cases/break_gds.py``       a second top cell, a cell renamed, one emptied, one shape
                                   taken from a cell and one instance from the top
================================== ==============================================================

An empty cell passes the GDS check only where no GDS file of the kit draws
that master. In ASAP7 that is true of both SRAMs, ``fakeram_256x128`` and
``fakeram7_64x256``, which the kit ships as LEF and Liberty only.

For the Liberty check, the view is placed alone in a top with the block's
ports and timed under the view constraints, and the flat run times the final
database with the nominal SPEF. Port budgets count from the clock at a
reference register inside the block, which the view does not contain, so the
check takes that register's early and late clock arrival from the flat run
and adds it to each port delay of the view's run. Of the 4,287 ports with a
budget, 2,625 inputs and 1,630 outputs are compared at setup and hold. The
32 scan ports are false paths in functional mode and are untimed on both
sides.

The view must agree with the flat run within 2 ps, timed without clock
reconvergence pessimism removal (CRPR). The view cannot carry the CRPR
credit for the clock path that a port register shares with the reference
register, so its output slacks read lower than the flat run with CRPR by
that credit. The 2 ps covers the interpolation in the view's tables, which
reached 1.78 ps at SS in release 1.3 (setup of ``req_rid[4]``). It is a quarter of the 8 ps hold
uncertainty, so an arc that is off by enough to matter at the chip level
fails. Slack of the view less that of the flat run, in release 1.3, in ps:

====== ============= ============= ============= ============= =====================
corner inputs setup  inputs hold   outputs setup outputs hold  outputs, flat with
                                                               CRPR (setup, hold)
====== ============= ============= ============= ============= =====================
SS     -1.78 to 0.01 -0.01 to 0.01 -1.25 to 0.68 -0.84 to 0.01 -18.9 to -8.3
TT     -0.47 to 0.01 -0.01 to 0.01 -0.58 to 0.56 -0.67 to 0.00 -29.2 to -6.6
FF     -0.41 to 0.01 -0.01 to 0.01 -0.55 to 0.19 -0.44 to 0.00 -9.6 to -5.4
====== ============= ============= ============= ============= =====================

The SDC views, the netlist and the SPEF have no check of their own here.
The netlist's port declarations give the top of the Liberty check.
