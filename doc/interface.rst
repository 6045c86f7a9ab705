Pintle-IAU interface
====================

Pintle-IAU takes beats of 16 image atomics on its request channel, checks each
lane's 64 KiB tile against a residency bitmap, applies the atomics to a buffer
of 64 L2 lines and returns the old values on its response channel. Lines that
are not buffered are filled from the L2 slice. This document gives what is seen
at the ports and in the registers, which is all that a testbench needs. The
internal pipeline is described in the specification (``doc/spec.rst``).

All numbers are decimal unless written as ``0x``. Lane *k* of a 512-bit bus
occupies bits [32k+31:32k], dword *d* of a line on ``l2_req_data`` and
``l2_fill_data`` occupies bits [32d+31:32d], and lane *k* of ``rsp_status``
occupies bits [2k+1:2k]. A cycle is a period of ``clk``, and "at edge N" means
at the N-th rising edge of ``clk`` after the edge named 0.

Parameters
----------

============== ======= ==========================================================
parameter      default meaning
============== ======= ==========================================================
ALU_LANES      8       lanes applied per pass; 8 or 16
L2_REQ_CREDITS 8       L2 request credits held by the unit after a core reset
RSP_CREDITS    16      response credits held by the unit after a core reset
============== ======= ==========================================================

Ports
-----

================================= ===== ===== ======== ==========================================
port                              dir   width clock    use
================================= ===== ===== ======== ==========================================
``clk``                           in    1              core clock, 900 ps
``rst_n``                         in    1     clk      core reset, active low, synchronous
``req_valid``                     in    1     clk      a request beat is offered
``req_ready``                     out   1     clk      the unit takes a beat at this edge
``req_op``                        in    4     clk      opcode
``req_rid``                       in    5     clk      resource ID
``req_tag``                       in    8     clk      warp tag, returned with the response
``req_mask``                      in    16    clk      lane mask
``req_addr``                      in    512   clk      byte offset in the resource, per lane
``req_operand``                   in    512   clk      operand, per lane
``req_compare``                   in    512   clk      compare value, per lane
``rsp_valid``                     out   1     clk      a response, for one cycle
``rsp_tag``                       out   8     clk      tag of the answered beat
``rsp_status``                    out   32    clk      status, 2 bits per lane
``rsp_data``                      out   512   clk      old value, per lane
``rsp_credit``                    in    1     clk      returns one response credit
``l2_req_valid``                  out   1     clk      an L2 request, for one cycle
``l2_req_write``                  out   1     clk      0 fill request, 1 write-back
``l2_req_id``                     out   6     clk      line slot
``l2_req_line``                   out   26    clk      line address
``l2_req_data``                   out   1024  clk      write-back data
``l2_req_credit``                 in    1     clk      returns one request credit
``l2_fill_valid``                 in    1     clk      fill data for a slot, for one cycle
``l2_fill_id``                    in    6     clk      slot of the fill
``l2_fill_data``                  in    1024  clk      line data
``l2_fill_credit``                out   1     clk      returns one fill credit
``ring_clk``                      in    1              register ring clock, 4 ns
``ring_rst_n``                    in    1     ring_clk ring reset, active low, synchronous
``ring_in_valid``                 in    1     ring_clk a ring beat arrives
``ring_in_data``                  in    16    ring_clk
``ring_out_valid``                out   1     ring_clk a ring beat leaves
``ring_out_data``                 out   16    ring_clk
``ring_node_id``                  in    4     ring_clk node number, a strap
``test_mode``                     in    1              0 in operation
``scan_en``                       in    1              0 in operation
``scan_in``                       in    16             scan chain inputs
``scan_out``                      out   16             scan chain outputs, 0 in the RTL
================================= ===== ===== ======== ==========================================

Every output is driven from a register, except the scan outputs after scan
insertion. Every input is sampled at the rising edge of its clock.

Request channel
---------------

