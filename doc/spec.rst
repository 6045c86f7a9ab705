Pintle-IAU specification
========================

Pintle-IAU is the image atomic unit that sits beside each of the 16 L2 slices
of the GPU. It takes beats of 16 image atomics, checks each lane's 64 KiB tile
against a residency bitmap, applies the atomics to a buffer of 64 L2 lines and
returns the old values. Lines that are not buffered are filled from the L2
slice over a credit channel, and the beats that need them wait in an op queue.
One layout serves all 16 instances. The block is built on ASAP7 and closes at
1.11 GHz (900 ps) at the slow corner.

What is seen at the ports and registers is specified in ``interface.rst``,
and the review of this plan is kept in ``design_review.rst``. This document
covers the level, clocks, pipeline, memories, floorplan and the rules of the
layout.

Level and hierarchy
-------------------

The block is implemented flat as one level named ``iau`` with top module
``iau``. About 90,000 cells and 24 SRAM macros fit one sign-off run on the
build machine, so no partition is hardened. Flat timing across a hierarchy
therefore does not apply.

Clocks, resets and modes
------------------------

============ ========= ======== =============================================
clock        period    modes    notes
============ ========= ======== =============================================
``clk``      0.900 ns  func     SS 0.63 V 100 C for setup, FF for hold, 5% OCV
``ring_clk`` 4.000 ns  func     asynchronous to ``clk``
both         5.000 ns  shift    200 MHz scan shift on 16 chains
============ ========= ======== =============================================

Uncertainty is 27 ps for setup and 8 ps for hold in every mode. The
constraints name the clocks ``clk`` and ``ring_clk`` in both modes, and lie
in ``constraints/`` as one file per mode over shared files per clock and per
interface. Port budgets count from the mean clock arrival at the registers.

========================== ================ ==============
ports                      func in, out     shift in, out
========================== ================ ==============
``req_*``, ``rsp_*``       360 ps, 405 ps   2.0 ns, 2.0 ns
``l2_*``                   315 ps, 315 ps   2.0 ns, 2.0 ns
``ring_*``                 2.0 ns on ring   2.0 ns, 2.0 ns
========================== ================ ==============

The minimum delay is 0 everywhere. The shift budgets are 40% of the shift
period, since the requirements give none. Inputs are driven by
``BUFx4_ASAP7_75t_L``. Loads are 5 fF on the west edge, where the memory
crossbar sits farther off, 2 fF on the east edge, which abuts the L2 slice,
and 3 fF elsewhere. In func mode ``test_mode`` and ``scan_en`` are held at 0.
In shift mode both are 1 and both resets are held inactive.

Each domain has a synchronous active-low reset taken through a two-flop reset
synchronizer, because ASAP7 scan flops have no asynchronous reset.
``test_mode`` bypasses the synchronizers for scan capture. The reset
behaviour of each domain alone is given in ``interface.rst``.

The ring and the core exchange register accesses through a four-phase
request and acknowledge handshake with two-flop synchronizers and held data.
The core raises the acknowledge only while its synchronized request is high.
It drops an access whose request falls before it has started, and finishes a
counter access already started without an acknowledge (``interface.rst``,
Resets). After its reset the ring starts no request until its synchronized
acknowledge reads low. A ring reset of two ``ring_clk`` cycles (8 ns) holds
the request low for more than the three core cycles (2.7 ns) that the core
needs to see it fall, so no stale acknowledge can pair with a later access.

Pipeline
--------

One beat is accepted per cycle. ``req_ready`` comes straight from a register,
and a second beat register behind the input register takes the beat that is
already on its way when the intake stalls.

===== ====== =====================================================================
cycle stage  work
===== ====== =====================================================================
0     accept handshake into the input register, resource table entry
1     TM     global tile, faults, groups, bitmap address to the macros
2     RL     bitmap words, lane status, tag lookup of up to four lines
3     CL     lookup correction, slot allocation, use counts, park decision, holds,
             read of the first pass's line
4     IS     pass issue (direct or replayed), response credit, line into a working line
5     EX1    dword select from the working line, forward compare
6     EX2    forward select, ALU, result registers
7     RS     response assembly, merge of the results into the working line
8     out    ``rsp_valid``
===== ====== =====================================================================

