Synthesis below the lane range
==============================

The synthesized netlist at ``ALU_LANES`` 8 holds 124,110 cells, above the
planned 85,000 and above the 110,000 that one sign-off run of one level fits
on this machine. The requirements allow the sizing parameter below its range
in that case, so the RTL of commit 49f278f was synthesized with the hierarchy
kept at 4 lanes (a divisor of 16, so that no pass leaves a lane idle) and,
for the trend only, at 6.

========= ========= ========= =========== ======================================
lanes     cells     flops     area (um2)  synthesis estimate at 900 ps
========= ========= ========= =========== ======================================
8         124,244   27,349    53,780      met within its estimate (CI of 666d533)
6         120,175   26,769    53,326      missed by 77 ps
4         114,771   26,225    52,453      missed by 147 ps
========= ========= ========= =========== ======================================

Areas include the macros. The worst path of the estimate at 4 and 6 lanes is
inside ``iau_linetags`` (pending hold set into the overlap register), the
same unit that holds the routed setup miss at 8.

Findings
--------

Each pair of lanes removed saves about 2,300 cells. At 4 lanes the netlist
is still 4,800 cells above what one sign-off run fits and 30,000 above the
plan, and the beat of 16 lanes would take four passes, which halves the
throughput of the block for a saving of 7.5%. The cells that remain are not
in the lanes:

============= ======== ==================================================
unit          cells    at 4 lanes
============= ======== ==================================================
line tags     30,634   64 tags with four lookups, busy masks, hold masks
line buffer   20,000   working lines, merge, fill buffer
intake        18,776   two beat registers of 1,600 bits and the tile merge
collision     13,421   line and dword compare of four lines
L2 interface  6,261    1,024-bit request register and credit logic
============= ======== ==================================================

Of the 20,554 inverters in the flat netlist at 8 lanes, 9,561 follow a
register's QN output and 5,295 drive a register's D input. ASAP7's scan
flops have QN only, and synthesis keeps each register's polarity so that the
netlist can be proved equal to the RTL register by register.

Decision
--------

``ALU_LANES`` stays at 8. The size target is listed in ``signoff/pending``
with this record as the third attempt after the move from 16 to 8 lanes and
the area rounds that stored wide registers complemented
(``runs/first_synthesis.rst``). A whole sign-off run is tried at this size
with fewer parallel jobs.
