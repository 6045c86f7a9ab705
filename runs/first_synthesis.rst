First synthesis
===============

The first full-size synthesis ran on the RTL of commit b9df9d2 with the
synthesis script of commit fa4080a, at the slow corner, LVT and RVT cells,
registers kept, one run with the hierarchy kept for the counts by module.
It was run once with ``ALU_LANES`` at 16 and once at 8.

========================= ========= =========== ========= ===========
module                    16 lanes  area (um2)  8 lanes   area (um2)
========================= ========= =========== ========= ===========
``iau_linetags``          40,770    5,367       40,837    5,389
``iau_linebuf``           33,829    4,893       29,529    4,264
``iau_lane`` (all copies) 27,213    3,925       12,504    1,815
``iau_intake``            22,555    3,130       22,756    3,155
``iau_collide``           17,538    2,431       17,274    2,429
``iau_l2if``              11,849    1,747       11,864    1,749
``iau_residency``         10,452    1,387       10,487    1,391
``iau_opqueue``           7,761     1,048       7,603     1,035
``iau_alu`` (all copies)  6,917     770         3,320     377
``iau_restable``          4,869     698         4,897     703
``iau_issue``             4,604     561         8,976     1,116
``iau_response``          1,753     259         3,593     549
other                     1,281     107         981       105
total                     191,436   26,323      174,655   24,087
registers                 31,924                29,828
========================= ========= =========== ========= ===========

Areas exclude the macros. The synthesis estimate missed 900 ps by 405 ps at
16 lanes, on a path from the input register through the TM line merge to
the RL line register.

Findings
--------

Both sizes lie about twice over the plan's 88,000 cells. The plan's unit
estimates were low everywhere, and three things account for most of the
gap:

- ASAP7 flip-flops have a QN output only, so with the register polarity
  kept every register needs an inverter (about 30,000 INVx1), and every
  register with an enable needs a multiplexer (about 29,000 AO32x1).
- The line tags with four lookups, 64 use and parked counts and the hold
  masks with four read and four write ports come to 40,770 cells against
  14,000 planned.
- Every beat in flight carries its 1,024 bits of operands and compare values
  through the input register, the second beat register, RL, CL and IS.

Going from 16 to 8 lanes saved only 16,781 cells, because the ALU lanes are
a smaller share than the plan assumed and the issue stage grew to compact
eight lanes out of sixteen.

Decision
--------

``ALU_LANES`` is set to 8, the supported value nearest 85,000 cells. Lane
*k* of a beat is served by ALU lane ``k % 8``, so no compaction is needed,
and the intake paces beats so that a 16-lane beat of two passes does not
queue. The synthesis script infers clock gates for register enables, which
removed about 26,000 multiplexers in a trial at 16 lanes (164,804 cells).
The remaining gap is closed by area work on the line tags, line buffer,
intake and collision units, recorded in later runs.