The bitmap addresses reach the macro pins from TM's logic at the end of cycle
1, so that the words are there in cycle 2. The logic delay covers the macros'
50 ps hold. The read address of the first pass's line is driven the same way
from CL, so that the line is in a working line by EX1. A one-pass hit beat
therefore answers 8 cycles after acceptance. The latency law for beats of
several groups and passes is given in ``interface.rst``.

Front end
~~~~~~~~~

The front end (intake, resource table and residency) hands the core one
group per cycle. The resource table entry of the beat is read in the
acceptance cycle and registered with the beat, because the request inputs
leave only about 500 ps of that cycle. In TM the intake adds the base tile to
each lane's tile in an 18-bit sum and marks faults. It then
chooses one bitmap row per bank and up to four distinct lines, which form the
group. A beat that needs two rows of one bank or more than four lines spends
one more TM cycle for each further group. In RL the bitmap words give each
lane's residency, and each non-resident lane adds one to its tile group's
feedback counter when its group enters CL, through a queue of three entries
and an update engine on the counter macros. The engine does one
read-modify-write of a counter word at a time and takes two cycles of the
bank's single-port macro for each word, and a group leaves TM only while the
queue has room (``interface.rst``, Latency and throughput).

Line tags and the decision
~~~~~~~~~~~~~~~~~~~~~~~~~~

The line buffer holds 64 lines, fully associative, with tags and state in
flops. A slot is invalid, filling or valid, and a valid slot is clean or
dirty. Each slot carries a parked count and a 32-bit hold mask of the dwords
that parked lanes wait on.

RL reads the tags one cycle before CL acts on them. CL corrects the lookup of
its group with the allocation made in the previous cycle: a line equal to the
newly allocated one hits that slot, and a hit on the slot that was replaced
becomes a miss. Line states and hold masks are read in CL from the flops,
which already hold the previous cycle's changes. CL allocates one missing
line per cycle. The victim is the lowest-numbered invalid slot, else the
lowest-numbered valid slot with a parked count of 0 that is not busy. A slot
is busy while the group in CL or an earlier group of its beat hits it, while
the decided beat or the replay register names it, while a pass on it is in
EX1, EX2 or RS, and while a working line holds it. This mask takes the place
of the plan's use counts at a fraction of their cost, and a beat never evicts
a line that it or a beat in flight uses. A dirty victim is written back ahead
of the fill request.

A beat parks when one of its lines is missing or filling, or when one of its
lanes touches a held dword. Its lanes then set their holds, one line at its
decision and each further line in the cycles after, during which CL waits, so
the masks need a single write port. Likewise a group spends one more cycle in
CL for each further line whose slot has parked beats, to read that line's
mask through the single read port. Beats that touch no held dword may
overtake parked beats, since atomics are ordered per dword.

Op queue and replay
~~~~~~~~~~~~~~~~~~~

The op queue holds parked beats in two banks of 64 entries, six 64x256
macros a bank, 1,536 bits an entry. An entry holds each lane's operand,
compare value, slot, dword and status, with the tag and opcode, in about
1,250 bits. Enqueue and replay in one cycle use different banks, and a
one-bit order FIFO of 128 entries in flops records which bank holds the next
beat. The head beat is read ahead into a replay register and replays when all
its lines are valid. It takes the issue stage in a cycle that no direct beat
needs. If it has been ready for 16 cycles the intake stops taking beats until
it has issued, so that a ready parked beat issues within 24 cycles under
one-pass hit traffic. The beats already accepted issue first, so under hit
beats of several passes the wait is longer (``interface.rst``, Latency and
throughput). When a replayed beat issues, its lines are walked one
a cycle: the parked count of each goes down and the beat's own dwords are
released. A dword that two parked beats of one slot hold stays held until
the later one replays.

Passes, working lines and the ALU lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass is one line and at most ``ALU_LANES`` lanes on distinct dwords. The
issue stage forms the passes of a beat with the rule of ``interface.rst`` and
issues them on consecutive cycles.

