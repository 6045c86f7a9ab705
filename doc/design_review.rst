Design review
=============

The plan was reviewed three ways (ordinary operation; limits, errors and mode
changes; budgets) by reviewers who had only the requirements and the plan. A
second reading of the plan added R2-1 to R2-5, and a review of an input
register ahead of TM (``runs/closure_third.rst``) found R3-1 in the RTL as
it stands. Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run that
covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two beats back to back on one missing line. The second looks up the
       tags before the first has allocated, takes a second slot, and a later
       write-back erases the first copy's atomics.
     - high
     - CL corrects its lookup with the allocation made in the previous cycle.
     - Pipeline model; bench ``test=miss`` (32 ADDs on a missing line, FLUSH,
       L2 image compared)
   * - DR-2
     - A hit on a line with no parked beat, followed by a miss that picks
       that line's slot as victim.
     - high
     - A use count per slot covers every beat from its decision to its last
       merge; a victim needs a count of 0.
     - Pipeline model; bench ``test=miss`` (hit then misses with every slot
       busy)
   * - DR-3
     - Whole-line pins make a hit on buffered dwords wait for an unrelated
       fill.
     - high
     - Per-dword hold masks; a beat parks only on a missing or filling line
       or a held dword.
     - Bench ``test=miss`` (miss then hit on one line, hit latency checked)
   * - DR-4
     - Two working lines cannot switch lines at full rate on a single-port
       line memory.
     - high
     - Three working lines at 8 ALU lanes and four at 16 (see R2-5), loads
       ahead of the first EX1, write-back in the first free port cycle.
     - Bench ``test=workload`` (``atomics_per_cycle``)
   * - DR-5
     - Merge inside the same-dword loop adds to about 975 ps with OCV.
     - high
     - Merge one cycle later from registered results; forward from the two
       previous passes.
     - Placed timing of the EX2 registers at SS; bench ``test=ops``
       (distances one and two)
   * - DR-6
     - Sixteen tag lookups a cycle cost about 37,000 cells.
     - high
     - Lanes are merged by line in TM and at most four lines are looked up a
       cycle.
     - First synthesis, cells per module in ``runs/``
   * - DR-7
     - With a registered bitmap address one pass takes 9 cycles, and a
       figure over one-pass beats hides longer beats.
     - high
     - Bitmap address from TM logic, so one pass takes 8 cycles; the latency
       law of ``interface.rst``; hit beats over 10 cycles listed open.
     - Bench latency check on every hit beat; ``test=hits`` (directed beats
       of several groups and passes, worst latency by pass count in a random
       all-hit run); timing of the bitmap address path at SS
   * - DR-8
     - A ring reset alone pairs a stale acknowledge of an old counter read
       with the next access, and a write is lost.
     - high
     - The core acknowledges only while its synchronized request is high;
       after reset the ring waits for the acknowledge to read low; least
       ring reset width given; bounded wait for the counter macros.
     - Bench ``test=reset`` (ring reset with a counter read pending, then a
       write and its read-back)
   * - DR-9
     - Base 131,000, count 200 and tile 100 wrap to tile 28 of another
       resource.
     - medium
     - FAULT when the 18-bit sum reaches 131,072.
     - Bench ``test=ops`` against the reference model
   * - DR-10
     - ``req_ready`` from the TM stall logic misses its 405 ps output budget.
     - medium
     - ``req_ready`` from a register, with a second beat register.
     - Placed timing to ``req_ready``; bench ``test=hits`` (beat stream held
       through a two-row bank conflict)
   * - DR-11
     - Port registers on gated and ungated branches differ by more than the
       45 ps port-skew limit.
     - medium
     - An interface's data, valid and credit registers hang on one gate,
       whose enable covers clearing valid; gated subtrees are balanced.
     - the clock tree stage stops on a port register outside the limit on
       the estimated tree (``flow/cts.tcl``, section PORT REGISTERS);
       ``make clock-report`` (latency of every port register against its
       clock's mean arrival, slow and fast corner, final layout) and
       ``make clock-report-fails``; sign-off ``clocks``
   * - DR-12
     - Every slot is invalid after reset or FLUSH, and a victim rule over
       valid slots only never finds one.
     - low
     - Invalid slots first, then valid ones with a use count of 0 outside
       the working lines.
     - Pipeline model; bench ``test=miss`` (first miss after reset) and
       ``test=flush`` (first miss after FLUSH)
   * - R2-1
     - A beat with one lane on missing line P and one on line R, whose slot
       has a use count of 0, chooses R's slot as P's victim, and the queued
       lane on R then works on P.
     - high
     - The victim rule excludes every slot that the group in CL hits, and a
       beat of several groups passes CL one group per cycle, so earlier
       groups' slots already carry use counts.
     - Pipeline model; bench ``test=miss`` (hit and miss in one beat with
       every slot valid)
   * - R2-2
     - A MAP clears a tile whose dirty lines stay buffered; after the tile is
       bound to new memory, a hit returns the old data and an eviction
       overwrites the new.
     - high
     - A MAP drains the unit like a FLUSH (earlier beats complete, dirty
       lines written back, buffer invalidated) before it writes the bitmap
       word and answers.
     - Bench ``test=flush`` (unmap with a dirty line, new memory, remap,
       access sees the new memory)
   * - R2-3
     - Hit beats every cycle keep the issue stage busy, and a ready parked
       beat never replays.
     - high
     - After 16 cycles ready, the intake stops taking beats until the replay
       has issued, so a ready parked beat issues within 24 cycles.
     - Bench ``test=miss`` (full-rate hits on other dwords while a parked
       beat is ready)
   * - R2-4
     - A dword stays held until the last parked beat on its line replays, so
       a hit on a dword whose own waiter has gone waits for an unrelated
       fill.
     - medium
     - After a replay issues, its lines are walked one a cycle and its own
       dwords are released. A dword that two parked beats of one slot hold
       stays held until the later one replays.
     - Bench ``test=hold``
   * - R2-5
     - The line read for a pass reaches a working line a cycle after EX1,
       and three working lines serve 6 of 7 cycles of one-pass warps.
     - high
     - The first line's read address is driven from CL logic, so the line is
       in its working line by EX1. At 16 ALU lanes four working lines sustain
       one pass a cycle. At the chosen 8 lanes a line changes every four
       passes, and three working lines do.
     - Bench ``test=workload`` (``atomics_per_cycle``, latency 9 at 8 lanes)
   * - R3-1
     - After 16 ready cycles the intake stops, but every beat already
       accepted still issues ahead of the replay. With a beat parked on a
       missing line and hit beats offered back to back, the wait from ready
       to issue was 21 cycles under paced 16-lane beats of two passes, 35
       under 8-lane beats on three lines and 51 under 8-lane beats on one
       dword, against the 24 cycles that R2-3 promised. Pacing counts only
       lanes per ALU lane, so beats of several passes keep the issue stage.
     - medium
     - Open. The bound is now stated for one-pass hit traffic, and the
       longer waits are listed in ``interface.rst``. A fix would let the
       replay take the issue stage ahead of the next direct beat once it has
       waited 16 cycles.
     - Bench ``test=miss`` (``fill under sustained hits`` answers 3 cycles
       inside its bound). The multi-pass streams are not covered.
