Third mutant run
================

``signoff run signoff/iau.toml --only mutants -j 4`` on commit bef373c
(bef373c3d6b46d83b54f26c2f2527cf0baca3046), whose RTL last changed in
70ef900 (the late select of the hold masks), in 575 s. The bench is the one
of 24060b8, which added the victim-order rounds to ``test=miss``. The check
passed: 28 of the 30 mutants drawn over all modules were caught (26
needed), and 19 of the 20 in control logic were caught or hung (14 needed),
with one set aside by rule. The survivors are the same mutants as in the
second run, less mutant 6. The edit of 70ef900 moved mutant 6 from line 176
to line 185 of ``iau_linetags.sv``.

====== ========= ================== ===================================
number draw      second run         third run
====== ========= ================== ===================================
6      all       survived           caught, ``test=miss``
13     all       survived           survived
27     all       survived           survived
92     control   survived           survived
100    control   survived           set aside
====== ========= ================== ===================================

Mutant 6
--------

The mutant inverts one operand of the prefix OR for slot 44 at distance 8,
in the search for the second victim candidate only. The second candidate
matters when two misses allocate in consecutive cycles with every slot
valid, so it needs a full buffer whose free slots are not the lowest ones.

``victim_order``, which ``test=miss`` calls after its credit audit, reaches
that case, so no new test was needed. It fills all 64 slots with dirty
lines. Then, for each count *k* from 0 to 62, parked beats pin the *k*
lowest slots (their own fills are held back for 300 cycles), the working
lines are loaded with slots that no victim may take, and two one-pass beats
on two new lines are accepted in consecutive cycles. By the victim rule of
the specification (section "Line tags and the decision"), the first must
take slot *k* and the second slot *k* + 1. The bench reads the slot of each
fill request from ``l2_req_id``. After the 63 rounds a FLUSH compares the L2
image with the model.

With 36 to 44 slots pinned the mutated search skips the free slots from 37
to 44 and names a higher one. The first error of the mutant's run in
sign-off reads:

::

  ERROR cycle 22748 (ring 5118): victim with 36 low slots pinned: the second of two misses (line 000b65f) took slot 45, expected slot 37

The mutation was also written into a private copy of the RTL, as a copy of
``lowest()`` that only the second reusable candidate calls, and the bench
was run on it with the simulator. ``test=miss`` failed there with the same
first error, and passed on the unchanged RTL (1,024 beats, 36,813 cycles).

Bench and coverage in sign-off's runner
---------------------------------------

``signoff run signoff/iau.toml --only bench,coverage -j 4`` on the same
commit passed: 16 of 16 bench items, with all 12 runs printing BENCH PASS
in 5.4 s of run time together (``test=miss`` 0.65 s), and coverage at
99.42% of lines (1,719 of 1,729) and 97.91% of branches (610 of 623).

Open
----

- The kill rests on the slot numbers alone. With the error limit lifted, the
  mutant gives 21 errors on the private copy, all of them slot mismatches.
  The responses and the L2 image after the FLUSH are right, and nothing
  hangs, because a later reusable slot is a legal victim for the data. A
  test that compares only data cannot catch it, and the check must follow
  the victim rule if the rule changes.
- Only the rounds with 36 to 44 pinned slots reach the mutated bit, in one
  run.
- Mutants 13, 27 and 92 survive for the reasons given in the first run.
  None is observable at the ports.
- Mutant 100 was set aside by sign-off's rule for reads that no output
  uses, not by proof. Mutant 110 (bit 1 of the residency queue head stuck at
  1) hung ``test=credits``, which counts as caught.
- The second run's full draw is not kept in the repository, so its sameness
  is judged from the numbers and places of the survivors. Gate-level
  simulation was not rerun, since neither the RTL nor the bench changed.