The four line macros act as one single-port memory of 64 lines of 1,024 bits
and take one line access a cycle, so EX works on working lines in flops:
three at 8 ALU lanes and four at 16. A working line is taken when it is
empty, clean and idle, or dirty and already written back. A dirty working
line is written back in the first free port cycle after its last merge.
Working-line loads have the port first; fill writes, write-backs, victim
reads and flush reads follow oldest first, and a request that has waited
four cycles goes ahead of loads.

Each line change costs one read and one write-back of the single port. At 16
lanes a two-beat warp changes line every two passes, so the port is busy
every cycle, and a line occupies a working line for about seven cycles while
a new one arrives every two: four working lines are needed. At 8 lanes a
warp takes four passes, the port is busy half the time, and three working
lines suffice.

A same-dword successor takes its old value by forwarding. EX1 reads the view
of the working line that includes the merge of pass p-2 under way, and
compares each lane's dword with the lanes of pass p-1. EX2 selects p-1's
registered result or the EX1 value ahead of the ALU. The merge into the
working line happens one cycle later from the registered results, so it stays
out of the loop. This compare, select and ALU loop is the critical path.

Units
~~~~~

================= ==================== ==================================================
unit              module               function
================= ==================== ==================================================
intake            ``iau_intake``       input registers, TM, groups, RL stage register
resource table    ``iau_restable``     32 entries in core flops, written from the ring
residency         ``iau_residency``    bitmap and counter banks, MAP, sweep, counter engine
line tags         ``iau_linetags``     64 tags, states, counts, holds, lookups, victim
collision         ``iau_collide``      CL decision, beat assembly, park
op queue          ``iau_opqueue``      two banks of 64 beats, order FIFO, replay register
issue             ``iau_issue``        passes, replay arbitration, working-line choice
line buffer       ``iau_linebuf``      line macros, four working lines, merge, port
ALU lane          ``iau_lane``         EX1 and EX2 of one lane, ``ALU_LANES`` copies
ALU               ``iau_alu``          the atomic functions
response          ``iau_response``     assembly, response credits
L2 interface      ``iau_l2if``         job queue, request register, credits, fill buffer
ring              ``iau_ring``         ring node, register map, crossing
core              ``iau_core``         the units from line tags to L2 interface
wrappers          ``iau_sram_*``,      macros, ICGx1, synchronizers
                  ``iau_clock_gate``,
                  ``iau_sync``,
                  ``iau_reset_sync``
================= ==================== ==================================================

Memories
--------

====== ====================== ================================ ===============
macros cell                   use                              area
====== ====================== ================================ ===============
4      ``fakeram_256x128``    residency bitmaps, one bank each 4 x 1,404.5 um2
4      ``fakeram_256x128``    feedback counters                4 x 1,404.5 um2
4      ``fakeram7_64x256``    line buffer, a quarter line each 4 x 1,556.1 um2
12     ``fakeram7_64x256``    op queue, two banks of six       12 x 1,556.1 um2
====== ====================== ================================ ===============

The macros take 36,134 um2. The kit ships no model for
``fakeram7_64x256``, so ``rtl/macros/fakeram7_64x256.sv`` models it with a
registered read and plain writes. Its Liberty view is typical only, so every
SRAM figure is an estimate, and the timing of paths into and out of the
macros carries a 10% derate.

Sizing
------

``ALU_LANES`` is the sizing parameter. A beat has 16 lanes, so a value above
16 adds lanes that no beat can fill, and a value that does not divide 16
leaves lanes idle in every second pass. The supported values are therefore 8
and 16, and lane *k* of a beat is served by ALU lane ``k % ALU_LANES``, so
that eight lanes need no compaction network. The first synthesis gave 191,436
cells at 16 and 174,655 at 8 (``runs/first_synthesis.rst``), so the block is
built with 8, the value nearest 85,000. At 8 lanes a 16-lane beat takes two
passes, and the intake paces beats so that a stream of them does not queue:
the workload then gives 8 atomics a cycle at a latency of 9.

The cell count stays above the planned 85,000 after two rounds of area work
(see ``runs/``), because ASAP7's flip-flops have a QN output only, so each
register costs an inverter unless it stores its complement, and because the
line tags, the hold masks and the copies of a beat's operands in flight are
larger than the plan estimated.

