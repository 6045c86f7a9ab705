Equivalence of the synthesized netlist
======================================

What ran
--------

``make equivalence``: the synthesized netlist against the reference that
synthesis writes from the RTL, with both clocks, macros compared at their
pins, and no check of glitches on clocks and resets because there are two
clocks.

Failures
--------

======= ===================================== ======================================= ========
attempt job                                   result                                  time
======= ===================================== ======================================= ========
1       registers free, from power-up, with   inconclusive, no relation found between 8 min
        the stages of synthesis               the registers
2       as 1, starting from both resets       inconclusive, time budget of 20 min     20 min
                                              spent with 131,506 points undecided
3       registers paired one to one           inconclusive, a port rests on a         7 min
                                              register without partner
4       registers free, after a few ticks     inconclusive, as attempt 1              11 min
======= ===================================== ======================================= ========

Attempts 1 to 4 ran on the netlist at ``ALU_LANES`` 16 without inferred
clock gates. The tools' own lines are in ``tools/log_excerpts.rst``.

Diagnosis
---------

The job gave the checker only the stages of synthesis, not the hints on
registers, and asked the netlist to match unknown values of the reference bit
for bit. The reference of the passing run lists such values (in the
residency unit's queue heads and in two constant selects); the lists of the
earlier netlists were not written. Once synthesis infers
clock gates for register enables, the checker also needs to read a library
gate as the enable of its flops. Pairing registers one to one cannot work,
because synthesis drops registers that nothing reads (549 of them, such as
bits 9 to 13 of ``u_ring.header_q``).

Fix
---

Synthesis writes its hints (which hold the stages) and the list of the
reference's unknown values. The job starts from both resets with registers
free, reads a library clock gate as the enable of its flops, and lets an
unknown value of the reference take any value whenever the list names one.
The job itself is in ``tools/tools.mk``.

======================== ==================== =====================
figure                   before               after
======================== ==================== =====================
verdict                  inconclusive         equivalent
time, with synthesis     8 to 20 min          2 min 46 s
======================== ==================== =====================

The passing run was on the netlist at ``ALU_LANES`` 8 with inferred gates
(about 124,000 cells), so the change of job and the smaller design are not
told apart here.

What is unchecked
-----------------

- Glitches on clocks and resets.
- The layout's netlists after the scan swap and repairs are not compared
  yet.