A beat is taken at each rising edge of ``clk`` where ``req_valid`` and
``req_ready`` are both 1. This edge is the beat's acceptance edge, edge 0 for
its latency. ``req_ready`` depends only on the unit's state and never on
``req_valid`` in the same cycle. Every accepted beat gets exactly one response.

With fewer than 16 ALU lanes the intake paces beats. After it accepts an
atomic beat (opcode 0 to 9) whose active lanes put *n* lanes on one ALU lane
(lane *k* on ALU lane ``k % ALU_LANES``, *n* the most on any one),
``req_ready`` is 0 for the *n* - 1 cycles that follow, so that a stream of
16-lane beats does not queue inside the unit.

====== ========= ===========================================================
req_op name      lane function (``old`` is the dword before, ``new`` after)
====== ========= ===========================================================
0      ADD       new = old + operand, modulo 2^32
1      SMIN      new = the smaller of old and operand, as signed integers
2      SMAX      new = the larger, signed
3      UMIN      new = the smaller, unsigned
4      UMAX      new = the larger, unsigned
5      AND       new = old AND operand
6      OR        new = old OR operand
7      XOR       new = old XOR operand
8      XCHG      new = operand
9      CMPXCHG   new = operand if old equals compare, else old
10     MAP       writes one bitmap word, see below
11     FLUSH     writes back and invalidates the line buffer, see below
12-15  reserved  every lane with its mask bit set is FAULT
====== ========= ===========================================================

Every atomic returns ``old``. A lane's ``req_compare`` is read only by CMPXCHG.

Addressing and lane status
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's address is a byte offset in the resource named by ``req_rid``.
Bits [31:16] give the tile in the resource, [15:7] the 128-byte line in the
tile and [6:2] the dword in the line. The resource table entry (see the
register ring) holds a base tile ``base`` (17 bits), a tile count ``count``
(17 bits) and a valid bit. The lane's global tile is ``base + addr[31:16]``,
and its line address, as sent to the L2 slice, is the global tile in bits
[25:9] and ``addr[15:7]`` in bits [8:0].

Each lane gets one status, taken from the first row that applies:

=========== ===== ===================================================================
status      code  condition
=========== ===== ===================================================================
INACTIVE    3     the lane's ``req_mask`` bit is 0
FAULT       2     reserved opcode; the entry is not valid; ``addr[1:0]`` is not 0;
                  ``addr[31:16]`` is at or above ``count``; or the 18-bit sum
                  ``base + addr[31:16]`` is at or above 131,072
NONRESIDENT 1     the global tile's bit in the residency bitmap is 0
OK          0     the atomic was applied
=========== ===== ===================================================================

Lanes that are not OK change nothing in memory and return 0 in ``rsp_data``.
The fault rule on the 18-bit sum keeps a bad entry from wrapping into another
resource (base 131,000, count 200 and tile 100 give FAULT, not tile 28).

Order of atomics
~~~~~~~~~~~~~~~~

Atomics on one dword take effect in the order of acceptance of their beats,
and within one beat in increasing lane order. Each OK lane returns the value
that the dword held just before its own atomic, so two lanes of one beat on
one dword see each other in lane order. Atomics on different dwords are
unordered against each other. Every OK atomic reaches the L2 slice's copy of
the line no later than the write-back that follows it.

Responses
---------

``rsp_valid`` is high for one cycle with ``rsp_tag``, ``rsp_status`` and
``rsp_data``. Responses may leave in any order, and the requester must not
reuse a tag before its response has returned. The unit sends a response only
while it holds a response credit. It holds ``RSP_CREDITS`` after a core reset,
spends one per response and gains one for each cycle with ``rsp_credit`` high.
A credit returned at edge N can be spent by a response sampled at edge N+1.

MAP and FLUSH
-------------

The residency bitmap holds one bit per global tile, 131,072 in all, 0 after a
core reset. A MAP beat writes one whole 128-bit bitmap word. The word number
is ``req_addr`` lane 0 bits [16:7] (bits [31:17] and [6:0] are ignored), so
the word covers global tiles ``128*word`` to ``128*word+127``. The new word is
``req_operand`` lanes 0 to 3, and tile ``128*word + b`` takes bit ``b % 32``
of lane ``b / 32``. ``req_mask``, ``req_rid`` and the other lanes are ignored.

