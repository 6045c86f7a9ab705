Hit latency over all hit beats
==============================

The requirements (Targets) ask that a beat whose lanes all hit resident tiles
and buffered lines answers within 10 cycles. The status table had judged this
on the workload alone (9 cycles, ``test=workload``). This record gives the
latency of every hit beat that the bench produces, and the set of hit beats
that miss.

Run
---

The sign-off's bench check, ``signoff run signoff/iau.toml --only bench``, on
commit 2cd1006 (the RTL and bench of release 1.3, ``ALU_LANES`` 8): 16 of 16
items passed in 38 s. The lines below are from its run ``+test=hits`` (seed
1). Its random part sends 640 all-hit beats with no bubbles, over up to 48
buffered lines of 12 resident tiles, with one to six lines a beat, and reports
the worst latency (acceptance edge to response edge) by the beat's pass count;
its directed part holds each hit beat on at most three lines to the exact edge
of the latency law.

::

    run hits seed 1 period 0.900 ns, 8 ALU lanes
    hits: 2 passes, 161 beats, worst latency 95
    hits: 3 passes, 81 beats, worst latency 75
    hits: 4 passes, 161 beats, worst latency 83
    hits: 5 passes, 110 beats, worst latency 91
    hits: 6 passes, 68 beats, worst latency 94
    hits: 7 passes, 49 beats, worst latency 94
    hits: 8 passes, 8 beats, worst latency 99
    hits: 9 passes, 2 beats, worst latency 95
    hits: 17 directed beats at the exact edge, 34 on more than 3 lines held to the bound
    BENCH PASS

Findings
--------

The worst hit beat answered after 99 cycles. The bench passes because it
checks each hit beat against the latency law of ``doc/interface.rst``, which
allows the holds behind other work, and not against 10 cycles. Offered at one
beat a cycle, beats of two to nine passes bring more passes than the one a
cycle that the issue stage takes, so the wait grows behind earlier beats.

The hit beats that answer later than 10 cycles are:

- every hit beat with ``G + P`` above 4, by the law ``8 + (G - 1) + (P - 1)``:
  a beat of two groups and three passes takes 11 cycles, and at 8 ALU lanes
  a 16-lane beat on one dword takes 23;
- a hit beat whose OK lanes lie on more than ``W`` lines, which waits for a
  write-back and a read on the line memory port for each further line;
- any hit beat held behind other work long enough: earlier beats' groups and
  passes (the 99 cycles above), a stream that changes line at every pass,
  which waits on the single-port line memory, groups whose counter words keep
  the feedback counter queue full, replays, a FLUSH or MAP, a full queue or a
  missing response credit.

The cause is the single-port line memory, the issue stage's one pass a cycle,
and the same-dword order that the requirements set, which together keep the
passes of a beat in series (``doc/spec.rst``, Passes, working lines and the
ALU lanes). The miss stands in ``signoff/pending`` (``hit_latency``) and in
the README; the workload row keeps its measured 9 cycles.
