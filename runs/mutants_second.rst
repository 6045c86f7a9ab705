Second mutant run
=================

``signoff run signoff/iau.toml --only mutants`` on commit 5cbaa29's RTL
(the core timing pass) with the bench that catches mutants 15 and 23, in
371 s. The check passed. The draw moved with the new core text, and five
mutants survived.

====== ========= ====================================================================
number draw      mutant
====== ========= ====================================================================
6      all       ``iau_linetags.sv:176``: an OR of the victim prefix chain inverted,
                 in the second victim candidate
13     all       as in the first run, not observable at the ports
27     all       as in the first run, not observable at the ports
92     control   as in the first run, not observable at the ports
100    control   as number 99 of the first run, not observable at the ports
====== ========= ====================================================================

Mutant 6 is new and is a weakness of the bench: the second victim candidate
is used when two misses allocate in consecutive cycles with every slot valid
and several slots free to be chosen. It needs a directed case of two beats
that miss back to back on a full buffer whose free slots are not the lowest
ones, with the L2 image compared after a FLUSH. It is open.
