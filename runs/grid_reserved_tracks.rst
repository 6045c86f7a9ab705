Power grid off the reserved tracks
==================================

What ran
--------

The grid stage (``flow/grid.tcl``) on a floorplan whose M6 and M7 reserved
tracks were already blocked. The netlist was an interim one with the real
ports and the 24 macros, taken before the RTL was complete, which does not
change the grid.

Failure
-------

The run took 19 minutes and stopped in pdngen with ``PDN-0179`` (unable to
repair all channels), after reporting every cell and every macro supply pin
as cut off from the grid's pins.

With the blockages removed, the same grid built in under a second, and the
project's own count of supply shapes on reserved tracks (``reserved_track_hits`` in
``flow/tracks.tcl``) read 2,376 on VDD and 2,634 on VSS: every M6 landing pad of the M5 to M8
stacks, and 60 M7 pads on VSS.

Diagnosis
---------

The script placed each strap so that its edge, not its centre, sat half a
width before the middle of a free band, because the script took pdngen's
``-offset`` to measure to the strap's edge. pdngen measures to the centre, so
every M8 strap sat 0.072 um off the middle of its band and its stacks' M6 pads
touched the reserved track (and some VSS straps on M5 did the same to M7). pdngen keeps its vias off routing blockages, found
no legal stack anywhere, and left the whole grid cut off from its pins.

Fix
---

``free_band_offset`` now returns the centre's offset. M5 straps (vertical,
0.12 um) sit in the middle of the 0.16 um free band between two reserved M7
tracks, and M8 straps (horizontal, 0.144 um) in the middle of the band
between two reserved M6 tracks, with VDD and VSS 5.12 um apart, which is a
whole number of 0.256 um reserved-track periods.

============================== ========== =========
figure                         before     after
============================== ========== =========
grid stage time                19 min     5 s
supply shapes on reserved M6   4,950      0
supply shapes on reserved M7   60         0
blockages in place             yes        yes
pdngen result                  PDN-0179   built
============================== ========== =========

The blockages stay in the floorplan ahead of the grid, so pdngen itself
refuses any stack that would touch a reserved track, and the grid stage and
the floorplan check both count supply shapes on those tracks.

Wide-metal spacing
------------------

The first detailed route of the block was clean by the router's count, but
the router left 4,316 markers between supply shapes and blockages out of that
count, and ``drt::check_drc`` on the routed database listed them all as M6
spacing between VSS or VDD stack pads and the reserved-track blockages::

  violation type: Metal Spacing
          srcs: net:VSS obstruction:
          bbox = (3.3810, 4.5760) - (3.4350, 4.6210) on Layer M6

The M6 pads under the 0.144 um M8 straps were 0.054 x 0.134 um. A shape that
wide needs 0.072 um to a parallel wire on M6, not the 0.032 um minimum that
the count used, and the pads kept only 0.045 um. The M8 straps were narrowed
to 0.072 um, which makes the pads 0.072 um tall and leaves 0.076 um, and the
count in ``flow/tracks.tcl`` now takes the spacing from the layer's table for
each shape's width and run length.

======================================== ========= =========
figure                                   before    after
======================================== ========= =========
M8 strap width                           0.144 um  0.072 um
shapes too close by the table            6,474     0
check_drc markers, supply on blockages   4,316     0
======================================== ========= =========

The 4,316 markers were read on the routed database and the zero on the new
grid, before routing.
