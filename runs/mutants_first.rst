First mutant run
================

``signoff run signoff/iau.toml --only mutants`` ran on commit of the RTL
that first passed all twelve bench runs (the commit that states three working
lines at eight ALU lanes in the latency law), in 447 s. The check passed:
26 of the 30 mutants drawn over all modules were caught (26 needed), and 18
of the 20 drawn in control logic were caught or hung (14 needed).

Survivors
---------

Each survivor is a weakness of the bench, kept here until a better test
catches it. None of them leads to a design change.

====== ========= ====================================================================
number draw      mutant
====== ========= ====================================================================
13     all       ``iau_restable.sv:58``: a case item of the field decode stuck at 1
15     all       ``iau_sram_256x128.sv:11``: bit 83 of a counter macro's write data
                 stuck at 1
23     all       ``iau_intake.sv:511``: a pending-candidate bit stuck at 0 in the
                 first-lane-in-bank choice
27     all       ``iau_linetags.sv:242``: bit 3 of the dirty-mark slot compare stuck
                 at 1
92     control   ``iau_ring.sv:320``: the second stage of the request synchronizer
                 stuck at 1 in the counter request
99     control   ``iau_intake.sv:660``: ``cl_take`` stuck at 0 in the hold of the RL
                 record
====== ========= ====================================================================

What each needs:

- 13: a ring read of every field of one entry after writes of distinct
  values to the other fields, so that a wrong field decode shows.
- 15: counter readout of tile groups whose counter byte holds bit 83 of its
  word (byte 10) with that bit clear, after increments in the same word.
- 23: a beat whose lanes fall in one bank on two rows with the lower lane on
  the second row, checked for its group count.
- 27: a line whose dirty bit is set through another slot number differing in
  bit 3, then evicted, with the L2 image compared.
- 92: a ring counter access offered while the core is busy with a MAP or a
  FLUSH, so that the access is taken only when the request is held.
- 99: a group held in RL while the core does not take it, for example
  behind a full op queue bank, with the group's lanes checked.