Power grid
----------

The grid is built from the macro placement: M1 and M2 rails, M5 straps
(0.12 um) every 10.24 um for each net with extra straps in the channels
between the macro columns, M8 straps (0.072 um) and M9 straps (1.6 um).
Every M5 strap lies in a free band between reserved M7 tracks and every M8
strap between reserved M6 tracks, so no supply shape reaches a reserved
track. The M8 straps can be no wider, and each M5 to M8 stack therefore has a
single cut on V5, V6 and V7.

The budget is 3% of 0.7 V, 21 mV on each rail. The power check of run 5 gives
200.9 mW. Of this, 146.7 mW is in the 24 SRAMs, which are charged their
Liberty power plus the specified 3 mW each, so 6.1 mW (8.7 mA) a macro, and
54.2 mW (77 mA) is in the standard cells. The sign-off's resistances apply:

======== ============== ======== ===============
layer    ohm per square cut      ohm per cut
======== ============== ======== ===============
M1       1.268          V5       11.8
M2       0.832          V6       8.2
M5       0.463          V7       8.2
M8, M9   0.401          V8       6.3
======== ============== ======== ===============

The SRAMs draw about five times the current per area of the logic, so they
set the pitches. The worst case is a 16.72 um wide ``fakeram_256x128``, 84 um
tall, that only one M5 strap of a net crosses. Its 8.7 mA leaves through
84/p8 stacks of 28.2 ohm each, where p8 is the M8 pitch. The budget allows 8 mV for
the stacks, which needs p8 of 2.7 um or less, so the M8 pitch is 2.56 um (ten
reserved-track periods). Each M8 strap then carries 0.27 mA at 5.6 ohm/um,
fed from M9 straps of its net on both sides. With M9 every 10.24 um a
crossing midway between two of them sees 14 ohm, or 3.8 mV, so the M9 pitch
stays at 10.24 um. The SRAM's own M4 pins reach M5 through at least 110 vias,
which adds well under 1 mV.

The rails are 0.018 um wide on both M1 and M2, 28 ohm/um together. Where
rows stop at a macro halo or at the core edge a rail is fed from one side
only. The strongest clock buffers draw about 75 uA, so a rail end 4 um from
its strap drops 8.4 mV, and every channel gets a strap of each net within
4 um of both of its edges. The SRAM terms and the rail terms do not fall on
the same cells, so each stays within the budget with about 9 mV to spare.

The sign-off feeds each M9 strap over its whole length, so the drop in M9
and in the bumps of the parent is not part of this figure.

Rules settled by the protocol models
------------------------------------

The two Murphi models in ``model/`` (see ``model/README.rst``) settled these
points, which the RTL follows:

- The victim rule cannot deadlock as long as the slots outnumber the working
  lines plus the lines of one beat less one. With 64 slots, four working
  lines and at most 16 lines a beat, 64 exceeds 19. With more working lines
  than that allows, a beat that hits one line and misses another waits in CL
  forever, since every slot is excluded.
- A working line counts as busy from the cycle its pass leaves IS, not only
  while the pass is in EX, so it is never reloaded at the edge its pass
  issues.
- A direct beat that finds the issue stage busy waits in CL and is decided
  again in each cycle it waits.
- A beat parks only if an op queue entry is free at that edge. An entry that
  a replay frees at the same edge does not count.
- A group may allocate its last missing line and park at the same edge.
- A victim's write-back goes out ahead of its own fill request. Besides the
  order on the channel, this keeps the slot's old data until it has been
  read.

Verification
------------

The reference model (``tb/iau_ref_model.sv``) and the testbench
(``tb/iau_tb.sv``) are written from ``interface.rst``. The line buffer's fill,
write-back and replay rules are checked before their RTL by two Murphi models
in ``model/``, run by ``make model`` outside CI.

Known risks
-----------

The requirements name four risks of this design. For each this section gives the
figures of a named run that show how it ended, now release 1.3 (built by
``make signoff`` from commit a7acf5f in a clean clone, run record Release
1.3, ``runs/release_1_3.rst``), taken from its final database and nominal
extraction. The figures that the flow's own reports do not give come from
``flow/risk_report.tcl``, which the router runs on a final database and its
SPEF (``FLOW_LAYOUT``, ``FLOW_SPEF``) and which writes
``build/flow/reports/risks/``. Slack is setup at SS.

