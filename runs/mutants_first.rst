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

Two of them now fail the bench: 15, since ``test=ring`` reads whole counter
words through CNT_DATA, including the untouched bytes beside an incremented
one, and 23, since ``test=hits`` sends beats with lanes on two rows of one
bank while the row that the two would OR to is unmapped. Both were shown in
the bench's own Verilator build on copies of the RTL with the mutant patched
in; sign-off's next mutant run is to confirm them.

The other four change nothing that the ports can show, by reading of the
mutated netlist, although sign-off's proof did not finish on them:

- 13: the stuck case item is the lowest-priority arm of the field mux, so it
  only changes the read of field 3 of an entry, an address that the ring
  node answers itself with the error flag and never forwards to the core.
- 27: the wrong compare marks slot 47 dirty whenever slot 39 is marked. A
  valid clean slot always waits for its first pass, which marks it dirty
  anyway, and its data are unchanged, so no write-back differs.
- 92: the extra counter request happens only in the cycle after a ring reset
  when the request has fallen and the access has not started. Doing or
  dropping that write are both legal outcomes of a ring reset one cycle
  earlier or later.
- 99: the stuck ``cl_take`` sets the RL hold flag only in a cycle where no
  group is valid, and the next group's arrival clears it at the same edge.