A FLUSH beat, and a MAP beat, wait until every earlier beat has completed,
write back every dirty line, invalidate the whole line buffer and then answer.
A MAP then writes its bitmap word before any later beat looks up residency.
Both answer with every lane's status OK and zero data. Later beats are
accepted but are not processed until the FLUSH or MAP has answered. The
drain on a MAP is required because a tile that is unmapped and mapped to new
memory must never meet a buffered copy of its old lines.

Feedback counters
-----------------

Each group of eight global tiles (``tile[16:3]``, 16,384 groups) has an 8-bit
feedback counter, 0 after a core reset. Each NONRESIDENT lane adds one to the
counter of its tile's group, saturating at 255, so a beat with three
non-resident lanes in one group adds three. An increment reaches the counter
no later than 80 cycles after its beat's response, unless the register ring
writes the same counter in that time, in which case the order is free.
Counters are read and written through the register ring.

L2 request channel
------------------

``l2_req_valid`` is high for one cycle per request. Fill requests
(``l2_req_write`` 0) ask for line ``l2_req_line`` to be returned for slot
``l2_req_id``, and ``l2_req_data`` is then undefined. Write-backs
(``l2_req_write`` 1) carry the whole line in ``l2_req_data``. Requests form
one ordered stream, so a fill always sees an earlier write-back of its line.
A dirty line that is replaced is written back ahead of the fill request of
the new line. At most one fill request is outstanding for a slot.

The unit sends a request only while it holds a request credit. It holds
``L2_REQ_CREDITS`` after a core reset, spends one per request of either kind
and gains one for each cycle with ``l2_req_credit`` high.

L2 fill channel
---------------

The L2 slice sends ``l2_fill_valid`` for one cycle with the slot and the whole
line, in any order against other slots, and only while it holds a fill credit.
It holds 2 credits after a core reset, one for each entry of the unit's fill
buffer, and spends one per fill.
The unit pulses ``l2_fill_credit`` for one cycle when it has moved a fill into
the line buffer. A fill for a slot without an outstanding fill request is a
protocol error of the L2 slice. The unit drops it and returns its credit.

Register ring
-------------

The register ring links the 16 units of the chip and a ring master on
``ring_clk``. A frame is two beats on consecutive cycles with ``*_valid``
high, the header first and then the data:

========== ====== =======================================================
header bit field  meaning
========== ====== =======================================================
[15:14]    kind   1 read request, 2 write request, 3 response, 0 unused
[13:10]    node   the addressed node; in a response, the answering node
[9]        error  0 in requests; 1 in a response whose access failed
[8:0]      addr   register address, echoed in the response
========== ====== =======================================================

The second beat is the write data of a write request, and the read data of a
response to a read (0 in a response to a write and in a failed read). A node
passes every frame that is not a request to its own ``ring_node_id`` to
``ring_out`` unchanged, one ``ring_clk`` cycle later. It takes a request to
its own node off the ring, performs it, and then sends the response frame from
its own ``ring_out``. The ring master keeps at most one request on the ring at
a time, sending the next one only after the response to the previous one has
returned, so a response never meets another frame at a node. A node drops
frames of kind 0 and lone request beats to its own node, passes a lone beat of
any other frame on as it came, and never acts on a lone beat.

Register map
~~~~~~~~~~~~

Registers are 16 bits. Entry *i* (0 to 31) of the resource table lies at
addresses ``4i`` to ``4i+3``.