Line crossbar and kept tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line-select and merge crossbar carries the 1,024-bit line between the
four line macros (x 170.6 to 203.9 um), the working lines east of them and
the ALU lanes west of them. The macros block M1 to M4 only, so the crossbar
crosses them on M5 to M7, where a quarter of the M6 and M7 tracks are kept
for the chip and the clock trunks run as well. The line region is measured
from the op queue's east column and its halo to the east edge, over the line
macros and a line channel (16 um) above and below them: x 158.4 to 256.2 um
and y 83.4 to 326.3 um. Wire use is the signal and trunk wire on a layer
divided by its free tracks times their length in the region, with the M5
supply straps not taken off.

=============================================== ================================ ==============================
figure                                          release 1.3                      from
=============================================== ================================ ==============================
global route, last incremental pass             overflow of 325 before its       ``build/flow/groute.log``
                                                rerouting passes (the figure
                                                after them is not logged); 12%
                                                of the die over what detailed
                                                routing can fill, up to 135%
                                                near (61.6, 76.4) um, at the
                                                east edge of counter macro 0
router violations                               34,022 after the first pass, 0   ``build/flow/route.log``,
                                                at the end, 0 after the hold     ``route_drc.rpt``,
                                                ECO, the setup repair and fill   ``eco_drc.rpt``,
                                                                                 ``setup.log``,
                                                                                 ``final/fill_drc.rpt``
rule report, routed                             0.0 um trunk wire below M6, 0    ``make rule-report-routed``,
                                                signal shapes on kept tracks, 0  ``make rule-report-final``
                                                padded cells short of their
                                                sites, on the routed DEF before
                                                the hold ECO (CI of 639da6a)
                                                and on the final DEF
trunk nets                                      39                               ``build/flow/cts.rpt``
wire use in the line region, M5, M6, M7         38.6%, 44.1%, 47.9%              ``risk_report.tcl``
wire use over the die, M5, M6, M7               28.1%, 37.0%, 36.6%              ``risk_report.tcl``
trunk wire in the line region                   344.9 um on M6, 405.4 um on M7   ``risk_report.tcl``
=============================================== ================================ ==============================

The crossbar routed without a violation in release 1.3. The routed rule
report ran in CI of 639da6a (the same layout up to the hold ECO) on the
routed DEF, and in ``make signoff`` of release 1.3
(``make rule-report-final``) on the final DEF, which also carries the hold
ECO, the setup repair and fill. Every count in both is zero. The line region is
fuller than the die as a whole, most of all on M7, at 47.9% of its free
tracks against 36.6%, while the global router's worst congestion lay
beside the residency columns. The router keeps no place for
the violations of its first pass, so the share of the line region in them
is not known.

Same-dword loop
~~~~~~~~~~~~~~~

A same-dword successor issues the cycle after its predecessor, so compare,
select and forward must close in one cycle. EX1 compares each lane's dword
with the lanes of the previous pass and registers the match
(``ex2_forward``), and reads the view of the working line that carries the
merge of pass p-2 (``ex2_value``). EX2 selects the previous pass's
registered result of any lane (``result_new``) or the EX1 value, applies the
ALU and registers the new value.

============================ ==================== ========= ===== =============
group                        ends                 slack     cells failing ends
============================ ==================== ========= ===== =============
EX1 compare                  ``ex2_forward``      +160.7 ps 9     0
EX1 line view                ``ex2_value``        +6.4 ps   14    0
EX2 select and ALU           ``result_new``       +7.3 ps   18    0
EX2 from forward select      ``result_new``       +7.8 ps   19    0
whole block                                       +6.4 ps   14    0
============================ ==================== ========= ===== =============

