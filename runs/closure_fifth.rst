Fifth closure runs
==================

Runs 32 to 40 start from release 1.2 (commit 006a6fa,
``release_1_2.rst``), whose layout is release 1.1's: the functional
constraints' change for ``scan_in[15]`` left every layout stage's result
byte for byte as it was (``closure_fourth.rst``). They take up the hold
buffers on the scan paths, 15,450 of release 1.1's 27,125, and then ask
how much of each run's difference in setup is the change and how much is
the draw of the placement.

Figures are the flow's own: ``setup.rpt`` after the routed repair (both
corners loaded), the worst end at SS alone on the extracted layout, and
``flow/clock_report.tcl`` on the final layout (routed) and on the tree
stage's layout (estimate). Each run had a folder of its own at four
threads while the release 1.2 sign-off ran.

Where the scan hold buffers stand
---------------------------------

Each register's scan input was followed back through buffers to the
register that drives it, on release 1.1's final layout (27,321 links; 16
start at a scan input port). The links fall into three kinds by the clock
nets of the two registers:

=================================================== ======= ============ =====
link                                                links   with buffers share
=================================================== ======= ============ =====
both registers on one leaf net of the tree          10,254  493          4.8%
two leaf nets behind one clock gate                 1,705   269          15.8%
registers behind two different clock gates          15,346  9,585        62.5%
=================================================== ======= ============ =====

The chains are stitched by place, in a serpentine through each chain's
band, before the tree exists, and 56% of their links change clock gate.
Every gate's subtree ends at its own insertion delay, so a link from an
early subtree to a late one needs hold padding in shift mode at FF, and
the shift-mode hold repair pads it with one to three buffers (4,735 links
with one, 4,671 with two, 857 with three). Of 2,690 leaf nets and 61
clock gates, most gates' registers lie interleaved with others' in any
stretch of a band.

Orders tried at the stitch stage
--------------------------------

Two orders keep each chain's members (its band) and change only the order
in which the path takes them. Figures are from the stitched design, with
link length taken between register centres:

=========================================================== ============ ===========
order                                                       gate changes link length
=========================================================== ============ ===========
serpentine (release 1.1)                                    15,329       56.7 mm
windows of 96 flops, each gate's registers together         5,069        113.4 mm
windows of 256                                              4,325        141.6 mm
windows of 1,024                                            3,081        155.4 mm
next of the 32 following, by distance alone                 15,067       53.5 mm
next of the 32 following, by distance + 3 um a gate change  8,668        59.0 mm
next of the 32 following, + 6 um                            8,472        61.8 mm
next of the 64 following, + 6 um                            7,735        63.0 mm
next of the 64 following, + 12 um                           6,345        71.1 mm
=========================================================== ============ ===========

Runs 32 to 34 took two of them to GDS:

- 32: windows of 96 flops (each window's gates in the order the path
  meets them, each run of one gate walked the other way from the last).
- 33: the next register among the 64 that follow on the serpentine, by
  distance plus 6 um for a change of gate.
- 34: as 33, with each SRAM tap chain started at the tapped driver (the
  change of run 24, ``closure_third.rst``).

==================================== =========== ========== ========== ==========
figure                               release 1.1 32         33         34
==================================== =========== ========== ========== ==========
tree stage, WNS ps (estimated)       -72.4       -104.9     -76.9      -91.7
after routed repair, WNS ps          -31.9       -59.2      -59.1      -34.4
after routed repair, TNS ns          -0.88       -20.44     -23.67     -3.42
after routed repair, ends            125         1,161      1,150      322
one corner, WNS ps                   -22.5       -66.7      -59.1      -35.5
hold after routed repair, SS/FF ps   +19.3/+5.8  +20.9/+7.5 +22.0/+7.3 +21.9/+7.3
routed register skew, SS / FF ps     56.1/35.6   72.4/48.4  112.8/60.3 69.6/39.3
residency gate subtree, routed mean  422.0       442.3      498.1      451.4
hold buffers                         27,125      18,205     20,036     18,668
  on scan paths                      15,450      4,628      7,493      7,314
  on ports                           6,658       4,679      5,305      4,902
  on other registers                 4,638       8,455      6,619      5,530
  on SRAM inputs                     379         443        619        922
logic cells, final layout            184,042     173,656    175,673    175,266
==================================== =========== ========== ========== ==========

The orders do what they are for: the scan hold buffers fall by 52 to 70%,
and the layouts come out with 8,400 to 10,400 fewer cells. None of the
three is taken, since each ends further from setup closure. The worst ends
are the same two groups as in release 1.1, the request inputs into
``u_intake.head_q`` and the residency bitmap reads into
``u_collide.cl_dword_mask``, and the losses have two seen causes:

- In run 32 the head register's paths in and out both got slower: at one
  corner -66.7 ps into ``head_q`` and -48.3 ps out of it, against -22.5 and
  -14.1 ps in release 1.1. Its own scan links do not explain it: their
  mean length went from 3.5 to 4.1 um (2.4 um in run 33), and the link
  length of the whole design doubled elsewhere.
- In runs 33 and 34 the residency gate reached its subtree late: the
  routed mean of that subtree was 498.1 and 451.4 ps against 422.0 ps in
  release 1.1, with the gate's output 16 to 45 ps later (its clock pin 8
  to 10 ps later), and the residency macros' tap chains start there, so
  the bitmap reads launched late. Starting the tap chains at the driver (run 34) took back 47 ps of
  it, as in run 24.

The tree stage is built on the same placement in all four, so the
difference in the gate's arrival comes from the tree builder's answer to
a different netlist, and a single run cannot tell that from a change's
own effect.