============= ============ ====== ============================================================
address       name         access contents
============= ============ ====== ============================================================
4i            RT_BASE      RW     base tile [15:0] of entry i
4i+1          RT_COUNT     RW     tile count [15:0] of entry i
4i+2          RT_CTRL      RW     [15] valid, [1] tile count [16], [0] base tile [16]; others 0
4i+3          (none)              error
0x080         CNT_INDEX    RW     [13:0] counter number (tile group), others 0
0x081         CNT_DATA     RW     read: [7:0] the counter at CNT_INDEX; write: sets it to [7:0];
                                  either access then adds one to CNT_INDEX, modulo 16,384
0x1FF         NODE_ID      RO     [15:4] 0xA70, [3:0] ``ring_node_id``
other         (none)              error
============= ============ ====== ============================================================

All registers but NODE_ID belong to the core and are 0 after a core reset,
except that the resource table keeps its contents through a ring reset. A
response carries the error flag, with zero data, for an address marked
error, for a write to NODE_ID, and for any access to a core register while
the core is in reset or in its bitmap sweep. A resource table entry written
while beats on that resource are in the unit is used in its old or its new
form by each of them, in a free order, so software clears the valid bit
first. A ring access to the counters waits at most 8 core cycles for the
counter memory, ahead of counter updates from beats.

Resets
------

Each reset is synchronous and active low, and is taken through a two-flop
synchronizer in its own domain, so it acts two cycles of its clock after the
port falls and ends two cycles after the port rises.

Core reset (``rst_n``) alone clears every core register and the core side of
the ring crossing, empties the line buffer without writing anything back, and
then clears every bitmap and counter word in a sweep of 256 cycles.
``req_ready`` is 0 from the reset until the sweep has ended, and no credit of
any channel is returned in that time. The far ends of the response and L2
channels must be reset with the core, since both sides' credit counts start
again. The resource table is cleared. The ring keeps running: a ring access
to a core register during the reset or the sweep, or one that was under way
when the core reset began, answers with the error flag. One that the core had
already performed may answer normally, when the node sees its acknowledge
before the core's ready falls. Counting the first rising edge of ``clk`` that
samples ``rst_n`` high as edge 0, the first beat can be taken at edge 260, or
at edge 258 with ``test_mode`` at 1.

Ring reset (``ring_rst_n``) alone clears the ring node and the ring side of
the crossing. A frame in passage is lost, and a request under way gets no
response. Core traffic goes on, and the resource table and counters keep
their contents. The core takes a ring access only while it sees the request
held. It drops one whose request falls before it has started it, and
finishes a counter access that it has started, without an acknowledge, so no
access is paired with another's acknowledge. After a ring reset the node
takes no new request to the core until it has seen the acknowledge low. The
ring reset must be held low for at least 2 cycles of ``ring_clk``. A
``CNT_DATA`` access cut off by a ring reset may have been done and have
stepped ``CNT_INDEX``, so after a ring reset software writes ``CNT_INDEX``
again before it repeats a ``CNT_DATA`` access. Any other access repeated
after a ring reset is harmless, since every register write sets a value.

In each case the first beat or frame offered in the first cycle after the
reset (and, for the core, the sweep) has ended is taken normally.

Latency and throughput
----------------------

A beat is taken through the front end in one or more groups, and its atomics
are applied in one or more passes, one group or pass per cycle.

Groups. The candidate lanes of a beat are those with the mask bit set and no
fault. In each cycle the front end chooses, for each bitmap bank
(``tile[8:7]``), the row (``tile[16:9]``) of the lowest-numbered pending
candidate in that bank. Of the pending candidates whose row was chosen, it
takes the first four distinct line addresses in lane order, and the group is
the candidates on those lines. A beat with no candidate is one group. ``G``
is the number of groups.

Passes. The OK lanes of a beat are applied in passes. Lane *k* is served
by ALU lane ``k % ALU_LANES``. Each pass takes the line of the
lowest-numbered remaining lane. Then, in increasing lane order, it takes each
remaining lane on that line whose dword no lower-numbered remaining lane on
that line shares and whose ALU lane no lane already taken in this pass uses.
A beat with no OK lane takes one empty pass. ``P`` is the number of passes.
With ``ALU_LANES`` at 16 every pass can take all distinct dwords of its line.