The loop meets timing in release 1.3, and it holds the block's worst path.
The line view in EX1 keeps 6.4 ps, on a path from lane 5's
``result_new`` to lane 0's ``ex2_value``, the worst of the whole block in
this report. EX2 keeps 7.3 ps through the select and the ALU (lane 7's
``result_new`` to lane 0's) and 7.8 ps from the forward select. The compare
in EX1 has margin. All three EX groups end near the 8 ps that the repair on
the routed layout aims at, so the loop, not a port or an SRAM path, is the
first to go if the block is slower than its models.

Residency fanout
~~~~~~~~~~~~~~~~

In RL the residency bit of each of a group's lines (up to four) is picked
from the 128-bit bitmap words and spread to all 16 lanes. It sets each
lane's status (``cl_status``) and OK flag (``cl_ok``), which lets the lane's
atomic be applied and so write the line, and it feeds the CL decision
registers. The words leave the four bitmap macros on 512 nets with 1,533
loads. Every end that they reach in the cycle:

==================================== ==== ========= ===== =================
end registers                        ends slack     cells buffers and
                                                          inverters, deepest
==================================== ==== ========= ===== =================
``u_core.u_collide.cl_dword_mask``   128  +8.0 ps   22    11
``u_core.u_collide.cl_first_line``   2    +11.1 ps  22    9
``u_core.u_collide.cl_status``       16   +12.1 ps  22    12
``u_core.u_collide.cl_ok``           16   +14.4 ps  22    12
``u_core.u_collide.cl_loadable``     4    +17.4 ps  22    10
``u_core.u_collide.cl_needed``       4    +18.3 ps  22    8
``u_residency.queue_pending_q``      12   +19.0 ps  21    5
``u_residency.used_q``               2    +20.3 ps  20    4
``u_residency.tail_q``               2    +50.3 ps  19    5
``u_intake.rl_resident_q``           4    +231.1 ps 11    4
==================================== ==== ========= ===== =================

The paths that spread the bit to the lanes' status and OK flags pass at
most twelve buffers and inverters, and those to the dword masks eleven,
hold buffers included. No end misses; the dword masks keep the least, 8.0
ps. On the worst path to a lane's status the macro takes 239.8 ps from its
clock, and the first inverter on the macro pin's net of 12.8 fF another
22.3 ps. None of the ten buffers and inverters on that path is a hold
buffer. Both worst paths start at bitmap macro 3, whose clock, routed at
SS, arrives 79.3 ps after the register mean, against a lead of 50 ps aimed
for. All of these figures rest on the SRAM's typical view and are
estimates.

Root-level clock gates
~~~~~~~~~~~~~~~~~~~~~~

The idle limit puts the RTL's own clock gates (``*.u_icg``) on the trunk,
one for each group of registers that idles together. The trunk above them
keeps switching when all of them are closed, and a gate with a shallow
subtree saves little below it. The subtrees of ``clk`` in release 1.3, by
the deepest level of cells between a gate and its sinks:

================ ===== ====== ================== ========================================
levels below     gates sinks  cells above a gate gates
================ ===== ====== ================== ========================================
0                2     27     8 to 9             resource table access, L2 fill
1                37    1,418  7 to 8             32 resource table entries, L2 request,
                                                 intake control, 3 residency queues
2                3     1,115  6                  intake head, RL and spare
3                8     8,631  5                  L2 entries and data, working lines, line
                                                 port, replay
4                11    11,785 4 to 5             ALU lane groups 0 and 1, line tags,
                                                 collision data, decision and group,
                                                 response, intake entries and beat,
                                                 residency
no root gate           4,283  7 to 10 to a sink  registers and SRAMs on the trunk
================ ===== ====== ================== ========================================

Of the clock tree's cells, 765 lie above the 61 root gates or beside them on
the way to ungated sinks, and 2,574 lie below them.

============================================= ========================
figure                                        release 1.3, TT
============================================= ========================
idle standard-cell power                      6.799 mW
of which the clock network                    3.685 mW
workload standard-cell power                  61.563 mW
idle against workload (limit 15%)             11.04%, pass
``clk`` edges at its sinks in idle            6.4% of cycles
============================================= ========================

The ratio meets the limit (``make power-ratio``). Half of the idle power of
the standard cells is the clock network, where the ungated trunk and the
shallow subtrees show. The activity comes from the testbench's idle and
workload tests run on the final netlist with scan held off, with every pin
taking its net's switching over the test's steady window.