Draws of the placement (runs 35 to 38)
--------------------------------------

To part a change's effect from the draw, the release flow and the order of
run 33 were each placed again with ``global_placement -random_seed`` 2
and 3 (the flow sets none) and taken to GDS unchanged otherwise:

===================================== ============ ============ ============ ============ ============ ============
figure                                release flow                           order of run 33
------------------------------------- -------------------------------------- --------------------------------------
placement draw                        flow's own   seed 2 (35)  seed 3 (37)  flow's own   seed 2 (36)  seed 3 (38)
                                      (1.1)                                  (33)
===================================== ============ ============ ============ ============ ============ ============
after routed repair, WNS ps           -31.9        -152.7       -161.0       -59.1        -147.2       -148.9
after routed repair, TNS ns           -0.88        -168.9       -87.2        -23.7        -152.7       -73.8
after routed repair, ends             125          2,482        1,476        1,150        2,292        1,689
worst group                           ``head_q``   bitmap reads ``head_q``   bitmap reads bitmap reads ``head_q``
routed register skew, SS ps           56.1         88.6         75.1         112.8        99.9         85.2
residency gate subtree, routed mean   422.0        472.3        407.7        498.1        468.0        469.4
hold buffers                          27,125       28,236       27,987       20,036       20,788       20,211
  on scan paths                       15,450       17,098       16,653       7,493        6,673        6,738
logic cells, final layout             184,042      183,835      180,014      175,673      176,429      172,509
===================================== ============ ============ ============ ============ ============ ============

Every draw routed with no router violation and met hold at both corners
after the hold ECO.

Two things follow. First, the release flow's own draw is the outlier:
the other two draws of the same flow end 121 and 129 ps further from
closure, on the same two groups of ends. In runs 35 and 36 the residency
gate's clock pin came 36 ps later from the trunk than in release 1.1
(268 ps against 232 ps, routed), its subtree's mean 58 and 68 ps after the
register mean, and the bitmap reads that it launches miss by about 150
ps. In run 37 the residency subtree is early, and instead the head
register is clocked 58 ps before the port reference (369.5 against 427.6
ps) while the request path through the resource table crosses the block
on a chain of eight rebuffered stages, so the request inputs miss by 165
ps. Release 1.1's figures rest on a placement that happens to avoid both,
and a change judged on one draw (runs 21 to 34 here and in the earlier
records) is judged mostly on the draw.

Second, the order of run 33 makes no difference in setup that three draws
resolve (-59.1, -147.2 and -148.9 ps against -31.9, -152.7 and -161.0
ps: a mean of -118.4 against -115.2 ps), and in every draw it removes
7,100 to 7,800 hold buffers (8,000 to 10,400 fewer on scan paths, with
more on other registers and ports), and
7,400 to 8,400 cells from the final layout.

Tap chains from the driver, over three draws (runs 34, 39 and 40)
------------------------------------------------------------------

Run 34's tap chains, started at the tapped driver, were placed again with
seeds 2 and 3 on the order of run 33:

===================================== ============ ============ ============
figure                                flow's own   seed 2 (39)  seed 3 (40)
                                      (34)
===================================== ============ ============ ============
after routed repair, WNS ps           -34.4        -134.1       -149.0
routed register skew, SS / FF ps      69.6/39.3    66.7/45.4    51.2/41.4
residency gate subtree, routed mean   451.4        434.9        436.2
hold buffers                          18,668       19,177       20,243
logic cells, final layout             175,266      174,037      172,457
===================================== ============ ============ ============

Against the same order with the tap chains as they are (runs 33, 36, 38),
the skew at SS came down in every draw (69.6, 66.7 and 51.2 ps against
112.8, 99.9 and 85.2 ps; release flow 56.1, 88.6 and 75.1 ps), and setup
was 24.7, 13.1 and -0.1 ps better, which the draws do not resolve.

Trunk wire below M6
-------------------

CI took the order of run 33 through detailed routing, and the project's
rule report on the routed layout found 0.4 um of clock trunk wire below
M6: net ``clknet_3_0__f_clk`` drops to M4 for 0.34 um at (110.75, 341.34)
um, 5 um from its driver, between two M5 stubs. The same report on the
other routed layouts of this record:

============================== ============ ======================
layout                         trunk nets   trunk wire below M6
============================== ============ ======================
release 1.2, seeds 2 and 3     56, 59, 62   0.0, 0.0, 0.0 um
gate order (32, 33, 36, 38)    66, 68, 54,  0.4, 0.4, 0.3, 0.0 um
                               52
gate order and taps (34, 39,   68, 54, 52   0.3, 0.0, 0.0 um
40)
============================== ============ ======================

Each is a single step of a trunk net through M4 or M5 away from its
cells' pins, on a different net each time. Four of the seven layouts with
a gate order have one and none of the three without, and the router has
nothing yet that holds the trunk on M6 and M7 between its pins. The flow
therefore keeps the serpentine (``flow/scan_stitch.tcl`` carries the gate
order with a lookahead of 1, which gives the serpentine's stitched design
byte for byte), and the tap chains as in release 1.1. Both wait for a way
to keep the trunk on its layers, after which the gate order, with the
taps from the driver, removes about 7,000 hold buffers and brings the
skew closer to the 45 ps aim.

What the draws call for is margin on the two groups, so that no draw
decides closure: a register stage on the bitmap read path or on the
request path into the head register (the RTL change that ``closure_third.rst``
tried for the request path, on one draw), or a clock tree that places the
residency gate and the head register's gates by rule rather than by the
tree builder's answer to each placement.