A beat is a hit beat when, at its decision, every OK lane's line is valid in
the line buffer and no OK lane's dword waits behind a parked atomic. The unit
works on ``W`` lines at a time, three when ``ALU_LANES`` is 8 and four when it
is 16. A hit beat whose OK lanes lie on at most ``W`` lines answers at edge
``8 + (G - 1) + (P - 1)``, later only by the cycles in which it was held
behind other work: an earlier beat's groups or passes ahead of it, a replay of
a parked beat, the setting or release of a parked beat's holds (one cycle for
each of its lines beyond the first), one cycle for each further line of a
group whose line has parked atomics on other dwords, the loads of its own
lines into working lines (at most one cycle for each line), a FLUSH or MAP, a
feedback counter queue without room (each counter word takes two cycles of its
bitmap bank's counter macro), a full op queue bank, a full L2 request queue,
the line memory port, or a missing response credit. A hit beat on more than
``W`` lines also waits, for each further line, until a line it has finished
with is written back and the next is read on the single line memory port.

A stream of one-group hit beats of one pass each, or at 8 ALU lanes of 16-lane
beats on distinct dwords, whose line changes no more often than every second
pass at 16 ALU lanes, or every fourth pass at 8, as in warps of two 16-lane
beats on one line, answers every beat by edge ``8 + P`` and takes
``ALU_LANES`` atomics per cycle when its passes are full. A stream that
changes line more often waits on the line memory port, since each line change
costs a read and a write-back. A stream in which each group carries
non-resident lanes leaves TM at most one group every two cycles while their
counter words lie in one bitmap bank, which halves the rate of a stream of
one-pass beats, and leaves unchanged that of 16-lane beats at 8 ALU lanes,
which the intake paces to one every two cycles.

Every hit beat with ``G + P`` above 4, such as a beat of two groups and
three passes (11 cycles) or, at 8 ALU lanes, a 16-lane beat on one dword (23
cycles), answers later than 10 cycles, and so can any hit beat held behind
other work as listed above. This misses the 10-cycle latency target of the
requirements and is listed as open.

A beat that misses (a line not buffered, or a dword held) is parked. Parked
beats are replayed in order of acceptance once all their lines are valid, and
a parked beat that has been ready for 16 cycles stops the intake until it
has issued. Beats accepted before that still issue ahead of it, so the wait
from ready to issue depends on their passes. Under one-pass hit beats it is
at most 24 cycles. Under hit beats of several passes it is longer, which is
listed as open: a review measured 21 cycles under paced two-pass beats, 35
under 8-lane beats on three lines and 51 under 8-lane beats on one dword.

Cases that meet on one address or resource
------------------------------------------

============================================== =================================================
case                                           outcome
============================================== =================================================
two lanes of one beat on one dword             applied in lane order, each sees the earlier
two beats on one dword                         applied in acceptance order
a beat that misses, then a beat on another     the later beat may answer first; its atomics
dword of the same line                         take effect without waiting
a parked atomic and a later beat on its dword  the later beat parks and is applied after it
a MAP and beats before and after it            earlier beats see the old word, later the new
a FLUSH and beats around it                    earlier beats complete and are written back;
                                               later ones start after its response
a ring write to an entry and beats using it    old or new entry for each beat, order free
a ring counter access and a beat's increment   each increment counted once; order free
two responses ready together                   order free
a fill for a slot and a write-back of its old  the write-back leaves first on the request
line                                           channel
============================================== =================================================

Test ports
----------

``test_mode`` and ``scan_en`` are 0 in operation. With ``scan_en`` at 1 every
clock gate is open and the flip-flops form 16 scan chains from ``scan_in[k]``
to ``scan_out[k]``, clocked by ``clk`` and ``ring_clk``. With ``test_mode`` at
1 the reset synchronizers pass ``rst_n`` and ``ring_rst_n`` straight through,
so that a scan test controls the resets. The chains exist only after scan
insertion, and the RTL ties ``scan_out`` to 0.
